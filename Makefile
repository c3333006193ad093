# ============================================================================
# Makefile : carrier_router build targets
# ============================================================================
SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

PROJECT     := $(abspath .)
DESIGN      := carrier_router
THREADS     := 4
# Clock tree, routing and the final stage
LAYOUT_THREADS := 8
PYTHON      ?= python3

# Stepping: B0, C0 with six memories, or C1, C0's 175 MHz successor in C0's
# die. C0 and C1 each have their own design descriptions, netlist, outline,
# layout, sign-off and hand-off, under build/c0 and build/c1, and their
# builds leave B0's files as they were.
STEPPING ?= b0
ifeq ($(STEPPING),c0)
  BUILD       := $(PROJECT)/build/c0
  DESIGN_FILE := design_c0.json
  OUTLINE     := c0
else ifeq ($(STEPPING),c1)
  BUILD       := $(PROJECT)/build/c1
  DESIGN_FILE := design_c1.json
  OUTLINE     := c1
else ifeq ($(STEPPING),b0)
  BUILD       := $(PROJECT)/build
  DESIGN_FILE := design.json
  ifneq ($(filter c0 c1,$(OUTLINE)),)
    $(error OUTLINE=$(OUTLINE) is stepping $(OUTLINE)'s outline: give STEPPING=$(OUTLINE))
  endif
else
  $(error STEPPING=$(STEPPING) is neither b0, c0 nor c1)
endif
export STEPPING

# Outline: B0's strip, or the compact hub's 2:1 outline, whose layout, runs
# and hand-off go under build/compact. Both lay out B0's synthesized
# netlist. C0's and C1's outlines have their own tables and folders.
OUTLINE        ?= strip
LAYOUT_BUILD   := $(if $(filter strip c0 c1,$(OUTLINE)),$(BUILD),$(BUILD)/$(OUTLINE))
OUTLINE_SUFFIX := $(if $(filter strip,$(OUTLINE)),,_$(OUTLINE))
export OUTLINE

ifeq ($(wildcard flow/outline_$(OUTLINE).txt)$(filter strip,$(OUTLINE)),)
  $(error OUTLINE=$(OUTLINE) has no table flow/outline_$(OUTLINE).txt)
endif

# The last sign-off run of each grade on this outline's layout
SIGNOFF_RUN     ?= $(LAYOUT_BUILD)/signoff/$(DESIGN)$(OUTLINE_SUFFIX)
SIGNOFF_RUN_160 ?= $(LAYOUT_BUILD)/signoff/$(DESIGN)$(OUTLINE_SUFFIX)_160
SIGNOFF_RUN_175 ?= $(LAYOUT_BUILD)/signoff/$(DESIGN)$(OUTLINE_SUFFIX)_175

# Stepping C1 has a third grade, 175 MHz, signed off on the same layout
GRADE_175 := $(if $(filter c1,$(STEPPING)),_175)

# Plain make builds the outline's final layout
.DEFAULT_GOAL := final

# The layout is built at the 160 MHz grade's period, C1's at the 175 MHz
# grade's, and every tool that the build runs reads the constraints at it.
# Sign-off sets each grade's own.
export CLK_PERIOD_NS := $(if $(GRADE_175),5.714,6.25)

# ============================================================================
# Kit
# ============================================================================
PLATFORM     := ihp-sg13g2
PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
TECH_LEF     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF     := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SLOW_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS        := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["macros"]))' 2>/dev/null)
SRAM_LEFS    := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
SRAM_SLOW    := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
FAST_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_FAST    := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)

# ============================================================================
# Sources
# ============================================================================
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))' 2>/dev/null)
FLOW_SDC  := constraints/carrier_router.sdc

ifeq ($(strip $(RTL_FILES)),)
  $(warning $(DESIGN_FILE) lists no RTL files, so synthesis cannot run)
endif

# ============================================================================
# Approved list
# ============================================================================
# One approved list serves both steppings
CELLS_DIR := $(PROJECT)/build/cells
AUDIT_DIR := $(LAYOUT_BUILD)/audit
FINAL_DIR := $(LAYOUT_BUILD)/final
FAULT_DIR := $(FINAL_DIR)/fault

.PHONY: cells
cells: $(CELLS_DIR)/cells.mk

$(CELLS_DIR)/cells.mk: scripts/approved_list.py $(SLOW_LIBERTY)
	$(PYTHON) scripts/approved_list.py list --liberty $(SLOW_LIBERTY) --out $(CELLS_DIR)

AUDIT = $(PYTHON) scripts/approved_list.py audit --cells $(CELLS_DIR) --netlist $(1) \
          --report $(AUDIT_DIR)/$(notdir $(1)).rpt

include tools/flow.mk
include tools/equiv.mk
include tools/sim.mk
include tools/bench.mk
include eco/metal_only.mk
include tools/metal_only.mk
include formal/butterfly.mk
include formal/read_gate.mk
include formal/rtl_difference.mk
include formal/port_proof.mk
include formal/c0_proof.mk
include formal/c1_proof.mk
include scripts/analysis.mk
include scripts/place_power.mk
include scripts/compare.mk
include scripts/hold_paths.mk
include scripts/hold_cells.mk
include scripts/grade_timing.mk
include scripts/records.mk

AUDITED := $(SYNTH_NETLIST) $(FLOW_DEFS) $(FLOW_NETLISTS) $(ECO_RESULTS)/6_final.v

# ============================================================================
# Synthesis and layout
# ============================================================================
.PHONY: synth synth-trial floorplan place
synth: $(SYNTH_NETLIST)
	$(call AUDIT,$(SYNTH_NETLIST))
	cat $(SYNTH_DIR)/summary.txt

# Trial count at four lanes
synth-trial: $(SYNTH_TRIAL)
	cat $(SYNTH_DIR)/lanes4/summary.txt

floorplan: $(FLOW_DEF_FLOORPLAN)
	$(call AUDIT,$(FLOW_DEF_FLOORPLAN))

place: $(FLOW_DEF_PLACE) $(FLOW_REPORTS)/3_place_timing.rpt $(FLOW_REPORTS)/3_place_check.rpt
	$(call AUDIT,$(FLOW_DEF_PLACE))

# Clock tree and repair, global route, detailed route with fill, final
.PHONY: cts grt route finish
cts: $(FLOW_DEF_CTS)
	$(call AUDIT,$(FLOW_DEF_CTS))

grt: $(FLOW_DEF_GRT)
	$(call AUDIT,$(FLOW_DEF_GRT))

route: $(FLOW_NETLIST_ROUTE)
	$(call AUDIT,$(FLOW_NETLIST_ROUTE))

finish: $(FLOW_NETLIST_FINAL) $(FLOW_DEF_FINAL)
	$(call AUDIT,$(FLOW_NETLIST_FINAL))

# ============================================================================
# Final layout and its figures
# ============================================================================
# The layout, netlist, parasitics and scan chain order that sign-off and the
# scan shift simulation read. They come from the ECO on the routed database,
# whose final netlist the audit reads beside the base flow's.
FINAL_FILES := $(foreach kind,def gds v spef sdc,$(FINAL_DIR)/$(DESIGN).$(kind)) $(FINAL_DIR)/scan_chains.txt
FIGURES     := $(FINAL_DIR)/timing.rpt $(FINAL_DIR)/clock_skew_slow.rpt $(FINAL_DIR)/clock_skew_fast.rpt \
               $(FINAL_DIR)/hold_share.rpt $(FINAL_DIR)/utilization.rpt $(FINAL_DIR)/spares.rpt

$(FINAL_DIR)/$(DESIGN).%: $(ECO_RESULTS)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(FINAL_DIR)/scan_chains.txt: $(FLOW_RESULTS)/3_place.odb
	@mkdir -p $(@D)
	cp $(FLOW_RESULTS)/scan_chains.txt $@

.PHONY: final figures elapsed eco
final: $(FINAL_FILES)

# The ECO stage's report on the final layout: every mended item, and sign-off's
# timing checks at the 160 MHz grade before and after
eco: $(ECO_REPORT)
	@cat $<
	@grep -q '^verdict  PASS$$' $<

# A report that fails stays for reading, and fails this target on every call
.PRECIOUS: $(FIGURES)

figures: $(FIGURES)
	@grep -hE '^(slow|fast|shift_slow|shift_fast) |  skew  |^share|^utilization|PASS$$|FAIL' $(FIGURES)
	@! grep -l FAIL $(FIGURES)

elapsed: $(FLOW_REPORTS)/elapsed.rpt
	@grep -E '^(Log|[0-9]_|Total)' $<

