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

# scan_en is 0 in functional use and switches only against the 40 ns shift
# clock, so its tree to every scan flop and clock gate gets five periods for
# setup and keeps its hold check at the launch edge. The multicycle is the
# flow's alone: sign-off's shift mode times the same paths without it, with
# scan_en free at 40 ns and the same -min of 0.
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold  4 -from [get_ports scan_en]
