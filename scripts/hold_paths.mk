# ============================================================================
# hold_paths.mk : worst fast-corner hold paths with clock arrivals
# ============================================================================
# Sign-off's parasitics and constraints as read, of each grade's last run,
# on the final netlist of the layout, in both modes. The strip's layout
# builds in $(BUILD) where no other layout folder is set.
LAYOUT_BUILD ?= $(BUILD)

HOLD_PATHS_COUNT   ?= 5
HOLD_PATHS_CORNER  := fast_1p32V_m40C
HOLD_PATHS_MODES   := func shift
HOLD_PATHS_DIR     := $(LAYOUT_BUILD)/paths
HOLD_PATHS_DIR_160 := $(LAYOUT_BUILD)/paths_160
HOLD_PATHS_DIR_175 := $(LAYOUT_BUILD)/paths_175
HOLD_PATHS_INPUTS  := $(FINAL_DIR)/$(DESIGN).v scripts/hold_paths.tcl scripts/hold_paths.py scripts/checkout_path.py

.PHONY: hold-paths hold-paths-fault
hold-paths: $(foreach mode,$(HOLD_PATHS_MODES),$(HOLD_PATHS_DIR)/hold_fast_$(mode).rpt $(HOLD_PATHS_DIR_160)/hold_fast_$(mode).rpt \
              $(if $(GRADE_175),$(HOLD_PATHS_DIR_175)/hold_fast_$(mode).rpt))
	@grep -E '^(PASS|FAIL)  worst hold slack' $^
	@! grep -l '^FAIL' $^

# $(1) sign-off run. The report fails where the worst slack differs from
# the run's own figure.
define hold_paths
	@mkdir -p $(@D)
	HOLD_LIBERTY="$(CORNER_LIBERTY_fast)" HOLD_NETLIST=$(FINAL_DIR)/$(DESIGN).v HOLD_TOP=$(DESIGN) \
	HOLD_SPEF=$(1)/parasitics/$(HOLD_PATHS_CORNER).spef HOLD_SDC=$(1)/timing/$*/$(HOLD_PATHS_CORNER)/effective.sdc \
	HOLD_COUNT=$(HOLD_PATHS_COUNT) HOLD_JSON=$(@:.rpt=.json) HOLD_REGISTER_JSON=$(@:.rpt=_registers.json) \
	sta -no_init -no_splash -exit scripts/hold_paths.tcl > $(@:.rpt=.log) 2>&1 || { tail -5 $(@:.rpt=.log); exit 1; }
	@grep -q '^hold paths written' $(@:.rpt=.log) || { tail -5 $(@:.rpt=.log); exit 1; }
	$(PYTHON) scripts/hold_paths.py --paths $(@:.rpt=.json) --register-paths $(@:.rpt=_registers.json) --run $(1) \
	  --netlist $(FINAL_DIR)/$(DESIGN).v --mode $* --corner $(HOLD_PATHS_CORNER) --count $(HOLD_PATHS_COUNT) --report $@
endef

# A report that fails stays for reading, and fails the target on every call
.PRECIOUS: $(HOLD_PATHS_DIR)/hold_fast_%.rpt $(HOLD_PATHS_DIR_160)/hold_fast_%.rpt $(HOLD_PATHS_DIR_175)/hold_fast_%.rpt

$(HOLD_PATHS_DIR)/hold_fast_%.rpt: $(HOLD_PATHS_INPUTS) $(SIGNOFF_RUN)/report.json
	$(call hold_paths,$(SIGNOFF_RUN))

$(HOLD_PATHS_DIR_160)/hold_fast_%.rpt: $(HOLD_PATHS_INPUTS) $(SIGNOFF_RUN_160)/report.json
	$(call hold_paths,$(SIGNOFF_RUN_160))

$(HOLD_PATHS_DIR_175)/hold_fast_%.rpt: $(HOLD_PATHS_INPUTS) $(SIGNOFF_RUN_175)/report.json
	$(call hold_paths,$(SIGNOFF_RUN_175))

# The run's hold figure made 10 ps worse, in a copy of its report.json, must
# fail the comparison with the paths of the first report
HOLD_FAULT_DIR := $(HOLD_PATHS_DIR)/fault

hold-paths-fault: $(HOLD_PATHS_DIR)/hold_fast_func.rpt
	rm -rf $(HOLD_FAULT_DIR) && mkdir -p $(HOLD_FAULT_DIR)/run
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); key = sys.argv[3]; \
	  report["figures"][key] -= 0.010; json.dump(report, open(sys.argv[2], "w"))' \
	  $(SIGNOFF_RUN)/report.json $(HOLD_FAULT_DIR)/run/report.json hold_slack_func_$(HOLD_PATHS_CORNER)_ns
	@if $(PYTHON) scripts/hold_paths.py --paths $(HOLD_PATHS_DIR)/hold_fast_func.json \
	     --register-paths $(HOLD_PATHS_DIR)/hold_fast_func_registers.json --run $(HOLD_FAULT_DIR)/run \
	     --netlist $(FINAL_DIR)/$(DESIGN).v --mode func --corner $(HOLD_PATHS_CORNER) --count $(HOLD_PATHS_COUNT) \
	     --report $(HOLD_FAULT_DIR)/hold_fast_func.rpt > $(HOLD_FAULT_DIR)/hold_paths.log; then \
	  cat $(HOLD_FAULT_DIR)/hold_paths.log; echo "hold-paths-fault: the changed figure passed"; exit 1; fi
	grep -E '^FAIL  worst hold slack .*difference \+10\.' $(HOLD_FAULT_DIR)/hold_paths.log
	@echo "hold-paths-fault: the changed figure fails as expected"
