# ----------------------------------------------------------------------
# paint_slice.toml
# Sign-off configuration of the paint slice partition
# ----------------------------------------------------------------------

include = "signoff/paint_slice.limits.toml"
design  = "designs/paint_slice.json"

# Flow work folder of the slice under judgement (SLICE_WORK of the Makefile)
[vars]
slice = "build/paint_slice"

[files]
synth = "$slice/results/ihp-sg13g2/paint_slice/base/1_2_yosys.v"
odb   = "$slice/results/ihp-sg13g2/paint_slice/eco/6_final.odb"
gds   = "$slice/results/ihp-sg13g2/paint_slice/eco/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/paint_slice/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/paint_slice/shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets, functional mode
# ----------------------------------------------------------------------
# The budgets of the one rebudget (constraint set, functional mode), counted
# from the mean clock arrival at the slice registers; the first set gave each
# side half of the 7.407 ns period. An entry's -max bound is its group's new
# -max rounded down to 10 ps and its -min bound the group's new -min.
[[timing.port]]
name      = "setup_*"
modes     = ["func"]
input_ns  = [-0.020, 4.17]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "deal_*"
modes     = ["func"]
input_ns  = [-0.020, 4.17]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "ramp_rsp_*"
modes     = ["func"]
input_ns  = [-0.068, 4.04]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "ramp_req_*"
modes     = ["func"]
output_ns = [-0.097, 5.93]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "pix_*"
modes     = ["func"]
output_ns = [-0.188, 5.22]
driver    = "sg13g2_buf_4"
load_ff   = 10

# clock, reset, section enables and test ports
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.273, 3.28]
output_ns = [0.0, 4.44]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ----------------------------------------------------------------------
# Port budgets, scan shift
# ----------------------------------------------------------------------
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["deal_last", "scan_mode"]
reason = "the slice keeps the interface's full port list: deal_last serves only the top's context accounting, and the slice has no reset bypass or test multiplexer for scan_mode to drive"

# ----------------------------------------------------------------------
# Macros of the top's bench
# ----------------------------------------------------------------------
# The slice holds no macro. The top's SRAMs are named for the bench that
# tests the slice where it stands.
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flip-flop for a scan flip-flop, moves the clock gates' test enables onto scan_en and stitches four chains after placement"
