source constraints/dmsc_top.func.sdc

# A setup uncertainty of half the period leaves no path with positive slack.
set_clock_uncertainty -setup 5.7 [get_clocks clk]
