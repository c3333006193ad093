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
