# ============================================================================
# analysis.mk : power analysis of sign-off runs, placement picture
# ============================================================================
ANALYSIS_LEFS := $(foreach lef,$(CELL_LEF) $(SRAM_LEFS),--lef $(lef))
# The picture needs Python with the klayout module
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

# ============================================================================
# Power analysis
# ============================================================================
# One sign-off run of each grade on the same layout, compared with run W2's
# baseline. The record names the runs that it read.
POWER_DIR      := $(LAYOUT_BUILD)/power
POWER_RUNS     ?= $(SIGNOFF_RUN) $(SIGNOFF_RUN_160) $(if $(GRADE_175),$(SIGNOFF_RUN_175))
# C1's record is written into runs/ beside C0's, which it is set against
POWER_RECORD   ?= $(if $(GRADE_175),runs/c1_power_analysis.rst,$(POWER_DIR)/power_analysis.rst)
POWER_BASELINE := runs/w2_power_baseline.json
POWER_INPUTS   := scripts/power_analysis.py scripts/unit_placement.py scripts/power_changes.tsv
POWER_ANALYSIS  = $(PYTHON) scripts/power_analysis.py $(ANALYSIS_LEFS)

# Another outline lays out the same netlist, and steppings C0 and C1 run the
# same bench and workload, so each of their grades is held to W2's
# configuration of that grade
POWER_HELD := $(if $(OUTLINE_SUFFIX),--held-to $(DESIGN)$(OUTLINE_SUFFIX)=$(DESIGN) \
                --held-to $(DESIGN)$(OUTLINE_SUFFIX)_160=$(DESIGN)_160)

# W2 has no 175 MHz configuration. C1's 175 MHz run is held to W2's 160 MHz
# one in cycles: the same workload and window of 32 frames at its own period,
# with W2's figures carried to 175 MHz.
POWER_HELD += $(if $(GRADE_175),--held-in-cycles $(DESIGN)$(OUTLINE_SUFFIX)_175=$(DESIGN)_160)

# C0's groups and units are also set against B0's strip, as run W4's power
# record gives them, and C1's against C0's of run CS1. C0 has no 175 MHz
# grade, so its 160 MHz figures are carried there, as C1's power goal is.
POWER_REFERENCE_NAME   := $(if $(filter c1,$(STEPPING)),CS1,W4)
POWER_REFERENCE_RECORD := $(if $(filter c1,$(STEPPING)),runs/c0_power_analysis.rst,runs/w4_power_analysis.rst)
POWER_REFERENCE        := $(if $(filter c0 c1,$(STEPPING)),--reference $(POWER_REFERENCE_NAME)=$(POWER_REFERENCE_RECORD)) \
                          $(if $(GRADE_175),--reference-carried 175=160)

.PHONY: power-analysis power-baseline
power-analysis: $(POWER_INPUTS) $(POWER_BASELINE) $(addsuffix /report.json,$(POWER_RUNS)) \
                $(if $(POWER_REFERENCE),$(POWER_REFERENCE_RECORD))
	$(POWER_ANALYSIS) $(foreach run,$(POWER_RUNS),--run $(run)) --baseline $(POWER_BASELINE) $(POWER_HELD) \
	  $(POWER_REFERENCE) --record $(POWER_RECORD)

# Run W2's record and the baseline that later runs are compared with, both
# committed. W2's two sign-off runs stay in the build folder.
W2_RUNS ?= $(BUILD)/w2/signoff/carrier_router $(BUILD)/w2/signoff/carrier_router_160

power-baseline: $(POWER_INPUTS) $(addsuffix /report.json,$(W2_RUNS))
	$(POWER_ANALYSIS) $(foreach run,$(W2_RUNS),--run $(run)) --record runs/w2_power_analysis.rst \
	  --write-baseline $(POWER_BASELINE) --baseline-name W2

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# Each fault is a copy of the first run made of links, with one file written
# again. The analysis must fail on it with the named check.
POWER_FAULT_DIR    := $(POWER_DIR)/fault
POWER_FAULT_SOURCE := $(abspath $(firstword $(POWER_RUNS)))
POWER_FAULTS       := power-sum-fault power-measure-fault power-macro-fault power-schedule-fault power-held-fault \
                      $(if $(POWER_REFERENCE),power-reference-fault) $(if $(GRADE_175),power-cycles-fault)

.PHONY: power-analysis-fault $(POWER_FAULTS)
power-analysis-fault: $(POWER_FAULTS)

# A fault copy of the first run, made of links, with one file ($(2)) to be
# written again from the run's own
define fault_copy
	rm -rf $(POWER_FAULT_DIR)/$(1)
	mkdir -p $(POWER_FAULT_DIR)
	cp -rs $(POWER_FAULT_SOURCE) $(POWER_FAULT_DIR)/$(1)
	rm $(POWER_FAULT_DIR)/$(1)/$(2)
endef

