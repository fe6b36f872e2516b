# CLOCKS
set clk_period 40.0
set axi_period 40.0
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

# SCAN SHIFT
# test_mode is static at 1 during scan, which bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# scan_en is static at 1 during shift
set_case_analysis 1 [get_ports scan_en]

# PORTS
set eq_share 0.50
set dec_share 0.50
set axi_share 0.50
set misc_share 0.50
source constraints/coconut_ine_ports.sdc

# RESETS
# The tester drives both resets in step with the scan clock, and test_mode
# takes them straight to the registers.
port_budget clk $clk_period $misc_share [get_ports rst_n] {}
port_budget axi_clk $axi_period $misc_share [get_ports axi_rst_n] {}
