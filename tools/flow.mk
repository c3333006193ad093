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

# Synthesis maps at the 160 MHz grade's period for every stepping, C1's too:
# C1's netlist may grow by only 2,675 um2 over C0's to start at 52% or less
# in C0's die, so its layout closes the shorter period.
SYNTH_PERIOD_NS ?= 6.25

# $(1) lanes, $(2) sources if not the design's. The standard cells' slow
# Liberty comes first, since it sets the units.
define synthesize
	@mkdir -p $(@D)
	CLK_PERIOD_NS=$(SYNTH_PERIOD_NS) \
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
FLOW_WORK    := $(LAYOUT_BUILD)/flow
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
$(FLOW_WORK)/floorplan.inputs: flow/config.mk flow/floorplan.tcl flow/tracks.tcl flow/scan_swap.tcl flow/reset_bypass.tcl \
                               flow/scan_cells.tcl flow/outline_table.tcl $(CELLS_DIR)/cells.mk \
                               $(wildcard flow/outline_$(OUTLINE).txt)
	@mkdir -p $(@D)
	rm -f $(FLOW_RESULTS)/2_1_floorplan.odb
	touch $@

$(FLOW_WORK)/macro.inputs: flow/strip.tcl flow/macros.tcl flow/pins.tcl flow/sram_reads.tcl flow/outline_table.tcl \
                           $(wildcard flow/outline_$(OUTLINE).txt)
	@mkdir -p $(@D)
	rm -f $(FLOW_RESULTS)/2_2_floorplan_macro.odb
	touch $@

$(FLOW_WORK)/place.inputs: flow/post_global_place.tcl flow/sram_read_place.tcl flow/spare_cells.tcl \
                           flow/clock_gate_place.tcl flow/clock_tree.tcl flow/scan_stitch.tcl flow/scan_cells.tcl \
                           flow/stream_guides.tcl flow/stream_guides_release.tcl flow/stream_guide_table.tcl \
                           flow/global_place_guides.tcl flow/unit_guides.tcl flow/unit_guides_release.tcl \
                           flow/unit_guide_table.tcl $(wildcard flow/guides_$(OUTLINE).txt) \
                           $(wildcard flow/units_$(OUTLINE).txt)
	@mkdir -p $(@D)
	rm -f $(FLOW_RESULTS)/3_3_place_gp.odb
	touch $@

FLOW_INPUTS := $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc \
               $(FLOW_WORK)/floorplan.inputs $(FLOW_WORK)/macro.inputs

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_INPUTS) flow/pdn.tcl
	$(ORFS) floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_WORK)/place.inputs
	$(ORFS) place

$(FLOW_WORK)/cts.inputs: flow/cts.tcl flow/post_cts.tcl flow/sram_clocks.tcl flow/clock_root_fanout.tcl flow/reset_bypass.tcl flow/modes.tcl \
                         flow/clock_gate_check.tcl flow/clock_tree.tcl
	@mkdir -p $(@D)
	rm -f $(FLOW_RESULTS)/4_1_cts.odb
	touch $@

$(FLOW_WORK)/grt.inputs: flow/global_route.tcl flow/post_global_route.tcl flow/reset_bypass.tcl flow/modes.tcl flow/select_drive.tcl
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

# $(1) layout, $(2) report
define final_timing
	REPORT_LEFS="$(FIGURE_LEFS)" REPORT_DEF=$(1) REPORT_SPEF=$(FINAL_DIR)/$(DESIGN).spef \
	REPORT_SLOW_LIBERTY="$(CORNER_LIBERTY_slow)" REPORT_FAST_LIBERTY="$(CORNER_LIBERTY_fast)" \
	REPORT_FUNC_SDC=constraints/func.sdc REPORT_SHIFT_SDC=constraints/shift.sdc REPORT_FILE=$(2) \
	$(LAYPNR) -threads $(LAYOUT_THREADS) -exit flow/report_final.tcl > $(2:.rpt=.log) 2>&1
endef

