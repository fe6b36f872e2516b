# CLOCK
# The Makefile reads this period and hands it to synthesis, every stage and
# the checks, whose constraints then time clk at 7.576 ns and axi_clk at
# twice that.
set clk_period_ns 7.576

# FLOORPLAN
# The base's outline, macro rows, pins and grid. The grade's own netlist
# gives its own starting utilization on that outline.
set utilization_ceiling 0.53
