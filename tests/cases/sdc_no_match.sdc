# ---------------------------------------------------------------------------
# sdc_no_match.sdc
# Constraints naming a port and a pin that do not exist
# ---------------------------------------------------------------------------
create_clock -name paint_clk -period 7.407 [get_ports paint_clk]
set_input_delay 1.0 -clock paint_clk [get_ports setup_address*]
set_false_path -to [get_pins u_stepper/no_such_register/D]
