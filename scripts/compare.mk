# ============================================================================
# compare.mk : strip and compact outline compared
# ============================================================================
# The strip is the build folder itself and the compact outline is built
# below it. Each layout gives its final files, the stock flow's logs and
# reports, and its sign-off runs of both grades.
COMPARE_DIR          := $(BUILD)/compare
COMPARE_STRIP        ?= $(BUILD)
COMPARE_COMPACT      ?= $(BUILD)/compact
COMPARE_STRIP_RUNS   ?= $(COMPARE_STRIP)/signoff/$(DESIGN) $(COMPARE_STRIP)/signoff/$(DESIGN)_160
COMPARE_COMPACT_RUNS ?= $(COMPARE_COMPACT)/signoff/$(DESIGN)_compact $(COMPARE_COMPACT)/signoff/$(DESIGN)_compact_160
COMPARE_RECORD       ?= $(COMPARE_DIR)/outline_compare.rst
COMPARE_STAGE        := $(PLATFORM)/$(DESIGN)/base
COMPARE_INPUTS       := scripts/compare_outlines.py scripts/endpoint_classes.py scripts/long_nets.py \
                        scripts/power_analysis.py scripts/unit_placement.py tools/route_log.py
COMPARE               = $(PYTHON) scripts/compare_outlines.py $(ANALYSIS_LEFS) --design $(DESIGN) \
                        --stage $(COMPARE_STAGE)

# ============================================================================
# Clock group of each layout
# ============================================================================
# Made from the final database where the layout has no report yet. The
# database is not a prerequisite, so that a missing report never starts
# the layout flow again.
COMPARE_CLOCK_REPORTS := $(COMPARE_STRIP)/final/clock_group.rpt $(COMPARE_COMPACT)/final/clock_group.rpt

$(COMPARE_CLOCK_REPORTS): %/final/clock_group.rpt:
	test -f $*/flow/results/$(PLATFORM)/$(DESIGN)/eco/6_final.odb
	CLOCK_ODB=$*/flow/results/$(PLATFORM)/$(DESIGN)/eco/6_final.odb CLOCK_REPORT=$@ \
	$(CLOCK_GROUP_RUN) > $(@:.rpt=.log) 2>&1 || { tail -5 $(@:.rpt=.log); rm -f $@; exit 1; }

# ============================================================================
# Comparison record
# ============================================================================
.PHONY: outline-compare outline-compare-fault
outline-compare: $(COMPARE_INPUTS) $(COMPARE_CLOCK_REPORTS)
	$(COMPARE) --layout strip $(COMPARE_STRIP) $(COMPARE_STRIP_RUNS) \
	  --layout compact $(COMPARE_COMPACT) $(COMPARE_COMPACT_RUNS) --record $(COMPARE_RECORD)

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# Copies of the compact layout made of links, one without its global-route
# log and one with the log emptied. The comparison must fail on each.
COMPARE_FAULT_DIR := $(COMPARE_DIR)/fault
COMPARE_ROUTE_LOG := flow/logs/$(COMPARE_STAGE)/5_1_grt.log

# $(1) copy
define compare_fault_copy
	rm -rf $(COMPARE_FAULT_DIR)/$(1)
	mkdir -p $(COMPARE_FAULT_DIR)/$(1)/flow/reports/$(PLATFORM)/$(DESIGN) $(dir $(COMPARE_FAULT_DIR)/$(1)/flow/logs/$(COMPARE_STAGE))
	ln -s $(abspath $(COMPARE_COMPACT))/final $(COMPARE_FAULT_DIR)/$(1)/final
	ln -s $(abspath $(COMPARE_COMPACT))/flow/reports/$(COMPARE_STAGE) $(COMPARE_FAULT_DIR)/$(1)/flow/reports/$(COMPARE_STAGE)
	cp -rs $(abspath $(COMPARE_COMPACT))/flow/logs/$(COMPARE_STAGE) $(COMPARE_FAULT_DIR)/$(1)/flow/logs/$(COMPARE_STAGE)
	rm $(COMPARE_FAULT_DIR)/$(1)/$(COMPARE_ROUTE_LOG)
endef

