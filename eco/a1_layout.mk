# ============================================================================
# a1_layout.mk : stepping A1 metal-only layout from stepping A0
# ============================================================================
A1_DIR := $(BUILD)/a1

# ============================================================================
# Start
# ============================================================================
# Stepping A0's final layout, kept under its own name, with its spare list
A0_DIR          ?= $(BUILD)/a0
A1_START_DEF    := $(A0_DIR)/$(DESIGN).def
A1_START_SDC    := $(A0_DIR)/$(DESIGN).sdc
A1_START_SPARES := $(A0_DIR)/spares.txt

# ============================================================================
# Changed RTL
# ============================================================================
# eco/a1.mk, where it is included ahead of this file, patches the copy of
# the sources and synthesizes it. Without it a copy of the changed files in
# the same place stands in, with the other files taken from rtl/.
ifndef A1_SYNTH_NETLIST
  A1_SOURCE        := $(A1_DIR)/src
  A1_RTL_PATCHED   := rtl/register_file.sv rtl/routing_stage.sv rtl/carrier_router.sv
  A1_PATCH_LOG     := $(addprefix $(A1_SOURCE)/,$(A1_RTL_PATCHED))
  A1_RTL_FILES      = $(foreach file,$(RTL_FILES),$(if $(filter $(file),$(A1_RTL_PATCHED)),$(A1_SOURCE)/$(file),$(file)))
  A1_SYNTH_NETLIST := $(A1_DIR)/synth/$(DESIGN).v
  A1_OWN_SYNTH     := 1

  .PHONY: a1-synth
  a1-synth: $(A1_SYNTH_NETLIST)
endif

# ============================================================================
# Spare mapping
# ============================================================================
A1_PATCH    := eco/netlist.patch
A1_MAP      := $(A1_DIR)/map
A1_MAP_DEF  := $(A1_MAP)/$(DESIGN).def
A1_REROUTED := $(A1_MAP)/rerouted_nets.txt
A1_EXTENDED := $(A1_MAP)/extended_nets.txt

# $(1) patch, $(2) output folder
define spare_patch
	@mkdir -p $(2)
	$(PYTHON) scripts/spare_patch.py --patch $(1) --def $(A1_START_DEF) --spares $(A1_START_SPARES) \
	  --out-def $(2)/$(DESIGN).def --rerouted-nets $(2)/rerouted_nets.txt --extended-nets $(2)/extended_nets.txt \
	  --report $(2)/spares.rpt
endef

$(A1_MAP_DEF) $(A1_REROUTED) $(A1_EXTENDED) &: $(A1_PATCH) $(A1_START_DEF) $(A1_START_SPARES) scripts/spare_patch.py
	$(call spare_patch,$(A1_PATCH),$(A1_MAP))

.PHONY: a1-map
a1-map: $(A1_MAP_DEF)
	@sed -n '/^cells/,/^nets changed/p' $(A1_MAP)/spares.rpt

# A patch that asks for one xor2 more than the spares hold, in a copy, must
# fail the mapping for want of a free spare.
A1_MAP_FAULT := $(A1_DIR)/map_fault

.PHONY: a1-map-fault
a1-map-fault: $(A1_PATCH) $(A1_START_DEF) $(A1_START_SPARES) scripts/spare_patch.py
	@mkdir -p $(A1_MAP_FAULT)
	cp $(A1_PATCH) $(A1_MAP_FAULT)/netlist.patch
	count=$$(awk '!/^#/ && $$7 == "xor2"' $(A1_START_SPARES) | wc -l); \
	for index in $$(seq 0 $$count); do \
	  echo "planted_$$index xor2 q:u_register_file.address[1] q:u_register_file.address[2]" >> $(A1_MAP_FAULT)/netlist.patch; \
	done
	@if $(PYTHON) scripts/spare_patch.py --patch $(A1_MAP_FAULT)/netlist.patch --def $(A1_START_DEF) \
	     --spares $(A1_START_SPARES) --out-def $(A1_MAP_FAULT)/$(DESIGN).def \
	     --rerouted-nets $(A1_MAP_FAULT)/rerouted_nets.txt --extended-nets $(A1_MAP_FAULT)/extended_nets.txt \
	     --report $(A1_MAP_FAULT)/spares.rpt > $(A1_MAP_FAULT)/map.log 2>&1; then \
	  echo "a1-map-fault: the patch with one xor2 too many mapped"; exit 1; fi
	grep 'no free xor2 spare left' $(A1_MAP_FAULT)/map.log
	@echo "a1-map-fault: the patch with one xor2 too many fails as expected"

