# ============================================================================
# a1.mk : stepping A1 synthesis, routing, final stage and proof
# ============================================================================
ifndef A1_DIR
  $(error tools/a1.mk reads the paths of eco/a1_layout.mk, so include it after that file)
endif

# ============================================================================
# Synthesis of the changed RTL
# ============================================================================
ifdef A1_OWN_SYNTH
$(A1_SYNTH_NETLIST): $(SYNTH_INPUTS) $(A1_PATCH_LOG)
	$(call synthesize,8,$(A1_RTL_FILES))
endif

# ============================================================================
# Scratch session
# ============================================================================
A1_SCRATCH_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)

$(A1_SCRATCH_DEF): $(A1_MAP_DEF) eco/hold_nets.tcl
	@mkdir -p $(@D)
	SCRATCH_LEFS="$(A1_SCRATCH_LEFS)" SCRATCH_INPUT_DEF=$(A1_MAP_DEF) SCRATCH_ROUTED_NETS=$(A1_REROUTED) \
	SCRATCH_EXTENDED_NETS=$(A1_EXTENDED) SCRATCH_DEF=$@ \
	$(LAYPNR) -exit eco/hold_nets.tcl > $(@D)/hold.log 2>&1 || { tail -5 $(@D)/hold.log; exit 1; }
	@grep '^held nets' $(@D)/hold.log

# The router's antenna cure is left out, since it may add cells; the check
# after routing reports what is left.
$(A1_ROUTED_DEF): $(A1_SCRATCH_DEF) eco/route_nets.tcl
	SCRATCH_LEFS="$(A1_SCRATCH_LEFS)" SCRATCH_DEF=$< SCRATCH_ROUTED_NETS=$(A1_REROUTED) \
	SCRATCH_EXTENDED_NETS=$(A1_EXTENDED) SCRATCH_LAYERS=$(A1_ROUTE_LAYERS) SCRATCH_TOP_LAYER=$(A1_ROUTE_TOP) \
	SCRATCH_BLOCKAGE_MARGIN_UM=$(A1_BLOCKAGE_UM) SCRATCH_DRC=$(@D)/drc.rpt SCRATCH_ANTENNA=$(@D)/antenna.rpt \
	SCRATCH_ROUTED_DEF=$@ \
	$(LAYPNR) -threads $(LAYOUT_THREADS) -exit eco/route_nets.tcl > $(@D)/route.log 2>&1 || { tail -5 $(@D)/route.log; exit 1; }

# ============================================================================
# Final stage
# ============================================================================
# The spliced layout becomes the fill stage of its own flow variant, and the
# stock flow's final report and GDS merge take it from there, as for A0.
A1_FLOW_WORK    := $(A1_DIR)/flow
A1_FLOW_RESULTS := $(A1_FLOW_WORK)/results/$(PLATFORM)/$(DESIGN)/a1
A1_FLOW_LOGS    := $(A1_FLOW_WORK)/logs/$(PLATFORM)/$(DESIGN)/a1

$(A1_FLOW_RESULTS)/6_1_fill.odb: $(A1_SPLICED_DEF) $(A1_START_SDC) eco/write_database.tcl
	@mkdir -p $(@D) $(A1_FLOW_LOGS)
	cp $(A1_START_SDC) $(@D)/6_1_fill.sdc
	cp $(A1_START_SDC) $(@D)/6_final.sdc
	DATABASE_LEFS="$(A1_SCRATCH_LEFS)" DATABASE_DEF=$< DATABASE_ODB=$@ \
	$(LAYPNR) -exit eco/write_database.tcl > $(A1_FLOW_LOGS)/6_1_database.log 2>&1 || { tail -5 $(A1_FLOW_LOGS)/6_1_database.log; exit 1; }

A1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT)/flow/config.mk \
          WORK_HOME=$(A1_FLOW_WORK) FLOW_VARIANT=a1 OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LAYOUT_THREADS)

$(A1_FLOW_RESULTS)/6_final.def: $(A1_FLOW_RESULTS)/6_1_fill.odb
	$(A1_ORFS) do-6_report do-gds

$(foreach kind,v gds spef,$(A1_FLOW_RESULTS)/6_final.$(kind)): $(A1_FLOW_RESULTS)/6_final.def
	@test -f $@

$(A1_FINAL)/$(DESIGN).%: $(A1_FLOW_RESULTS)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

# ============================================================================
# Equivalence of the A1 layout
# ============================================================================
# The A1 layout netlist against the changed RTL, with the hints of its
# synthesis and the scan constants of the A0 proofs
A1_EQUIV_DIR       := $(A1_DIR)/equiv
A1_EQUIV_REFERENCE := $(A1_EQUIV_DIR)/reference/$(DESIGN).v

$(A1_EQUIV_REFERENCE): $(A1_PATCH_LOG) $(RTL_FILES) tools/a1.mk
	$(call reference,$(A1_RTL_FILES))

$(A1_EQUIV_DIR)/layout/verdict.txt: $(A1_FINAL)/$(DESIGN).v $(A1_SYNTH_NETLIST) $(A1_EQUIV_REFERENCE) tools/equiv_job.py
	$(call prove,$(A1_EQUIV_DIR)/layout,$(A1_FINAL)/$(DESIGN).v,$(A1_EQUIV_REFERENCE),$(A1_DIR)/synth/stages)

.PHONY: a1-equiv
a1-equiv: $(A1_EQUIV_DIR)/layout/verdict.txt
	@echo "A1 layout netlist against the changed RTL: $$(cat $<)"

# A0's final netlist, which lacks the change, must end as a difference
# (exit 1) against the changed RTL.
.PHONY: a1-equiv-fault
a1-equiv-fault: $(A0_DIR)/$(DESIGN).v $(A1_SYNTH_NETLIST) $(A1_EQUIV_REFERENCE) tools/equiv_job.py
	$(call eqcheck_run,$(A1_EQUIV_DIR)/fault,$(A0_DIR)/$(DESIGN).v,$(A1_EQUIV_REFERENCE),$(A1_DIR)/synth/stages) \
	if [ $$status -ne 1 ] || ! grep -q '^NOT-EQUIVALENT' $(A1_EQUIV_DIR)/fault/verdict.tmp; then \
	  echo "a1-equiv-fault: A0's netlist did not fail as a difference against the changed RTL"; exit 1; \
	fi; \
	grep -h 'suspect' $(A1_EQUIV_DIR)/fault/eqcheck.out | head -5; \
	echo "a1-equiv-fault: A0's netlist fails as expected"
