# ============================================================================
# hold_cells.mk : hold cells by unit and by kind of net
# ============================================================================
# B0's strip, C0 and C1 side by side, each from its final layout. A stage's
# DEF can stand in for a layout, such as C1=$(FLOW_DEF_CTS).
HOLD_CELLS_LAYOUTS ?= B0=$(PROJECT)/build/final/$(DESIGN).def \
                      C0=$(PROJECT)/build/c0/final/$(DESIGN).def \
                      C1=$(PROJECT)/build/c1/final/$(DESIGN).def
HOLD_CELLS_DIR     ?= $(LAYOUT_BUILD)/check/hold_cells
HOLD_CELLS_SRAMS   := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
                      RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
HOLD_CELLS = $(PYTHON) scripts/hold_cells.py \
             $(foreach lef,$(CELL_LEF) $(foreach sram,$(HOLD_CELLS_SRAMS),$(SRAM_DIR)/lef/$(sram).lef),--lef $(lef))

.PHONY: hold-cells hold-cells-fault
hold-cells: scripts/hold_cells.py
	$(HOLD_CELLS) $(foreach layout,$(HOLD_CELLS_LAYOUTS),--layout $(layout)) \
	  --report $(HOLD_CELLS_DIR)/hold_cells.rpt --cells $(HOLD_CELLS_DIR)

# Two copies of the first layout must fail: one whose first hold cell has
# lost its output net, and one cut short before the end of its nets
HOLD_CELLS_FIRST := $(word 2,$(subst =, ,$(firstword $(HOLD_CELLS_LAYOUTS))))
HOLD_CELLS_FAULT := $(HOLD_CELLS_DIR)/fault

hold-cells-fault: scripts/hold_cells.py
	@rm -rf $(HOLD_CELLS_FAULT) && mkdir -p $(HOLD_CELLS_FAULT)
	@test -f $(HOLD_CELLS_FIRST) || { echo "hold-cells-fault: no layout $(HOLD_CELLS_FIRST)"; exit 1; }
	perl -pe 'if (/^NETS /../^END NETS/) { $$done = 1 if !$$done && s/ \( (hold\d+) X \)//; }' \
	  $(HOLD_CELLS_FIRST) > $(HOLD_CELLS_FAULT)/dangling.def
	grep -v '^END NETS' $(HOLD_CELLS_FIRST) > $(HOLD_CELLS_FAULT)/cut.def
	@for planted in dangling:'hold[0-9]*: no output net' cut:'no NETS section'; do \
	  kind=$${planted%%:*}; says=$${planted#*:}; \
	  if cmp -s $(HOLD_CELLS_FIRST) $(HOLD_CELLS_FAULT)/$$kind.def; then echo "hold-cells-fault: $$kind: copy unchanged"; exit 1; fi; \
	  if $(HOLD_CELLS) --layout FAULT=$(HOLD_CELLS_FAULT)/$$kind.def --report $(HOLD_CELLS_FAULT)/$$kind.rpt > /dev/null; then \
	    echo "hold-cells-fault: the $$kind copy passed"; exit 1; fi; \
	  grep -E "^FAIL  FAULT: $$says" $(HOLD_CELLS_FAULT)/$$kind.rpt || { echo "hold-cells-fault: $$kind copy failed for another reason"; exit 1; }; \
	done
	@echo "hold-cells-fault: the dangling hold cell and the cut layout fail as expected"

# ============================================================================
# Transform scan links
# ============================================================================
# The hold path into every scan pin of the transforms, timed as the repairs
# saw it on the tree stage's database and as sign-off's parasitics give it
# on the final netlist, with the gates and tree branches of both ends
STITCH_DIR := $(LAYOUT_BUILD)/check/stitch_trace
STITCH_PINS = awk '$$4 == "flop" && $$5 ~ /u_transform/ {print $$5 "/SCD"}' $(1) > $@ && test -s $@

$(STITCH_DIR)/stage_pins.txt: $(FLOW_RESULTS)/3_place.odb
	@mkdir -p $(@D)
	$(call STITCH_PINS,$(FLOW_RESULTS)/scan_chains.txt)

$(STITCH_DIR)/signoff_pins.txt: $(FINAL_DIR)/scan_chains.txt
	@mkdir -p $(@D)
	$(call STITCH_PINS,$<)

$(STITCH_DIR)/stage_grt.json: $(STITCH_DIR)/stage_pins.txt $(FLOW_RESULTS)/4_cts.odb scripts/stitch_stage.tcl
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/scripts/stitch_stage.tcl STITCH_PINS=$< \
	  STITCH_OUT=$(STITCH_DIR)/stage > $(STITCH_DIR)/stage.log 2>&1 || { tail -5 $(STITCH_DIR)/stage.log; exit 1; }
	grep -q '^stitch paths written' $(STITCH_DIR)/stage.log

$(STITCH_DIR)/signoff.json: $(STITCH_DIR)/signoff_pins.txt $(FINAL_DIR)/$(DESIGN).v $(SIGNOFF_RUN)/report.json \
                            scripts/stitch_clocks.tcl
	STITCH_LIBERTY="$(CORNER_LIBERTY_fast)" STITCH_NETLIST=$(FINAL_DIR)/$(DESIGN).v STITCH_TOP=$(DESIGN) \
	STITCH_SPEF=$(SIGNOFF_RUN)/parasitics/$(HOLD_PATHS_CORNER).spef \
	STITCH_SDC=$(SIGNOFF_RUN)/timing/func/$(HOLD_PATHS_CORNER)/effective.sdc \
	STITCH_PINS=$< STITCH_JSON=$@ \
	sta -no_init -no_splash -exit scripts/stitch_clocks.tcl > $(STITCH_DIR)/signoff.log 2>&1 || { tail -5 $(STITCH_DIR)/signoff.log; exit 1; }
	grep -q '^stitch paths written' $(STITCH_DIR)/signoff.log

.PHONY: stitch-trace stitch-trace-signoff stitch-trace-fault
stitch-trace: $(STITCH_DIR)/stage_grt.json $(FLOW_DEF_CTS) scripts/stitch_trace.py
	$(PYTHON) scripts/stitch_trace.py --view place=$(STITCH_DIR)/stage_place.json,$(FLOW_DEF_CTS) \
	  --view grt=$(STITCH_DIR)/stage_grt.json,$(FLOW_DEF_CTS) --report $(STITCH_DIR)/stage.rpt

stitch-trace-signoff: $(STITCH_DIR)/signoff.json scripts/stitch_trace.py
	$(PYTHON) scripts/stitch_trace.py --view signoff=$<,$(FINAL_DIR)/$(DESIGN).def --report $(STITCH_DIR)/signoff.rpt

# Paths that hold no transform link must fail the trace
stitch-trace-fault: scripts/stitch_trace.py
	@mkdir -p $(STITCH_DIR)/fault
	echo '{"checks": []}' > $(STITCH_DIR)/fault/empty.json
	@if $(PYTHON) scripts/stitch_trace.py --view empty=$(STITCH_DIR)/fault/empty.json,$(FINAL_DIR)/$(DESIGN).def \
	     --report $(STITCH_DIR)/fault/empty.rpt > /dev/null; then echo "stitch-trace-fault: no links passed"; exit 1; fi
	grep '^FAIL  .*no scan link inside a transform' $(STITCH_DIR)/fault/empty.rpt
	@echo "stitch-trace-fault: a trace without transform links fails as expected"
