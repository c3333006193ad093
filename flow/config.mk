# ============================================================================
# config.mk : flow settings for carrier_router
# ============================================================================
FLOW_SETTINGS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR       := $(abspath $(FLOW_SETTINGS_DIR)/..)

# Approved list, written at build time from the slow Liberty
include $(PROJECT_DIR)/build/cells/cells.mk

# ============================================================================
# Design
# ============================================================================
export DESIGN_NAME         = carrier_router
export PLATFORM            = ihp-sg13g2
export SDC_FILE            = $(PROJECT_DIR)/constraints/carrier_router.sdc
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/carrier_router.v

# ============================================================================
# Macros
# ============================================================================
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS    = RM_IHPSG13_1P_256x32_c2_bm_bist \
           RM_IHPSG13_2P_256x32_c2_bm_bist \
           RM_IHPSG13_1P_256x16_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS       = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# ============================================================================
# Cells
# ============================================================================
# Repair and hold fixing take cells from the approved list; the tree builder
# gets only buffers above drive 1.
export DONT_USE_CELLS = $(APPROVED_DONT_USE)
export CTS_BUF_LIST   = $(APPROVED_CLOCK_BUFFERS)

# Setup at the slow corner, hold at slow and fast
export CORNERS = slow fast

# ============================================================================
# Floorplan
# ============================================================================
# floorplan.tcl sizes the core from these on the scan-mapped cell area, so
# that the flow's own sizing from CORE_UTILIZATION never runs.
export CORE_UTILIZATION   = 52
export CORE_ASPECT_RATIO  = 0.25
export CORE_MARGIN        = 10
export PRE_FLOORPLAN_TCL  = $(FLOW_SETTINGS_DIR)/floorplan.tcl
export MAKE_TRACKS        = $(FLOW_SETTINGS_DIR)/tracks.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SETTINGS_DIR)/scan_swap.tcl

export MACRO_PLACE_HALO    = 40 40
export MACRO_PLACEMENT_TCL = $(FLOW_SETTINGS_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SETTINGS_DIR)/pins.tcl
export PDN_TCL             = $(FLOW_SETTINGS_DIR)/pdn.tcl

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY     = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ============================================================================
# Routing
# ============================================================================
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
