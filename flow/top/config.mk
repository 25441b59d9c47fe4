# ---------------------------------------------------------------------------
# config.mk
# Flow settings of the paint_gen top level
# ---------------------------------------------------------------------------

export DESIGN_NAME     = paint_gen
export DESIGN_NICKNAME = paint_gen
export PLATFORM        = ihp-sg13g2

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(TOP_FLOW_DIR)/../..)
KIT_DIR       = $(FLOW_HOME)/platforms/$(PLATFORM)

# ---------------------------------------------------------------------------
# Views of the macros
# ---------------------------------------------------------------------------
RAMP_SRAM   = RM_IHPSG13_1P_64x64_c2_bm_bist
PAINT_SRAM  = RM_IHPSG13_1P_256x64_c2_bm_bist
SLICE_VIEWS ?= $(PROJECT_DIR)/build/paint_slice/views
SRAM_VIEWS   = $(WORK_HOME)/views

export ADDITIONAL_LEFS = $(KIT_DIR)/lef/$(RAMP_SRAM).lef \
                         $(KIT_DIR)/lef/$(PAINT_SRAM).lef \
                         $(SLICE_VIEWS)/paint_slice.lef
export ADDITIONAL_GDS  = $(KIT_DIR)/gds/$(RAMP_SRAM).gds \
                         $(KIT_DIR)/gds/$(PAINT_SRAM).gds \
                         $(wildcard $(SLICE_VIEWS)/paint_slice.gds)

export SLOW_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/$(RAMP_SRAM)_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/$(PAINT_SRAM)_slow_1p08V_125C.lib \
                        $(SLICE_VIEWS)/paint_slice_slow.lib
export FAST_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/$(RAMP_SRAM)_fast_1p32V_m55C.lib \
                        $(SRAM_VIEWS)/$(PAINT_SRAM)_fast_1p32V_m55C.lib \
                        $(SLICE_VIEWS)/paint_slice_fast.lib
export TYP_LIB_FILES  = $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(SRAM_VIEWS)/$(RAMP_SRAM)_typ_1p20V_25C.lib \
                        $(SRAM_VIEWS)/$(PAINT_SRAM)_typ_1p20V_25C.lib \
                        $(SLICE_VIEWS)/paint_slice_typ.lib
export CORNERS        = slow fast
export LIB_FILES      = $(SLOW_LIB_FILES)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# The file list is the design description's without the slice sources: the
# slice is the black box that its Liberty view declares.
TOP_DESIGN_JSON ?= $(PROJECT_DIR)/designs/paint_gen.json
VERILOG_FILES   ?= $(filter-out rtl/slice/%,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN_JSON)))
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(VERILOG_FILES))

export SDC_FILE               = $(PROJECT_DIR)/constraints/paint_gen/flow.sdc
export TOP_FUNC_SDC           = $(PROJECT_DIR)/constraints/paint_gen/func.sdc
export TOP_SDC                = $(SDC_FILE)
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(PROJECT_DIR)/flow/scripts/synth.tcl
export SYNTH_HIERARCHICAL     = 1
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7407
export REMOVE_ABC_BUFFERS     = 1

# Scan controls stay free in the flow, so shift paths get hold repair too.
export TOP_SCAN_FREE = 1

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Channel widths in um. The die follows from them and the macro sizes.
export TOP_MARGIN       = 20
export TOP_SLICE_GAP    = 25
export TOP_SIDE_CHANNEL = 400
export TOP_PAIR_CHANNEL = 80
export TOP_PAIR_GAP     = 5
export TOP_BAND_MIN     = 150
export TOP_MACRO_HALO   = 2
export TOP_SLICE_HALO   = 10
export MACRO_PLACE_HALO = $(TOP_MACRO_HALO) $(TOP_MACRO_HALO)
# No cell stands within TOP_COLUMN_CORRIDOR (um) of the column's west and
# east edges, for its whole height (rows.tcl): the pair channels' wires turn
# there into the side channels, and the nets that pass the column run along
# it. With the halo alone the corner of pair 1's channel mouth held cells at
# about 70% of its area (the placement's target is 0.45), and every repair
# route of the top left its faults there (runs/route_14.rst, section 12).
# The corridor also covers the 2.6 um beside each SRAM's side edges that
# rule NW.b1 wants free of cells, which the repair stage otherwise clears
# after the route.
export TOP_COLUMN_CORRIDOR = 10

