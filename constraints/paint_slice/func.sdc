# ---------------------------------------------------------------------------
# func.sdc
# Paint slice constraints, functional mode
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# paint_clk
# ---------------------------------------------------------------------------
create_clock -name paint_clk -period 7.407 [get_ports paint_clk]
set_clock_uncertainty -setup 0.223 [get_clocks paint_clk]
set_clock_uncertainty -hold  0.050 [get_clocks paint_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---------------------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------------------
# Functional mode holds shift and test mode off, so the scan muxes and the
# clock gates' test enables are timed in their functional state.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Every boundary path runs register to register between the top and the
# slice, and each side starts with half the period. Delays count from the
# mean clock arrival at the slice registers: the top clocks each slice pin
# early by the slice insertion delay, so its boundary registers see that same
# arrival in all four copies, plain or mirrored.
set outside [at_mean_arrival paint_clk]

# setup bus and deal, from the top's sequencer and deal register
set_input_delay {*}$outside -max 3.704 [get_ports {setup_* deal_*}]
set_input_delay {*}$outside -min 0.000 [get_ports {setup_* deal_*}]

# section enables, into the root clock gates
set_input_delay {*}$outside -max 3.704 [get_ports {front_enable back_enable}]
set_input_delay {*}$outside -min 0.000 [get_ports {front_enable back_enable}]

# ramp request, to the crossbar's request queue
set_output_delay {*}$outside -max 3.704 [get_ports ramp_req_*]
set_output_delay {*}$outside -min 0.000 [get_ports ramp_req_*]

# ramp response, from the crossbar's port registers
set_input_delay {*}$outside -max 3.704 [get_ports ramp_rsp_*]
set_input_delay {*}$outside -min 0.000 [get_ports ramp_rsp_*]

# pixel, to the color collector
set_output_delay {*}$outside -max 3.704 [get_ports pix_*]
set_output_delay {*}$outside -min 0.000 [get_ports pix_*]

# reset, released by the top's synchronizer
set_input_delay {*}$outside -max 3.704 [get_ports paint_rst_n]
set_input_delay {*}$outside -min 0.000 [get_ports paint_rst_n]

# scan chain ends
set_input_delay  {*}$outside -max 3.704 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0.000 [get_ports scan_in*]
set_output_delay {*}$outside -max 3.704 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.000 [get_ports scan_out*]