# $(1) copy, $(2) pattern of the expected failure
define compare_fault_expect
	@if $(COMPARE) --layout strip $(COMPARE_STRIP) $(COMPARE_STRIP_RUNS) \
	     --layout compact $(COMPARE_FAULT_DIR)/$(1) $(COMPARE_COMPACT_RUNS) \
	     --record $(COMPARE_FAULT_DIR)/$(1).rst > $(COMPARE_FAULT_DIR)/$(1).txt; then \
	  cat $(COMPARE_FAULT_DIR)/$(1).txt; echo "outline-compare-fault: $(1) passed"; exit 1; fi
	grep '$(2)' $(COMPARE_FAULT_DIR)/$(1).txt
	@if test -e $(COMPARE_FAULT_DIR)/$(1).rst; then echo "outline-compare-fault: $(1) wrote a record"; exit 1; fi
	@echo "outline-compare-fault: $(1) fails as expected"
endef

outline-compare-fault: $(COMPARE_INPUTS) $(COMPARE_CLOCK_REPORTS)
	$(call compare_fault_copy,no_route_log)
	$(call compare_fault_expect,no_route_log,^FAIL  layout compact: missing .*5_1_grt.log)
	$(call compare_fault_copy,empty_route_log)
	touch $(COMPARE_FAULT_DIR)/empty_route_log/$(COMPARE_ROUTE_LOG)
	$(call compare_fault_expect,empty_route_log,^FAIL  .*5_1_grt.log: no routing resources table)

# ============================================================================
# Steppings
# ============================================================================
# B0's strip against stepping C0, each from its own build folder whatever
# STEPPING says. Each layout is read with the LEFs and Liberty of both
# steppings' memories.
COMPARE_B0        ?= $(PROJECT)/build
COMPARE_C0        ?= $(PROJECT)/build/c0
COMPARE_B0_RUNS   ?= $(COMPARE_B0)/signoff/$(DESIGN) $(COMPARE_B0)/signoff/$(DESIGN)_160
COMPARE_C0_RUNS   ?= $(COMPARE_C0)/signoff/$(DESIGN)_c0 $(COMPARE_C0)/signoff/$(DESIGN)_c0_160
COMPARE_C0_RECORD ?= runs/c0_b0_compare.rst
STEPPING_SRAMS    := $(sort $(foreach file,design.json design_c0.json,$(shell $(PYTHON) -c \
                       'import json; print(" ".join(json.load(open("$(file)"))["macros"]))')))
STEPPING_LEFS     := $(foreach lef,$(CELL_LEF) $(foreach sram,$(STEPPING_SRAMS),$(SRAM_DIR)/lef/$(sram).lef),--lef $(lef))
COMPARE_C0_INPUTS := scripts/compare_steppings.py $(COMPARE_INPUTS)
COMPARE_C0_CLOCKS := $(COMPARE_B0)/final/clock_group.rpt $(COMPARE_C0)/final/clock_group.rpt
COMPARE_C0_RUN     = $(PYTHON) scripts/compare_steppings.py $(STEPPING_LEFS) --design $(DESIGN) --stage $(COMPARE_STAGE)

# The clock group script takes every memory's slow Liberty, so that the
# macro clock pins of either stepping are loaded
$(filter-out $(COMPARE_CLOCK_REPORTS),$(COMPARE_C0_CLOCKS)): %/final/clock_group.rpt:
	test -f $*/flow/results/$(PLATFORM)/$(DESIGN)/eco/6_final.odb
	CLOCK_ODB=$*/flow/results/$(PLATFORM)/$(DESIGN)/eco/6_final.odb CLOCK_REPORT=$@ \
	$(CLOCK_GROUP_RUN) > $(@:.rpt=.log) 2>&1 || { tail -5 $(@:.rpt=.log); rm -f $@; exit 1; }
