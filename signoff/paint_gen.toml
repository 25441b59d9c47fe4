# ----------------------------------------------------------------------
# paint_gen.toml
# Sign-off configuration of the paint_gen top level
# ----------------------------------------------------------------------

include  = "signoff/paint_gen.limits.toml"
design   = "designs/paint_gen.json"
patience = 4

# A placed or routed database stands in for the final one with, for example,
# -D results=build/paint_gen_trial/results/ihp-sg13g2/paint_gen/base -D final=3_place
[vars]
results = "build/paint_gen/results/ihp-sg13g2/paint_gen/eco"
final   = "6_final"
# Synthesis writes its netlist only in the flow's base variant; the repair
# (flow variant eco) starts from the routed database.
synthesized = "build/paint_gen/results/ihp-sg13g2/paint_gen/base"
slice   = "build/paint_slice/views"

[files]
synth = "$synthesized/1_2_yosys.v"
odb   = "$results/$final.odb"
gds   = "$results/6_final.gds"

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
lef  = "$slice/paint_slice.lef"
gds  = "$slice/paint_slice.gds"
lib  = { slow = "$slice/paint_slice_slow.lib", typical = "$slice/paint_slice_typ.lib", fast = "$slice/paint_slice_fast.lib" }

# ----------------------------------------------------------------------
# Macro pins
# ----------------------------------------------------------------------
[[timing.macro_pin]]
name   = ["*u_macro/A_DOUT*"]
reason = "the kit's SRAM Liberty states the data outputs' max_capacitance as 6.4e-14 in a library whose capacitance unit is the picofarad, a limit of 64 zF that no net meets; the SRAM's own delay tables reach 0.064 pF, the load that the flow's run-time copy of the view holds the pins to"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_hburst*", "ahb_hprot*", "ahb_htrans[0]", "span_data[42]", "span_data[43]", "span_data[44]",
          "span_data[45]", "span_data[46]", "span_data[47]", "span_data[48]", "span_data[49]", "span_data[50]",
          "span_data[51]", "span_data[52]", "span_data[53]", "span_data[54]", "span_data[55]", "span_data[56]",
          "span_data[57]", "span_data[58]", "span_data[59]", "span_data[60]", "span_data[61]", "span_data[62]",
          "span_data[63]"]
reason = "specified as ignored (interface, AHB-Lite port table; specification, section 3): every AHB beat is a single transfer taken on HTRANS[1] alone, so HBURST, HPROT and the NONSEQ/SEQ bit carry nothing the slave uses, and span command bits 63:42 are reserved"

# ----------------------------------------------------------------------
# Registers that synthesis dropped or merged
# ----------------------------------------------------------------------
# The comparison with the RTL found no partner for these registers in the
# first routed top, and the mask bits of the color queue and port registers
# differed from start states that no reset reaches: take_mask[0] is the
# constant 1, so bit 256 only ever loads 1, and synthesis dropped it.
[[retimed]]
registers = ["u_color_out.port_beat[0][256]", "u_color_out.port_beat[1][256]",
             "u_color_out.port_beat[0][257]", "u_color_out.port_beat[1][257]",
             "u_color_out.port_beat[0][258]", "u_color_out.port_beat[1][258]",
             "u_color_out.slot_store[0][256]", "u_color_out.slot_store[1][256]", "u_color_out.slot_store[2][256]",
             "u_color_out.slot_store[0][257]", "u_color_out.slot_store[1][257]", "u_color_out.slot_store[2][257]",
             "u_color_out.slot_store[0][258]", "u_color_out.slot_store[1][258]", "u_color_out.slot_store[2][258]",
             "u_lane_start.lane_sum_q[0]", "u_lane_start.lane_sum_q[41]", "u_lane_start.lane_sum_q[82]",
             "u_lane_start.lane_sum_q[123]"]
reason = "take_mask[0] is the constant 1, so bit 256 of the color queue and port registers only ever loads 1 and synthesis removed it; the comparison found no partner for bit 0 of each lane's carry-save sum register either, and next states of mask bits 257 and 258 that differ only from start states that the comparison cannot rule out; why synthesis changed those was not traced, so what they all feed rests on the comparison's random runs"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps the top's flip-flops for scan flip-flops and stitches its five chains after placement"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["paint_rst_n"]
to     = ["u_paint_reset.u_sync.meta"]
modes  = ["func"]
reason = "paint_rst_n is asynchronous and passes a two-flop synchronizer for assertion and release; scan_mode bypasses it only in test"

[[crossing]]
scheme = "reset"
from   = ["fabric_rst_n"]
to     = ["u_ahb_target.u_sync.meta"]
modes  = ["func"]
reason = "the paint side sees HRESETn only through its own two-flop synchronizer; the AHB-Lite slave takes it directly as a timed input"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.cmd_req", "u_ahb_target.cmd_ack", "u_ahb_target.paint_in_reset", "paint_idle"]
reason = "bus crossing handshake: the request into the paint domain, its acknowledge and the two status bits back into the fabric domain, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.cmd_ramp", "u_ahb_slave.cmd_write", "u_ahb_slave.cmd_addr", "u_ahb_slave.cmd_wdata"]
reason = "command payload, loaded only at launch and held until the acknowledge; the paint side takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_target.cmd_rdata"]
reason = "read data, held by the paint side from completion until the next request; the fabric side takes it on the synchronized acknowledge"
