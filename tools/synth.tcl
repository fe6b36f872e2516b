# gatesyn tools/synth.tcl OUT_DIR TOP SDC FILE...
lassign $argv out_dir top sdc
set sources [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set sram_master $::env(SRAM_MASTER)

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/${sram_master}_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $sram/lef/$sram_master.lef

# Scan flops come from the swap after the floorplan, and clock gates only
# from the RTL's own instances.
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1
              sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
              sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_dlygate*}

# REGISTERS
# Every register of the RTL keeps its flop, so that sign-off's register match
# and the scan chains see the design as written.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
write_netlist $out_dir/synth.v

# REPORTS
report_cell_usage > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt
report_checks -path_count 5 > $out_dir/synth_timing.rpt
report_wns > $out_dir/synth_wns.rpt