# ============================================================================
# Figure faults and picture
# ============================================================================
# A register and an SRAM clock pin moved to the root of the clk tree, in a
# copy of the final DEF, must fail the skew check. Logic cells renamed as
# hold cells in another copy must fail the hold-buffer share.
$(FAULT_DIR)/skewed.def: $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/scan_chains.txt
	@mkdir -p $(@D)
	register=$$(awk '$$3 == "clk" && $$4 == "flop" && $$5 !~ /[][]/ {print $$5; exit}' $(FINAL_DIR)/scan_chains.txt); \
	sed -e "s/ ( $$register CLK )//" -e 's/ ( u_coefficients.u_sram A_CLK )//' \
	    -e "s/^\( *- clknet_0_clk \)/\1( $$register CLK ) ( u_coefficients.u_sram A_CLK ) /" $< > $@; \
	test $$(grep -c -F "( $$register CLK )" $@) -eq 1

$(FAULT_DIR)/hold_named.def: $(FINAL_DIR)/$(DESIGN).def
	@mkdir -p $(@D)
	sed -E 's/(^| |\()_([0-9]+_)/\1hold_\2/g' $< > $@

# The first clock gate's enable cut off its net in a third copy must fail the
# timing report's enable check.
$(FAULT_DIR)/gate_open.def: $(FINAL_DIR)/$(DESIGN).def
	@mkdir -p $(@D)
	sed '0,/ ( \([^ ]*u_cell\) GATE )/s// /' $< > $@
	test $$(grep -c ' GATE )' $@) -eq $$(( $$(grep -c ' GATE )' $<) - 1 ))

.PHONY: figures-fault
figures-fault: $(FAULT_DIR)/clock_skew.rpt $(FAULT_DIR)/hold_share.rpt $(FAULT_DIR)/gate_timing.rpt
	grep -E '^  skew .*FAIL$$' $(FAULT_DIR)/clock_skew.rpt
	grep -E '^  u_coefficients.u_sram/A_CLK .*FAIL$$' $(FAULT_DIR)/clock_skew.rpt
	grep -E '^share .*FAIL$$' $(FAULT_DIR)/hold_share.rpt
	grep -E '^FAIL  clock gate enables untimed' $(FAULT_DIR)/gate_timing.rpt
	@echo "figures-fault: the planted skew, hold cells and open gate enable fail as expected"

# Picture of the routed strip for the documents
doc/layout$(OUTLINE_SUFFIX).png: $(FINAL_DIR)/$(DESIGN).def flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" IMAGE_DEF=$(FINAL_DIR)/$(DESIGN).def \
	IMAGE_WIDTH=1000 IMAGE_FILE=$(PROJECT)/$@ openroad -exit flow/layout_image.tcl > $(FLOW_LOGS)/layout_image.log 2>&1


# ============================================================================
# Hand-off views
# ============================================================================
# One layout serves both speed grades. A grade is named after its sign-off
# configuration, whose period variable sets the grade's clk period and whose design
# description the views check reads. The timing models are written once from
# the first grade's constraints, because their arcs do not depend on the clk
# period, and the check holds them equal to models written at every other
# grade.
VIEW_GRADES      := $(DESIGN)$(OUTLINE_SUFFIX) $(DESIGN)$(OUTLINE_SUFFIX)_160 \
                    $(if $(GRADE_175),$(DESIGN)$(OUTLINE_SUFFIX)_175)
VIEW_MODEL_GRADE := $(DESIGN)$(OUTLINE_SUFFIX)

# The final layout that the views are written from
VIEW_FINAL_DIR   := $(FINAL_DIR)

grade_setting = $(shell $(PYTHON) -c 'import sys, tomllib; config = tomllib.load(open(sys.argv[1], "rb")); \
                  print(config["vars"]["period"] if sys.argv[2] == "period" else config["design"])' \
                  signoff/$(1).toml $(2) 2>/dev/null)
grade_period  = $(call grade_setting,$(1),period)
grade_design  = $(call grade_setting,$(1),design)
grade_suffix  = $(patsubst $(DESIGN)%,%,$(1))

include tools/views.mk

VIEW_FILES := $(foreach kind,gds v lef,$(VIEWS_DIR)/$(DESIGN).$(kind)) \
              $(foreach grade,$(VIEW_GRADES),$(VIEWS_DIR)/$(grade)_func.sdc) $(VIEWS_DIR)/$(DESIGN)_shift.sdc \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib $(VIEWS_DIR)/$(DESIGN)_$(corner).spef) \
              $(VIEWS_DIR)/scan_chains.txt

# Models written from the other grades' constraints, for the check only.
# The constraints they read are kept for reading.
VIEW_GRADE_MODELS := $(foreach grade,$(filter-out $(VIEW_MODEL_GRADE),$(VIEW_GRADES)), \
                       $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/model/$(grade)_$(corner).lib))
.SECONDARY: $(foreach grade,$(VIEW_GRADES),$(VIEWS_DIR)/model/$(grade).sdc)

# The shift constraints read no grade's period, so every grade must write
# the same file. The view keeps the first with a note that they agree.
$(VIEWS_DIR)/$(DESIGN)_shift.sdc: $(foreach grade,$(VIEW_GRADES),$(VIEWS_DIR)/shift/$(grade).sdc)
	for written in $(wordlist 2,$(words $^),$^); do \
	  cmp <(tail -n +2 $<) <(tail -n +2 $$written) || { echo "$$written differs from $<"; exit 1; }; \
	done
	sed '1s/, CLK_PERIOD_NS [0-9.]*)/, equal at every grade)/' $< > $@

