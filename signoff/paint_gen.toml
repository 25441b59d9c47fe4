# ----------------------------------------------------------------------
# paint_gen.toml
# Sign-off configuration of the paint_gen top level
# ----------------------------------------------------------------------

include  = "signoff/paint_gen.limits.toml"
design   = "designs/paint_gen.json"
patience = 4

[files]
synth = "build/paint_gen/results/ihp-sg13g2/paint_gen/base/1_2_yosys.v"
odb   = "build/paint_gen/results/ihp-sg13g2/paint_gen/base/6_final.odb"
gds   = "build/paint_gen/results/ihp-sg13g2/paint_gen/base/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/paint_gen/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/paint_gen/shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "paint_slice"
lef  = "build/paint_slice/views/paint_slice.lef"
gds  = "build/paint_slice/views/paint_slice.gds"
lib  = { slow = "build/paint_slice/views/paint_slice_slow.lib", typical = "build/paint_slice/views/paint_slice_typ.lib", fast = "build/paint_slice/views/paint_slice_fast.lib" }

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps the top's flip-flops for scan flip-flops and stitches its five chains after placement"
