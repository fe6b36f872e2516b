# KIT
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
# The Makefile names the level's macro, which is the 512x32 on every level
# but the memory derivative.
set sram_master RM_IHPSG13_1P_512x32_c2_bm_bist
if {[info exists ::env(SRAM_MASTER)]} { set sram_master $::env(SRAM_MASTER) }
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef $sram_dir/lef/$sram_master.lef
set site CoreSite

# CORNERS
set corners {slow fast}
set corner_libs(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                            $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set corner_libs(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                            $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]

# Repair uses no clock-gate or latch cells, and no plain flops, because every
# flop is a scan flop after the swap.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_* sg13g2_dfrbpq_*
              sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*}

# FLOORPLAN
set utilization 0.52
set die_ratio 1.6
set margin_y 18.9                          ;# five rows, so the core starts on the row grid
set margin_x [expr {1.6 * $margin_y}]     ;# 63 sites
set north_row_min_width 1847.0
# Outline fixed at RTL freeze: 52% starting utilization of the frozen scan
# netlist at 1.6:1 (352 rows of 3.78 um, 4435 sites of 0.48 um).
set frozen_core_width 2128.80
set frozen_core_height 1330.56
set macro_gap 40.0
set north_channel 100.0
set south_channel 60.0
set macro_halo 20.0
set north_row {r0 p0 - p1 r1}             ;# "-" marks the AXI pin channel
set south_row {sa0 sa1 - sb0 sb1}         ;# "-" marks the clock and scan pin channel

# SCAN
set scan_swap {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_chains(clk) {0 1 2 3 4 5 6}      ;# about 7,650 flops
set scan_chains(axi_clk) {7}              ;# about 150 flops

# POWER GRID
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
set macro_strap_width 2.0
set macro_strap_pitch 40.0                 ;# one VDD and one VSS strap every 40 um over a macro
set macro_strap_offset 10.0

# PINS
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# PLACEMENT
set place_density 0.55
set spares 0                              ;# 1: spare cells after the first global placement

# CLOCK TREE
set cts_cluster_size 6                    ;# of the 8 that the fanout limit allows
set cts_max_skew 0.3
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set root_delay_cell sg13g2_dlygate4sd1_1
set root_delay_limit 8

# Registers that the planned ECO joins; their leaves keep free fanout slots.
set eco_neighbours(axi_clk) {u_regs.ctrl_*}    ;# control register
set eco_neighbours(clk) {u_em.s4_*}            ;# parameter write-back stage
set eco_free_slots {axi_clk 8 clk 2}           ;# the eight threshold flops and s3_hold

# REPAIR
set hold_margin 0.1                       ;# the SRAM inputs need it
set routed_hold_margin 0.03               ;# after detailed routing, on extracted wires
set setup_margin 0.05

# ROUTING
set signal_layers Metal2-Metal5           ;# the router still reaches Metal1 pins
set clock_layers Metal3-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set antenna_cell sg13g2_antennanp

# DERIVATIVE
# A derivative's own settings replace the ones above.
if {[info exists ::env(FLOW_DERIVATIVE)] && $::env(FLOW_DERIVATIVE) ne ""} {
    source flow/derivative_$::env(FLOW_DERIVATIVE).tcl
}
