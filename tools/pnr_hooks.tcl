# Router hooks

# Build the clock tree with leaves of at most leaf_size sinks. The router spends skew on timing unless a limit
# bounds it, so bound it.
proc build_clock_tree {leaf_size max_skew} {
    clock_tree_synthesis -sink_clustering_size $leaf_size -max_skew $max_skew
}

# Pad only the endpoints under the hold margin, keeping nothing in hand at those that meet it
proc repair_hold_misses {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Route globally on the layers' own tracks. Without -keep_to_tracks a route whose rounds stall lays the upper layers
# off their tracks (GRT-9013) and still reports no overflow, and detailed routing cannot follow it there.
proc global_route_on_tracks {args} {
    global_route -keep_to_tracks {*}$args
}

# Count the router's rule markers on the routed design
proc count_route_markers {} {
    tee -variable log {detailed_route -check_only}
    if {![regexp {Number of violations = (\d+)} $log -> markers]} {
        error "the router's check printed no count"
    }
    return $markers
}

# Count opens, dead ends and loops in the wiring
proc count_wiring_faults {} {
    return [check_wiring]
}

# Let setup repair spend area freely. On a routed design few cells change, and the router's own pricing of area
# against slack otherwise stops short of a miss of a few percent of the period.
proc favour_slack_over_area {} {
    set_opt_config -area_per_period 20
}
