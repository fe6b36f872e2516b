# CLOCKS
# axi_clk runs at half the rate of clk, from the same divider. A speed grade
# gives its own clk period in CLK_PERIOD_NS, and nothing else changes.
set clk_period 8.333
if {[info exists ::env(CLK_PERIOD_NS)]} {
    set clk_period $::env(CLK_PERIOD_NS)
}
set axi_period [expr {2 * $clk_period}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The chip delivers the clk and axi_clk ports within 150 ps of each other, so
# transfers between the two clocks carry that skew on top of the uncertainty.
set_clock_uncertainty -setup 0.40 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 0.40 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.20 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 0.20 -from [get_clocks axi_clk] -to [get_clocks clk]

# SCAN OFF
# Functional operation holds the scan controls low. The layout flow sets
# flow_scan_free to leave them open, so that shift paths are repaired as well.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    # test_mode is static at 0 in functional operation
    set_case_analysis 0 [get_ports test_mode]
    # scan_en is static at 0 in functional operation
    set_case_analysis 0 [get_ports scan_en]
}

# PORTS
set eq_share 0.45
set dec_share 0.50
set axi_share 0.40
set misc_share 0.50
source constraints/coconut_ine_ports.sdc

# RESETS
# rst_n and axi_rst_n are asynchronous to both clocks and enter through their
# own two-flop synchronizers. Bound the wire into the first stage instead of
# timing it against a clock.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
if {[info exists ::flow_scan_free] && $::flow_scan_free} {
    # The layout flow gives the resets the early arrival that the shift mode
    # times, so that their hold into the synchronizers is repaired as well.
    # Their late side stays bounded by the maximum delay alone.
    set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports rst_n]
    set_input_delay {*}[at_mean_arrival axi_clk] -min 0.0 [get_ports axi_rst_n]
} else {
    # Hold has no meaning on an asynchronous input, since the synchronizer
    # absorbs it.
    set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
}
