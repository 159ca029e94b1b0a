# Lane constraints that still need the sign-off helper

create_clock -name clk -period 1000.0 [get_ports {clk}]
set_input_delay 550.0 {*}[at_mean_arrival clk] -max [get_ports {cfg_valid}]
set_output_delay 550.0 {*}[at_mean_arrival clk] -max [get_ports {sample_valid}]
