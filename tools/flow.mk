# ============================================================================
# flow.mk : synthesis and layout command lines
# ============================================================================
GATESYN := gatesyn
LAYPNR  := /usr/local/bin/laypnr

# ============================================================================
# Synthesis
# ============================================================================
SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_TRIAL   := $(SYNTH_DIR)/lanes4/$(DESIGN).v
SYNTH_INPUTS  := tools/synth.tcl $(RTL_FILES) $(wildcard constraints/*.sdc) $(CELLS_DIR)/cells.mk

# $(1) lanes, $(2) sources if not the design's. The standard cells' slow
# Liberty comes first, since it sets the units.
define synthesize
	@mkdir -p $(@D)
	SYNTH_TOP=$(DESIGN) \
	SYNTH_LANES=$(1) \
	SYNTH_FILES="$(or $(2),$(RTL_FILES))" \
	SYNTH_LIBERTY="$(SLOW_LIBERTY) $(SRAM_SLOW)" \
	SYNTH_DONT_USE=$(CELLS_DIR)/dont_use.txt \
	SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_STAGES=$(@D)/stages \
	SYNTH_NETLIST=$@.tmp \
	SYNTH_THREADS=$(THREADS) \
	TECH_LEF=$(TECH_LEF) \
	$(GATESYN) tools/synth.tcl 2>&1 | tee $(@D)/synth.log
	grep -h 'FLOW-040' $(@D)/synth.log > $(@D)/summary.txt
	grep -h -A3 -E '^ +[0-9]+ +- port bits' $(@D)/synth.log >> $(@D)/summary.txt
	mv $@.tmp $@
endef

$(SYNTH_NETLIST): $(SYNTH_INPUTS)
	$(call synthesize,8)

$(SYNTH_TRIAL): $(SYNTH_INPUTS)
	$(call synthesize,4)

# ============================================================================
# Layout
# ============================================================================
# The stock flow runs with the router in place of OpenROAD and the netlist
# above in place of its own synthesis; -o keeps it from remaking either file.
FLOW_WORK    := $(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/$(PLATFORM)/$(DESIGN)/base
FLOW_REPORTS := $(FLOW_WORK)/reports/$(PLATFORM)/$(DESIGN)/base
FLOW_LOGS    := $(FLOW_WORK)/logs/$(PLATFORM)/$(DESIGN)/base

FLOW_DEF_FLOORPLAN := $(FLOW_RESULTS)/2_floorplan.def
FLOW_DEF_PLACE     := $(FLOW_RESULTS)/3_place.def
FLOW_DEF_CTS       := $(FLOW_RESULTS)/4_cts.def
FLOW_DEF_GRT       := $(FLOW_RESULTS)/5_1_grt.def
FLOW_DEF_FINAL     := $(FLOW_RESULTS)/6_final.def
FLOW_DEFS          := $(FLOW_DEF_FLOORPLAN) $(FLOW_DEF_PLACE) $(FLOW_DEF_CTS) $(FLOW_DEF_GRT)

# Routed stages are audited from their Verilog, since the audit reads no
# wiring in a DEF
FLOW_NETLIST_ROUTE := $(FLOW_RESULTS)/5_route.v
FLOW_NETLIST_FINAL := $(FLOW_RESULTS)/6_final.v
FLOW_NETLISTS      := $(FLOW_NETLIST_ROUTE) $(FLOW_NETLIST_FINAL)

ORFS_CALL = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(PROJECT)/flow/config.mk \
            WORK_HOME=$(FLOW_WORK) \
            OPENROAD_EXE=$(LAYPNR) \
            CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" \
            -o $(FLOW_RESULTS)/1_2_yosys.v \
            -o $(FLOW_RESULTS)/1_2_yosys.sdc

ORFS        = $(ORFS_CALL) NUM_CORES=$(THREADS)
ORFS_LAYOUT = $(ORFS_CALL) NUM_CORES=$(LAYOUT_THREADS)

# The tree builder's own bound on skew, with its reserve for routing: it
# otherwise spends skew on the data paths beyond the specification's 0.6 ns.
CTS_TOOL_ARGS := -max_skew 0.30

# A new netlist or SDC restarts the flow at its first stage
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	@mkdir -p $(@D)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	@mkdir -p $(@D)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

# Hooks that the stock flow does not track restart their own stage
$(FLOW_WORK)/floorplan.inputs: flow/config.mk flow/floorplan.tcl flow/tracks.tcl flow/scan_swap.tcl \
                               flow/scan_cells.tcl $(CELLS_DIR)/cells.mk
	@mkdir -p $(@D)
	rm -f $(FLOW_RESULTS)/2_1_floorplan.odb
	touch $@

$(FLOW_WORK)/macro.inputs: flow/strip.tcl flow/macros.tcl flow/pins.tcl flow/sram_reads.tcl
	@mkdir -p $(@D)
	rm -f $(FLOW_RESULTS)/2_2_floorplan_macro.odb
	touch $@

$(FLOW_WORK)/place.inputs: flow/post_global_place.tcl flow/sram_read_place.tcl flow/spare_cells.tcl \
                           flow/scan_stitch.tcl flow/scan_cells.tcl
	@mkdir -p $(@D)
	rm -f $(FLOW_RESULTS)/3_3_place_gp.odb
	touch $@

FLOW_INPUTS := $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc \
               $(FLOW_WORK)/floorplan.inputs $(FLOW_WORK)/macro.inputs

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_INPUTS) flow/pdn.tcl
	$(ORFS) floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_WORK)/place.inputs
	$(ORFS) place

$(FLOW_WORK)/cts.inputs: flow/cts.tcl flow/post_cts.tcl flow/sram_clocks.tcl flow/modes.tcl
	@mkdir -p $(@D)
	rm -f $(FLOW_RESULTS)/4_1_cts.odb
	touch $@

$(FLOW_WORK)/grt.inputs: flow/global_route.tcl flow/post_global_route.tcl flow/modes.tcl
	@mkdir -p $(@D)
	rm -f $(FLOW_RESULTS)/5_1_grt.odb
	touch $@

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_WORK)/cts.inputs
	$(ORFS_LAYOUT) cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_WORK)/grt.inputs
	$(ORFS_LAYOUT) grt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS_LAYOUT) route

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb
	$(ORFS_LAYOUT) finish

$(foreach kind,def v gds spef sdc,$(FLOW_RESULTS)/6_final.$(kind)): $(FLOW_RESULTS)/6_final.odb
	@test -f $@

# Elapsed time of every stage, from the flow's logs
$(FLOW_REPORTS)/elapsed.rpt: $(FLOW_RESULTS)/6_final.odb
	$(ORFS_LAYOUT) elapsed > $@

# The router's databases are read back only by the router, so every stage
# that other tools read is also written as DEF.
$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb flow/write_def.tcl
	DEF_ODB=$< DEF_OUT=$@ $(LAYPNR) -exit flow/write_def.tcl > $(FLOW_LOGS)/$*_def.log 2>&1

$(FLOW_NETLIST_ROUTE): $(FLOW_RESULTS)/5_route.odb flow/write_netlist.tcl
	NETLIST_ODB=$< NETLIST_OUT=$@ $(LAYPNR) -exit flow/write_netlist.tcl > $(FLOW_LOGS)/5_route_netlist.log 2>&1

# Worst paths by unit at the slow corner, func constraints
$(FLOW_REPORTS)/3_place_timing.rpt: $(FLOW_RESULTS)/3_place.odb flow/report_place.tcl $(wildcard constraints/*.sdc)
	TIMING_ODB=$< TIMING_REPORT=$@ TIMING_SDC=constraints/func.sdc \
	TIMING_LIBERTY="$(SLOW_LIBERTY) $(SRAM_SLOW)" PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYPNR) -threads $(THREADS) -exit flow/report_place.tcl 2>&1 | tee $(FLOW_LOGS)/3_place_timing.log

# Constraints, placement and supplies of the placed design, flow SDC
$(FLOW_REPORTS)/3_place_check.rpt: $(FLOW_RESULTS)/3_place.odb flow/check_place.tcl
	CHECK_ODB=$< CHECK_REPORT=$@ CHECK_SDC=$(FLOW_RESULTS)/3_place.sdc \
	CHECK_LIBERTY="$(SLOW_LIBERTY) $(SRAM_SLOW)" \
	$(LAYPNR) -threads $(THREADS) -exit flow/check_place.tcl > $(FLOW_LOGS)/3_place_check.log 2>&1

# The placed-design check must fail on constraints without input delays
.PHONY: check-place-fault
check-place-fault: $(FLOW_RESULTS)/3_place.odb flow/check_place.tcl
	@mkdir -p $(FLOW_WORK)/fault
	sed '/set_input_delay/d' $(FLOW_RESULTS)/3_place.sdc > $(FLOW_WORK)/fault/no_input_delay.sdc
	@if CHECK_ODB=$< CHECK_REPORT=$(FLOW_WORK)/fault/3_place_check.rpt CHECK_SDC=$(FLOW_WORK)/fault/no_input_delay.sdc \
	     CHECK_LIBERTY="$(SLOW_LIBERTY) $(SRAM_SLOW)" \
	     $(LAYPNR) -threads $(THREADS) -exit flow/check_place.tcl > $(FLOW_WORK)/fault/3_place_check.log 2>&1; then \
	  echo "check-place-fault: constraints without input delays passed"; exit 1; fi
	grep '^constraints: FAIL' $(FLOW_WORK)/fault/3_place_check.rpt
	@echo "check-place-fault: the unconstrained inputs fail as expected"

# ============================================================================
# Final timing and project figures
# ============================================================================
FIGURE_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
CORNER_LIBERTY_slow := $(SLOW_LIBERTY) $(SRAM_SLOW)
CORNER_LIBERTY_fast := $(FAST_LIBERTY) $(SRAM_FAST)

$(FINAL_DIR)/timing.rpt: $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).spef flow/report_final.tcl \
                         $(wildcard constraints/*.sdc)
	REPORT_LEFS="$(FIGURE_LEFS)" REPORT_DEF=$< REPORT_SPEF=$(FINAL_DIR)/$(DESIGN).spef \
	REPORT_SLOW_LIBERTY="$(CORNER_LIBERTY_slow)" REPORT_FAST_LIBERTY="$(CORNER_LIBERTY_fast)" \
	REPORT_FUNC_SDC=constraints/func.sdc REPORT_SHIFT_SDC=constraints/shift.sdc REPORT_FILE=$@ \
	$(LAYPNR) -threads $(LAYOUT_THREADS) -exit flow/report_final.tcl > $(@:.rpt=.log) 2>&1

$(FINAL_DIR)/clock_skew_%.rpt: $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).spef scripts/clock_skew.tcl \
                               $(wildcard constraints/*.sdc)
	SKEW_LEFS="$(FIGURE_LEFS)" SKEW_LIBERTY="$(CORNER_LIBERTY_$*)" SKEW_CORNER=$* SKEW_DEF=$< \
	SKEW_SPEF=$(FINAL_DIR)/$(DESIGN).spef SKEW_RC=$(PLATFORM_DIR)/setRC.tcl SKEW_SDC=constraints/func.sdc \
	SKEW_REPORT=$@ $(LAYPNR) -threads $(LAYOUT_THREADS) -exit scripts/clock_skew.tcl > $(@:.rpt=.log) 2>&1

$(FINAL_DIR)/hold_share.rpt: $(FINAL_DIR)/$(DESIGN).def scripts/hold_share.tcl
	HOLD_LEFS="$(FIGURE_LEFS)" HOLD_DEF=$< HOLD_REPORT=$@ \
	$(LAYPNR) -exit scripts/hold_share.tcl > $(@:.rpt=.log) 2>&1

$(FINAL_DIR)/utilization.rpt: $(FINAL_DIR)/$(DESIGN).def scripts/utilization.tcl
	UTIL_LEFS="$(FIGURE_LEFS)" UTIL_DEF=$< UTIL_REPORT=$@ \
	$(LAYPNR) -exit scripts/utilization.tcl > $(@:.rpt=.log) 2>&1

# Planted faults: each check must fail on its copy
$(FAULT_DIR)/clock_skew.rpt: $(FAULT_DIR)/skewed.def scripts/clock_skew.tcl
	if SKEW_LEFS="$(FIGURE_LEFS)" SKEW_LIBERTY="$(CORNER_LIBERTY_slow)" SKEW_CORNER=slow SKEW_DEF=$< SKEW_SPEF= \
	   SKEW_RC=$(PLATFORM_DIR)/setRC.tcl SKEW_SDC=constraints/func.sdc SKEW_REPORT=$@ \
	   $(LAYPNR) -threads $(LAYOUT_THREADS) -exit scripts/clock_skew.tcl > $(@:.rpt=.log) 2>&1; then \
	  echo "figures-fault: the skewed clock passed"; exit 1; fi

$(FAULT_DIR)/hold_share.rpt: $(FAULT_DIR)/hold_named.def scripts/hold_share.tcl
	if HOLD_LEFS="$(FIGURE_LEFS)" HOLD_DEF=$< HOLD_REPORT=$@ \
	   $(LAYPNR) -exit scripts/hold_share.tcl > $(@:.rpt=.log) 2>&1; then \
	  echo "figures-fault: the renamed cells passed"; exit 1; fi
