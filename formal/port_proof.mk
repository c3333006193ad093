# ============================================================================
# port_proof.mk : current RTL proved against release 1.3 at the ports
# ============================================================================
PORT_PROOF_DIR        := $(BUILD)/port_proof
PORT_PROOF_RELEASE    := b1e265d
PORT_PROOF_REFERENCE  := $(PORT_PROOF_DIR)/reference
PORT_PROOF_CONDITIONS := formal/port_conditions.txt
PORT_PROOF_LEMMAS     := formal/port_lemmas.txt
PORT_PROOF_SOURCES    := formal/port_proof.py formal/sram_port.sv formal/clock_gate.sv formal/port_proof.mk $(PORT_PROOF_LEMMAS)

# The APB slave is cut at its pins, so it must be the same RTL in both
PORT_PROOF_UNCHANGED  := rtl/apb_slave.sv rtl/reset_sync.sv rtl/sync_cell.sv

# k-induction proves the ports in about two minutes with the lemmas, which
# it cannot close without. PDR proves the same assertions but took 25
# minutes, so it has a target of its own outside CI. The solver's own limit ends a task as undecided, and
# the script's outer limit catches a hung one.
PORT_ENGINE_induction := smtbmc yices
PORT_ENGINE_pdr       := abc pdr
PORT_PROOF_DEPTH      := 20
PORT_PROOF_TIMEOUT_S  := 1800

# ============================================================================
# Release 1.3
# ============================================================================
$(PORT_PROOF_REFERENCE)/files.txt: formal/port_proof.mk
	rm -rf $(@D)
	@mkdir -p $(@D)
	@git rev-parse --verify --quiet $(PORT_PROOF_RELEASE)^{commit} > /dev/null || \
	  { echo "port-proof: commit $(PORT_PROOF_RELEASE) of release 1.3 is not in this checkout (a shallow clone needs git fetch --unshallow)"; exit 1; }
	git archive $(PORT_PROOF_RELEASE) rtl design.json | tar -x -C $(@D)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(@D)/design.json"))["files"]))' > $@.tmp
	mv $@.tmp $@

# ============================================================================
# Proof
# ============================================================================
# The kit's clock gate is replaced by its latch and AND model in both
# versions. The inputs are held in func mode (scan_en and test_mode low).
# rst_n is low for its minimum of 8 clk cycles and free after.
# $(1) work folder, $(2) revised RTL files, $(3) conditions, $(4) engines
# if not k-induction alone
port_proof_files = $(foreach file,$(1),$(if $(filter rtl/clock_gate.sv,$(file)),formal/clock_gate.sv,$(2)$(file)))

PORT_PROOF = $(PYTHON) formal/port_proof.py --top $(DESIGN) \
               --reference $$(for file in $$(cat $(PORT_PROOF_REFERENCE)/files.txt); do \
                 [ $$file = rtl/clock_gate.sv ] && echo formal/clock_gate.sv || echo $(PORT_PROOF_REFERENCE)/$$file; done) \
               --revised $(2) $(foreach sram,$(SRAM_SLOW),--liberty $(sram)) --cut apb_slave \
               --conditions $(3) --lemmas $(PORT_PROOF_LEMMAS) --hold scan_en=0 --hold test_mode=0 --reset rst_n=0 --reset-cycles 8 \
               $(foreach task,$(or $(4),induction),--engine '$(task):$(PORT_ENGINE_$(task))') --depth $(PORT_PROOF_DEPTH) \
               --sram-model formal/sram_port.sv --timeout $(PORT_PROOF_TIMEOUT_S) --work $(1) --report $(1)/report.txt

define port_proof_unchanged
	@for file in $(PORT_PROOF_UNCHANGED); do \
	  cmp -s $$file $(PORT_PROOF_REFERENCE)/$$file || \
	    { echo "port-proof: $$file differs from release 1.3's, and the proof cuts it as unchanged"; exit 1; }; \
	done
endef

$(PORT_PROOF_DIR)/proof/report.txt: $(PORT_PROOF_REFERENCE)/files.txt $(RTL_FILES) $(PORT_PROOF_SOURCES) $(PORT_PROOF_CONDITIONS)
	$(port_proof_unchanged)
	rm -rf $(@D)
	$(call PORT_PROOF,$(@D),$(call port_proof_files,$(RTL_FILES)),$(PORT_PROOF_CONDITIONS)) > /dev/null || { cat $@ 2>/dev/null; exit 1; }

