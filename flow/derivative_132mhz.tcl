# CLOCK
# The Makefile reads this period and hands it to synthesis, every stage and
# the checks, whose constraints then time clk at 7.576 ns and axi_clk at
# twice that.
set clk_period_ns 7.576

# REPAIR
# Sign-off read hold at the SRAM data inputs 0.046 ns lower than the flow's
# extraction on the first layout at 7.576 ns (+0.020 ns against +0.066 ns).
# The compact derivative met the same gap with this margin after routing.
set routed_hold_margin 0.08
