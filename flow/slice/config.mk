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
export SLOW_LIB_FILES    = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES    = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
# Hold is repaired with 0.10 ns in hand: with 0.03 the routed slice missed by
# up to 0.05 ns at the fast corner on the scan inputs of the ungated setup
# registers, whose branch of the tree comes 0.27 ns after the gated ones.
export HOLD_SLACK_MARGIN = 0.10

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Sized from the first synthesis of the complete RTL: 45,044 logic cells and
# 580,000 um2 without the ABC buffers, 664,900 um2 once the 4,323 flops are
# scan flops and the ties are placed. At 58% that needs 1,146,300 um2 of core,
# 904.80 x 1266.30 um at 1:1.40 (1885 sites, 335 rows). One row and ten
# sites stay clear inside the die edges: the die is 914.40 x 1273.86 um.
export DIE_AREA  = 0 0 914.40 1273.86
export CORE_AREA = 4.80 3.78 909.60 1270.08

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
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/global_placed.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW)/placed.tcl

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The kit's fanout limit of 8 binds the tree too. Timing repair waits for the
# hook, which first reads the port budgets against the built tree.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export SLICE_SDC              = $(PROJECT_ROOT)/constraints/paint_slice/flow.sdc
export POST_CTS_TCL           = $(SLICE_FLOW)/cts_post.tcl

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/global_route.tcl

# ---------------------------------------------------------------------------
# Repair on the routed slice (flow variant eco, flow/slice/eco.tcl)
# ---------------------------------------------------------------------------
# Margins over the extracted parasitics of the routed wires; the sign-off run
# extracts its own, and these cover the difference between the two.
export SLICE_ECO_SETUP_MARGIN   = 0.05
export SLICE_ECO_HOLD_MARGIN    = 0.05
export SLICE_ECO_ROUTE_PASSES   = 24
# Antenna rounds of the repair on the routed slice, each a repair_antennas
# and a detailed route, until check_antennas finds no net: in the run at
# c1f1215 two rounds took the slice from 6 nets to 4 and 3, and the slice
# would have failed sign-off's antenna check (runs/route_17.rst).
export SLICE_ECO_ANTENNA_ROUNDS = 6
