# ============================================================================
# sim.mk : scan shift and four-state reset simulations with poppy
# ============================================================================
ifndef FLOW_RESULTS
  $(error tools/sim.mk reads the layout paths of tools/flow.mk, so include it after that file)
endif

POPPY   := poppy
SIM_DIR := $(LAYOUT_BUILD)/scan_sim

# ============================================================================
# Models and options
# ============================================================================
CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_VERILOG := $(SRAM_DIR)/verilog
CELL_MODELS  := $(CELL_VERILOG)/sg13g2_udp.v $(CELL_VERILOG)/sg13g2_stdcell.v
SRAM_MODELS  := $(if $(filter RM_IHPSG13_1P_%,$(SRAMS)),$(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v) \
                $(if $(filter RM_IHPSG13_2P_%,$(SRAMS)),$(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v) \
                $(foreach sram,$(SRAMS),$(SRAM_VERILOG)/$(sram).v)
KIT_MODELS   := $(CELL_MODELS) $(SRAM_MODELS)

# FUNCTIONAL selects the SRAM models' core without timing checks. Every run
# is four-state, so each register starts unknown.
SIM_OPTIONS     := --threads $(THREADS) --build-threads $(THREADS) --seed 1 -DFUNCTIONAL
NETLIST_OPTIONS := $(SIM_OPTIONS) -nospecify
SIM_TIMEOUT_S   := 600

# $(1) run folder, $(2) bench top, $(3) sources, $(4) options and plusargs.
# A missing source ends the recipe; otherwise the exit code is left in
# status for the recipe that follows.
define simulate
	mkdir -p $(1); \
	for file in $(3); do [ -f $$file ] || { echo "missing source: $$file"; exit 1; }; done; \
	printf '%s\n' $(3) > $(1)/sources.f; \
	start=$$SECONDS; status=0; \
	timeout $(SIM_TIMEOUT_S) $(POPPY) sim -f $(1)/sources.f --top $(2) $(4) > $(1)/run.log 2>&1 || status=$$?; \
	echo "$(patsubst $(SIM_DIR)/%,%,$(1)): exit $$status after $$((SECONDS - start)) s";
endef

# ============================================================================
# Layout netlist
# ============================================================================
# The final netlist with its chain order file (the newer of the final copy
# and the flow's own), else the routed netlist, else the placed database
# written out as Verilog. The flow writes the order file at global placement,
# so a flow netlist older than it is left from an earlier run. SCAN_NETLIST
# and SCAN_ORDER on the command line name another pair. Sets netlist and
# order.
SCAN_NETLIST ?=
SCAN_ORDER   ?=
PLACED_NETLIST := $(SIM_DIR)/place/$(DESIGN).v

define layout_netlist
	netlist=$(SCAN_NETLIST); order=$(SCAN_ORDER); \
	if [ -z "$$netlist" ] && [ -f $(FINAL_DIR)/$(DESIGN).v ]; then \
	  netlist=$(FINAL_DIR)/$(DESIGN).v; order=$(FINAL_DIR)/scan_chains.txt; \
	fi; \
	if [ -z "$(SCAN_NETLIST)" ]; then \
	  for routed in $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/5_route.v; do \
	    if [ -f $$routed ] && [ $$routed -nt $(FLOW_RESULTS)/scan_chains.txt ] \
	       && { [ -z "$$netlist" ] || [ $$routed -nt $$netlist ]; }; then \
	      netlist=$$routed; order=$(FLOW_RESULTS)/scan_chains.txt; \
	    fi; \
	    [ -z "$$netlist" ] || break; \
	  done; \
	fi; \
	if [ -z "$$netlist" ] && [ -f $(FLOW_RESULTS)/3_place.odb ]; then \
	  netlist=$(PLACED_NETLIST); order=$(FLOW_RESULTS)/scan_chains.txt; \
	  if [ ! -f $$netlist ] || [ $(FLOW_RESULTS)/3_place.odb -nt $$netlist ]; then \
	    mkdir -p $(dir $(PLACED_NETLIST)); \
	    NETLIST_ODB=$(FLOW_RESULTS)/3_place.odb NETLIST_OUT=$$netlist.tmp \
	      $(LAYPNR) -exit flow/write_netlist.tcl > $(dir $(PLACED_NETLIST))write_netlist.log 2>&1 \
	      && mv $$netlist.tmp $$netlist || { echo "the placed database could not be written as Verilog"; exit 1; }; \
	  fi; \
	fi; \
	if [ -z "$$netlist" ]; then echo "no layout netlist: make place or make final first"; exit 1; fi; \
	echo "layout netlist $$netlist"; \
	echo "chain order    $$order";
endef

# ============================================================================
# Scan shift
# ============================================================================
# The structural check traces every chain of the netlist against the order
# file, and the shift run then pushes a pattern through all eight chains.
SCAN_BENCH := tb/scan_shift_tb.sv

# $(1) run folder. Uses netlist and order; leaves check and status.
define scan_shift
	$(PYTHON) scripts/scan_chains.py plusargs --order $$order --out $(1)/plusargs.f; \
	check=0; \
	$(PYTHON) scripts/scan_chains.py check --order $$order --netlist $$netlist \
	  $(foreach model,$(KIT_MODELS),--model $(model)) --report $(1)/chains.rpt > $(1)/chains.log || check=$$?; \
	grep -E '^(FAIL|SCAN CHAIN)' $(1)/chains.log || true; \
	$(call simulate,$(1),scan_shift_tb,$(KIT_MODELS) $$netlist $(SCAN_BENCH),$(NETLIST_OPTIONS) -f $(1)/plusargs.f) \
	grep -E '^(chain|SCAN SHIFT|ERROR|FATAL)' $(1)/run.log || true;
endef

.PHONY: scan-shift scan-shift-fault
scan-shift:
	@$(call layout_netlist) \
	$(call scan_shift,$(SIM_DIR)/shift) \
	if [ $$check -ne 0 ] || [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $(SIM_DIR)/shift/run.log; then \
	  echo "scan-shift: FAIL"; exit 1; \
	fi; \
	echo "scan-shift: PASS"

# scan_in[2] and scan_in[3] trade places in a copy of the netlist. The check
# must stop at chain 2, and the shift run must miss on those two scan_out
# bits alone.
scan-shift-fault:
	@$(call layout_netlist) \
	mkdir -p $(SIM_DIR)/shift_fault; \
	sed -e 's/(scan_in\[2\])/(scan_in_swapped)/g' -e 's/(scan_in\[3\])/(scan_in[2])/g' \
	    -e 's/(scan_in_swapped)/(scan_in[3])/g' $$netlist > $(SIM_DIR)/shift_fault/$(DESIGN).v; \
	if cmp -s $$netlist $(SIM_DIR)/shift_fault/$(DESIGN).v; then \
	  echo "scan-shift-fault: the netlist has no scan_in[2] connection to swap"; exit 1; \
	fi; \
	netlist=$(SIM_DIR)/shift_fault/$(DESIGN).v; \
	$(call scan_shift,$(SIM_DIR)/shift_fault) \
	missed=$$(grep -cE '^chain [0-9]+ .*mismatches +[1-9]' $(SIM_DIR)/shift_fault/run.log || true); \
	if [ $$check -ne 1 ] || ! grep -q '^FAIL  chain 2 position 0: ' $(SIM_DIR)/shift_fault/chains.log; then \
	  echo "scan-shift-fault: the chain check did not fail at chain 2"; exit 1; \
	fi; \
	if [ $$status -eq 0 ] || ! grep -q '^SCAN SHIFT FAIL' $(SIM_DIR)/shift_fault/run.log \
	   || [ "$$missed" != 2 ] \
	   || ! grep -qE '^chain 2 .*mismatches +[1-9]' $(SIM_DIR)/shift_fault/run.log \
	   || ! grep -qE '^chain 3 .*mismatches +[1-9]' $(SIM_DIR)/shift_fault/run.log; then \
	  echo "scan-shift-fault: the shift run did not fail on scan_out[2] and scan_out[3] alone"; exit 1; \
	fi; \
	echo "scan-shift-fault: the swapped chains fail as expected"

# ============================================================================
# Four-state reset
# ============================================================================
# Three pclk phases against clk, each from an unknown start, on the RTL and
# on the synthesized netlist. The layout netlist has a target of its own,
# which takes the netlist that the scan shift run would take.
RESET_BENCH   := tb/apb_master.sv tb/reset_state_tb.sv
RESET_PHASES  := 3.0 11.7 17.3
RTL_SOURCES   := $(RTL_FILES) $(KIT_MODELS)

# $(1) run folder prefix, $(2) sources, $(3) options. Leaves failed.
define reset_runs
	for phase in $(RESET_PHASES); do \
	  $(call simulate,$(1)_$$phase,reset_state_tb,$(2) $(RESET_BENCH),$(3) +pclk_phase_ns=$$phase) \
	  grep -E '^(reset state: [0-9]+ clk|RESET STATE|ERROR|FATAL)' $(1)_$$phase/run.log | sed 's/^/  /' || true; \
	  if [ $$status -ne 0 ] || ! grep -q '^RESET STATE PASS' $(1)_$$phase/run.log; then failed=1; fi; \
	done;
endef

.PHONY: reset-state reset-state-rtl reset-state-layout reset-state-fault
reset-state: $(SYNTH_NETLIST)
	@failed=0; \
	$(call reset_runs,$(SIM_DIR)/reset/rtl,$(RTL_SOURCES),$(SIM_OPTIONS)) \
	$(call reset_runs,$(SIM_DIR)/reset/synth,$(KIT_MODELS) $(SYNTH_NETLIST),$(NETLIST_OPTIONS)) \
	if [ $$failed -ne 0 ]; then echo "reset-state: FAIL"; exit 1; fi; \
	echo "reset-state: PASS"

# The RTL runs alone, with no synthesis first
reset-state-rtl:
	@failed=0; \
	$(call reset_runs,$(SIM_DIR)/reset/rtl,$(RTL_SOURCES),$(SIM_OPTIONS)) \
	if [ $$failed -ne 0 ]; then echo "reset-state-rtl: FAIL"; exit 1; fi; \
	echo "reset-state-rtl: PASS"

reset-state-layout:
	@$(call layout_netlist) \
	failed=0; \
	$(call reset_runs,$(SIM_DIR)/reset/layout,$(KIT_MODELS) $$netlist,$(NETLIST_OPTIONS)) \
	if [ $$failed -ne 0 ]; then echo "reset-state-layout: FAIL"; exit 1; fi; \
	echo "reset-state-layout: PASS"

# A copy of the RTL in which out*_tvalid no longer takes the clear must
# fail on an unknown out0_tvalid, whose sink holds tready low.
RESET_FAULT_DIR := $(SIM_DIR)/reset_fault
RESET_FAULT_RTL := $(addprefix $(RESET_FAULT_DIR)/,$(RTL_FILES))

reset-state-fault:
	@mkdir -p $(dir $(RESET_FAULT_RTL)); \
	for file in $(RTL_FILES); do cp $$file $(RESET_FAULT_DIR)/$$file; done; \
	sed -i "s/out_tvalid <= 1'b0;/out_tvalid <= out_tvalid;/" $(RESET_FAULT_DIR)/rtl/stream_out.sv; \
	if cmp -s rtl/stream_out.sv $(RESET_FAULT_DIR)/rtl/stream_out.sv; then \
	  echo "reset-state-fault: stream_out.sv has no out_tvalid clear to remove"; exit 1; \
	fi; \
	$(call simulate,$(RESET_FAULT_DIR)/run,reset_state_tb,$(RESET_FAULT_RTL) $(KIT_MODELS) $(RESET_BENCH),$(SIM_OPTIONS)) \
	grep -m 3 'out0_tvalid is x' $(RESET_FAULT_DIR)/run/run.log || true; \
	if [ $$status -eq 0 ] || ! grep -q '^RESET STATE FAIL' $(RESET_FAULT_DIR)/run/run.log \
	   || ! grep -q 'out0_tvalid is x' $(RESET_FAULT_DIR)/run/run.log; then \
	  echo "reset-state-fault: the copy without the clear did not fail on out0_tvalid"; exit 1; \
	fi; \
	echo "reset-state-fault: the missing clear fails as expected"

.PHONY: simulations
simulations: scan-shift scan-shift-fault reset-state reset-state-layout reset-state-fault
