# ============================================================================
# grade_timing.mk : a signed-off layout timed at another grade's period
# ============================================================================
# The netlist and slow-corner parasitics of one sign-off run, timed at
# GRADE_TIMING_PERIOD in func and shift, with every setup endpoint below the
# margin sorted into classes. By default C0's layout of run CS1 at 175 MHz,
# the list that C1's changes follow.
GRADE_TIMING_RUN    ?= $(PROJECT)/build/c0/signoff/$(DESIGN)_c0_160
GRADE_TIMING_PERIOD ?= 5.714
GRADE_TIMING_MARGIN ?= 0.20
GRADE_TIMING_DIR    ?= $(LAYOUT_BUILD)/grade_timing/$(notdir $(GRADE_TIMING_RUN))_at_$(GRADE_TIMING_PERIOD)
GRADE_TIMING_CORNER := slow_1p08V_125C
GRADE_TIMING_DESIGN ?= design_c0.json
GRADE_TIMING_SRAMS  := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' \
                         $(GRADE_TIMING_DESIGN) 2>/dev/null)

.PHONY: grade-timing grade-timing-fault
grade-timing: $(GRADE_TIMING_DIR)/classes.txt
	@cat $<

$(GRADE_TIMING_DIR)/%.tsv: scripts/endpoint_slack.tcl $(GRADE_TIMING_RUN)/report.json
	@mkdir -p $(@D)
	@test -n "$(GRADE_TIMING_SRAMS)" || { echo "grade-timing: no macros in $(GRADE_TIMING_DESIGN)"; exit 1; }
	ENDPOINT_LIBERTY="$(SLOW_LIBERTY) $(foreach sram,$(GRADE_TIMING_SRAMS),$(SRAM_DIR)/lib/$(sram)_$(GRADE_TIMING_CORNER).lib)" \
	ENDPOINT_NETLIST=$(GRADE_TIMING_RUN)/layout/final.v ENDPOINT_TOP=$(DESIGN) \
	ENDPOINT_SPEF=$(GRADE_TIMING_RUN)/parasitics/$(GRADE_TIMING_CORNER).spef ENDPOINT_MODE=$* \
	ENDPOINT_SDC=constraints/$*.sdc ENDPOINT_MARGIN=$(GRADE_TIMING_MARGIN) CLK_PERIOD_NS=$(GRADE_TIMING_PERIOD) \
	ENDPOINT_REPORT=$@.tmp sta -no_init -no_splash -exit scripts/endpoint_slack.tcl > $(@:.tsv=.log) 2>&1 \
	  || { tail -5 $(@:.tsv=.log); exit 1; }
	@grep -q '^endpoints written' $(@:.tsv=.log) || { tail -5 $(@:.tsv=.log); exit 1; }
	mv $@.tmp $@

$(GRADE_TIMING_DIR)/classes.txt: $(GRADE_TIMING_DIR)/func.tsv $(GRADE_TIMING_DIR)/shift.tsv scripts/endpoint_classes.py
	$(PYTHON) scripts/endpoint_classes.py --mode func=$(GRADE_TIMING_DIR)/func.tsv --mode shift=$(GRADE_TIMING_DIR)/shift.tsv \
	  --margin $(GRADE_TIMING_MARGIN) > $@.tmp
	mv $@.tmp $@

# The func lines without their header, as a run stopped before its end
# leaves them, must fail the sorting
grade-timing-fault: $(GRADE_TIMING_DIR)/func.tsv $(GRADE_TIMING_DIR)/shift.tsv scripts/endpoint_classes.py
	@mkdir -p $(GRADE_TIMING_DIR)/fault
	grep -v '^#' $(GRADE_TIMING_DIR)/func.tsv > $(GRADE_TIMING_DIR)/fault/func.tsv
	@if $(PYTHON) scripts/endpoint_classes.py --mode func=$(GRADE_TIMING_DIR)/fault/func.tsv \
	     --mode shift=$(GRADE_TIMING_DIR)/shift.tsv --margin $(GRADE_TIMING_MARGIN) > $(GRADE_TIMING_DIR)/fault/classes.txt 2>&1; then \
	  echo "grade-timing-fault: the lines without their header passed"; exit 1; fi
	grep 'no header line' $(GRADE_TIMING_DIR)/fault/classes.txt
	@echo "grade-timing-fault: the lines without their header fail as expected"
