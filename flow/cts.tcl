source flow/session.tcl
open_stage 3_3_place
file delete -force $build/4_1_cts.timing

# CLOCK TREE
# IHP holds every net, clock nets too, to a fanout of 8. Leaves take six
# sinks so that each keeps two free slots for registers added later.
set_cts_config -sink_clustering_size $cts_cluster_size -buf_list $cts_buffers
clock_tree_synthesis -max_skew $cts_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK ALIGNMENT
# The skew target covers both trees, since the clocks are timed together.
# The axi_clk tree is far smaller and its registers see the edge about 0.9 ns
# before those of clk, so delay cells at its root bring the two means
# together. A cell that would overshoot by more than it closes is taken out.
set gap [expr {[mean_latency clk slow] - [mean_latency axi_clk slow]}]
puts [format "CLOCK mean latency of axi_clk %.3f ns before clk" $gap]
for {set step 0} {$step < $root_delay_limit && $gap > 0} {incr step} {
    set root_net [[[ord::get_db_block] findBTerm axi_clk] getNet]
    set cell [insert_buffer -buffer_cell $root_delay_cell -net [$root_net getName] \
        -buffer_name axi_clk_delay -net_name axi_clk_delayed]
    estimate_parasitics -placement
    set next [expr {[mean_latency clk slow] - [mean_latency axi_clk slow]}]
    if {abs($next) > abs($gap)} {
        remove_buffers [list [get_name $cell]]
        estimate_parasitics -placement
        break
    }
    set gap $next
    puts [format "CLOCK axi_clk root delay %d, gap %.3f ns" [expr {$step + 1}] $gap]
}

# Port budgets count from the tree's mean arrival from here on.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

detailed_placement
estimate_parasitics -placement
timing_summary $build/4_1_cts.timing "clock tree, before repair"

# REPAIR
# Hold is padded by a margin everywhere because the SRAM inputs need it.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
timing_summary $build/4_1_cts.timing "clock tree, after repair"
source scripts/clock_report.tcl

save_stage 4_1_cts
