# A setup uncertainty of 3 ns on clk in the sign-off session, more than the top's worst sign-off
# slack, as a clock tree with that much more skew than its estimate would give.
set_clock_uncertainty -setup 3.0 [get_clocks clk]
