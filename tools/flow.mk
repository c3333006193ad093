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

# The standard cells' slow Liberty comes first, since it sets the units
define synthesize
	@mkdir -p $(@D)
	SYNTH_TOP=$(DESIGN) \
	SYNTH_LANES=$(1) \
	SYNTH_FILES="$(RTL_FILES)" \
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
FLOW_DEFS          := $(FLOW_DEF_FLOORPLAN) $(FLOW_DEF_PLACE)

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(PROJECT)/flow/config.mk \
        WORK_HOME=$(FLOW_WORK) \
        OPENROAD_EXE=$(LAYPNR) \
        NUM_CORES=$(THREADS) \
        -o $(FLOW_RESULTS)/1_2_yosys.v \
        -o $(FLOW_RESULTS)/1_2_yosys.sdc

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

$(FLOW_WORK)/macro.inputs: flow/strip.tcl flow/macros.tcl flow/pins.tcl
	@mkdir -p $(@D)
	rm -f $(FLOW_RESULTS)/2_2_floorplan_macro.odb
	touch $@

FLOW_INPUTS := $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc \
               $(FLOW_WORK)/floorplan.inputs $(FLOW_WORK)/macro.inputs

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_INPUTS) flow/pdn.tcl
	$(ORFS) floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) place

# The router's databases are read back only by the router, so every stage
# that other tools read is also written as DEF.
$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb flow/write_def.tcl
	DEF_ODB=$< DEF_OUT=$@ $(LAYPNR) -exit flow/write_def.tcl > $(FLOW_LOGS)/$*_def.log 2>&1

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
