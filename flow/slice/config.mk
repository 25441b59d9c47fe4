# ---------------------------------------------------------------------------
# config.mk
# Paint slice implementation settings
# ---------------------------------------------------------------------------
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_FLOW   := $(PROJECT_ROOT)/flow/slice

export DESIGN_NAME     = paint_slice
export DESIGN_NICKNAME = paint_slice
export PLATFORM        = ihp-sg13g2

# Six cores at most, so that the slice and the top can run side by side.
export NUM_CORES = 6

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/pg_pkg.sv \
                        $(PROJECT_ROOT)/rtl/common/pg_clock_gate.sv \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/constraints/paint_slice/flow.sdc
export SYNTH_SCRIPT       = $(PROJECT_ROOT)/flow/scripts/synth.tcl

export SYNTH_HIERARCHICAL     = 1
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7407

# ABC maps against the corner that setup is signed off at.
export LIB_FILES = $(SLOW_LIB_FILES)

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------
export CORNERS           = slow fast
export HOLD_SLACK_MARGIN = 0.03

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Sized from the first synthesis: 1,065,000 um2 of cells without the ABC
# buffers, plus 81,000 um2 for 5,583 scan flops (63.50 against 48.99 um2),
# is 1,146,000 um2, which fills a core of 1188.00 x 1663.20 um (2475 sites,
# 440 rows, 1:1.40) to 58%. One row and ten sites stay clear inside the die
# edges, so the die is 1197.60 x 1670.76 um.
export DIE_AREA  = 0 0 1197.60 1670.76
export CORE_AREA = 4.80 3.78 1192.80 1666.98

export REMOVE_ABC_BUFFERS   = 1
export MAKE_TRACKS          = $(SLICE_FLOW)/tracks.tcl
export FASTROUTE_TCL        = $(SLICE_FLOW)/route_layers.tcl
export FOOTPRINT_TCL        = $(SLICE_FLOW)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL   = $(SLICE_FLOW)/scan.tcl
export PDN_TCL              = $(SLICE_FLOW)/pdn.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export PLACE_DENSITY      = 0.65
export GPL_TIMING_DRIVEN  = 1
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW)/placed.tcl

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/global_route.tcl
