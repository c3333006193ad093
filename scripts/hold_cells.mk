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
