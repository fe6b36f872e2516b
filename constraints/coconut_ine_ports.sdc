# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port delays count from the mean clock arrival at the registers once the tree
# is built, and from the clock port before that.
source /opt/signoff/sdc.tcl

proc port_budget {clock period share inputs outputs} {
    set outside [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max [expr {$share * $period}] $inputs
        set_input_delay {*}$outside -min 0.0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max [expr {$share * $period}] $outputs
        set_output_delay {*}$outside -min 0.0 $outputs
    }
}

# EQUALIZER
port_budget clk $clk_period $eq_share \
    [get_ports {eq_valid eq_data[*]}] \
    [get_ports eq_ready]

# DECODER
port_budget clk $clk_period $dec_share \
    [get_ports {dec_in_valid dec_in_data[*] dec_out_ready}] \
    [get_ports {dec_in_ready dec_out_valid dec_out_data[*]}]

# AXI4-LITE AND INTERRUPT
port_budget axi_clk $axi_period $axi_share \
    [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}] \
    [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]

# TEST CONTROLS
port_budget clk $clk_period $misc_share [get_ports {test_mode scan_en}] {}

# SCAN CHAINS
# Chains 0 to 6 hold clk registers and chain 7 the axi_clk registers.
set clk_chains {0 1 2 3 4 5 6}
set axi_chains {7}
port_budget clk $clk_period $misc_share \
    [get_ports [lmap chain $clk_chains { string cat "scan_in\[$chain\]" }]] \
    [get_ports [lmap chain $clk_chains { string cat "scan_out\[$chain\]" }]]
port_budget axi_clk $axi_period $misc_share \
    [get_ports [lmap chain $axi_chains { string cat "scan_in\[$chain\]" }]] \
    [get_ports [lmap chain $axi_chains { string cat "scan_out\[$chain\]" }]]
