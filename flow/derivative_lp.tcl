# SCAN
# Chains may be restitched, but none may grow past the base's longest.
set scan_chain_limit 1011

# PINS
# The pin placer's result follows the netlist (the 132 MHz grade's pins
# differ from the base's at 363 of 381), so the base's pins are copied.
set pins_from_base 1

# REPAIR
# Sign-off put the SRAM clock pins up to 55 ps later than the flow's
# extraction on the compact derivative and the 132 MHz grade, and both needed
# this margin after routing to hold the SRAM inputs at the fast corner.
set routed_hold_margin 0.08

# CLOCK TREE
# Leaves take the eight sinks that the fanout limit allows, since no ECO is
# planned on the revision. With six, its third layout put 38 buffers on the
# clk tree above the unit gates, against the base's 26, and the quiet window
# read 7% over the base's. With eight the same netlist gave 26 there and 1,117
# leaves against 1,466, and the quiet window 1% under the base's (run record
# r20).
set cts_cluster_size 8
set eco_free_slots {}                     ;# so the clock report counts none