# Ramp bank pairs in the column, from the RTL's RAMP_BANKS default
TOP_RAMP_BANKS := $(shell sed -n 's/^ *parameter int RAMP_BANKS *= *\([0-9]*\).*/\1/p' \
  $(PROJECT_DIR)/rtl/top/paint_gen.sv)
export TOP_RAMP_PAIRS = $(shell expr $(TOP_RAMP_BANKS) / 2)

TOP_OUTLINE := $(shell tclsh $(TOP_FLOW_DIR)/die_area.tcl \
  $(SLICE_VIEWS)/paint_slice.lef $(KIT_DIR)/lef/$(RAMP_SRAM).lef $(KIT_DIR)/lef/$(PAINT_SRAM).lef)
export DIE_AREA  = $(wordlist 1,4,$(TOP_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(TOP_OUTLINE))

export POST_FLOORPLAN_TCL   = $(TOP_FLOW_DIR)/scan_swap.tcl
export MAKE_TRACKS          = $(TOP_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL        = $(TOP_FLOW_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL  = $(TOP_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/pins.tcl
export TAPCELL_TCL          = $(TOP_FLOW_DIR)/rows.tcl
export POST_TAPCELL_TCL     = $(TOP_FLOW_DIR)/fences.tcl
export PDN_TCL              = $(TOP_FLOW_DIR)/pdn.tcl
export IO_PLACER_V          = Metal4
export IO_PLACER_H          = Metal3

# Synchronizers held beside the north pins through global placement, and
# modules kept in the north band after it
export TOP_SYNCHRONIZERS = u_paint_reset u_ahb_slave/u_sync u_ahb_target/u_sync
export TOP_NORTH_MODULES = u_paint_reset u_ahb_slave u_ahb_target u_span_ctrl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL        = $(TOP_FLOW_DIR)/fences_release.tcl
export POST_DETAIL_PLACE_TCL        = $(TOP_FLOW_DIR)/channels_clear.tcl
export PLACE_DENSITY                = 0.45
export SKIP_REPORT_METRICS          = 1
export GPL_ROUTABILITY_DRIVEN       = 1
export GPL_TIMING_DRIVEN            = 1

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------
export HOLD_SLACK_MARGIN      = 0.03
export SETUP_SLACK_MARGIN     = 0.0
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/cts_post.tcl
export TOP_SRAM_EARLY         = 0.7
export TOP_TRUNK_STEP         = 200
export TOP_TRUNK_CELL         = sg13g2_buf_8
export TOP_TRUNK_STAGE        = 0.17
export TOP_PORT_EARLY         = 0.30
export TOP_PORT_STAGE         = 0.10
export TOP_PORT_CELL          = sg13g2_buf_2
export CTS_BUF_DISTANCE       = 100
export CTS_CLUSTER_SIZE       = 8
# Leaf buffers of one cluster and delay buffers that drive one buffer get
# this cell in place of the builder's buf_16 (cts_post.tcl says why).
export TOP_CLOCK_SMALL_CELL   = sg13g2_buf_8

# The slice's clock pin is tapped earlier than the mean register arrival by
# the slice's own insertion delay, read from the max_clock_tree_path of its
# slow view. cts_post.tcl picks the taps from slow-corner arrivals, so the
# slow figure applies; the fast one scales with the top's tree.
TOP_SLICE_EARLY ?= $(shell awk '/pin\("paint_clk"\)/ {pin = 1} pin && /max_clock_tree_path/ {tree = 1} \
  tree && /values/ {gsub(/[^0-9.]/, ""); print; exit}' $(SLICE_VIEWS)/paint_slice_slow.lib)
export TOP_SLICE_EARLY

# The tree gets no non-default rules: global route would otherwise drop them
# one clock net at a time over the SRAMs and repeat its iterations for each
# (GRT-0273). CTS_ARGS replaces the two settings above, so they are repeated.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE) -apply_ndr none

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
export MIN_ROUTING_LAYER      = Metal2
export MAX_ROUTING_LAYER      = Metal5
export PRE_GLOBAL_ROUTE_TCL   = $(TOP_FLOW_DIR)/antennas.tcl
export POST_GLOBAL_ROUTE_TCL  = $(TOP_FLOW_DIR)/congestion.tcl

# Global route keeps its database and map when overflow remains, so that the
# congestion can be seen; top.mk reports the overflow and fails on it.
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 30 -verbose -allow_congestion

# Repair after global route, on parasitics of the routed guides. Nets that
# cross the SRAM column or a slice detour on the lower layers, and on the
# repaired top their routed length reached 1.4 to 3 times the placed estimate
# (545 fF at sign-off on a net estimated at 283 fF), so the repair needs the
# guides. The margins (percent) cover the 12% more capacitance that sign-off
# times the slow corner with.
export SKIP_INCREMENTAL_REPAIR = 0
export CAP_MARGIN              = 20
export SLEW_MARGIN             = 20

# Margins of the timing repair on the routed database (eco.tcl). The repair
# times the nets it changes from placement, and its own timer read +0.101 ns
# of setup where sign-off read -0.187 ns, and at least +0.05 ns of hold where
# sign-off read -0.016 ns at fast_1p32V_m40C (eco_6c), and +0.08 ns where it
# read -0.054 ns (eco_6d). It then read paths above the 0.35 ns setup margin
# that sign-off read at -0.028 ns (eco_6f) and -0.000087 ns (eco_7), errors
# of 0.38 ns and 0.35 ns at least: the setup margin is 0.5 ns.
export TOP_ECO_SETUP_MARGIN   = 0.5
export TOP_ECO_HOLD_MARGIN    = 0.12
# Delay cells of the flow's hold repair are sized down on any path within
# TOP_ECO_TRIM_SETUP of setup while their hold slack keeps TOP_ECO_TRIM_HOLD.
# On eco_6f the repair's timer kept four such cells in line on a ramp bank's
# read data outside the 0.35 ns setup margin, where sign-off read -0.028 ns,
# and the routed timer read 0.56 to 1.24 ns of hold slack through them at
# fast_1p32V_m40C. The hold floor is the hold margin and twice the repair's
# largest hold error above (0.134 ns, eco_6d), rounded up.
export TOP_ECO_TRIM_SETUP     = 1.0
export TOP_ECO_TRIM_HOLD      = 0.25
# Settings of the last repair (eco_post.tcl)
include $(TOP_FLOW_DIR)/post.mk
export TOP_ECO_SLEW_MARGIN    = 60
export TOP_ECO_SINK_REACH     = 100
export TOP_ECO_SINK_CLUSTER   = 60
export TOP_ECO_SRAM_REACH     = 120
export TOP_ECO_SINK_SLEW      = 0.12
export TOP_ECO_ENABLE_SLEW    = 2.2
export TOP_ECO_ROUTE_PASSES   = 24
export TOP_ECO_ANTENNA_ROUNDS = 4
# The antenna repairs of the repair stage and the last repair hold each net
# to this many percent under the kit's ratio. The router reads a net from
# its own wires and the cells' views, and the kit's deck on the GDS reads
# more: cmd_rdata[58] at 293.7 where the router read 291.30, and the
# repaired top of 12a962c held 4 nets from 200.2 to 212.3 where the router's
# check reported one (runs/route_16.rst, section 4). repair_antennas
# -ratio_margin 10 holds a net to 180 where the ratio is 200.
export TOP_ANTENNA_MARGIN     = 10
