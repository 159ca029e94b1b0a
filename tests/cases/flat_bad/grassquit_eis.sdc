# Top constraints with less setup margin

# Take the project's constraints in the mode of the session
source [file join [file dirname [info script]] .. .. .. constraints grassquit_eis.sdc]

# Take 300 ps more setup uncertainty, as a period of 700 ps would
set_clock_uncertainty -setup 330 [get_clocks clk]
