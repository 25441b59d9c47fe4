# Hand-written damaged input of the rebudget test: the -max budget names its
# ports in a form that the script does not read, so it must fail
set outside [at_mean_arrival paint_clk]
set_input_delay {*}$outside -max 3.000 a_0
set_input_delay {*}$outside -min 0.000 [get_ports {a_*}]
