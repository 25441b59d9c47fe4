# ---------------------------------------------------------------------------
# synth.tcl
# Synthesis with inferred scan clock gates
# ---------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ---------------------------------------------------------------------------
# Coarse synthesis, module hierarchy kept
# ---------------------------------------------------------------------------
# synth's own generic ABC pass is skipped, so that the adders keep their
# Kogge-Stone structure until the library mapping below. Multipliers are
# Booth encoded, which saves about 7% of the slice.
set synth_args [list -noabc -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

# ---------------------------------------------------------------------------
# Fine clock gates
# ---------------------------------------------------------------------------
# Registers that share an enable get one sg13g2_slgcp_1. Yosys ties its SCE
# low, and the floorplan step moves every SCE onto scan_en.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 8

# ---------------------------------------------------------------------------
# Mapping
# ---------------------------------------------------------------------------
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)

# ---------------------------------------------------------------------------
# Reports and netlist
# ---------------------------------------------------------------------------
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
