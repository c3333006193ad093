# ============================================================================
# metal_only.mk : laypnr scratch routing and eqcheck proof of the drill
# ============================================================================
ifndef METAL_DIR
  $(error tools/metal_only.mk reads the paths of eco/metal_only.mk, so include it after that file)
endif

# ============================================================================
# Scratch session
# ============================================================================
METAL_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)

$(METAL_DIR)/%/route/scratch.def: $(METAL_DIR)/%/map/$(DESIGN).def eco/hold_nets.tcl
	@mkdir -p $(@D)
	SCRATCH_LEFS="$(METAL_LEFS)" SCRATCH_INPUT_DEF=$< SCRATCH_ROUTED_NETS=$(<D)/rerouted_nets.txt \
	SCRATCH_EXTENDED_NETS=$(<D)/extended_nets.txt SCRATCH_DEF=$@ \
	$(LAYPNR) -exit eco/hold_nets.tcl > $(@D)/hold.log 2>&1 || { tail -5 $(@D)/hold.log; exit 1; }
	@grep '^held nets' $(@D)/hold.log

# The router's antenna cure is left out, since it may add cells; the check
# after routing reports what is left.
$(METAL_DIR)/%/route/routed.def: $(METAL_DIR)/%/route/scratch.def eco/route_nets.tcl
	SCRATCH_LEFS="$(METAL_LEFS)" SCRATCH_DEF=$< SCRATCH_ROUTED_NETS=$(METAL_DIR)/$*/map/rerouted_nets.txt \
	SCRATCH_EXTENDED_NETS=$(METAL_DIR)/$*/map/extended_nets.txt SCRATCH_LAYERS=$(METAL_ROUTE_LAYERS) \
	SCRATCH_TOP_LAYER=$(METAL_ROUTE_TOP) SCRATCH_BLOCKAGE_MARGIN_UM=$(METAL_BLOCKAGE_UM) \
	SCRATCH_DRC=$(@D)/drc.rpt SCRATCH_ANTENNA=$(@D)/antenna.rpt SCRATCH_ROUTED_DEF=$@ \
	$(LAYPNR) -threads $(THREADS) -exit eco/route_nets.tcl > $(@D)/route.log 2>&1 || { tail -5 $(@D)/route.log; exit 1; }

# ============================================================================
# Drill netlist against the drill's RTL
# ============================================================================
# The spliced drill layout is written as Verilog and proved equal to a copy
# of the RTL whose ID reads 0x43485204, with the hints of B0's synthesis.
# The kept netlist, which lacks the drill, must end as a difference (exit 1)
# against the same RTL.
DRILL_EQUIV     := $(DRILL_DIR)/equiv
DRILL_RTL       := $(DRILL_EQUIV)/src
DRILL_REFERENCE := $(DRILL_EQUIV)/reference/$(DESIGN).v
DRILL_NETLIST   := $(DRILL_EQUIV)/netlist/$(DESIGN).v
DRILL_ID        := 32'h4348_5203:32'h4348_5204

$(DRILL_REFERENCE): $(RTL_FILES) tools/metal_only.mk
	rm -rf $(DRILL_RTL)
	@mkdir -p $(DRILL_RTL)
	cp -r rtl $(DRILL_RTL)/
	sed -i "s/$(subst :,/,$(DRILL_ID))/" $(DRILL_RTL)/rtl/register_file.sv
	@if cmp -s rtl/register_file.sv $(DRILL_RTL)/rtl/register_file.sv; then \
	  echo "metal-drill-equiv: register_file.sv holds no ID $(firstword $(subst :, ,$(DRILL_ID)))"; exit 1; fi
	$(call reference,$(addprefix $(DRILL_RTL)/,$(RTL_FILES)))

$(DRILL_NETLIST): $(DRILL_DEF) eco/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_LEFS="$(METAL_LEFS)" NETLIST_DEF=$< NETLIST_OUT=$@ \
	$(LAYPNR) -exit eco/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || { tail -5 $(@D)/write_netlist.log; exit 1; }

$(DRILL_EQUIV)/layout/verdict.txt: $(DRILL_NETLIST) $(DRILL_REFERENCE) $(SYNTH_NETLIST) tools/equiv_job.py
	$(call prove,$(DRILL_EQUIV)/layout,$(DRILL_NETLIST),$(DRILL_REFERENCE))

.PHONY: metal-drill-equiv metal-drill-equiv-fault
metal-drill-equiv: $(DRILL_EQUIV)/layout/verdict.txt
	@echo "drill layout netlist against the RTL with ID $(lastword $(subst :, ,$(DRILL_ID))): $$(cat $<)"

metal-drill-equiv-fault: $(B0_DIR)/$(DESIGN).v $(DRILL_REFERENCE) $(SYNTH_NETLIST) tools/equiv_job.py
	$(call eqcheck_run,$(DRILL_EQUIV)/fault,$(B0_DIR)/$(DESIGN).v,$(DRILL_REFERENCE)) \
	if [ $$status -ne 1 ] || ! grep -q '^NOT-EQUIVALENT' $(DRILL_EQUIV)/fault/verdict.tmp; then \
	  echo "metal-drill-equiv-fault: the kept netlist did not fail as a difference against the drill's RTL"; exit 1; \
	fi; \
	grep -h 'suspect' $(DRILL_EQUIV)/fault/eqcheck.out | head -5; \
	echo "metal-drill-equiv-fault: the kept netlist fails as expected"
