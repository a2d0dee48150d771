# ============================================================================
# config.mk : OpenROAD-flow-scripts settings for trk_chip
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)

export DESIGN_NAME     = trk_chip
export DESIGN_NICKNAME = trk
export PLATFORM        = ihp-sg13g2

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))")
export VERILOG_FILES      = $(addprefix $(PROJECT_DIR)/,$(filter-out /%,$(RTL_FILES))) $(filter /%,$(RTL_FILES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_DIR)/constraints/trk.sdc
export TRK_MODE           = flow

export ABC_CLOCK_PERIOD_IN_PS = 7500
export ABC_AREA               = 1
export REMOVE_ABC_BUFFERS     = 1

# ----------------------------------------------------------------------------
# Macros and pads
# ----------------------------------------------------------------------------

SRAM_NAMES = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

export ADDITIONAL_LEFS       = $(foreach sram,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(sram).lef)
# The kit's SRAM Liberty gives max_capacitance in farads under a pF unit, so
# the flow reads copies with 0.064 pF (made by flow.mk in the build folder).
SRAM_VIEWS ?= $(WORK_HOME)/views
export ADDITIONAL_SLOW_LIBS  = $(foreach sram,$(SRAM_NAMES),$(SRAM_VIEWS)/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS  = $(foreach sram,$(SRAM_NAMES),$(SRAM_VIEWS)/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS   = $(foreach sram,$(SRAM_NAMES),$(SRAM_VIEWS)/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS       = $(ADDITIONAL_TYP_LIBS) $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export ADDITIONAL_GDS        = $(foreach sram,$(SRAM_NAMES),$(PLATFORM_DIR)/gds/$(sram).gds)

# Input pads would otherwise serve ABC as buffers.
export DONT_USE_CELLS += sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

export CORNERS           = slow fast
export HOLD_SLACK_MARGIN = 0.03

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Two SRAM columns of 784.48 um and a 211.36 um spine, on the site grid.
# The height gives 56% utilization for the measured 0.876 mm2 of cells
# after scan replacement and before repair, and 1.169 mm2 of SRAM (543
# rows). The pad ring needs 320 um from the die edge, and a 50 um gap holds
# the core ring. The outline is fixed from here on.
export DIE_AREA  = 0 0 2520 2794
export CORE_AREA = 370.08 370.44 2150.40 2422.98

export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export TAPCELL_TCL         = $(PROJECT_DIR)/flow/rows.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl
export MAKE_TRACKS         = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL       = $(PROJECT_DIR)/flow/fastroute.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY      = 0.55
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/sram_keepout.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/strip_release.tcl

# Chains are stitched by location once the cells have places, ahead of the
# design repair, so that the scan nets are buffered with the rest.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE  = 8
export CTS_BUF_DISTANCE  = 100

# The SRAM clock pins leave the tree and get a short branch of their own, so
# that they lead the registers. Timing is repaired after the hook has read
# the constraints again on the built tree.
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TRK_SDC                = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_pre.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export USE_FILL   = 1