# The scan chain order goes over as the flow wrote it
$(VIEWS_DIR)/scan_chains.txt: $(VIEW_FINAL_DIR)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# The final GDS and netlist go over unchanged
$(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).v: $(VIEWS_DIR)/%: $(VIEW_FINAL_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

PIN_ORDER_DOC := doc/pin_order$(OUTLINE_SUFFIX).rst

$(PIN_ORDER_DOC) $(VIEWS_DIR)/pin_order.csv &: $(VIEW_FINAL_DIR)/$(DESIGN).def scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py --def $< --outline $(OUTLINE) --doc $(PIN_ORDER_DOC) --csv $(VIEWS_DIR)/pin_order.csv

# Approved list and one audit report per netlist, synthesis to the final
# route and the hand-off netlist
VIEW_AUDIT_DIR := $(VIEWS_DIR)/audit

VIEW_AUDITS := synthesis:$(SYNTH_NETLIST) floorplan:$(FLOW_DEF_FLOORPLAN) place:$(FLOW_DEF_PLACE) \
               cts:$(FLOW_DEF_CTS) global_route:$(FLOW_DEF_GRT) route:$(FLOW_NETLIST_ROUTE) \
               final:$(FLOW_NETLIST_FINAL) eco:$(ECO_RESULTS)/6_final.v handoff:$(VIEWS_DIR)/$(DESIGN).v

$(VIEW_AUDIT_DIR)/summary.txt: $(CELLS_DIR)/cells.mk $(AUDITED) $(VIEWS_DIR)/$(DESIGN).v
	@mkdir -p $(@D)
	cp $(CELLS_DIR)/approved.txt $(CELLS_DIR)/excluded.txt $(@D)/
	printf '%-14s %-18s %10s %10s\n' stage netlist instances violations > $@.tmp
	@status=0; for pair in $(VIEW_AUDITS); do \
	  stage=$${pair%%:*}; netlist=$${pair#*:}; report=$(@D)/$$stage.rpt; \
	  $(PYTHON) scripts/approved_list.py audit --cells $(CELLS_DIR) --netlist $$netlist --report $$report > /dev/null \
	    || status=1; \
	  awk -v stage=$$stage -v name=$$(basename $$netlist) '/^instances /{count = $$2} /^violations /{bad = $$2} \
	    END {if (count == "" || bad == "") exit 1; printf "%-14s %-18s %10s %10s\n", stage, name, count, bad}' \
	    $$report >> $@.tmp || { echo "no instance or violation count in $$report"; exit 1; }; \
	done; exit $$status
	mv $@.tmp $@

# Each grade's models and func constraints are compared with the last sign-off
# run of that grade on this layout
VIEW_RUN_$(DESIGN)$(OUTLINE_SUFFIX)     = $(SIGNOFF_RUN)
VIEW_RUN_$(DESIGN)$(OUTLINE_SUFFIX)_160 = $(SIGNOFF_RUN_160)
VIEW_RUN_$(DESIGN)$(OUTLINE_SUFFIX)_175 = $(SIGNOFF_RUN_175)

view_report = $(VIEWS_DIR)/check$(call grade_suffix,$(1)).rpt

VIEW_CHECK = $(PYTHON) scripts/check_views.py --design $(call grade_design,$(1)) --def $(VIEW_FINAL_DIR)/$(DESIGN).def \
               --views $(VIEWS_DIR) --sdc $(VIEWS_DIR)/$(1)_func.sdc --signoff $(VIEW_RUN_$(1)) \
               --work $(or $(2),$(VIEWS_DIR)/check$(call grade_suffix,$(1))) \
               $(foreach corner,$(VIEW_CORNERS),$(if $(filter $(1),$(VIEW_MODEL_GRADE)),, \
                 --grade-liberty $(corner)=$(VIEWS_DIR)/model/$(1)_$(corner).lib)) \
               $(foreach corner,$(VIEW_CORNERS),$(foreach liberty,$(CORNER_LIBERTY_$(corner)),--cells $(corner)=$(liberty)))

# Both grades are checked, and either failing fails the target. The models
# are then checked away from sign-off's drivers and loads, against sign-off's
# layout timed again with the same changes: weaker input drivers with slower
# edges, slower clock edges and heavier loads, and the strongest driver the
# specification allows with a light load.
VIEW_POINTS        := slower slowest middle strong
VIEW_POINT_slower  := --driver sg13g2_buf_1/X --driver-slew 0.4 --clock-slew 0.5 --load 80
VIEW_POINT_slowest := --driver sg13g2_buf_1/X --driver-slew 0.9 --clock-slew 0.9 --load 200
VIEW_POINT_middle  := --driver sg13g2_buf_2/X --driver-slew 0.2 --clock-slew 0.25 --load 40
VIEW_POINT_strong  := --driver sg13g2_buf_8/X --driver-slew 0 --clock-slew 0.1 --load 5

define check_view_points
	@status=0; $(foreach point,$(VIEW_POINTS), \
	  echo "==== models of grade $(VIEW_MODEL_GRADE) at point $(point): $(VIEW_POINT_$(point))"; \
	  $(call VIEW_CHECK,$(VIEW_MODEL_GRADE),$(VIEWS_DIR)/points/$(point)) $(VIEW_POINT_$(point)) \
	    --report $(VIEWS_DIR)/points/$(point).rpt | grep -E '^(FAIL|PASS)(:|  model)' || status=1;) \
	exit $$status
endef

.PHONY: views views-points views-fault
views: $(VIEW_FILES) $(VIEW_GRADE_MODELS) $(PIN_ORDER_DOC) $(VIEWS_DIR)/pin_order.csv $(VIEW_AUDIT_DIR)/summary.txt
	cat $(VIEW_AUDIT_DIR)/summary.txt
	@status=0; $(foreach grade,$(VIEW_GRADES), \
	  echo "==== views of grade $(grade) against $(VIEW_RUN_$(grade))"; \
	  $(call VIEW_CHECK,$(grade)) --report $(call view_report,$(grade)) || status=1;) \
	exit $$status
	$(check_view_points)

views-points: $(VIEW_FILES)
	$(check_view_points)

# At every grade, a LEF without one pin, the slow model given as the fast
# one, a slow model from nominal parasitics, the other grade's func
# constraints, a slow model with one arc changed and a slow model with one
# port's setup arcs made optimistic, each in a copy, must fail the check.
VIEW_FAULT_DIR := $(VIEWS_DIR)/fault
VIEW_FAULTS    := $(addprefix views-fault-,$(VIEW_GRADES))

$(VIEW_FAULT_DIR)/missing_pin.lef: $(VIEWS_DIR)/$(DESIGN).lef
	@mkdir -p $(@D)
	awk '/^  PIN in0_tvalid$$/ {skip = 1} !skip {print} /^  END in0_tvalid$$/ {skip = 0}' $< > $@
	test $$(grep -c '^  PIN ' $@) -eq $$(( $$(grep -c '^  PIN ' $<) - 1 ))

# The minimum period of the first clock pin gains 10 ns
$(VIEW_FAULT_DIR)/changed_slow.lib: $(VIEWS_DIR)/$(DESIGN)_slow.lib
	@mkdir -p $(@D)
	awk '/timing_type : minimum_period;/ && !done {found = 1} \
	     found && !done && sub(/values\("/, "values(\"1") {done = 1} {print}' $< > $@
	! cmp -s $< $@

# Every setup arc of one input stream port loses 20 ps. The port is not the
# worst of its group, which the fault run confirms, so only a comparison
# port by port finds it.
VIEW_FAULT_PORT  := in1_tdata[5]
VIEW_FAULT_GROUP := input streams

$(VIEW_FAULT_DIR)/optimistic_slow.lib: $(VIEWS_DIR)/$(DESIGN)_slow.lib
	@mkdir -p $(@D)
	awk -v pin='$(VIEW_FAULT_PORT)' ' \
	  /^    pin\(/ {inside = index($$0, "pin(\"" pin "\")") == 5; setup = 0} \
	  inside && /timing\(\) \{/ {setup = 0} \
	  inside && /timing_type : setup_rising;/ {setup = 1} \
	  setup && /"/ { \
	    count = split($$0, part, "\""); line = part[1]; \
	    for (i = 2; i <= count; i++) { \
	      if (i % 2 == 0) { \
	        values = split(part[i], value, ","); part[i] = ""; \
	        for (j = 1; j <= values; j++) part[i] = part[i] (j > 1 ? "," : "") sprintf("%.5f", value[j] - 0.020); \
	      } \
	      line = line "\"" part[i]; \
	    } \
	    $$0 = line; changed++} \
	  {print} END {exit changed == 0}' $< > $@
	! cmp -s $< $@

.PHONY: $(VIEW_FAULTS)
views-fault: $(VIEW_FAULTS)
	@echo "views-fault: every planted fault fails at every grade as expected"

$(VIEW_FAULTS): views-fault-%: $(VIEW_FILES) $(VIEW_GRADE_MODELS) $(VIEW_FAULT_DIR)/nominal_slow.lib \
                               $(VIEW_FAULT_DIR)/missing_pin.lef $(VIEW_FAULT_DIR)/changed_slow.lib \
                               $(VIEW_FAULT_DIR)/optimistic_slow.lib
	@mkdir -p $(VIEW_FAULT_DIR)/$*
	@if $(call VIEW_CHECK,$*) --lef $(VIEW_FAULT_DIR)/missing_pin.lef \
	     --report $(VIEW_FAULT_DIR)/$*/missing_pin.rpt > /dev/null; then \
	  echo "views-fault: the LEF without in0_tvalid passed at $*"; exit 1; fi
	grep '^FAIL  lef pins .*missing (in0_tvalid)' $(VIEW_FAULT_DIR)/$*/missing_pin.rpt
	@if $(call VIEW_CHECK,$*) --liberty fast=$(VIEWS_DIR)/$(DESIGN)_slow.lib \
	     --report $(VIEW_FAULT_DIR)/$*/slow_as_fast.rpt > /dev/null; then \
	  echo "views-fault: the slow model passed as the fast one at $*"; exit 1; fi
	grep '^FAIL  clock-to-output clk max' $(VIEW_FAULT_DIR)/$*/slow_as_fast.rpt
	@if $(call VIEW_CHECK,$*) --liberty slow=$(VIEW_FAULT_DIR)/nominal_slow.lib \
	     --report $(VIEW_FAULT_DIR)/$*/nominal_slow.rpt > /dev/null; then \
	  echo "views-fault: the slow model from nominal parasitics passed at $*"; exit 1; fi
	grep '^FAIL  model slow ' $(VIEW_FAULT_DIR)/$*/nominal_slow.rpt
	@if $(call VIEW_CHECK,$*) --sdc $(VIEWS_DIR)/$(firstword $(filter-out $*,$(VIEW_GRADES)))_func.sdc \
	     --report $(VIEW_FAULT_DIR)/$*/other_grade_sdc.rpt > /dev/null; then \
	  echo "views-fault: the other grade's func constraints passed at $*"; exit 1; fi
	grep '^FAIL  sdc func clocks' $(VIEW_FAULT_DIR)/$*/other_grade_sdc.rpt
	grep '^FAIL  sdc func against sign-off' $(VIEW_FAULT_DIR)/$*/other_grade_sdc.rpt
	@if $(call VIEW_CHECK,$*) --grade-liberty slow=$(VIEW_FAULT_DIR)/changed_slow.lib \
	     --report $(VIEW_FAULT_DIR)/$*/changed_slow.rpt > /dev/null; then \
	  echo "views-fault: the slow model with a changed arc passed at $*"; exit 1; fi
	grep '^FAIL  liberty slow at this grade' $(VIEW_FAULT_DIR)/$*/changed_slow.rpt
	@if $(call VIEW_CHECK,$*) --liberty slow=$(VIEW_FAULT_DIR)/optimistic_slow.lib \
	     --report $(VIEW_FAULT_DIR)/$*/optimistic_slow.rpt > /dev/null; then \
	  echo "views-fault: the slow model with optimistic arcs at $(VIEW_FAULT_PORT) passed at $*"; exit 1; fi
	grep -F 'FAIL  model slow port $(VIEW_FAULT_PORT) setup optimistic' $(VIEW_FAULT_DIR)/$*/optimistic_slow.rpt
	@awk -v port='$(VIEW_FAULT_PORT)' -v group='$(VIEW_FAULT_GROUP)' ' \
	  $$1 == "slow" && $$(NF - 4) == "setup" && $$2 " " $$3 == group { \
	    if (model == "" || $$(NF - 3) + 0 < model) {model = $$(NF - 3) + 0; model_port = $$(NF - 5)} \
	    if (signoff == "" || $$(NF - 2) + 0 < signoff) {signoff = $$(NF - 2) + 0; signoff_port = $$(NF - 5)}} \
	  END {print "worst setup of the group at slow: " model_port " in the model, " signoff_port " in sign-off"; \
	       exit model == "" || model_port == port || signoff_port == port}' $(VIEW_FAULT_DIR)/$*/optimistic_slow.rpt
	@echo "views-fault: the planted faults fail as expected at $*"

# ============================================================================
# Worst paths for the run record
# ============================================================================
# Sign-off's parasitics and constraints as read, of each grade's last run, on
# the final netlist: setup at slow in func and in shift, hold at fast in func
# and in shift, each with the worst transition of its mode
PATHS_DIR     := $(LAYOUT_BUILD)/paths
PATHS_DIR_160 := $(LAYOUT_BUILD)/paths_160
PATHS_DIR_175 := $(LAYOUT_BUILD)/paths_175
PATHS         := func_slow_setup shift_slow_setup func_fast_hold shift_fast_hold func_slow_hold

PATHS_CORNER_slow := slow_1p08V_125C
PATHS_CORNER_fast := fast_1p32V_m40C

.PHONY: paths
paths: $(foreach run,$(PATHS),$(PATHS_DIR)/$(run).rpt $(PATHS_DIR_160)/$(run).rpt \
         $(if $(GRADE_175),$(PATHS_DIR_175)/$(run).rpt))

# A new sign-off run rewrites its report.json, so the excerpts follow it
define path_excerpts
	@mkdir -p $(@D)
	mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); kind=$(word 3,$(subst _, ,$*)); \
	folder=$$(echo $(PATHS_CORNER_slow) $(PATHS_CORNER_fast) | tr ' ' '\n' | grep "^$$corner"); \
	PATHS_LIBERTY="$$( [ $$corner = slow ] && echo $(CORNER_LIBERTY_slow) || echo $(CORNER_LIBERTY_fast) )" \
	PATHS_NETLIST=$< PATHS_TOP=$(DESIGN) PATHS_SPEF=$(1)/parasitics/$$folder.spef \
	PATHS_SDC=$(1)/timing/$$mode/$$folder/effective.sdc PATHS_KIND=$$kind PATHS_REPORT=$@ \
	sta -no_init -no_splash -exit scripts/path_excerpts.tcl > $(@:.rpt=.log) 2>&1 || { tail -5 $(@:.rpt=.log); exit 1; }
	@grep -q '^paths written' $(@:.rpt=.log) || { tail -5 $(@:.rpt=.log); exit 1; }
endef

$(PATHS_DIR)/%.rpt: $(FINAL_DIR)/$(DESIGN).v scripts/path_excerpts.tcl $(SIGNOFF_RUN)/report.json
	$(call path_excerpts,$(SIGNOFF_RUN))

$(PATHS_DIR_160)/%.rpt: $(FINAL_DIR)/$(DESIGN).v scripts/path_excerpts.tcl $(SIGNOFF_RUN_160)/report.json
	$(call path_excerpts,$(SIGNOFF_RUN_160))

$(PATHS_DIR_175)/%.rpt: $(FINAL_DIR)/$(DESIGN).v scripts/path_excerpts.tcl $(SIGNOFF_RUN_175)/report.json
	$(call path_excerpts,$(SIGNOFF_RUN_175))

# ============================================================================
# Audit
# ============================================================================
# One report per netlist, from synthesis to the final route; each stage
# that is not built yet is built first
.PHONY: audit
audit: $(CELLS_DIR)/cells.mk $(AUDITED)
	@status=0; $(foreach netlist,$(AUDITED),$(call AUDIT,$(netlist)) || status=1;) \
	exit $$status

# The netlists that CI builds, synthesis to placement
AUDITED_PLACE := $(SYNTH_NETLIST) $(FLOW_DEF_FLOORPLAN) $(FLOW_DEF_PLACE)

.PHONY: audit-place
audit-place: $(CELLS_DIR)/cells.mk $(AUDITED_PLACE)
	@status=0; $(foreach netlist,$(AUDITED_PLACE),$(call AUDIT,$(netlist)) || status=1;) \
	exit $$status

# An excluded cell and a drive-1 clock buffer planted in copies of the
# synthesized netlist must each fail the audit.
.PHONY: audit-fault
audit-fault: $(CELLS_DIR)/cells.mk $(SYNTH_NETLIST)
	@mkdir -p $(AUDIT_DIR)/fault
	sed '0,/sg13g2_nand3_1 /s//sg13g2_nand4_1 /' $(SYNTH_NETLIST) > $(AUDIT_DIR)/fault/excluded_cell.v
	sed 's/^endmodule/  sg13g2_buf_1 planted_clock_buffer (.A(clk), .X(planted_clock));\nendmodule/' \
	  $(SYNTH_NETLIST) > $(AUDIT_DIR)/fault/clock_buffer.v
	@for planted in excluded_cell:excluded clock_buffer:clock; do \
	  file=$${planted%%:*}; kind=$${planted##*:}; \
	  if $(PYTHON) scripts/approved_list.py audit --cells $(CELLS_DIR) --netlist $(AUDIT_DIR)/fault/$$file.v \
	       --report $(AUDIT_DIR)/fault/$$file.rpt; then \
	    echo "audit-fault: $$file.v passed the audit"; exit 1; \
	  fi; \
	  grep -q "^  $$kind " $(AUDIT_DIR)/fault/$$file.rpt || { echo "audit-fault: $$file.v failed for another reason"; exit 1; }; \
	  echo "audit-fault: $$file.v fails as expected"; \
	done

# ============================================================================
# Floorplan and scan check
# ============================================================================
CHECK_ARGS = --outline $(OUTLINE) --netlist $(SYNTH_NETLIST) --floorplan $(FLOW_DEF_FLOORPLAN) \
             --lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach lef,$(SRAM_LEFS),--lef $(lef))

.PHONY: check-floorplan
check-floorplan: $(FLOW_DEF_FLOORPLAN) $(FLOW_DEF_PLACE)
	$(PYTHON) scripts/check_floorplan.py $(CHECK_ARGS) --config flow/config.mk \
	  --placed $(FLOW_DEF_PLACE) --report $(LAYOUT_BUILD)/check/floorplan.rpt

# A macro turned over, a flow that routes on TopMetal2, a scan chain cut at
# one flop, the stitching removed (no SCD pin on any net), a second load on
# an SRAM read net and a read-data register moved 100 um east (fixed, as the
# flow leaves it), each planted in a copy, must fail the check.

TURNED_MACRO := $(if $(filter c0 c1,$(STEPPING)),u_analysis_pair0,u_analysis_line0)

.PHONY: check-floorplan-fault
check-floorplan-fault: $(FLOW_DEF_FLOORPLAN) $(FLOW_DEF_PLACE)
	@mkdir -p $(LAYOUT_BUILD)/check/fault
	sed -E '/$(TURNED_MACRO)[./]u_sram /s/\) N ;/) S ;/' $(FLOW_DEF_PLACE) > $(LAYOUT_BUILD)/check/fault/turned_macro.def
	sed -E 's/^(export MAX_ROUTING_LAYER *= *).*/\1TopMetal2/' flow/config.mk > $(LAYOUT_BUILD)/check/fault/top_layer.mk
	@if $(PYTHON) scripts/check_floorplan.py $(CHECK_ARGS) --config flow/config.mk \
	     --placed $(LAYOUT_BUILD)/check/fault/turned_macro.def > $(LAYOUT_BUILD)/check/fault/turned_macro.rpt; then \
	  echo "check-floorplan-fault: the turned macro passed"; exit 1; fi
	grep '^FAIL  $(TURNED_MACRO) place' $(LAYOUT_BUILD)/check/fault/turned_macro.rpt
	@if $(PYTHON) scripts/check_floorplan.py $(CHECK_ARGS) --config $(LAYOUT_BUILD)/check/fault/top_layer.mk \
	     --placed $(FLOW_DEF_PLACE) > $(LAYOUT_BUILD)/check/fault/top_layer.rpt; then \
	  echo "check-floorplan-fault: routing on TopMetal2 passed"; exit 1; fi
	grep '^FAIL  routing layers setting' $(LAYOUT_BUILD)/check/fault/top_layer.rpt
	sed -E '0,/\( [^ ]+ SCD \)/s///' $(FLOW_DEF_PLACE) > $(LAYOUT_BUILD)/check/fault/cut_chain.def
	@if $(PYTHON) scripts/check_floorplan.py $(CHECK_ARGS) --config flow/config.mk \
	     --placed $(LAYOUT_BUILD)/check/fault/cut_chain.def > $(LAYOUT_BUILD)/check/fault/cut_chain.rpt; then \
	  echo "check-floorplan-fault: the cut chain passed"; exit 1; fi
	grep '^FAIL  scan chain' $(LAYOUT_BUILD)/check/fault/cut_chain.rpt
	sed -E 's/ \( [^ ]+ SCD \)//g' $(FLOW_DEF_PLACE) > $(LAYOUT_BUILD)/check/fault/unstitched.def
	@if grep -q ' SCD )' $(LAYOUT_BUILD)/check/fault/unstitched.def; then \
	  echo "check-floorplan-fault: an SCD connection is left in the unstitched copy"; exit 1; fi
	@if $(PYTHON) scripts/check_floorplan.py $(CHECK_ARGS) --config flow/config.mk \
	     --placed $(LAYOUT_BUILD)/check/fault/unstitched.def > $(LAYOUT_BUILD)/check/fault/unstitched.rpt; then \
	  echo "check-floorplan-fault: the placed DEF without chains passed"; exit 1; fi
	grep '^FAIL  scan chains .*none stitched' $(LAYOUT_BUILD)/check/fault/unstitched.rpt
	sed -E 's/(\( u_coefficients\.u_sram A_DOUT\[3\] \))/\1 ( u_coefficients.u_sram A_ADDR[0] )/' \
	  $(FLOW_DEF_PLACE) > $(LAYOUT_BUILD)/check/fault/read_load.def
	@if $(PYTHON) scripts/check_floorplan.py $(CHECK_ARGS) --config flow/config.mk \
	     --placed $(LAYOUT_BUILD)/check/fault/read_load.def > $(LAYOUT_BUILD)/check/fault/read_load.rpt; then \
	  echo "check-floorplan-fault: the second load on an SRAM read net passed"; exit 1; fi
	grep '^FAIL  sram read nets' $(LAYOUT_BUILD)/check/fault/read_load.rpt
	perl -pe 's/^(\s*- u_coefficients\.read_data\\\[3\\\]\$$_DFF_P_ \S+ .*?(?:PLACED|FIXED) \( )(\d+)/$$1.($$2+100000)/e' \
	  $(FLOW_DEF_PLACE) > $(LAYOUT_BUILD)/check/fault/read_far.def
	! cmp -s $(FLOW_DEF_PLACE) $(LAYOUT_BUILD)/check/fault/read_far.def
	@if $(PYTHON) scripts/check_floorplan.py $(CHECK_ARGS) --config flow/config.mk \
	     --placed $(LAYOUT_BUILD)/check/fault/read_far.def > $(LAYOUT_BUILD)/check/fault/read_far.rpt; then \
	  echo "check-floorplan-fault: a read-data register 100 um from its pin passed"; exit 1; fi
	grep '^FAIL  sram read reach .*u_coefficients.read_data' $(LAYOUT_BUILD)/check/fault/read_far.rpt

# ============================================================================
# Spare cells
# ============================================================================
# Counted by cluster and function on the placed and on the final layout,
# where every spare and every cluster's clock gate must be free
SPARE_CHECK = $(PYTHON) scripts/spare_cells.py --approved $(CELLS_DIR)/approved.txt --lef $(CELL_LEF) \
              $(foreach lef,$(SRAM_LEFS),--lef $(lef))

.PHONY: spares spares-fault
spares: $(FLOW_DEF_PLACE) scripts/spare_cells.py
	@mkdir -p $(LAYOUT_BUILD)/check
	$(SPARE_CHECK) --all-free --def $(FLOW_DEF_PLACE) --report $(LAYOUT_BUILD)/check/spares_place.rpt

$(FINAL_DIR)/spares.rpt: $(FINAL_DIR)/$(DESIGN).def scripts/spare_cells.py flow/spare_cells.tcl $(CELLS_DIR)/cells.mk
	$(SPARE_CHECK) --all-free --def $< --report $@

# A spare removed, a spare of a cell off the approved list, a cluster's clock
# gate removed, a gate tied on with its flop unused, and a register moved to
# the core point farthest from every cluster, each planted in a copy of the
# placed layout, must fail the count.
SPARE_GATE_ON := if (/^    - spare_c10_flop_q /) {$$low = 1} \
                 if ($$low && s/ \( spare_c10_gate_0 GATE \)//) {$$low = 0} \
                 s/^(    - spare_c10_high )/$${1}( spare_c10_gate_0 GATE ) /

SPARE_FAR_CELL := u_register_file.executing$$_DFF_PP0_
SPARE_FAULTS   := spare_removed:'spare_c10: 1 nand2' \
                  spare_off_list:'spare_c10_nor2_0: sg13g2_nor4_1 is not on the approved list' \
                  gate_removed:'spare_c10: 0 gate' \
                  gate_on:'spare_c10_gate_0: GATE tied on while the cluster'"'"'s flop is unused' \
                  far_cell:'reach: $(SPARE_FAR_CELL) at'

spares-fault: $(FLOW_DEF_PLACE) scripts/spare_cells.py
	@mkdir -p $(LAYOUT_BUILD)/check/fault
	sed '/^ *- spare_c10_nand2_1 /d' $(FLOW_DEF_PLACE) > $(LAYOUT_BUILD)/check/fault/spare_removed.def
	sed 's/^\( *- spare_c10_nor2_0 \)sg13g2_nor2_2 /\1sg13g2_nor4_1 /' $(FLOW_DEF_PLACE) > $(LAYOUT_BUILD)/check/fault/spare_off_list.def
	sed '/^ *- spare_c10_gate_0 /d' $(FLOW_DEF_PLACE) > $(LAYOUT_BUILD)/check/fault/gate_removed.def
	perl -pe '$(SPARE_GATE_ON)' $(FLOW_DEF_PLACE) > $(LAYOUT_BUILD)/check/fault/gate_on.def
	test $$(grep -c -F '( spare_c10_gate_0 GATE )' $(LAYOUT_BUILD)/check/fault/gate_on.def) -eq 1
	grep -q -F -e '- spare_c10_high ( spare_c10_gate_0 GATE )' $(LAYOUT_BUILD)/check/fault/gate_on.def
	far=$$($(SPARE_CHECK) --farthest --def $(FLOW_DEF_PLACE) --report $(LAYOUT_BUILD)/check/fault/far_cell.rpt); \
	sed 's/^\(    - $(SPARE_FAR_CELL) sg13g2_sdfrbpq_1 + PLACED ( \)-*[0-9]* -*[0-9]*/\1'"$$far"'/' \
	  $(FLOW_DEF_PLACE) > $(LAYOUT_BUILD)/check/fault/far_cell.def; \
	grep -q -F -e '- $(SPARE_FAR_CELL) sg13g2_sdfrbpq_1 + PLACED ( '"$$far"' )' $(LAYOUT_BUILD)/check/fault/far_cell.def
	@for planted in $(SPARE_FAULTS); do \
	  file=$${planted%%:*}; says=$${planted#*:}; \
	  if $(SPARE_CHECK) --all-free --def $(LAYOUT_BUILD)/check/fault/$$file.def --report $(LAYOUT_BUILD)/check/fault/$$file.rpt > /dev/null; then \
	    echo "spares-fault: $$file.def passed the count"; exit 1; fi; \
	  grep -F "FAIL  $$says" $(LAYOUT_BUILD)/check/fault/$$file.rpt || { echo "spares-fault: $$file.def failed for another reason"; exit 1; }; \
	done
	@echo "spares-fault: the removed spare, the cell off the list, the removed gate, the gate tied on and the far register fail as expected"

# ============================================================================
# Stream port reach
# ============================================================================
# Every stream port's boundary registers and pin wire against the limits of
# the specification, on the placed and on the final layout. The register
# limit is the stepping's own, 400 um for C1 at 175 MHz.
PORT_REACH = $(PYTHON) scripts/port_reach.py --stepping $(STEPPING) --liberty $(SLOW_LIBERTY) \
             $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS),--lef $(lef))

.PHONY: port-reach port-reach-final port-reach-fault
port-reach: $(FLOW_DEF_PLACE) scripts/port_reach.py
	$(PORT_REACH) --def $< --report $(LAYOUT_BUILD)/check/port_reach_place.rpt

port-reach-final: $(FINAL_DIR)/$(DESIGN).def scripts/port_reach.py
	$(PORT_REACH) --def $< --report $(FINAL_DIR)/port_reach.rpt

# The register of one output port, and the cell on one input pin's net,
# each moved to the die corner farthest from its pin in a copy of the
# placed layout, must fail the check
PORT_REACH_FAULTS := out0_tdata[0]:register:'register g_stream[0].u_stream_out.out_tdata[0]' \
                     in0_tvalid:wire:'pin wire to '
PORT_REACH_MOVE   := s/^(\s*- \Q$$ENV{PLANTED_CELL}\E \S+ .*?\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+/$${1}$$ENV{PLANTED_AT}/

port-reach-fault: $(FLOW_DEF_PLACE) scripts/port_reach.py
	@mkdir -p $(LAYOUT_BUILD)/check/fault
	@for planted in $(PORT_REACH_FAULTS); do \
	  port=$${planted%%:*}; rest=$${planted#*:}; kind=$${rest%%:*}; says=$${rest#*:}; \
	  copy=$(LAYOUT_BUILD)/check/fault/port_reach_$$kind.def; \
	  moved=$$($(PORT_REACH) --def $(FLOW_DEF_PLACE) --report $(LAYOUT_BUILD)/check/fault/port_reach_$$kind.plant \
	           --plant "$$port" $$kind) || exit 1; \
	  PLANTED_CELL=$${moved%% *} PLANTED_AT="$${moved#* }" perl -pe '$(PORT_REACH_MOVE)' $(FLOW_DEF_PLACE) > $$copy; \
	  if cmp -s $(FLOW_DEF_PLACE) $$copy; then echo "port-reach-fault: $$kind: no cell moved"; exit 1; fi; \
	  echo "port-reach-fault: $${moved%% *} of $$port moved to $${moved#* }"; \
	  if $(PORT_REACH) --def $$copy --report $${copy%.def}.rpt > /dev/null; then \
	    echo "port-reach-fault: the moved $$kind of $$port passed"; exit 1; fi; \
	  grep -F "FAIL  $$port: $$says" $${copy%.def}.rpt || { echo "port-reach-fault: $$kind copy failed for another reason"; exit 1; }; \
	done
	@echo "port-reach-fault: the far register and the long pin wire fail as expected"

# ============================================================================
# Drop-in for C0
# ============================================================================
# C1 must keep C0's die, pins and TopMetal1 straps exactly. C0's table is
# written from its hand-off LEF and checked item for item against its final
# DEF. The target reads both files as they stand and builds neither, so a
# missing one fails.
FOOTPRINT    = $(PYTHON) scripts/footprint.py
C0_FOOTPRINT := flow/c0_footprint.txt

.PHONY: c0-footprint drop-in drop-in-final drop-in-fault drop-in-final-fault
c0-footprint:
	@test $(STEPPING) = c0 || { echo "c0-footprint: C0's table is written with STEPPING=c0"; exit 1; }
	$(FOOTPRINT) write --lef $(VIEWS_DIR)/$(DESIGN).lef --def $(FINAL_DIR)/$(DESIGN).def --table $(C0_FOOTPRINT) \
	  --target 'make STEPPING=c0 c0-footprint'

# C1's placed DEF in CI, and its final DEF and hand-off LEF at sign-off
drop-in: $(FLOW_DEF_PLACE) scripts/footprint.py $(C0_FOOTPRINT)
	@test $(STEPPING) = c1 || { echo "drop-in: only stepping C1 is held to C0's footprint"; exit 1; }
	$(FOOTPRINT) check --table $(C0_FOOTPRINT) --def $< --report $(LAYOUT_BUILD)/check/drop_in_place.rpt

drop-in-final: $(FINAL_DIR)/$(DESIGN).def $(VIEWS_DIR)/$(DESIGN).lef scripts/footprint.py $(C0_FOOTPRINT)
	@test $(STEPPING) = c1 || { echo "drop-in-final: only stepping C1 is held to C0's footprint"; exit 1; }
	status=0; \
	$(FOOTPRINT) check --table $(C0_FOOTPRINT) --def $(FINAL_DIR)/$(DESIGN).def \
	  --report $(FINAL_DIR)/drop_in_def.rpt || status=1; \
	$(FOOTPRINT) check --table $(C0_FOOTPRINT) --lef $(VIEWS_DIR)/$(DESIGN).lef \
	  --report $(VIEWS_DIR)/drop_in_lef.rpt || status=1; \
	exit $$status

# One pin moved by one track and one TopMetal1 strap shifted by one track,
# each in its own copy, must each fail with that item alone, and so must a
# copy of the table with one line that cannot be read.
DROP_IN_PIN   := in0_tdata[0]
DROP_IN_STRAP := VDD

# $(1) copy, $(2) its report, $(3) the item the report must fail with, $(4)
# the number of differences
define drop_in_fails
	if $(FOOTPRINT) check --table $(C0_FOOTPRINT) $(1) --report $(2) > /dev/null; then \
	  echo "drop-in-fault: $(3) passed"; exit 1; fi; \
	grep -F 'FAIL  $(3)' $(2) | head -3; \
	grep -qx '$(4) differences' $(2) || { echo "drop-in-fault: $(2) does not fail with $(3) alone"; exit 1; }
endef

drop-in-fault: $(FLOW_DEF_PLACE) scripts/footprint.py $(C0_FOOTPRINT)
	@mkdir -p $(LAYOUT_BUILD)/check/fault
	@fault=$(LAYOUT_BUILD)/check/fault; \
	$(FOOTPRINT) plant --def $< --pin '$(DROP_IN_PIN)' --out $$fault/drop_in_pin.def; \
	$(call drop_in_fails,--def $$fault/drop_in_pin.def,$$fault/drop_in_pin.rpt,pin $(DROP_IN_PIN):,1); \
	$(FOOTPRINT) plant --def $< --strap $(DROP_IN_STRAP) --out $$fault/drop_in_strap.def; \
	$(call drop_in_fails,--def $$fault/drop_in_strap.def,$$fault/drop_in_strap.rpt,strap $(DROP_IN_STRAP):,2); \
	sed '0,/^pin /s/^pin /pin-/' $(C0_FOOTPRINT) > $$fault/c0_footprint_garbled.txt; \
	if $(FOOTPRINT) check --table $$fault/c0_footprint_garbled.txt --def $< --report $$fault/drop_in_table.rpt \
	     > $$fault/drop_in_table.log; then echo "drop-in-fault: the garbled table passed"; exit 1; fi; \
	grep -F 'not read: pin-' $$fault/drop_in_table.log
	@echo "drop-in-fault: the moved pin, the shifted strap and the garbled table fail as expected"

# The same two faults in copies of the hand-off LEF, with the final DEF's tracks
drop-in-final-fault: $(FINAL_DIR)/$(DESIGN).def $(VIEWS_DIR)/$(DESIGN).lef scripts/footprint.py $(C0_FOOTPRINT)
	@mkdir -p $(FINAL_DIR)/fault
	@fault=$(FINAL_DIR)/fault; lef=$(VIEWS_DIR)/$(DESIGN).lef; tracks=$(FINAL_DIR)/$(DESIGN).def; \
	$(FOOTPRINT) plant --lef $$lef --tracks $$tracks --pin '$(DROP_IN_PIN)' --out $$fault/drop_in_pin.lef; \
	$(call drop_in_fails,--lef $$fault/drop_in_pin.lef,$$fault/drop_in_pin_lef.rpt,pin $(DROP_IN_PIN):,1); \
	$(FOOTPRINT) plant --lef $$lef --tracks $$tracks --strap $(DROP_IN_STRAP) --out $$fault/drop_in_strap.lef; \
	$(call drop_in_fails,--lef $$fault/drop_in_strap.lef,$$fault/drop_in_strap_lef.rpt,strap $(DROP_IN_STRAP):,3)
	@echo "drop-in-final-fault: the moved pin and the shifted strap of the hand-off LEF fail as expected"

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_WORK) $(BUILD)/synth $(CELLS_DIR) $(AUDIT_DIR) $(LAYOUT_BUILD)/check $(VIEWS_DIR) $(FINAL_DIR) $(ECO_WORK)

# ============================================================================
# Control units along the data flow
# ============================================================================
# Each rule of the outline's unit table against its limit, on the placed and
# on the final layout. UNIT_COPIES=skip leaves out the operand-kind copies,
# for a netlist that has none, and the report says so.
UNIT_TABLE  := flow/units_$(OUTLINE).txt
UNIT_COPIES ?= check
UNIT_PLACE   = $(PYTHON) scripts/unit_place.py $(foreach lef,$(CELL_LEF) $(SRAM_LEFS),--lef $(lef)) \
               --table $(UNIT_TABLE) --outline flow/outline_$(OUTLINE).txt --copies $(UNIT_COPIES)

.PHONY: unit-place unit-place-final unit-place-fault
unit-place: $(FLOW_DEF_PLACE) scripts/unit_place.py $(UNIT_TABLE)
	$(UNIT_PLACE) --def $< --report $(LAYOUT_BUILD)/check/unit_place.rpt

unit-place-final: $(FINAL_DIR)/$(DESIGN).def scripts/unit_place.py $(UNIT_TABLE)
	$(UNIT_PLACE) --def $< --report $(FINAL_DIR)/unit_place.rpt

# The map's cells and one lane's cells, each moved one slice width along the
# strip in a copy of the placed layout, must fail the check with that
# unit
UNIT_PLACE_FAULTS := map lane2.0

unit-place-fault: $(FLOW_DEF_PLACE) scripts/unit_place.py $(UNIT_TABLE)
	@mkdir -p $(LAYOUT_BUILD)/check/fault
	@for unit in $(UNIT_PLACE_FAULTS); do \
	  copy=$(LAYOUT_BUILD)/check/fault/unit_place_$$unit.def; \
	  $(UNIT_PLACE) --def $< --plant $$unit $$copy || exit 1; \
	  if $(UNIT_PLACE) --def $$copy --report $${copy%.def}.rpt > /dev/null; then \
	    echo "unit-place-fault: the moved $$unit passed"; exit 1; fi; \
	  grep -F "FAIL  $$unit: " $${copy%.def}.rpt || { echo "unit-place-fault: the moved $$unit failed for another reason"; exit 1; }; \
	done
	@echo "unit-place-fault: the moved map and lane fail as expected"

# ============================================================================
# Model, bench and sign-off
# ============================================================================
# One configuration for each speed grade, on the same layout
SIGNOFF_CONFIG        := signoff/$(DESIGN)$(OUTLINE_SUFFIX).toml
SIGNOFF_CONFIG_160    := signoff/$(DESIGN)$(OUTLINE_SUFFIX)_160.toml
SIGNOFF_CONFIG_175    := signoff/$(DESIGN)$(OUTLINE_SUFFIX)_175.toml
SIGNOFF_OUT        := $(LAYOUT_BUILD)/signoff

.PHONY: model cases bench
model:
	$(PYTHON) model/check_model.py

# Vector sets, regenerated from the model
cases:
	$(PYTHON) model/make_cases.py

# The bench runner reads B0's design description, so C0's and C1's runs go
# through bench-sim and signoff-function instead.
bench:
ifneq ($(filter c0 c1,$(STEPPING)),)
	@echo "bench: tb/run.sh builds B0's RTL; run make STEPPING=$(STEPPING) bench-sim or signoff-function for $(STEPPING)"; exit 1
else
	tb/run.sh
endif

# Function checks of the sign-off on the RTL alone, coverage from the RTL
# freeze on. The 160 and 175 MHz grades run the same bench at their own
# periods. Each run takes THREADS cores.
SIGNOFF_FUNCTION_175 = signoff run $(SIGNOFF_CONFIG_175) --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/function_175
.PHONY: signoff-function
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(SIGNOFF_OUT)/function
	signoff run $(SIGNOFF_CONFIG_160) --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/function_160
	$(if $(GRADE_175),$(SIGNOFF_FUNCTION_175))

# Constraints of the placed design in every mode and corner, for each grade
.PHONY: signoff-early
signoff-early: $(FLOW_DEF_PLACE)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DEF_PLACE) --out $(SIGNOFF_OUT)/early
	signoff run $(SIGNOFF_CONFIG_160) --early $(FLOW_DEF_PLACE) --out $(SIGNOFF_OUT)/early_160
	$(if $(GRADE_175),signoff run $(SIGNOFF_CONFIG_175) --early $(FLOW_DEF_PLACE) --out $(SIGNOFF_OUT)/early_175)

# ============================================================================
# B0 left as built
# ============================================================================
# B0's synthesized netlist and both final DEFs, as signed off, must come out
# of every build unchanged, C0's included. CI builds the netlist alone.
B0_DIGESTS := synth/carrier_router.v:8acc098654b8aac2fd826004b621e003 \
              final/carrier_router.def:8bdbbd2e4f4f1c0a08c03050eb626565 \
              compact/final/carrier_router.def:0d6461a07f2954413a9e5908f98ddbcd
B0_DIGESTS_CI := $(firstword $(B0_DIGESTS))

# $(1) file:md5 pairs under build/
define check_digests
	@status=0; for pair in $(1); do \
	  file=$(PROJECT)/build/$${pair%%:*}; wanted=$${pair#*:}; \
	  [ -f $$file ] || { echo "FAIL  build/$${pair%%:*} missing"; status=1; continue; }; \
	  found=$$(md5sum < $$file | cut -c1-32); \
	  if [ $$found = $$wanted ]; then echo "PASS  build/$${pair%%:*} $$found"; \
	  else echo "FAIL  build/$${pair%%:*} $$found, signed off $$wanted"; status=1; fi; \
	done; exit $$status
endef

.PHONY: b0-unchanged b0-unchanged-ci b0-unchanged-fault
b0-unchanged:
	$(call check_digests,$(B0_DIGESTS))

b0-unchanged-ci:
	$(call check_digests,$(B0_DIGESTS_CI))

# The netlist's digest with its last digit changed must fail
b0-unchanged-fault:
	@if $(MAKE) --no-print-directory b0-unchanged-ci \
	     B0_DIGESTS_CI=$$(echo '$(B0_DIGESTS_CI)' | sed 's/.$$/x/') > /dev/null; then \
	  echo "b0-unchanged-fault: a changed digest passed"; exit 1; fi
	@echo "b0-unchanged-fault: the changed digest fails as expected"

# ============================================================================
# Continuous integration
# ============================================================================
# B0's chain, with the compact outline's placement after it, and C1's chain
# in two parts beside it: its function checks and proofs, and its netlist,
# placement and the checks of the placed layout. C1's function part also runs
# C0's proof against B0, which with C1's proof against C0 ties C1 to B0, and
# which builds nothing under build/c0. Each chain runs its tools at THREADS
# cores, so CI asks 3 x 4 = 12. C1's logs are shown when all three have
# ended, and B0's netlist is then checked against its signed-off digest.
.PHONY: ci ci-b0 ci-outline ci-c0 ci-c1 ci-c1-function ci-c1-layout
ci:
	@test $(STEPPING) = b0 || { echo "ci: run from B0's settings, it starts C1's chain itself"; exit 1; }
	status=0; mkdir -p $(PROJECT)/build/c1; \
	$(MAKE) --no-print-directory STEPPING=c1 ci-c1-function > $(PROJECT)/build/c1/ci_function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory STEPPING=c1 ci-c1-layout > $(PROJECT)/build/c1/ci_layout.log 2>&1 & layout=$$!; \
	$(MAKE) --no-print-directory ci-b0 || status=1; \
	wait $$function || { status=1; echo "ci: C1's function checks failed"; }; \
	wait $$layout || { status=1; echo "ci: C1's layout checks failed"; }; \
	echo "==== stepping C1, function checks (build/c1/ci_function.log)"; cat $(PROJECT)/build/c1/ci_function.log; \
	echo "==== stepping C1, netlist and layout checks (build/c1/ci_layout.log)"; cat $(PROJECT)/build/c1/ci_layout.log; \
	$(MAKE) --no-print-directory b0-unchanged-ci b0-unchanged-fault || status=1; \
	exit $$status

ci-b0: model signoff-function rtl-difference rtl-difference-fault port-proof port-proof-fault bench-sim bench-fault first-index-fault \
    reset-state reset-state-fault place \
    audit-place audit-fault check-floorplan check-floorplan-fault spares spares-fault port-reach port-reach-fault \
    check-place-fault scan-shift scan-shift-fault equiv equiv-fault signoff-early records-paths records-paths-fault
	$(MAKE) --no-print-directory OUTLINE=compact ci-outline

# The compact outline's floorplan and placement, after the strip's have built
# the shared synthesis
ci-outline: place audit-place check-floorplan check-floorplan-fault spares spares-fault port-reach port-reach-fault \
            check-place-fault

# C0's function checks, netlist, floorplan and placement (release 1.6's CI
# chain, kept runnable as make STEPPING=c0 ci-c0)
ci-c0: signoff-function bench-sim bench-fault first-index-fault reset-state reset-state-fault \
       read-gate-proof read-gate-proof-fault c0-proof-ci place audit-place check-floorplan check-floorplan-fault \
       spares spares-fault check-place-fault port-reach port-reach-fault

# C1's chain, which make ci runs as its two parts side by side. The function
# part: the sign-off's bench, mutants and coverage, the project's bench and
# faults, the reset fault, the read-gate proof and both proofs. The layout
# part: synthesis and placement, the four-state reset runs, the floorplan,
# spare, port reach, drop-in and control-unit checks with their faults, the
# proofs of the synthesized and placed netlists against C1's RTL, the early
# sign-off at all three grades, and the scan shift on the placed netlist.
ci-c1: ci-c1-function ci-c1-layout

ci-c1-function: signoff-function bench-sim bench-fault first-index-fault reset-state-fault \
       read-gate-proof read-gate-proof-fault c0-proof-ci c1-proof-ci

ci-c1-layout: place reset-state audit-place check-floorplan check-floorplan-fault \
       spares spares-fault check-place-fault port-reach port-reach-fault drop-in drop-in-fault unit-place unit-place-fault \
       equiv equiv-fault signoff-early scan-shift scan-shift-fault

# ============================================================================
# Whole sign-off
# ============================================================================
# From a clean checkout: every stage of stepping B0 to the GDS with its ECO
# stage, B0's kept database with the tests of the metal-only means on it,
# the project's own checks, then the sign-off command at each speed grade,
# the hand-off set and the power analysis. Every run is made even where one
# before it fails, and any failure fails the target. The strip's run also
# holds the checks of the RTL and the synthesized netlist, and the compact
# outline's only those that read its own layout.
OUTLINE_CHECKS := final eco eco-fault figures figures-fault audit check-floorplan check-floorplan-fault spares spares-fault \
                  port-reach port-reach-final port-reach-fault equiv-place scan-shift scan-shift-fault reset-state-layout \
                  b0-keep metal-drill metal-drill-fault metal-drill-equiv metal-drill-equiv-fault \
                  spare-flops spare-flops-fault
SIGNOFF_CHECKS := $(OUTLINE_CHECKS) equiv equiv-release equiv-release-fault simulations \
                  rtl-difference rtl-difference-fault bench-sim bench-fault first-index-fault \
                  equiv-butterfly equiv-butterfly-fault port-proof port-proof-fault
ifeq ($(OUTLINE),compact)
  SIGNOFF_CHECKS := $(OUTLINE_CHECKS)
endif

# C0's own netlist is proved against its RTL, and its RTL against B0's
ifeq ($(STEPPING),c0)
  SIGNOFF_CHECKS := $(OUTLINE_CHECKS) equiv simulations bench-sim bench-fault first-index-fault \
                    read-gate-proof read-gate-proof-fault c0-proof c0-proof-fault
endif

# C1's own netlist is proved against its RTL, and its RTL against C0's. Its
# layout is also checked as a drop-in for C0's and for its control units'
# places.
ifeq ($(STEPPING),c1)
  SIGNOFF_CHECKS := $(OUTLINE_CHECKS) equiv simulations bench-sim bench-fault first-index-fault \
                    read-gate-proof read-gate-proof-fault c1-proof c1-proof-fault \
                    drop-in drop-in-fault drop-in-final drop-in-final-fault unit-place unit-place-final unit-place-fault
endif

# The kit's extra DRC rules take about an hour on one core, and a release
# leaves them out, so they run from their own configuration beside the two
# grades, on the same GDS. Both runs' records must name the same GDS.
SIGNOFF_CONFIG_DRC := signoff/$(DESIGN)$(OUTLINE_SUFFIX)_drc.toml
SIGNOFF_RUN_DRC    ?= $(SIGNOFF_OUT)/$(DESIGN)$(OUTLINE_SUFFIX)_drc
SIGNOFF_GDS        := $(patsubst $(PROJECT)/%,%,$(FINAL_DIR))/$(DESIGN).gds

SIGNOFF_JOBS ?= 8
DRC_JOBS     ?= 4

define signoff_grades
	status=0; mkdir -p $(SIGNOFF_OUT); \
	signoff run $(SIGNOFF_CONFIG_DRC) -j $(DRC_JOBS) --only drc --out $(SIGNOFF_RUN_DRC) > $(SIGNOFF_RUN_DRC).log 2>&1 & extra=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(1) --out $(SIGNOFF_RUN) || status=1; \
	signoff run $(SIGNOFF_CONFIG_160) -j $(SIGNOFF_JOBS) $(1) --out $(SIGNOFF_RUN_160) || status=1; \
	$(if $(GRADE_175),signoff run $(SIGNOFF_CONFIG_175) -j $(SIGNOFF_JOBS) $(1) --out $(SIGNOFF_RUN_175) || status=1;) \
	$(MAKE) --no-print-directory views views-fault paths hold-paths power-analysis power-analysis-fault || status=1; \
	wait $$extra || status=1; \
	cat $(SIGNOFF_RUN_DRC).log; \
	$(PYTHON) -c 'import json, sys; digests = [json.load(open(run + "/report.json"))["inputs"].get(sys.argv[1]) for run in sys.argv[2:]]; \
	  print("GDS of the extra-rule run and of every grade:", *digests); sys.exit(not digests[0] or len(set(digests)) != 1)' \
	  $(SIGNOFF_GDS) $(SIGNOFF_RUN_DRC) $(SIGNOFF_RUN) $(SIGNOFF_RUN_160) $(if $(GRADE_175),$(SIGNOFF_RUN_175)) || status=1; \
	exit $$status
endef

.PHONY: signoff-outline release-outline
signoff-outline: $(SIGNOFF_CHECKS)
	$(call signoff_grades,)

# The same with the release bars, under which nothing may stand open
release-outline: $(SIGNOFF_CHECKS)
	$(call signoff_grades,--release)

# The three layouts side by side: B0's strip and compact outline, once B0's
# synthesis is built, and the released derivative (DERIVATIVE, C1 or C0),
# which builds its own. Each layout's grades run one after another at
# SIGNOFF_JOBS threads beside its extra-rule DRC at DRC_JOBS, so the
# sign-off phase asks 3 x (3 + 2) = 15 threads. The logs of the compact
# outline and the derivative are shown when all three have ended, and B0's
# netlist and DEFs are then checked against their signed-off digests.
DERIVATIVE ?= c1
ifeq ($(filter c0 c1,$(DERIVATIVE)),)
  $(error DERIVATIVE=$(DERIVATIVE) is neither c0 nor c1)
endif

define all_layouts
	@test $(STEPPING) = b0 || { echo "$@: run from B0's settings, it starts the derivative's layout itself"; exit 1; }
	status=0; mkdir -p $(BUILD)/compact $(BUILD)/$(DERIVATIVE); start=$$SECONDS; \
	$(MAKE) --no-print-directory OUTLINE=compact SIGNOFF_JOBS=3 DRC_JOBS=2 $(1) > $(BUILD)/compact/$(1).log 2>&1 & compact=$$!; \
	$(MAKE) --no-print-directory STEPPING=$(DERIVATIVE) SIGNOFF_JOBS=3 DRC_JOBS=2 $(1) > $(BUILD)/$(DERIVATIVE)/$(1).log 2>&1 & derivative=$$!; \
	$(MAKE) --no-print-directory OUTLINE=strip SIGNOFF_JOBS=3 DRC_JOBS=2 $(1) || status=1; \
	wait $$compact || status=1; \
	wait $$derivative || status=1; \
	echo "==== compact outline ($(BUILD)/compact/$(1).log)"; cat $(BUILD)/compact/$(1).log; \
	echo "==== stepping $(DERIVATIVE) ($(BUILD)/$(DERIVATIVE)/$(1).log)"; cat $(BUILD)/$(DERIVATIVE)/$(1).log; \
	$(MAKE) --no-print-directory b0-unchanged b0-unchanged-fault || status=1; \
	echo "$(1): three layouts in $$(( (SECONDS - start) / 60 )) min"; \
	exit $$status
endef

.PHONY: signoff release
signoff: $(SYNTH_NETLIST) $(CELLS_DIR)/cells.mk
	$(call all_layouts,signoff-outline)

# From a clean checkout: the three layouts with the release bars
release: $(SYNTH_NETLIST) $(CELLS_DIR)/cells.mk
	$(call all_layouts,release-outline)