# The analysis must fail on the copy, with a line for each pattern
define fault_expect
	@if $(POWER_ANALYSIS) --run $(POWER_FAULT_DIR)/$(1) --baseline $(POWER_BASELINE) $(POWER_HELD) \
	     --record $(POWER_FAULT_DIR)/$(1).rst > $(POWER_FAULT_DIR)/$(1).txt; then \
	  cat $(POWER_FAULT_DIR)/$(1).txt; echo "$@: the analysis passed"; exit 1; fi
	grep '$(2)' $(POWER_FAULT_DIR)/$(1).txt
	$(if $(3),grep '$(3)' $(POWER_FAULT_DIR)/$(1).txt)
	@echo "$@: fails as expected"
endef

FAULT_DEPENDENCIES = $(POWER_INPUTS) $(POWER_BASELINE) $(firstword $(POWER_RUNS))/report.json

# The coefficient macro 2 mW higher in instances.tsv must fail the sum
# against sign-off's power_mw and the macros against its macro_power_mw.
power-sum-fault: $(FAULT_DEPENDENCIES)
	$(call fault_copy,raised_instance,power/instances.tsv)
	awk -F '\t' -v OFS='\t' -v OFMT='%.15g' -v CONVFMT='%.15g' \
	  '$$1 == "u_coefficients.u_sram" {$$3 += 0.002; $$6 += 0.002; found = 1} {print} END {exit !found}' \
	  $(POWER_FAULT_SOURCE)/power/instances.tsv > $(POWER_FAULT_DIR)/raised_instance/power/instances.tsv
	$(call fault_expect,raised_instance,^FAIL  groups of .* add up to,^FAIL  macros of .* in instances.tsv)

# A window one frame shorter, with the power check's note to match, must
# fail the measure against W2.
power-measure-fault: $(FAULT_DEPENDENCIES)
	$(call fault_copy,short_window,report.json)
	$(PYTHON) -c 'import json, re, sys; \
	  report = json.load(open(sys.argv[1])); power = report["checks"]["power"]; \
	  cut = 320 * report["figures"]["period_clk_ns"]; power["figures"]["workload_ns"]["value"] -= cut; \
	  power["notes"] = [re.sub(r"to ([\d.]+) ns", lambda m: "to %.3f ns" % (float(m.group(1)) - cut), note) \
	                    for note in power["notes"]]; \
	  json.dump(report, open(sys.argv[2], "w"))' \
	  $(POWER_FAULT_SOURCE)/report.json $(POWER_FAULT_DIR)/short_window/report.json
	$(call fault_expect,short_window,^FAIL  measure of .* against run W2: Window ns)

# The coefficient macro's read energy 10% higher in its Liberty copy must
# fail the macros priced from their accesses, with the accesses unchanged.
power-macro-fault: $(FAULT_DEPENDENCIES)
	library=$$(grep -l 'cell *( *RM_IHPSG13_1P_256x16' $(POWER_FAULT_SOURCE)/power/macro*.lib) && \
	  test -n "$$library" && echo "$${library##*/}" > $(POWER_DIR)/coefficient_library
	$(call fault_copy,dearer_read,power/$$(cat $(POWER_DIR)/coefficient_library))
	awk '/when *:/ {left = ($$0 ~ /"A_MEN *& *!A_WEN *& *A_REN"/) ? 2 : 0} \
	     left && /values *\(/ {match($$0, /[0-9][0-9.]*([eE][-+]?[0-9]+)?/); \
	       $$0 = substr($$0, 1, RSTART - 1) (substr($$0, RSTART, RLENGTH) * 1.1) substr($$0, RSTART + RLENGTH); \
	       left--; found = 1} \
	     {print} END {exit !found}' \
	  $(POWER_FAULT_SOURCE)/power/$$(cat $(POWER_DIR)/coefficient_library) \
	  > $(POWER_FAULT_DIR)/dearer_read/power/$$(cat $(POWER_DIR)/coefficient_library)
	$(call fault_expect,dearer_read,^FAIL  macros of .* priced from their accesses: .*risen: u_coefficients)

# The routing buffer's read enable high in a quarter of the cycles (80
# reads a frame against 64) must fail the accesses that the schedule needs.
# B0 reads through port B, C0's single-port buffer through port A.
SCHEDULE_FAULT_PIN := $(if $(filter c0 c1,$(STEPPING)),A_REN,B_REN)

power-schedule-fault: $(FAULT_DEPENDENCIES)
	$(call fault_copy,extra_reads,activity/activity.tcl)
	awk '/u_routing_stage\.u_routing_buffer\.u_sram\.$(SCHEDULE_FAULT_PIN)\)/ {sub(/ [0-9.e+-]+\}$$/, " 0.25}"); found = 1} \
	     {print} END {exit !found}' \
	  $(POWER_FAULT_SOURCE)/activity/activity.tcl > $(POWER_FAULT_DIR)/extra_reads/activity/activity.tcl
	$(call fault_expect,extra_reads,^FAIL  SRAM ports of .*: 1 differ)

