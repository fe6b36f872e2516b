source flow/session.tcl

# One corner a session: with several loaded, a timing model takes the slow
# corner's clock-to-output into the fast view.
set corner $::env(FLOW_CORNER)
set top $::env(FLOW_TOP)
set views $build/views
foreach lib $corner_libs($corner) { read_liberty $lib }
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $build/6_1_final.odb

# CONSTRAINTS WITHOUT DRIVERS
# The chip's own drivers stand at the ports, so the views leave out the
# driving cell that the block's constraints assume.
proc strip_drivers {source target} {
    set in [open $source]
    set text [read $in]
    close $in
    regsub -all -line {^set_driving_cell .*$} $text {} text
    regsub -all {constraints/coconut_ine_ports.sdc} $text [file join [file dirname $target] ports.sdc] text
    set out [open $target w]
    puts -nonewline $out $text
    close $out
}
strip_drivers constraints/${top}_ports.sdc $views/ports.sdc
strip_drivers $::env(FLOW_SDC) $views/${top}_views.sdc
set ::clock_tree_built 1
read_sdc $views/${top}_views.sdc
set_propagated_clock [all_clocks]
read_spef $build/$top.spef

write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    write_verilog -remove_cells $fill_cells $views/$top.v
    file copy -force $build/$top.spef $views/$top.spef
    write_sdc $views/$top.sdc
}
