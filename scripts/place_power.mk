# ============================================================================
# place_power.mk : workload power of the placed design
# ============================================================================
# PLACE_POWER_HOME holds these scripts. It is this checkout, or the checkout
# that judges another commit's placement with them.
PLACE_POWER_HOME   ?= $(PROJECT)
PLACE_POWER_DIR    := $(BUILD)/placed_power
PLACE_POWER_SCRIPT := $(PYTHON) $(PLACE_POWER_HOME)/scripts/place_power.py

# One grade a folder, named after its sign-off configuration
PLACE_POWER_GRADES                    := carrier_router carrier_router_160
PLACE_POWER_PERIOD_carrier_router     := 7.2727
PLACE_POWER_PERIOD_carrier_router_160 := 6.25

# Sign-off's power corner, with the SRAMs' own typical Liberty
PLACE_POWER_CORNER  := typ_1p20V_25C
PLACE_POWER_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(PLACE_POWER_CORNER).lib \
                       $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_$(PLACE_POWER_CORNER).lib)
PLACE_POWER_LEFS    := $(foreach lef,$(CELL_LEF) $(SRAM_LEFS),--lef $(lef))

PLACE_POWER_BENCH_TOP := carrier_router_tb
PLACE_POWER_SCOPE     := $(PLACE_POWER_BENCH_TOP).dut
PLACE_POWER_NETLIST   := $(PLACE_POWER_DIR)/$(DESIGN).v
PLACE_POWER_REPORTS   := $(foreach grade,$(PLACE_POWER_GRADES),$(PLACE_POWER_DIR)/$(grade)/power.rpt)

include $(PLACE_POWER_HOME)/tools/place_power.mk

# Every step's output stays for reading
.SECONDARY: $(PLACE_POWER_NETLIST) \
            $(foreach grade,$(PLACE_POWER_GRADES),$(foreach file,bench.log window.txt activity.saif activity.tsv \
              instances.tsv,$(PLACE_POWER_DIR)/$(grade)/$(file)))

# ============================================================================
# Window, activity and report
# ============================================================================
# The workload run prints its traffic window when it ends, so the window
# comes from a whole run before the run that records the activity.
$(PLACE_POWER_DIR)/%/window.txt: $(PLACE_POWER_DIR)/%/bench.log $(PLACE_POWER_HOME)/scripts/place_power.py
	$(PLACE_POWER_SCRIPT) window --log $< --period $(PLACE_POWER_PERIOD_$*) --out $@

$(PLACE_POWER_DIR)/%/activity.tsv: $(PLACE_POWER_DIR)/%/activity.saif $(PLACE_POWER_HOME)/scripts/place_power.py
	$(PLACE_POWER_SCRIPT) activity --saif $< --window $(@D)/window.txt --period $(PLACE_POWER_PERIOD_$*) \
	  --out $@ --summary $(@D)/activity.json

$(PLACE_POWER_DIR)/%/power.rpt: $(PLACE_POWER_DIR)/%/instances.tsv $(FLOW_DEF_PLACE) \
                                $(PLACE_POWER_HOME)/scripts/place_power.py
	$(PLACE_POWER_SCRIPT) report --name $* --bench-log $(@D)/bench.log --activity $(@D)/activity.json \
	  --session $(@D)/session.log --instances $< --unannotated $(@D)/unannotated.txt \
	  --placed $(FLOW_DEF_PLACE) $(PLACE_POWER_LEFS) --design design.json --corner $(PLACE_POWER_CORNER) --out $@

.PHONY: place-power
place-power: $(PLACE_POWER_REPORTS)
	@grep -h -E '^(placed power|window ns|total|group [a-z])' $^

# ============================================================================
# Planted faults of the record
# ============================================================================
# Copies of this checkout's reports, one cut after its group lines and one
# without its registers line, must each fail the record.
PLACE_POWER_FAULT_DIR := $(BUILD)/placed_power_fault
PLACE_POWER_MAIN      := $(firstword $(PLACE_POWER_GRADES))

.PHONY: place-power-fault
place-power-fault: $(PLACE_POWER_REPORTS)
	@rm -rf $(PLACE_POWER_FAULT_DIR)
	@for fault in cut:'no "end of report" line' no_registers:'no figure for group sequential'; do \
	  name=$${fault%%:*}; says=$${fault#*:}; folder=$(PLACE_POWER_FAULT_DIR)/$$name; \
	  for grade in $(PLACE_POWER_GRADES); do \
	    mkdir -p $$folder/build/placed_power/$$grade; \
	    cp $(PLACE_POWER_DIR)/$$grade/power.rpt $$folder/build/placed_power/$$grade/; \
	  done; \
	  printf '{"label": "B0", "commit": "%s", "subject": "planted %s", "units": []}\n' \
	    "$$(git rev-parse HEAD)" $$name > $$folder/variant.json; \
	  report=$$folder/build/placed_power/$(PLACE_POWER_MAIN)/power.rpt; \
	  case $$name in \
	    cut)          sed -i '/^total /,$$d' $$report ;; \
	    no_registers) sed -i '/^group sequential /d' $$report ;; \
	  esac; \
	  if cmp -s $$report $(PLACE_POWER_DIR)/$(PLACE_POWER_MAIN)/power.rpt; then \
	    echo "place-power-fault: the $$name copy changed nothing"; exit 1; fi; \
	  if $(PLACE_POWER_SCRIPT) record --variant $$folder $(foreach grade,$(PLACE_POWER_GRADES),--grade $(grade)) \
	       --record $$folder/place_power.rst --generated-by planted > $$folder/record.txt; then \
	    echo "place-power-fault: the $$name report passed"; exit 1; fi; \
	  grep -F 'FAIL  ' $$folder/record.txt | grep -F "$$says" \
	    || { cat $$folder/record.txt; echo "place-power-fault: the $$name report failed for another reason"; exit 1; }; \
	done
	@echo "place-power-fault: the cut report and the missing registers line fail as expected"
