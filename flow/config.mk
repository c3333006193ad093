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

# Steppings C0 and C1 (STEPPING=c0, c1) have their own netlists, and share
# C0's memories
ifneq ($(filter c0 c1,$(STEPPING)),)
  export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/$(STEPPING)/synth/carrier_router.v
else
  export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/carrier_router.v
endif

# ============================================================================
# Macros
# ============================================================================
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ifneq ($(filter c0 c1,$(STEPPING)),)
  SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist \
          RM_IHPSG13_1P_256x32_c2_bm_bist \
          RM_IHPSG13_1P_256x16_c2_bm_bist
else
  SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist \
          RM_IHPSG13_2P_256x32_c2_bm_bist \
          RM_IHPSG13_1P_256x16_c2_bm_bist
endif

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
# floorplan.tcl sets the frozen outline and reports the scan-mapped cell
# area's starting utilization in it against CORE_UTILIZATION, so the flow's
# own sizing never runs.
export CORE_UTILIZATION   = 52
export CORE_MARGIN        = 10
export PRE_FLOORPLAN_TCL  = $(FLOW_SETTINGS_DIR)/floorplan.tcl
export MAKE_TRACKS        = $(FLOW_SETTINGS_DIR)/tracks.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SETTINGS_DIR)/scan_swap.tcl

# The compact outline takes its die and macro places from
# flow/outline_compact.txt (OUTLINE=compact). Trial only:
# ROUTING_ORIENTATION=MX turns its routing buffer's pins to the north.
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

# An outline with a guide table (flow/guides_OUTLINE.txt) guides its stream
# interfaces to their pins for global placement; the strip has none
ifneq ($(wildcard $(FLOW_SETTINGS_DIR)/guides_$(OUTLINE).txt),)
  export PRE_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS_DIR)/stream_guides.tcl
endif

# An outline with a unit table (flow/units_OUTLINE.txt, stepping C1 alone)
# also guides its control units along the data flow, after the stream
# guides. UNIT_COPIES=skip leaves out the operand-kind copies, for a netlist
# that has none; a build folder must be fresh when it changes.
ifneq ($(wildcard $(FLOW_SETTINGS_DIR)/units_$(OUTLINE).txt),)
  export PRE_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS_DIR)/global_place_guides.tcl
  export UNIT_COPIES ?= check
endif

# Read-data registers go to their macro pins and spare clusters are placed
# on the global placement, and the chains, spare flops included, are
# stitched on it before repair buffers them
export POST_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS_DIR)/post_global_place.tcl

# Trial only, off in every stepping (run J6): SCAN_GATE_GROUPS=1 stitches
# the flops behind each clock gate one after another. On C1 it took the
# transforms' scan-stitch hold cells from 26 to 3 but tripled the scan link
# length (174.4 to 486.8 mm), because every word of a transform register
# spans the whole register.
export SCAN_GATE_GROUPS ?= 0

# Trial only, off in the signed-off flow: SLICE_REGIONS=1 fences each
# stream's units into its slice for global placement and releases the
# fences before the chains are stitched
ifeq ($(SLICE_REGIONS),1)
  export POST_MACRO_PLACE_TCL  = $(FLOW_SETTINGS_DIR)/slice_regions.tcl
  export POST_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS_DIR)/slice_regions_release.tcl
endif

# Trial only, off in the signed-off flow (run H2): transform guides for
# global placement alone. TRANSFORM_GUIDES=slices guides each stream's
# analysis transform to the north edge of the logic band in its own slice
# and its synthesis transform to the south edge, and bank guides each
# bank's four transforms the same way across slices 1 to 2.
# TRANSFORM_GUIDE_BANKS names the banks (both by default) and
# TRANSFORM_GUIDE_FILL the share of a guide that its cells take (0.50).
# A build folder must be fresh when these change, because the stage inputs
# do not include them.
export TRANSFORM_GUIDES ?= 0
ifneq ($(TRANSFORM_GUIDES),0)
  export PRE_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS_DIR)/transform_guides.tcl
endif

# ============================================================================
# Clock tree
# ============================================================================
# Leaves drive eight sinks at most, the Liberty fanout limit, which binds
# clocks too. CTS_ARGS replaces the flow's separate tree options, so they
# are all given here. The router spaces the tree's cells by itself on this
# kit, and its bound on skew comes from the tools' make include.
export CTS_CLUSTER_SIZE = 8
export CTS_ARGS         = -buf_list {$(CTS_BUF_LIST)} -sink_clustering_size $(CTS_CLUSTER_SIZE) $(CTS_TOOL_ARGS)
export PRE_CTS_TCL      = $(FLOW_SETTINGS_DIR)/cts.tcl
export POST_CTS_TCL     = $(FLOW_SETTINGS_DIR)/post_cts.tcl

# Repair after the tree runs in POST_CTS_TCL on constraints read again,
# since the port budgets count from the built tree. The flow drops SDC_FILE
# by then, so the hooks take the file under a name of their own.
export SKIP_CTS_REPAIR_TIMING = 1
export BLOCK_SDC_FILE         = $(SDC_FILE)

# On the compact outline that repair leaves the spare flops' cells as they
# are and buffers their scan hops instead. In trial Y2 two clusters beside
# the routing buffer's keep-out had scan hops across it, and repair resized
# their flops. The strip keeps the repair of its signed-off layout, which
# this setting would change.
ifeq ($(OUTLINE),compact)
  export SPARE_FLOPS_HELD = 1
endif

# On C1 the reset bypass multiplexers keep their cells through each repair
# after the clock tree, because the repair after global routing at 5.714 ns
# rebuilt one into gates that let rst_n reach clk registers in func mode
# (run N20). B0 and C0 keep the repair of their signed-off layouts.
ifeq ($(STEPPING),c1)
  export RESET_BYPASS_HELD = 1
endif

# Hold repair keeps 0.1 ns in hand, which hold into the SRAMs needs
export HOLD_SLACK_MARGIN = 0.1

# Setup repair keeps 0.20 ns in hand, the difference between global-route
# and sign-off timing in release 1.0 (0.961 against 0.778 ns), and slew
# repair aims 10% under the 1.0 ns limit for the same reason.
export SETUP_SLACK_MARGIN = 0.20
export SLEW_MARGIN        = 10

# ============================================================================
# Routing
# ============================================================================
export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = Metal5
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SETTINGS_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SETTINGS_DIR)/post_global_route.tcl

# ============================================================================
# Fill and final
# ============================================================================
# Fill cells alone: the kit's decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
