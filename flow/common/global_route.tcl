# Global routing

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Read the repaired tree
read_db $out_dir/4_2_repair.odb
source $::env(RC_FILE)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# Route on the level's signal layers. The adjustments keep Metal2 and Metal3 free for pin access, which roughly
# halves detailed routing time.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Keep every layer on its tracks, so that the overflow read below is the one that detailed routing meets. Allowed
# off them, the top laid TopMetal1 wires between its tracks over the middle-column SRAMs, reported no overflow and
# then left hundreds of TopMetal1 shorts.
set rounds {}
if {[info exists route_congestion_rounds]} {
    set rounds [list -congestion_iterations $route_congestion_rounds]
}
tee -variable route_log [list global_route_on_tracks -verbose -allow_congestion {*}$rounds \
    -congestion_report_file $out_dir/reports/5_1_congestion.rpt]
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $route_log -> overflow]} {
    error "global route printed no congestion table"
}
puts "global route: overflow $overflow"

# Repair on the global routes, and reroute only what the repair touched. Rerouting around congestion can
# lengthen nets that the repair had just mended, so repair again, up to three rounds, while setup misses.
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $hold_cells
    detailed_placement
    global_route_on_tracks -end_incremental
    estimate_parasitics -global_routing
    set rerouted_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts [format "global route: timing repaired, round %d, worst setup slack %.3f ns" $round $rerouted_slack]
    if {$rerouted_slack >= 0} {
        break
    }
}

# Repair antennas before detailed routing, where diodes still have room
repair_antennas $antenna_cell -ratio_margin $antenna_margin
set antennas [check_antennas -report_file $out_dir/reports/5_1_antennas.rpt]
puts "global route: $antennas antenna violations left"
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage 5_1_grt
report_corners 5_1_grt
write_db $out_dir/5_1_grt.odb

# Stop before detailed routing on a route that does not fit, or on setup that misses by over 5% of the period
if {$overflow > 0} {
    error "global route overflows by $overflow, see $out_dir/reports/5_1_congestion.rpt"
}
set period [get_property [get_clocks $clock_port] period]
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < -0.05 * $period} {
    error [format "setup misses by %.3f ns at global route, over 5%% of the %.3f ns period" [expr {-$worst}] $period]
}
