# FLOORPLAN
# Outline of the cost-down chip: 65% starting utilization of the frozen scan
# netlist at 1.6:1 (315 rows of 3.78 um, 3969 sites of 0.48 um).
set utilization 0.65
set frozen_core_width 1905.12
set frozen_core_height 1190.70

# Both macro rows are flush with the side edges of the core, and the middle
# channel of each row takes the width that the gaps leave.
set north_channel 158.56
set south_channel 158.56

# PLACEMENT
# About 1.12 times the average density of the rows after placement, so that
# clusters keep room for the buffers that repair adds.
set place_density 0.62

# ROUTING
# The band is a third denser than the base's, and the global route then
# overflowed by a track at a few TopMetal1 via stacks beside the channel
# mouths. The detailed router has those tracks, so global routing may count
# more of Metal2 and Metal3.
set layer_adjustments {Metal2 0.55 Metal3 0.4 Metal4 0.15 Metal5 0.15}

# The sign-off timer put the SRAM clock pins 40 to 55 ps later than the flow's
# extraction did, and an address input missed hold by 1.4 ps at the fast
# corner with the base's margin after routing.
set routed_hold_margin 0.08

# SPARES
# Spare cells for a later metal-only change: a lattice of general groups over
# the logic band, and two dense allotments where the impulse-threshold fix
# would land, each with half again of every cell type that the fix needs.
set spares 1
set spare_tie_cell sg13g2_tielo
set spare_tie_fanout 8                    ;# the Liberty fanout limit
set spare_slot_pitch 12.0                 ;# um between slots, on every second row
set spare_columns 12
set spare_rows 5
set spare_group {
    sg13g2_inv_1 2  sg13g2_buf_2 1  sg13g2_nand2_1 2  sg13g2_nor2_1 2  sg13g2_and2_1 1
    sg13g2_a21oi_1 1  sg13g2_o21ai_1 1  sg13g2_mux2_1 1  sg13g2_xor2_1 1
    sg13g2_dlygate4sd3_1 1  sg13g2_sdfrbp_1 1
}
set spare_allotments {
    register_bank {
        anchors {u_regs.ctrl_* u_regs.aw_address* u_regs.ar_address* u_regs.write_data* u_regs.s_axi_rdata*}
        clock_gate u_regs.u_config_gate.u_cell
        neighbour u_regs.ctrl_*
        cells {
            sg13g2_nor4_1 12  sg13g2_and4_1 4  sg13g2_and2_1 15  sg13g2_nand2_1 14  sg13g2_a22oi_1 12
            sg13g2_nor2_1 4  sg13g2_inv_1 4  sg13g2_buf_2 2  sg13g2_dlygate4sd3_1 4  sg13g2_sdfrbp_1 12
        }
    }
    write_back {
        anchors {u_em.s2_p* u_em.s3_vb* u_em.s4_vb_new*}
        clock_gate u_em.u_writeback_gate.u_cell
        neighbour u_em.s3_p*
        cells {
            sg13g2_and2_1 12  sg13g2_xor2_1 11  sg13g2_a21o_1 11  sg13g2_mux2_1 36  sg13g2_buf_2 5
            sg13g2_inv_1 4  sg13g2_nand2_1 4  sg13g2_nor2_1 4  sg13g2_dlygate4sd3_1 6  sg13g2_sdfrbp_1 3
        }
    }
}