$(COMPARE_C0_CLOCKS): SRAM_SLOW := $(foreach sram,$(STEPPING_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)

.PHONY: compare-c0 compare-c0-fault
compare-c0: $(COMPARE_C0_INPUTS) $(COMPARE_C0_CLOCKS)
	$(COMPARE_C0_RUN) --layout B0 $(COMPARE_B0) $(COMPARE_B0_RUNS) --layout C0 $(COMPARE_C0) $(COMPARE_C0_RUNS) \
	  --record $(COMPARE_C0_RECORD)

# C0's first run with its macro area raised by 1,000 um2, in a copy made of
# links, must fail the macro area counted from the DEF
COMPARE_C0_FAULT := $(COMPARE_DIR)/c0_fault

compare-c0-fault: $(COMPARE_C0_INPUTS) $(COMPARE_C0_CLOCKS)
	rm -rf $(COMPARE_C0_FAULT) && mkdir -p $(COMPARE_C0_FAULT)
	cp -rs $(abspath $(firstword $(COMPARE_C0_RUNS))) $(COMPARE_C0_FAULT)/run
	rm $(COMPARE_C0_FAULT)/run/report.json
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["figures"]["macro_area_um2"] += 1000; json.dump(report, open(sys.argv[2], "w"))' \
	  $(firstword $(COMPARE_C0_RUNS))/report.json $(COMPARE_C0_FAULT)/run/report.json
	@if $(COMPARE_C0_RUN) --layout B0 $(COMPARE_B0) $(COMPARE_B0_RUNS) \
	     --layout C0 $(COMPARE_C0) $(COMPARE_C0_FAULT)/run $(lastword $(COMPARE_C0_RUNS)) \
	     --record $(COMPARE_C0_FAULT)/record.rst > $(COMPARE_C0_FAULT)/compare.txt; then \
	  cat $(COMPARE_C0_FAULT)/compare.txt; echo "compare-c0-fault: the raised macro area passed"; exit 1; fi
	grep '^FAIL  .*macros of [0-9.]* um2 from the LEF, sign-off.s macro_area_um2 is' $(COMPARE_C0_FAULT)/compare.txt
	@if test -e $(COMPARE_C0_FAULT)/record.rst; then echo "compare-c0-fault: a record was written"; exit 1; fi
	@echo "compare-c0-fault: the raised macro area fails as expected"

# ============================================================================
# Stepping C1 against C0
# ============================================================================
# C0's layout of run CS1 against C1's, each from its own build folder
# whatever STEPPING says. C1 has a third grade, at which C0's layout is timed
# by the grade timing script on its 160 MHz run, and C1's on its own run of
# that grade.
COMPARE_C1        ?= $(PROJECT)/build/c1
COMPARE_C1_RUNS   ?= $(COMPARE_C1)/signoff/$(DESIGN)_c1 $(COMPARE_C1)/signoff/$(DESIGN)_c1_160 \
                     $(COMPARE_C1)/signoff/$(DESIGN)_c1_175
COMPARE_C1_RECORD ?= runs/c1_c0_compare.rst
COMPARE_C1_DIR    := $(COMPARE_DIR)/c1_c0
C1_SRAMS          := $(sort $(foreach file,design.json design_c0.json design_c1.json,$(shell $(PYTHON) -c \
                       'import json; print(" ".join(json.load(open("$(file)"))["macros"]))')))
C1_LEFS           := $(foreach lef,$(CELL_LEF) $(foreach sram,$(C1_SRAMS),$(SRAM_DIR)/lef/$(sram).lef),--lef $(lef))
COMPARE_C1_RUN     = $(PYTHON) scripts/compare_steppings.py $(C1_LEFS) --design $(DESIGN) --stage $(COMPARE_STAGE)

$(filter-out $(COMPARE_CLOCK_REPORTS) $(COMPARE_C0_CLOCKS),$(COMPARE_C1)/final/clock_group.rpt):
	test -f $(COMPARE_C1)/flow/results/$(PLATFORM)/$(DESIGN)/eco/6_final.odb
	CLOCK_ODB=$(COMPARE_C1)/flow/results/$(PLATFORM)/$(DESIGN)/eco/6_final.odb CLOCK_REPORT=$@ \
	$(CLOCK_GROUP_RUN) > $(@:.rpt=.log) 2>&1 || { tail -5 $(@:.rpt=.log); rm -f $@; exit 1; }
$(COMPARE_C1)/final/clock_group.rpt: SRAM_SLOW := $(foreach sram,$(C1_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)

# Both layouts at 175 MHz, each in a grade timing folder of its own
COMPARE_C1_PERIOD := 5.714
COMPARE_C1_TIMING := C0:$(COMPARE_C0)/signoff/$(DESIGN)_c0_160:design_c0.json \
                     C1:$(COMPARE_C1)/signoff/$(DESIGN)_c1_175:design_c1_175.json
compare_c1_timing  = $(COMPARE_C1_DIR)/timing_$(1)

# Hold cells by unit of B0's strip, C0 and C1, from the hold cell script
# where this checkout has it. Without it the record says so and the target
# fails.
HOLD_CELLS_SCRIPT := scripts/hold_cells.py
COMPARE_C1_HOLD   := $(COMPARE_C1_DIR)/hold_cells.rpt
HOLD_CELLS_RUN     = $(PYTHON) $(HOLD_CELLS_SCRIPT) --layout B0=$(COMPARE_B0)/final/$(DESIGN).def \
                       --layout C0=$(COMPARE_C0)/final/$(DESIGN).def --layout C1=$(COMPARE_C1)/final/$(DESIGN).def \
                       $(C1_LEFS) --report $(COMPARE_C1_HOLD)
COMPARE_C1_HOLD_ARGUMENTS = $(if $(wildcard $(HOLD_CELLS_SCRIPT)),--hold-cells $(COMPARE_C1_HOLD), \
                              --hold-cells-missing '$(HOLD_CELLS_SCRIPT) is not in this checkout')

# $(1) record, $(2) C1's grade timing folder
define compare_c1
	$(COMPARE_C1_RUN) --layout C0 $(COMPARE_C0) $(COMPARE_C0_RUNS) --layout C1 $(COMPARE_C1) $(COMPARE_C1_RUNS) \
	  --grade-timing C0=$(call compare_c1_timing,C0) --grade-timing C1=$(2) $(COMPARE_C1_HOLD_ARGUMENTS) \
	  --record $(1)
endef

.PHONY: compare-c1 compare-c1-timing compare-c1-fault
compare-c1-timing:
	@mkdir -p $(COMPARE_C1_DIR)
	$(foreach entry,$(COMPARE_C1_TIMING),$(MAKE) --no-print-directory grade-timing \
	  GRADE_TIMING_RUN=$(word 2,$(subst :, ,$(entry))) GRADE_TIMING_DESIGN=$(word 3,$(subst :, ,$(entry))) \
	  GRADE_TIMING_PERIOD=$(COMPARE_C1_PERIOD) GRADE_TIMING_DIR=$(call compare_c1_timing,$(firstword $(subst :, ,$(entry)))) \
	  > $(COMPARE_C1_DIR)/timing_$(firstword $(subst :, ,$(entry))).log &&) true

compare-c1: $(COMPARE_C0_INPUTS) $(COMPARE_C0)/final/clock_group.rpt $(COMPARE_C1)/final/clock_group.rpt compare-c1-timing
	$(if $(wildcard $(HOLD_CELLS_SCRIPT)),$(HOLD_CELLS_RUN))
	$(call compare_c1,$(COMPARE_C1_RECORD),$(call compare_c1_timing,C1))

# C1's 175 MHz endpoints stated at the 160 MHz grade's period, in a copy of
# its grade timing folder, must fail the grade, and no record is written
COMPARE_C1_FAULT := $(COMPARE_C1_DIR)/fault

compare-c1-fault: $(COMPARE_C0_INPUTS) $(COMPARE_C0)/final/clock_group.rpt $(COMPARE_C1)/final/clock_group.rpt compare-c1-timing
	rm -rf $(COMPARE_C1_FAULT) && mkdir -p $(COMPARE_C1_FAULT)/timing
	cp $(call compare_c1_timing,C1)/shift.tsv $(COMPARE_C1_FAULT)/timing/
	sed '1s/clk period [0-9.]* ns/clk period 6.250000 ns/' $(call compare_c1_timing,C1)/func.tsv \
	  > $(COMPARE_C1_FAULT)/timing/func.tsv
	! cmp -s $(call compare_c1_timing,C1)/func.tsv $(COMPARE_C1_FAULT)/timing/func.tsv
	@if $(call compare_c1,$(COMPARE_C1_FAULT)/record.rst,$(COMPARE_C1_FAULT)/timing) > $(COMPARE_C1_FAULT)/compare.txt; then \
	  cat $(COMPARE_C1_FAULT)/compare.txt; echo "compare-c1-fault: C1's timing at another period passed"; exit 1; fi
	grep '^FAIL  .*func.tsv: the header .* names no clk period of 5.714 ns' $(COMPARE_C1_FAULT)/compare.txt
	@if test -e $(COMPARE_C1_FAULT)/record.rst; then echo "compare-c1-fault: a record was written"; exit 1; fi
	@echo "compare-c1-fault: C1's timing at another period fails as expected"
