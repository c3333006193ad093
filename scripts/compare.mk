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
