# A setup uncertainty of 4 ns, more than a macro read or a half-period macro input has to spare
set_clock_uncertainty -setup 4.0 [get_clocks core_clk]