$(FINAL_DIR)/timing.rpt: $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).spef flow/report_final.tcl \
                         $(wildcard constraints/*.sdc)
	$(call final_timing,$<,$@)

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
$(FAULT_DIR)/gate_timing.rpt: $(FAULT_DIR)/gate_open.def $(FINAL_DIR)/$(DESIGN).spef flow/report_final.tcl \
                              $(wildcard constraints/*.sdc)
	$(call final_timing,$<,$@)

$(FAULT_DIR)/clock_skew.rpt: $(FAULT_DIR)/skewed.def scripts/clock_skew.tcl
	if SKEW_LEFS="$(FIGURE_LEFS)" SKEW_LIBERTY="$(CORNER_LIBERTY_slow)" SKEW_CORNER=slow SKEW_DEF=$< SKEW_SPEF= \
	   SKEW_RC=$(PLATFORM_DIR)/setRC.tcl SKEW_SDC=constraints/func.sdc SKEW_REPORT=$@ \
	   $(LAYPNR) -threads $(LAYOUT_THREADS) -exit scripts/clock_skew.tcl > $(@:.rpt=.log) 2>&1; then \
	  echo "figures-fault: the skewed clock passed"; exit 1; fi

$(FAULT_DIR)/hold_share.rpt: $(FAULT_DIR)/hold_named.def scripts/hold_share.tcl
	if HOLD_LEFS="$(FIGURE_LEFS)" HOLD_DEF=$< HOLD_REPORT=$@ \
	   $(LAYPNR) -exit scripts/hold_share.tcl > $(@:.rpt=.log) 2>&1; then \
	  echo "figures-fault: the renamed cells passed"; exit 1; fi

# ============================================================================
# ECO on the routed database
# ============================================================================
# The stage starts from the routed layout of the base variant. Sign-off's
# timing checks at the binding 160 MHz grade find what fails. The router
# resizes and buffers those drivers, routes the touched nets again, repairs
# antennas and fills, and writes 6_1_fill.odb of its own flow variant. The
# stock flow's final report and GDS merge then make that variant's
# 6_final files, which become the project's final layout.
ECO_VARIANT := eco
ECO_RESULTS := $(FLOW_WORK)/results/$(PLATFORM)/$(DESIGN)/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_WORK)/reports/$(PLATFORM)/$(DESIGN)/$(ECO_VARIANT)
ECO_LOGS    := $(FLOW_WORK)/logs/$(PLATFORM)/$(DESIGN)/$(ECO_VARIANT)
ECO_WORK    := $(LAYOUT_BUILD)/eco

# The grade that the layout is built at: 160 MHz, or 175 MHz for stepping C1
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)$(OUTLINE_SUFFIX)$(or $(GRADE_175),_160).toml
ECO_LAYOUT         := $(ECO_WORK)/layout
ECO_RUN_BASE       := $(ECO_WORK)/signoff_base
ECO_RUN_FINAL      := $(ECO_WORK)/signoff_eco

ECO_ODB_EDIT  := $(ECO_RESULTS)/6_eco_1_edit.odb
ECO_ODB_ROUTE := $(ECO_RESULTS)/6_eco_2_route.odb
ECO_ODB_FILL  := $(ECO_RESULTS)/6_1_fill.odb
ECO_ODB_FINAL := $(ECO_RESULTS)/6_final.odb
ECO_REPORT    := $(ECO_REPORTS)/eco.rpt

# Targets of an edit: setup slack in hand at every scene and slew 10% under
# its limit, as the flow's repair keeps. The limit on sizing steps bounds
# each item's loop.
ECO_SETTINGS = ECO_SETUP_MARGIN=0.05 ECO_HOLD_MARGIN=0.02 ECO_SLEW_MARGIN=10 ECO_STEP_LIMIT=12 \
               ECO_MODES="func shift" \
               ECO_LIBERTY_SLOW="$(CORNER_LIBERTY_slow)" ECO_LIBERTY_TYP="$(CORNER_LIBERTY_typical)" \
               ECO_LIBERTY_FAST="$(CORNER_LIBERTY_fast)"

# Fill cells as the flow sets them
FLOW_FILL_CELLS = $(shell sed -n 's/^export FILL_CELLS *= *//p' flow/config.mk)

# Sign-off leaves report.json and a verdict; FAIL is the run's answer, any
# other end is an error. Every item that did not pass goes to items.tsv.
define eco_signoff
	@mkdir -p $(@D)
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(LAYOUT_THREADS) --only slack,electrical $(1) --out $(@D) > $(@D).log 2>&1 || true
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  checks = report["checks"]; \
	  assert report["verdict"] in ("PARTIAL", "FAIL"), report["verdict"]; \
	  assert all(checks[name]["status"] in ("pass", "fail") for name in ("slack", "electrical")); \
	  print("verdict", report["verdict"], sep="\t"); \
	  [print(name, item["name"], item["text"], sep="\t") for name in ("slack", "electrical") \
	   for item in checks[name]["items"] if item["status"] != "pass"]' $(@D)/report.json > $(@D)/items.tsv \
	  || { tail -5 $(@D).log; exit 1; }
endef

# The layout before the ECO, named as sign-off reads build/final
$(ECO_LAYOUT)/$(DESIGN).%: $(FLOW_RESULTS)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(ECO_RUN_BASE)/items.tsv: $(ECO_LAYOUT)/$(DESIGN).def $(ECO_LAYOUT)/$(DESIGN).gds $(ECO_SIGNOFF_CONFIG) \
                           $(wildcard constraints/*.sdc)
	$(call eco_signoff,-D layout=$(ECO_LAYOUT))

# The edit report prints the layout and run as given, so they are given
# relative to the checkout
$(ECO_ODB_EDIT): $(FLOW_RESULTS)/6_final.odb $(ECO_RUN_BASE)/items.tsv flow/eco_edit.tcl flow/eco_timing.tcl \
                 $(CELLS_DIR)/cells.mk
	@mkdir -p $(@D) $(ECO_REPORTS) $(ECO_LOGS)
	$(ECO_SETTINGS) ECO_ODB=$(<:$(PROJECT)/%=%) ECO_SIGNOFF_RUN=$(ECO_RUN_BASE:$(PROJECT)/%=%) \
	ECO_SIGNOFF_ITEMS=$(ECO_RUN_BASE)/items.tsv \
	ECO_APPROVED=$(CELLS_DIR)/approved.txt ECO_DONT_USE="$$(sed -n 's/^APPROVED_DONT_USE *:= *//p' $(CELLS_DIR)/cells.mk)" \
	ECO_MENDS=$(ECO_REPORTS)/eco_mends.tsv ECO_NETS=$(ECO_REPORTS)/eco_nets.txt \
	ECO_EDIT_REPORT=$(ECO_REPORTS)/eco_edit.rpt ECO_OUT_ODB=$@ \
	$(LAYPNR) -threads $(LAYOUT_THREADS) -exit flow/eco_edit.tcl > $(ECO_LOGS)/6_eco_1_edit.log 2>&1 \
	  || { tail -5 $(ECO_LOGS)/6_eco_1_edit.log; exit 1; }

$(ECO_ODB_ROUTE): $(ECO_ODB_EDIT) flow/eco_route.tcl
	$(ECO_SETTINGS) ECO_EDIT_ODB=$< ECO_FLOW_SDC=$(FLOW_RESULTS)/6_final.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	ECO_REPORTS=$(ECO_REPORTS) ECO_NETS=$(ECO_REPORTS)/eco_nets.txt ECO_ROUTE_REPORT=$(ECO_REPORTS)/eco_route.rpt \
	ECO_DIODE_CELL=$$(grep -m1 -x 'sg13g2_antenna.*' $(CELLS_DIR)/approved.txt) ECO_ROUTE_ODB=$@ \
	$(LAYPNR) -threads $(LAYOUT_THREADS) -exit flow/eco_route.tcl > $(ECO_LOGS)/6_eco_2_route.log 2>&1 \
	  || { tail -5 $(ECO_LOGS)/6_eco_2_route.log; exit 1; }

$(ECO_ODB_FILL): $(ECO_ODB_ROUTE) flow/eco_fill.tcl flow/config.mk
	ECO_ROUTE_ODB=$< ECO_FILL_ODB=$@ FILL_CELLS="$(FLOW_FILL_CELLS)" \
	$(LAYPNR) -threads $(LAYOUT_THREADS) -exit flow/eco_fill.tcl > $(ECO_LOGS)/6_1_fill.log 2>&1 \
	  || { tail -5 $(ECO_LOGS)/6_1_fill.log; exit 1; }
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc

# The stock final report reads 6_1_fill.odb and .sdc of the variant
$(ECO_ODB_FINAL): $(ECO_ODB_FILL)
	$(ORFS_LAYOUT) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

$(foreach kind,def v gds spef sdc,$(ECO_RESULTS)/6_final.$(kind)): $(ECO_ODB_FINAL)
	@test -f $@

# Sign-off's timing checks on the final layout, and the stage's report
# against the run before the ECO
$(ECO_RUN_FINAL)/items.tsv: $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).gds $(ECO_SIGNOFF_CONFIG) \
                            $(wildcard constraints/*.sdc)
	$(call eco_signoff,)

$(ECO_REPORT): $(ECO_RUN_FINAL)/items.tsv $(ECO_ODB_FINAL) flow/eco_report.tcl flow/eco_timing.tcl
	$(ECO_SETTINGS) ECO_ODB=$(ECO_ODB_FINAL) ECO_SIGNOFF_RUN=$(ECO_RUN_FINAL) ECO_BASE_RUN=$(ECO_RUN_BASE) \
	ECO_MENDS=$(ECO_REPORTS)/eco_mends.tsv ECO_EDIT_REPORT=$(ECO_REPORTS)/eco_edit.rpt \
	ECO_ROUTE_REPORT=$(ECO_REPORTS)/eco_route.rpt ECO_REPORT=$@ \
	$(LAYPNR) -threads $(LAYOUT_THREADS) -exit flow/eco_report.tcl > $(ECO_LOGS)/6_eco_report.log 2>&1 \
	  || { tail -5 $(ECO_LOGS)/6_eco_report.log; exit 1; }

# A failed report stays for reading, and fails the eco target on every call
.PRECIOUS: $(ECO_REPORT)

# A failing item planted in a copy of the final run's item list must fail
# the stage's report
ECO_FAULT_DIR := $(ECO_WORK)/fault

.PHONY: eco-fault
eco-fault: $(ECO_REPORT)
	rm -rf $(ECO_FAULT_DIR) && mkdir -p $(ECO_FAULT_DIR)/run
	ln -s $(ECO_RUN_FINAL)/parasitics $(ECO_RUN_FINAL)/timing $(ECO_FAULT_DIR)/run/
	sed '1s/.*/verdict\tFAIL/' $(ECO_RUN_FINAL)/items.tsv > $(ECO_FAULT_DIR)/run/items.tsv
	printf 'slack\tsetup/func/slow_1p08V_125C\t-0.010 ns (at least 0), planted\n' >> $(ECO_FAULT_DIR)/run/items.tsv
	@if $(ECO_SETTINGS) ECO_ODB=$(ECO_ODB_FINAL) ECO_SIGNOFF_RUN=$(ECO_FAULT_DIR)/run ECO_BASE_RUN=$(ECO_RUN_BASE) \
	     ECO_MENDS=$(ECO_REPORTS)/eco_mends.tsv ECO_EDIT_REPORT=$(ECO_REPORTS)/eco_edit.rpt \
	     ECO_ROUTE_REPORT=$(ECO_REPORTS)/eco_route.rpt ECO_REPORT=$(ECO_FAULT_DIR)/eco.rpt \
	     $(LAYPNR) -threads $(LAYOUT_THREADS) -exit flow/eco_report.tcl > $(ECO_FAULT_DIR)/eco_report.log 2>&1; then \
	  echo "eco-fault: the planted setup miss passed"; exit 1; fi
	grep -F 'miss  sign-off after the ECO: slack  setup/func/slow_1p08V_125C' $(ECO_FAULT_DIR)/eco.rpt
	grep -x 'verdict  FAIL' $(ECO_FAULT_DIR)/eco.rpt
	@echo "eco-fault: the planted setup miss fails as expected"

# ============================================================================
# Butterfly swap selects and clock group
# ============================================================================
# Select trees and add paths at the slow corner, func constraints, after the
# tree, after global routing and on the final layout's parasitics
SELECT_REPORTS := $(foreach stage,4_cts 5_1_grt 6_final,$(FLOW_REPORTS)/selects_$(stage).rpt)

$(FLOW_REPORTS)/selects_%.rpt: $(FLOW_RESULTS)/%.odb flow/report_selects.tcl $(wildcard constraints/*.sdc)
	SELECT_ODB=$< SELECT_SPEF=$(if $(filter 6_final,$*),$(FLOW_RESULTS)/6_final.spef) SELECT_CLOCKS=propagated \
	SELECT_SDC=constraints/func.sdc SELECT_LIBERTY="$(SLOW_LIBERTY) $(SRAM_SLOW)" PLATFORM_DIR=$(PLATFORM_DIR) \
	SELECT_REPORT=$@ $(LAYPNR) -threads $(THREADS) -exit flow/report_selects.tcl > $(FLOW_LOGS)/selects_$*.log 2>&1 \
	  || { tail -5 $(FLOW_LOGS)/selects_$*.log; exit 1; }

.PHONY: selects
selects: $(SELECT_REPORTS)
	@tail -n 9 $^

# Tree buffers, their load and the clock wire per layer of the final
# layout, ungated and behind each gate
CLOCK_GROUP_ODB    ?= $(ECO_RESULTS)/6_final.odb
CLOCK_GROUP_REPORT ?= $(FINAL_DIR)/clock_group.rpt
CLOCK_GROUP_ROOTS  := clk pclk
CLOCK_GROUP_RUN     = CLOCK_LIBERTY="$(SLOW_LIBERTY) $(SRAM_SLOW)" CLOCK_ROOTS="$(CLOCK_GROUP_ROOTS)" \
                      $(LAYPNR) -exit scripts/clock_group.tcl

.PHONY: clock-group clock-group-fault
clock-group: $(CLOCK_GROUP_ODB) scripts/clock_group.tcl flow/clock_tree.tcl
	@mkdir -p $(dir $(CLOCK_GROUP_REPORT))
	CLOCK_ODB=$< CLOCK_REPORT=$(CLOCK_GROUP_REPORT) $(CLOCK_GROUP_RUN) > $(CLOCK_GROUP_REPORT:.rpt=.log) 2>&1 \
	  || { tail -5 $(CLOCK_GROUP_REPORT:.rpt=.log); exit 1; }
	@sed -n '/^Clock clk/,/^all /p' $(CLOCK_GROUP_REPORT)

# A buffer planted ahead of one gate, in a copy of the tree, must fail the
# check
CLOCK_GROUP_FAULT := $(FLOW_WORK)/fault/clock_group

clock-group-fault: $(FLOW_RESULTS)/4_cts.odb scripts/clock_group.tcl scripts/clock_group_fault.tcl flow/clock_tree.tcl
	@mkdir -p $(CLOCK_GROUP_FAULT)
	CLOCK_LIBERTY="$(SLOW_LIBERTY) $(SRAM_SLOW)" CLOCK_ODB=$< CLOCK_FAULT_ODB=$(CLOCK_GROUP_FAULT)/planted.odb \
	$(LAYPNR) -exit scripts/clock_group_fault.tcl > $(CLOCK_GROUP_FAULT)/plant.log 2>&1
	@if CLOCK_ODB=$(CLOCK_GROUP_FAULT)/planted.odb CLOCK_REPORT=$(CLOCK_GROUP_FAULT)/clock_group.rpt \
	     $(CLOCK_GROUP_RUN) > $(CLOCK_GROUP_FAULT)/clock_group.log 2>&1; then \
	  echo "clock-group-fault: the planted buffer passed"; exit 1; fi
	grep -A1 '^FAIL  1 ungated tree cells serve one clock gate alone' $(CLOCK_GROUP_FAULT)/clock_group.rpt
	@echo "clock-group-fault: the planted buffer fails as expected"
