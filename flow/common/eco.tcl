# Timing ECO on the routed design

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $common_dir/parasitics.tcl

# Read the routed design, or the result of an earlier round
if {![info exists eco_input]} {
    set eco_input 5_2_route
    set eco_output 5_3_eco
}
read_db $out_dir/$eco_input.odb
source $::env(RC_FILE)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Time it on extracted wires
read_routed_parasitics $out_dir/${eco_output}_before
report_corners ${eco_output}_before

# Find what misses its margin
if {![info exists eco_setup_margin]} {
    set eco_setup_margin $setup_margin
}
set hold_misses 0
set setup_misses 0
foreach scene [sta::scenes] {
    set corner [$scene name]
    incr hold_misses [llength [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_margin \
        -group_path_count 100000]]
    incr setup_misses [llength [find_timing_paths -path_delay max -scenes $corner -slack_max $eco_setup_margin \
        -group_path_count 100000]]
}
tee -variable limit_log {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set limit_misses [regexp -all -line {VIOLATED} $limit_log]
puts "eco: $setup_misses setup, $hold_misses hold and $limit_misses limit misses before"

if {$setup_misses + $hold_misses + $limit_misses > 0} {
    # Note each placed cell's master, so that the cells that the repair leaves alone can be held in place later
    set block [ord::get_db_block]
    set masters [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
    }

    # Repair a few cells at a time, and route only the nets that changed
    favour_slack_over_area
    global_route -start_incremental
    if {$limit_misses > 0} {
        repair_design
    }
    if {$setup_misses > 0} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    # Pad only the ends under the hold margin, since padding others would add cells to a routed design for nothing
    if {$hold_misses > 0} {
        unset_dont_use $hold_cells
        repair_hold_misses $hold_margin
        set_dont_use $hold_cells
    }

    # Lock the unchanged cells while the new and resized ones are legalized, so that only those move. Locked during
    # the repair too, they left it too few changes to recover a path that detailed routing had lengthened by 1.1 ns.
    set standing {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
                && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend standing $inst
        }
    }
    detailed_placement
    foreach inst $standing {
        $inst setPlacementStatus PLACED
    }
    global_route_on_tracks -end_incremental
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -output_drc $out_dir/reports/${eco_output}_drc.rpt -verbose 1
    global_connect
    puts "eco: repaired and routed again"
}

# Count what is left
set markers [count_route_markers]
set antennas [check_antennas -report_file $out_dir/reports/${eco_output}_antennas.rpt]
set faults [count_wiring_faults]
puts "eco: $markers rule markers, $antennas antenna violations, $faults wiring faults"
check_placement -verbose

# Save before extraction, which drops the router's patches
write_db $out_dir/$eco_output.odb

read_routed_parasitics $out_dir/$eco_output
report_stage $eco_output
report_corners $eco_output
