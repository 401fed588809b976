# A fault for the flat timing check: 400 ps more setup uncertainty on the core
# clock leaves every long path short, so the check must fail.
set_clock_uncertainty -setup 440 [get_clocks clk]
