# ---------------------------------------------------------------------------
# flow.sdc
# Paint slice constraints for implementation
# ---------------------------------------------------------------------------
source constraints/paint_slice/func.sdc

# The flow times the functional budgets with the scan controls free, so that
# the shift paths through the scan inputs get hold repair as well.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# test controls, from the top's test ports
set_input_delay {*}$outside -max 3.704 [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -min 0.000 [get_ports {scan_en scan_mode}]

# scan_en is constant in functional mode and switches only at the 40 ns shift
# clock, five functional periods, so its tree to every scan flop and clock gate
# gets that much time here. Sign-off times it in shift mode.
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold  4 -from [get_ports scan_en]
