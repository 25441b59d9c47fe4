# ---------------------------------------------------------------------------
# func.sdc
# paint_gen constraints, functional mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name paint_clk  -period 7.407 [get_ports paint_clk]
create_clock -name fabric_clk -period 10.0  [get_ports fabric_clk]

set_clock_uncertainty -setup 0.223 [get_clocks paint_clk]
set_clock_uncertainty -hold  0.050 [get_clocks paint_clk]
set_clock_uncertainty -setup 0.300 [get_clocks fabric_clk]
set_clock_uncertainty -hold  0.050 [get_clocks fabric_clk]

# ---------------------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------------------
# Scan shift and the reset bypass are off in functional use. The flow
# (TOP_SCAN_FREE) leaves scan_en free, see the end of this file.
set_case_analysis 0 [get_ports scan_mode]
if {![info exists ::env(TOP_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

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
# paint_clk: span input
# ---------------------------------------------------------------------------
set span_inputs [get_ports {span_valid span_data[*]}]
set_input_delay  {*}$paint_edge -max 3.0 $span_inputs
set_input_delay  {*}$paint_edge -min 0.0 $span_inputs
set_output_delay {*}$paint_edge -max 3.0 [get_ports span_ready]
set_output_delay {*}$paint_edge -min 0.0 [get_ports span_ready]

# ---------------------------------------------------------------------------
# paint_clk: color output
# ---------------------------------------------------------------------------
set color_outputs [get_ports {color_valid color_mask[*] color_data[*]}]
set_output_delay {*}$paint_edge -max 3.7 $color_outputs
set_output_delay {*}$paint_edge -min 0.0 $color_outputs
set_input_delay  {*}$paint_edge -max 3.7 [get_ports color_ready]
set_input_delay  {*}$paint_edge -min 0.0 [get_ports color_ready]

# ---------------------------------------------------------------------------
# paint_clk: scan ports of the slices and the top's paint chains
# ---------------------------------------------------------------------------
# Chains 0 to 19 run on paint_clk, chain 20 on fabric_clk.
set paint_scan_inputs  {scan_en scan_mode}
set paint_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend paint_scan_inputs  "scan_in\[$chain\]"
  lappend paint_scan_outputs "scan_out\[$chain\]"
}
set paint_scan_inputs  [get_ports $paint_scan_inputs]
set paint_scan_outputs [get_ports $paint_scan_outputs]
set_input_delay  {*}$paint_edge -max 3.704 $paint_scan_inputs
set_input_delay  {*}$paint_edge -min 0.0   $paint_scan_inputs
set_output_delay {*}$paint_edge -max 3.704 $paint_scan_outputs
set_output_delay {*}$paint_edge -min 0.0   $paint_scan_outputs

# ---------------------------------------------------------------------------
# fabric_clk: AHB-Lite and its reset
# ---------------------------------------------------------------------------
# HRESETn is released synchronously by the system, so it is a timed input.
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                           ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay  {*}$fabric_edge -max 4.5 $ahb_inputs
set_input_delay  {*}$fabric_edge -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 4.5 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0.0 $ahb_outputs
set_input_delay  {*}$fabric_edge -max 5.0 [get_ports fabric_rst_n]
set_input_delay  {*}$fabric_edge -min 0.0 [get_ports fabric_rst_n]

# top fabric_clk scan chain
set_input_delay  {*}$fabric_edge -max 5.0 [get_ports {scan_in[20]}]
set_input_delay  {*}$fabric_edge -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$fabric_edge -max 5.0 [get_ports {scan_out[20]}]
set_output_delay {*}$fabric_edge -min 0.0 [get_ports {scan_out[20]}]

# ---------------------------------------------------------------------------
# Asynchronous paint reset
# ---------------------------------------------------------------------------
# paint_rst_n reaches only its two-flop synchronizer (and the scan bypass), so
# it is bounded by one paint_clk period instead of a port budget.
set_max_delay 7.407 -ignore_clock_latency -from [get_ports paint_rst_n]
# no hold check on an asynchronous input, its synchronizer takes any arrival
set_false_path -hold -from [get_ports paint_rst_n]

# ---------------------------------------------------------------------------
# Bus crossing between fabric_clk and paint_clk
# ---------------------------------------------------------------------------
# The request, the acknowledge, the status bits and the copy of fabric_rst_n
# pass two-flop synchronizers, and the command payload and read data are held
# stable from launch to acknowledge. Every path between the two clocks is
# therefore bounded by one paint_clk period, with no hold check.
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks paint_clk]
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks paint_clk] -to [get_clocks fabric_clk]
# hold between asynchronous clocks has no meaning, the handshake orders the data
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks paint_clk]
set_false_path -hold -from [get_clocks paint_clk] -to [get_clocks fabric_clk]

# ---------------------------------------------------------------------------
# Scan enable in the flow
# ---------------------------------------------------------------------------
# The flow leaves scan_en free so that hold repair also sees its tree to the
# SCE pins. It feeds registers and clock gates of both clocks, so it has an
# input delay against each, as in sign-off's shift mode.
if {[info exists ::env(TOP_SCAN_FREE)]} {
  set_input_delay {*}$fabric_edge -max 5.0 -add_delay [get_ports scan_en]
  set_input_delay {*}$fabric_edge -min 0.0 -add_delay [get_ports scan_en]

  # scan_en is 0 in functional use and switches only against the 40 ns shift
  # clocks, so its setup gets five periods of the capturing clock and its hold
  # check stays at the launch edge. The multicycle is the flow's alone:
  # sign-off's shift mode times the same paths without it, at 40 ns and with
  # the same -min of 0.
  set_multicycle_path 5 -setup -from [get_ports scan_en]
  set_multicycle_path 4 -hold  -from [get_ports scan_en]

  # Launched on one clock and captured on the other, scan_en would fall under
  # the crossing bound above, one paint_clk period. Those paths are cut for
  # setup because the capturing clock's own launch of scan_en times them.
  set_false_path -setup -from [get_clocks paint_clk] -through [get_ports scan_en] -to [get_clocks fabric_clk]
  set_false_path -setup -from [get_clocks fabric_clk] -through [get_ports scan_en] -to [get_clocks paint_clk]
}
