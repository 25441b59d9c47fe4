# Hand-written input of the rebudget test (scripts/rebudget.py): two port
# groups with a -max and a -min budget each, in the slice constraint set's form
set outside [at_mean_arrival paint_clk]
set_input_delay {*}$outside -max 3.000 [get_ports {a_*}]
set_input_delay {*}$outside -min 0.000 [get_ports {a_*}]
set_output_delay {*}$outside -max 3.000 [get_ports b]
set_output_delay {*}$outside -min 0.100 [get_ports b]
