# A setup uncertainty beyond the core period, so that no core path can meet it
set_clock_uncertainty -setup 9.0 [get_clocks core_clk]
