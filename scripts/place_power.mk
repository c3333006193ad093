# ============================================================================
# place_power.mk : workload power of the placed design
# ============================================================================
# PLACE_POWER_HOME holds these scripts. It is this checkout, or the checkout
# that judges another commit's placement with them.
PLACE_POWER_HOME   ?= $(PROJECT)
PLACE_POWER_SCRIPT := $(PYTHON) $(PLACE_POWER_HOME)/scripts/place_power.py

# Placement, or the clock tree stage where the hold cells first appear
PLACE_POWER_STAGE ?= place
ifeq ($(PLACE_POWER_STAGE),place)
  PLACE_POWER_DIR := $(BUILD)/placed_power
  PLACE_POWER_ODB := $(FLOW_RESULTS)/3_place.odb
  PLACE_POWER_DEF := $(FLOW_DEF_PLACE)
else ifeq ($(PLACE_POWER_STAGE),cts)
  PLACE_POWER_DIR := $(BUILD)/cts_power
  PLACE_POWER_ODB := $(FLOW_RESULTS)/4_cts.odb
  PLACE_POWER_DEF := $(FLOW_DEF_CTS)
else
  $(error PLACE_POWER_STAGE=$(PLACE_POWER_STAGE) is neither place nor cts)
endif

# One grade a folder, named after its sign-off configuration. Stepping C1
# has a third grade.
ifeq ($(STEPPING),c1)
  PLACE_POWER_GRADES := carrier_router_c1 carrier_router_c1_160 carrier_router_c1_175
else
  PLACE_POWER_GRADES := carrier_router carrier_router_160
endif
PLACE_POWER_PERIOD_carrier_router        := 7.2727
PLACE_POWER_PERIOD_carrier_router_160    := 6.25
PLACE_POWER_PERIOD_carrier_router_c1     := 7.2727
PLACE_POWER_PERIOD_carrier_router_c1_160 := 6.25
PLACE_POWER_PERIOD_carrier_router_c1_175 := 5.714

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

$(PLACE_POWER_DIR)/%/power.rpt: $(PLACE_POWER_DIR)/%/instances.tsv $(PLACE_POWER_DEF) \
                                $(PLACE_POWER_HOME)/scripts/place_power.py
	$(PLACE_POWER_SCRIPT) report --name $* --bench-log $(@D)/bench.log --activity $(@D)/activity.json \
	  --session $(@D)/session.log --instances $< --unannotated $(@D)/unannotated.txt \
	  --placed $(PLACE_POWER_DEF) --stage $(PLACE_POWER_STAGE) $(PLACE_POWER_LEFS) --design $(DESIGN_FILE) \
	  --corner $(PLACE_POWER_CORNER) --out $@

.PHONY: place-power
place-power: $(PLACE_POWER_REPORTS)
	@grep -h -E '^(placed power|window ns|total|group [a-z])' $^

# ============================================================================
# Planted faults of the record
# ============================================================================
# Copies of this checkout's reports, one cut after its group lines and one
# without its registers line, must each fail the record.
PLACE_POWER_FAULT_DIR := $(PLACE_POWER_DIR)_fault
PLACE_POWER_MAIN      := $(firstword $(PLACE_POWER_GRADES))

.PHONY: place-power-fault
place-power-fault: $(PLACE_POWER_REPORTS)
	@rm -rf $(PLACE_POWER_FAULT_DIR)
	@for fault in cut:'no "end of report" line' no_registers:'no figure for group sequential'; do \
	  name=$${fault%%:*}; says=$${fault#*:}; folder=$(PLACE_POWER_FAULT_DIR)/$$name; \
	  for grade in $(PLACE_POWER_GRADES); do \
	    mkdir -p $$folder/build/$(notdir $(PLACE_POWER_DIR))/$$grade; \
	    cp $(PLACE_POWER_DIR)/$$grade/power.rpt $$folder/build/$(notdir $(PLACE_POWER_DIR))/$$grade/; \
	  done; \
	  printf '{"label": "B0", "commit": "%s", "subject": "planted %s", "units": []}\n' \
	    "$$(git rev-parse HEAD)" $$name > $$folder/variant.json; \
	  report=$$folder/build/$(notdir $(PLACE_POWER_DIR))/$(PLACE_POWER_MAIN)/power.rpt; \
	  case $$name in \
	    cut)          sed -i '/^total /,$$d' $$report ;; \
	    no_registers) sed -i '/^group sequential /d' $$report ;; \
	  esac; \
	  if cmp -s $$report $(PLACE_POWER_DIR)/$(PLACE_POWER_MAIN)/power.rpt; then \
	    echo "place-power-fault: the $$name copy changed nothing"; exit 1; fi; \
	  if $(PLACE_POWER_SCRIPT) record --variant $$folder $(foreach grade,$(PLACE_POWER_GRADES),--grade $(grade)) \
	       --stage $(PLACE_POWER_STAGE) \
	       --record $$folder/place_power.rst --generated-by planted > $$folder/record.txt; then \
	    echo "place-power-fault: the $$name report passed"; exit 1; fi; \
	  grep -F 'FAIL  ' $$folder/record.txt | grep -F "$$says" \
	    || { cat $$folder/record.txt; echo "place-power-fault: the $$name report failed for another reason"; exit 1; }; \
	done
	@echo "place-power-fault: the cut report and the missing registers line fail as expected"

# ============================================================================
# Stepping C1's changes
# ============================================================================
# Each change of stepping C1 placed in a worktree of its own and set against
# the baseline, C0's RTL with C0's placement rules, at every grade, and the
# changes together as landed. The RTL copies are taken before their branch
# took the others in. The unit guides need the copies, so they are the merge
# of their branch into the copies, set against the copies. The hold cell
# change is priced at the clock tree stage, where repair inserts the hold
# cells.
PLACE_POWER_BASE    ?= 560711c
PLACE_POWER_CHANGES ?= copies:c8110c4=operands,control unit-guides:c8110c4+c1-place=control,routing,operands \
                       stream-guides:c1-drop=streams hold-cells:c1-hold=butterfly,registers@cts \
                       together:c1=operands,control,routing,streams
PLACE_POWER_RECORD  ?= runs/c1_place_power.rst

.PHONY: place-power-changes
place-power-changes:
	@test $(STEPPING) = c1 || { echo "$@: give STEPPING=c1"; exit 1; }
	$(PYTHON) scripts/place_power_runs.py --stepping c1 --base $(PLACE_POWER_BASE) \
	  $(foreach change,$(PLACE_POWER_CHANGES),--change $(change)) --jobs 1 --threads $(THREADS) \
	  --record $(PLACE_POWER_RECORD)
