# Canceller top clock tree

set design_dir [file dirname [file normalize [info script]]]
source $design_dir/../common/setup.tcl

# Read the placed design
read_db $out_dir/3_place.odb
source $::env(RC_FILE)
read_constraints $::env(SDC)
set_dont_use $dont_use

# Lay the trunk and the H, and tap the top's own sinks off the centre
source $design_dir/clock_trunk.tcl

# Free the spare cells under the trunk buffers, for legalization to move them aside
set freed 0
foreach inst [$block getInsts] {
    if {![string match clock_* [$inst getName]] || ![$inst isFixed]} {
        continue
    }
    set box [$inst getBBox]
    foreach spare [$block getInsts] {
        set other [$spare getBBox]
        if {[string match spare_* [$spare getName]] && [$other xMin] < [$box xMax] && [$other xMax] > [$box xMin] &&
                [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
            $spare setPlacementStatus PLACED
            incr freed
        }
    }
}
puts "cts: $freed spare cells under the trunk buffers freed"

# Build trees on the taps, behind the clock gates and from the other clock ports. The trunk and the H stay as laid,
# because the tree builder buffers every clock net that it is not told to leave.
set other_clocks {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [get_full_name [get_nets -of_objects $source]]
        if {[get_full_name $source] ne $clock_port && $net ni $other_clocks} {
            lappend other_clocks $net
        }
    }
}
clock_tree_synthesis -clk_nets [concat $tap_nets $gated_nets $other_clocks] -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -buf_list $cts_buffers -root_buf $root_buffer -no_inverters
set_propagated_clock [all_clocks]
puts "cts: trees built on [llength $tap_nets] taps, [llength $gated_nets] gated nets and $other_clocks"

# Keep the largest tree buffers off each other's rails
source $design_dir/clock_spread.tcl

# Bring every group of sinks to the partitions' latency
source $design_dir/clock_balance.tcl

# Protect the partition pins before the global route
source $design_dir/partition_antennas.tcl

# Legalize the new cells and join them to the grid
detailed_placement
check_placement -verbose
global_connect

# Count port budgets from the mean arrival at the registers from here on
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Report the tree
estimate_parasitics -placement
report_clock_skew
report_stage 4_1_cts
report_corners 4_1_cts
report_clock_spread 4_1_cts
write_db $out_dir/4_1_cts.odb
