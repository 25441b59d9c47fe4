# ---------------------------------------------------------------------------
# shift.sdc
# paint_gen constraints, scan shift mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name paint_clk  -period 40.0 [get_ports paint_clk]
create_clock -name fabric_clk -period 40.0 [get_ports fabric_clk]

set_clock_uncertainty -setup 1.2   [get_clocks {paint_clk fabric_clk}]
set_clock_uncertainty -hold  0.050 [get_clocks {paint_clk fabric_clk}]

# ---------------------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------------------
# Shift holds scan_mode high, which bypasses the reset synchronizers.
# scan_en is left free, so that its tree to the SCE pin of every scan flop
# and clock gate, and to the SRAM blocking, is timed against the shift clocks
# for the edge into capture and the edge back into shift.
set_case_analysis 1 [get_ports scan_mode]

# Both resets are held inactive while the chains shift.
set_case_analysis 1 [get_ports paint_rst_n]
set_case_analysis 1 [get_ports fabric_rst_n]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports color_*]

# The kit states the SRAM data outputs' max_capacitance in the wrong unit
# (sign-off configuration, timing.macro_pin), so they are held here to their
# delay tables' last load, as in the flow. Every other pin keeps its cell's
# own limit, since a design-wide bound held the clock and repair buffers far
# below their drive.
set sram_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
                    -filter "direction == output"]
set_max_capacitance 0.064 $sram_outputs

source /opt/signoff/sdc.tcl
set paint_edge  [at_mean_arrival paint_clk]
set fabric_edge [at_mean_arrival fabric_clk]

# ---------------------------------------------------------------------------
# paint_clk ports
# ---------------------------------------------------------------------------
# Chains 0 to 19 run on paint_clk, chain 20 on fabric_clk.
set paint_inputs  {span_valid span_data[*] color_ready scan_en scan_mode paint_rst_n}
set paint_outputs {span_ready color_valid color_mask[*] color_data[*]}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend paint_inputs  "scan_in\[$chain\]"
  lappend paint_outputs "scan_out\[$chain\]"
}
set_input_delay  {*}$paint_edge -max 10.0 [get_ports $paint_inputs]
set_input_delay  {*}$paint_edge -min 0.0  [get_ports $paint_inputs]
set_output_delay {*}$paint_edge -max 10.0 [get_ports $paint_outputs]
set_output_delay {*}$paint_edge -min 0.0  [get_ports $paint_outputs]

# ---------------------------------------------------------------------------
# fabric_clk ports
# ---------------------------------------------------------------------------
set fabric_inputs  {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
                    ahb_hprot[*] ahb_hwdata[*] ahb_hready fabric_rst_n scan_in[20]}
set fabric_outputs {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[20]}
set_input_delay  {*}$fabric_edge -max 10.0 [get_ports $fabric_inputs]
set_input_delay  {*}$fabric_edge -min 0.0  [get_ports $fabric_inputs]
set_output_delay {*}$fabric_edge -max 10.0 [get_ports $fabric_outputs]
set_output_delay {*}$fabric_edge -min 0.0  [get_ports $fabric_outputs]

# scan_en also feeds the fabric_clk registers and clock gates, so it has a
# second input delay against that clock. Its launch on each clock is a
# crossing at the other clock's registers, bounded below, and the launch on
# the capturing clock gives the setup and hold check.
set_input_delay  {*}$fabric_edge -max 10.0 -add_delay [get_ports scan_en]
set_input_delay  {*}$fabric_edge -min 0.0  -add_delay [get_ports scan_en]

# ---------------------------------------------------------------------------
# Bus crossing between fabric_clk and paint_clk
# ---------------------------------------------------------------------------
# The clocks stay asynchronous in shift. The handshake's synchronizers and
# held payload bound every path between them by one paint_clk period.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks paint_clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks paint_clk] -to [get_clocks fabric_clk]
# hold between asynchronous clocks has no meaning, the handshake orders the data
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks paint_clk]
set_false_path -hold -from [get_clocks paint_clk] -to [get_clocks fabric_clk]
