# Lane constraints that break the placed check

# Main clock alone, so that every port is unconstrained
create_clock -name clk -period 1000 [get_ports clk]

# An exception on a port that does not exist
set_false_path -from [get_ports no_such_port]