# ============================================================================
# Routing of the changed nets
# ============================================================================
# The patch is routed below Metal5, so Metal5, the top metals and their cuts
# keep stepping A0's masks.
A1_ROUTE          := $(A1_DIR)/route
A1_SCRATCH_DEF    := $(A1_ROUTE)/scratch.def
A1_ROUTED_DEF     := $(A1_ROUTE)/routed.def
A1_SPLICED_DEF    := $(A1_ROUTE)/$(DESIGN).def
A1_ROUTE_LAYERS   := Metal2-Metal4
A1_ROUTE_TOP      := Metal5
A1_HELD_LAYERS    := Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
A1_BLOCKAGE_UM    := 100

$(A1_SPLICED_DEF): $(A1_MAP_DEF) $(A1_ROUTED_DEF) scripts/splice_nets.py
	$(PYTHON) scripts/splice_nets.py --patched $(A1_MAP_DEF) --routed $(A1_ROUTED_DEF) \
	  --rerouted-nets $(A1_REROUTED) --extended-nets $(A1_EXTENDED) --drc $(A1_ROUTE)/drc.rpt \
	  --tech-lef $(TECH_LEF) --held-layers "$(A1_HELD_LAYERS)" --out $@ --report $(A1_ROUTE)/splice.rpt

.PHONY: a1-route
a1-route: $(A1_SPLICED_DEF)
	@sed -n '/^nets spliced/,/^router violations/p' $(A1_ROUTE)/splice.rpt
	@grep -E 'violations|ANT-000' $(A1_ROUTE)/route.log | tail -4

# ============================================================================
# Final files
# ============================================================================
A1_FINAL       := $(A1_DIR)/final
A1_FINAL_FILES := $(foreach kind,def gds v spef sdc,$(A1_FINAL)/$(DESIGN).$(kind))

.PHONY: a1-final
a1-final: $(A1_FINAL_FILES)

# ============================================================================
# Patch paths
# ============================================================================
# Setup and hold into the registers that the patch drives, on a sign-off
# run's parasitics and constraints, at the slow and the fast corner
A1_SIGNOFF_RUN ?= $(BUILD)/signoff/a1_timing
A1_PATHS       := $(A1_DIR)/paths
A1_PATH_NETS   := a1_read_bit_0 a1_read_bit_1 a1_read_bit_16 a1_applied_next
A1_CORNER_slow := slow_1p08V_125C
A1_CORNER_fast := fast_1p32V_m40C

$(A1_PATHS)/%.rpt: $(A1_FINAL)/$(DESIGN).v eco/patch_paths.tcl $(A1_SIGNOFF_RUN)/report.json
	@mkdir -p $(@D)
	PATHS_LIBERTY="$(CORNER_LIBERTY_$*)" PATHS_NETLIST=$< PATHS_TOP=$(DESIGN) PATHS_CORNER=$(A1_CORNER_$*) \
	PATHS_SPEF=$(A1_SIGNOFF_RUN)/parasitics/$(A1_CORNER_$*).spef \
	PATHS_SDC=$(A1_SIGNOFF_RUN)/timing/func/$(A1_CORNER_$*)/effective.sdc \
	PATHS_NETS="$(A1_PATH_NETS)" PATHS_REPORT=$@ \
	sta -no_init -no_splash -exit eco/patch_paths.tcl > $(@:.rpt=.log) 2>&1 || { tail -5 $(@:.rpt=.log); exit 1; }
	@grep -q '^paths written' $(@:.rpt=.log) || { tail -5 $(@:.rpt=.log); exit 1; }

.PHONY: a1-paths
a1-paths: $(A1_PATHS)/slow.rpt $(A1_PATHS)/fast.rpt
	@for corner in slow fast; do sed -n '1,/^$$/d; /^$$/q; p' $(A1_PATHS)/$$corner.rpt | sed "s/^/$$corner  /"; done
