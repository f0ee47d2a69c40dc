# Top pins

# Expand port patterns to names in bit order
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set bits {}
        foreach port [get_ports $pattern] {
            lappend bits [get_full_name $port]
        }
        if {[llength $bits] == 0} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $bits]
    }
    return $names
}

# Put the clock at the south-west corner, under the west margin
set clock_x [expr {$margin / 2}]
place_pin -pin_name $clock_port -layer [lindex $pin_ver_layers 0] -location [list $clock_x 0] -force_to_die_boundary

# Bring the receive and output ports in at the west channel's mouth, and the transmit references at the east one
set channel_bottom [expr {$margin + $side + $pin_clearance}]
set channel_top [expr {$margin + $side + $channel - $pin_clearance}]
set west_names [port_names $west_pins]
set east_names [port_names $east_pins]
set_io_pin_constraint -pin_names $west_names -region left:$channel_bottom-$channel_top
set_io_pin_constraint -pin_names $east_names -region right:$channel_bottom-$channel_top

# Keep the bus and test ports over the middle column, clear of the partition halos
set column_left [expr {$margin + $side + [lindex $macro_halo 0]}]
set column_right [expr {$die_width - $margin - $side - [lindex $macro_halo 0]}]
set north_names [port_names $north_pins]
set south_names [port_names $south_pins]
set_io_pin_constraint -pin_names $north_names -region top:$column_left-$column_right
set_io_pin_constraint -pin_names $south_names -region bottom:$column_left-$column_right

# Use every track of both layers, since the channel mouth is narrow
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -min_distance 1 -min_distance_in_tracks

# Put every pin back where release 1.0 has it, so that a chip takes this release in place of 1.x. The placer above
# follows the netlist, and the release 2.0 netlist moved 233 of the 264 pins along their edges.
source $design_dir/pin_places.tcl

# Check the edge and stretch of every pin
set die [$block getDieArea]
set placed 0
foreach {edge names low high} [list west $west_names $channel_bottom $channel_top east $east_names $channel_bottom $channel_top \
        north $north_names $column_left $column_right south $south_names $column_left $column_right] {
    foreach name $names {
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        switch $edge {
            west {set on_edge [expr {[$box xMin] == [$die xMin]}]}
            east {set on_edge [expr {[$box xMax] == [$die xMax]}]}
            north {set on_edge [expr {[$box yMax] == [$die yMax]}]}
            south {set on_edge [expr {[$box yMin] == [$die yMin]}]}
        }
        set position [expr {$edge in {west east} ? [$box yCenter] : [$box xCenter]}]
        if {!$on_edge || $position < round($low * $dbu) || $position > round($high * $dbu)} {
            error "pin $name is not on the $edge edge between $low and $high um"
        }
        incr placed
    }
}
set clock_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
if {[$clock_box yMin] != [$die yMin] || [$clock_box xMax] > $margin * $dbu} {
    error "pin $clock_port is not at the south-west corner"
}
set unplanned [expr {[llength [get_ports *]] - $placed - 1}]
if {$unplanned != 0} {
    error "$unplanned ports have no planned edge"
}
puts "pins: [llength $west_names] west, [llength $east_names] east, [llength $north_names] north, [llength $south_names] south, $clock_port at the south-west corner"