$(PORT_PROOF_DIR)/pdr/report.txt: $(PORT_PROOF_REFERENCE)/files.txt $(RTL_FILES) $(PORT_PROOF_SOURCES) $(PORT_PROOF_CONDITIONS)
	$(port_proof_unchanged)
	rm -rf $(@D)
	$(call PORT_PROOF,$(@D),$(call port_proof_files,$(RTL_FILES)),$(PORT_PROOF_CONDITIONS),pdr) > /dev/null || { cat $@ 2>/dev/null; exit 1; }

# The proof covers carrier_router at every output port in every clk cycle
# from the end of reset, with the APB slave cut and the SRAM arrays
# abstracted. Registers without reset are taken equal in both versions at
# the end of the reset window, as an equivalence check maps them. Shift
# mode and scan are not covered.
.PHONY: port-proof port-proof-pdr port-proof-fault
port-proof: $(PORT_PROOF_DIR)/proof/report.txt
	cat $<

port-proof-pdr: $(PORT_PROOF_DIR)/pdr/report.txt
	cat $<

# ============================================================================
# Planted faults
# ============================================================================
# Each must end as a counterexample that names its own register or pin:
#   address_gate   the coefficient memory's address gate narrowed to writes
#   wide_condition pin_data of every stream compared in every cycle, not only
#                  while it holds a sample
PORT_FAULT_DIR := $(PORT_PROOF_DIR)/fault

$(PORT_FAULT_DIR)/address_gate/rtl/sram_1p_256x16.sv: rtl/sram_1p_256x16.sv formal/port_proof.mk
	@mkdir -p $(@D)
	sed '/u_address_gate/,/gated_clk/s/\.enable *(enable),/.enable      (enable \& write),/' $< > $@.tmp
	! cmp -s $< $@.tmp || { echo "port-proof-fault: rtl/sram_1p_256x16.sv holds no address gate to narrow"; exit 1; }
	mv $@.tmp $@

$(PORT_FAULT_DIR)/wide_condition/conditions.txt: $(PORT_PROOF_CONDITIONS) formal/port_proof.mk
	@mkdir -p $(@D)
	sed 's/^\(g_stream\[\*\]\.u_stream_in\.pin_data  *\)pin_sample$$/\11/' $< > $@.tmp
	! cmp -s $< $@.tmp || { echo "port-proof-fault: $< states no condition for pin_data"; exit 1; }
	mv $@.tmp $@

PORT_FAULT_FILES_address_gate   = $(foreach file,$(call port_proof_files,$(RTL_FILES)),$(if $(filter rtl/sram_1p_256x16.sv,$(file)),$(PORT_FAULT_DIR)/address_gate/rtl/sram_1p_256x16.sv,$(file)))
PORT_FAULT_FILES_wide_condition = $(call port_proof_files,$(RTL_FILES))
PORT_FAULT_RULES_address_gate   := $(PORT_PROOF_CONDITIONS)
PORT_FAULT_RULES_wide_condition := $(PORT_FAULT_DIR)/wide_condition/conditions.txt
PORT_FAULT_NAMES_address_gate   := u_coefficients.u_sram.A_ADDR
PORT_FAULT_NAMES_wide_condition := u_stream_in.pin_data

$(PORT_FAULT_DIR)/%/proof/report.txt: $(PORT_PROOF_REFERENCE)/files.txt $(RTL_FILES) $(PORT_PROOF_SOURCES) \
                                      $(PORT_FAULT_DIR)/address_gate/rtl/sram_1p_256x16.sv \
                                      $(PORT_FAULT_DIR)/wide_condition/conditions.txt
	$(port_proof_unchanged)
	rm -rf $(@D)
	@if $(call PORT_PROOF,$(@D),$(PORT_FAULT_FILES_$*),$(PORT_FAULT_RULES_$*)) > /dev/null; then \
	  cat $@; echo "port-proof-fault: $* passed the proof"; exit 1; fi
	@grep -q -E '^FAIL  [a-z]+: counterexample$$' $@ || { cat $@; echo "port-proof-fault: $* gave no counterexample"; exit 1; }
	@grep -q -F '$(PORT_FAULT_NAMES_$*)' $@ || { cat $@; echo "port-proof-fault: $* failed elsewhere"; exit 1; }

port-proof-fault: $(PORT_FAULT_DIR)/address_gate/proof/report.txt $(PORT_FAULT_DIR)/wide_condition/proof/report.txt
	@for fault in address_gate wide_condition; do \
	  grep -E '^FAIL  |^(pdr|induction) ' $(PORT_FAULT_DIR)/$$fault/proof/report.txt; \
	  echo "port-proof-fault: $$fault fails as expected"; \
	done
