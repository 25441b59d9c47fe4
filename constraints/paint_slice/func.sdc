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
# slice. The first set gave each side half the period (3.704 ns, -min 0).
# These are the one rebudget, made from the first flat timing run on the
# repaired routed top (scripts/run_rebudget.sh): each budget moved by half
# the difference between the slice's and the top's worst share of the flat
# slack over the four copies at slow_1p08V_125C and fast_1p32V_m40C, so that
# both shares are equal. The before and after values are in the flow runs'
# record "Routed Top, Its Repair and the First Flat Timing", section 8.
# Delays count from the mean clock arrival at the slice registers: the top
# clocks each slice pin early by the slice
# insertion delay, so its boundary registers see nearly that arrival in all
# four copies (0.29 ns later to 0.23 ns earlier than the top's mean in that
# run); that offset is inside the top's share, so no separate latency term
# is added. From here on this set stays unchanged.
set outside [at_mean_arrival paint_clk]

# setup bus and deal, from the top's sequencer and deal register
set_input_delay {*}$outside -max 4.171 [get_ports {setup_* deal_*}]
set_input_delay {*}$outside -min -0.020 [get_ports {setup_* deal_*}]

# section enables, into the root clock gates
set_input_delay {*}$outside -max 3.286 [get_ports {front_enable back_enable}]
set_input_delay {*}$outside -min -0.069 [get_ports {front_enable back_enable}]

# ramp request, to the crossbar's request queue
set_output_delay {*}$outside -max 5.936 [get_ports ramp_req_*]
set_output_delay {*}$outside -min -0.097 [get_ports ramp_req_*]

# ramp response, from the crossbar's port registers
set_input_delay {*}$outside -max 4.044 [get_ports ramp_rsp_*]
set_input_delay {*}$outside -min -0.068 [get_ports ramp_rsp_*]

# pixel, to the color collector
set_output_delay {*}$outside -max 5.226 [get_ports pix_*]
set_output_delay {*}$outside -min -0.188 [get_ports pix_*]

# reset, released by the top's synchronizer
set_input_delay {*}$outside -max 4.289 [get_ports paint_rst_n]
set_input_delay {*}$outside -min 0.273 [get_ports paint_rst_n]

# scan chain ends
set_input_delay  {*}$outside -max 3.699 [get_ports scan_in*]
set_input_delay  {*}$outside -min -0.022 [get_ports scan_in*]
set_output_delay {*}$outside -max 4.444 [get_ports scan_out*]
set_output_delay {*}$outside -min -0.250 [get_ports scan_out*]