# The first run held to W2's configuration of the other grade must fail the
# measure on the clk period.
power-held-fault: $(FAULT_DEPENDENCIES)
	@mkdir -p $(POWER_FAULT_DIR)
	@if $(POWER_ANALYSIS) --run $(POWER_FAULT_SOURCE) --baseline $(POWER_BASELINE) \
	     --held-to $(DESIGN)$(OUTLINE_SUFFIX)=$(DESIGN)_160 \
	     --record $(POWER_FAULT_DIR)/other_grade.rst > $(POWER_FAULT_DIR)/other_grade.txt; then \
	  cat $(POWER_FAULT_DIR)/other_grade.txt; echo "$@: the analysis passed"; exit 1; fi
	grep '^FAIL  measure of $(DESIGN)$(OUTLINE_SUFFIX) (as $(DESIGN)_160) against run W2: .*clk period ns' \
	  $(POWER_FAULT_DIR)/other_grade.txt
	@echo "$@: fails as expected"

# The reference record with one of its checks turned to FAIL must fail the
# analysis, since its figures then rest on an unchecked measure.
power-reference-fault: $(FAULT_DEPENDENCIES) $(POWER_REFERENCE_RECORD)
	@mkdir -p $(POWER_FAULT_DIR)
	awk '!done && /^PASS +measure of / {sub(/^PASS/, "FAIL"); done = 1} {print} END {exit !done}' \
	  $(POWER_REFERENCE_RECORD) > $(POWER_FAULT_DIR)/failed_reference.rst
	@if $(POWER_ANALYSIS) --run $(POWER_FAULT_SOURCE) --baseline $(POWER_BASELINE) $(POWER_HELD) \
	     --reference $(POWER_REFERENCE_NAME)=$(POWER_FAULT_DIR)/failed_reference.rst \
	     --record $(POWER_FAULT_DIR)/failed_reference_record.rst > $(POWER_FAULT_DIR)/failed_reference.txt; then \
	  cat $(POWER_FAULT_DIR)/failed_reference.txt; echo "$@: the analysis passed"; exit 1; fi
	grep '^FAIL  record of run $(POWER_REFERENCE_NAME): 1 of [0-9]* checks failed (measure of ' \
	  $(POWER_FAULT_DIR)/failed_reference.txt
	@echo "$@: fails as expected"

# The 175 MHz run with its bench window one frame shorter, in its report and
# in its workload run's own traffic lines, must fail the window in cycles
# against W2's 160 MHz configuration and nothing else.
POWER_FAULT_SOURCE_175 := $(abspath $(lastword $(POWER_RUNS)))

power-cycles-fault: $(POWER_INPUTS) $(POWER_BASELINE) $(lastword $(POWER_RUNS))/report.json
	rm -rf $(POWER_FAULT_DIR)/short_frames
	mkdir -p $(POWER_FAULT_DIR)
	cp -rs $(POWER_FAULT_SOURCE_175) $(POWER_FAULT_DIR)/short_frames
	rm $(POWER_FAULT_DIR)/short_frames/report.json $(POWER_FAULT_DIR)/short_frames/activity/run.log
	$(PYTHON) -c 'import json, re, sys; \
	  report = json.load(open(sys.argv[1])); power = report["checks"]["power"]; \
	  cut = round(320 * report["figures"]["period_clk_ns"]); power["figures"]["workload_ns"]["value"] -= cut; \
	  power["notes"] = [re.sub(r"to ([\d.]+) ns", lambda m: "to %g ns" % (float(m.group(1)) - cut), note) \
	                    for note in power["notes"]]; \
	  json.dump(report, open(sys.argv[2], "w")); \
	  log = open(sys.argv[3]).read(); \
	  log = re.sub(r"^FIGURE traffic_to_ns (\d+)$$", lambda m: "FIGURE traffic_to_ns %d" % (int(m.group(1)) - cut), \
	               log, flags=re.M); \
	  open(sys.argv[4], "w").write(log)' \
	  $(POWER_FAULT_SOURCE_175)/report.json $(POWER_FAULT_DIR)/short_frames/report.json \
	  $(POWER_FAULT_SOURCE_175)/activity/run.log $(POWER_FAULT_DIR)/short_frames/activity/run.log
	$(call fault_expect,short_frames,^FAIL  measure of .* in cycles. against run W2: Window ns [0-9.]* against [0-9.]*; Window cycles [0-9.]* against [0-9.]*$$)

# ============================================================================
# Placement picture
# ============================================================================
# Units, spare cells and SRAM read-data registers of the final layout, beside
# the routed picture
PLACEMENT_DEF ?= $(FINAL_DIR)/$(DESIGN).def

doc/placement$(OUTLINE_SUFFIX).png: $(PLACEMENT_DEF) scripts/placement_picture.py scripts/unit_placement.py
	$(PICTURE_PYTHON) scripts/placement_picture.py --def $(PLACEMENT_DEF) $(ANALYSIS_LEFS) --picture $@
