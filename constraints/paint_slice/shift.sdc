# ---------------------------------------------------------------------------
# shift.sdc
# Paint slice constraints, scan shift mode
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# paint_clk
# ---------------------------------------------------------------------------
create_clock -name paint_clk -period 40.0 [get_ports paint_clk]
set_clock_uncertainty -setup 1.200 [get_clocks paint_clk]
set_clock_uncertainty -hold  0.050 [get_clocks paint_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---------------------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------------------
# Shift mode holds scan_mode high. scan_en is left free, so that its tree to
# the SCE pin of every scan flop and clock gate is timed against the shift
# clock, for the edge into capture and the edge back into shift.
set_case_analysis 1 [get_ports scan_mode]

# The reset is held inactive while the chains shift, so that no recovery or
# removal check stands against the shift clock.
set_case_analysis 1 [get_ports paint_rst_n]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Every port has a quarter of the shift period on the outside, counted from
# the mean clock arrival at the slice registers as in functional mode.
set outside [at_mean_arrival paint_clk]

# scan enable
set_input_delay  {*}$outside -max 10.0 [get_ports scan_en]
set_input_delay  {*}$outside -min  0.0 [get_ports scan_en]

# scan chain ends
set_input_delay  {*}$outside -max 10.0 [get_ports scan_in*]
set_input_delay  {*}$outside -min  0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$outside -min  0.0 [get_ports scan_out*]

# functional inputs and outputs
set_input_delay  {*}$outside -max 10.0 [get_ports {setup_* deal_* front_enable back_enable ramp_rsp_*}]
set_input_delay  {*}$outside -min  0.0 [get_ports {setup_* deal_* front_enable back_enable ramp_rsp_*}]
set_output_delay {*}$outside -max 10.0 [get_ports {ramp_req_* pix_*}]
set_output_delay {*}$outside -min  0.0 [get_ports {ramp_req_* pix_*}]
