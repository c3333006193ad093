# ============================================================================
# analysis.mk : power analysis of sign-off runs, placement picture
# ============================================================================
ANALYSIS_LEFS := $(foreach lef,$(CELL_LEF) $(SRAM_LEFS),--lef $(lef))
# The picture needs Python with the klayout module
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

# ============================================================================
# Power analysis
# ============================================================================
# One sign-off run of each grade on the same layout. The record names the
# runs that it read.
POWER_DIR    := $(BUILD)/power
POWER_RUNS   ?= $(BUILD)/signoff/carrier_router $(BUILD)/signoff/carrier_router_160
POWER_RECORD ?= $(POWER_DIR)/power_analysis.rst

.PHONY: power-analysis power-analysis-fault
power-analysis: scripts/power_analysis.py scripts/unit_placement.py $(addsuffix /report.json,$(POWER_RUNS))
	$(PYTHON) scripts/power_analysis.py $(foreach run,$(POWER_RUNS),--run $(run)) $(ANALYSIS_LEFS) \
	  --record $(POWER_RECORD)

# A copy of the first run, whose instances.tsv gives the coefficient macro
# 2 mW more, must fail the sum against sign-off's power_mw. Every other file
# of the copy is a link into the run.
POWER_FAULT_DIR := $(POWER_DIR)/fault
POWER_FAULT_RUN := $(POWER_FAULT_DIR)/raised_instance

power-analysis-fault: scripts/power_analysis.py scripts/unit_placement.py $(firstword $(POWER_RUNS))/report.json
	rm -rf $(POWER_FAULT_RUN)
	mkdir -p $(POWER_FAULT_RUN)/power
	run=$(abspath $(firstword $(POWER_RUNS))); \
	for entry in $$run/*; do [ "$${entry##*/}" = power ] || ln -s $$entry $(POWER_FAULT_RUN)/; done; \
	for entry in $$run/power/*; do [ "$${entry##*/}" = instances.tsv ] || ln -s $$entry $(POWER_FAULT_RUN)/power/; done; \
	awk -F '\t' -v OFS='\t' -v OFMT='%.15g' -v CONVFMT='%.15g' \
	  '$$1 == "u_coefficients.u_sram" {$$3 += 0.002; $$6 += 0.002; found = 1} {print} END {exit !found}' \
	  $$run/power/instances.tsv > $(POWER_FAULT_RUN)/power/instances.tsv
	@if $(PYTHON) scripts/power_analysis.py --run $(POWER_FAULT_RUN) $(ANALYSIS_LEFS) \
	     --record $(POWER_FAULT_DIR)/raised_instance.rst > $(POWER_FAULT_DIR)/raised_instance.txt; then \
	  echo "power-analysis-fault: the raised instance passed"; exit 1; fi
	grep '^FAIL  groups of .* add up to' $(POWER_FAULT_DIR)/raised_instance.txt
	@echo "power-analysis-fault: the raised instance fails as expected"

# ============================================================================
# Placement picture
# ============================================================================
# Units, spare cells and SRAM read-data registers of the final layout, beside
# the routed picture
PLACEMENT_DEF ?= $(BUILD)/final/$(DESIGN).def

doc/placement.png: $(PLACEMENT_DEF) scripts/placement_picture.py scripts/unit_placement.py
	$(PICTURE_PYTHON) scripts/placement_picture.py --def $(PLACEMENT_DEF) $(ANALYSIS_LEFS) --picture $@
