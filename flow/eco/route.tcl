# Functional ECO routing

source [file join [file dirname [file dirname [file normalize [info script]]]] common setup.tcl]

# Read the edited database, and keep it as DEF for the splice
read_db $out_dir/7_1_edit.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer
write_def $out_dir/7_1_edit.def

set block [ord::get_db_block]
set touched {}
set record [open $out_dir/eco_changes.txt]
foreach line [split [read $record] "\n"] {
    if {[string match "net *" $line]} {
        lappend touched [string range $line 4 end]
    }
}
close $record

# Nets that an earlier pass found in the way are routed again too
set released {}
if {[file exists $out_dir/7_2_released.txt]} {
    set record [open $out_dir/7_2_released.txt]
    foreach line [split [read $record] "\n"] {
        if {[string match "net *" $line]} {
            lappend released [string range $line 4 end]
        }
    }
    close $record
}
lappend touched {*}$released

# The router moves wires of other nets to make way, and neither dont_touch nor fixed wiring stops it. So turn every
# other net's wiring into obstructions, take that net off its cells, and route only the touched nets.
# A port keeps its net, so the wire on its pin shorts the pin in this session only. Markers between a held net and
# an obstruction are counted out below rather than leaving that wire out, since new wires could then use its place.
set keep_port_wires 0
set pin_margin 0
proc on_pin {layer box pins} {
    foreach pin $pins {
        lassign $pin pin_layer x_min y_min x_max y_max
        if {$pin_layer eq $layer && [$box xMax] >= $x_min && [$box xMin] <= $x_max && [$box yMax] >= $y_min
                && [$box yMin] <= $y_max} {
            return 1
        }
    }
    return 0
}

# Note which net each obstruction stands for, in bins of 10 um, so that a marker on one can release its net
set owners [dict create]
set bin [expr {10 * [$block getDbUnitsPerMicron]}]
proc note_owner {layer x_min y_min x_max y_max name} {
    global owners bin
    set layer_name [$layer getName]
    for {set x [expr {$x_min / $bin}]} {$x <= $x_max / $bin} {incr x} {
        for {set y [expr {$y_min / $bin}]} {$y <= $y_max / $bin} {incr y} {
            dict lappend owners $layer_name:$x:$y [list $x_min $y_min $x_max $y_max $name]
        }
    }
}

set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $touched [$net getName]] >= 0} {
        continue
    }
    set pins {}
    foreach bterm [expr {$keep_port_wires ? [$net getBTerms] : {}}] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pins [list [$box getTechLayer] [expr {[$box xMin] - $pin_margin}] [expr {[$box yMin] - $pin_margin}] \
                    [expr {[$box xMax] + $pin_margin}] [expr {[$box yMax] + $pin_margin}]]
            }
        }
    }
    # A net with a non-default rule, such as the clock trunk's double spacing, keeps it as a wider obstruction
    set wide_spacing [expr {[$net getNonDefaultRule] ne "NULL"}]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[llength $pins] > 0 && ![$shape isVia] && [on_pin [$shape getTechLayer] [$shape getBox] $pins]} {
                continue
            }
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                foreach box [$via getBoxes] {
                    set placed [odb::Rect [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] \
                        [expr {[$box yMax] + $y}]]
                    if {[llength $pins] > 0 && [on_pin [$box getTechLayer] $placed $pins]} {
                        continue
                    }
                    odb::dbObstruction_create $block [$box getTechLayer] [$placed xMin] [$placed yMin] [$placed xMax] \
                        [$placed yMax]
                    note_owner [$box getTechLayer] [$placed xMin] [$placed yMin] [$placed xMax] [$placed yMax] [$net getName]
                    incr shapes
                }
            } else {
                set box [$shape getBox]
                set layer [$shape getTechLayer]
                set grow [expr {$wide_spacing ? [$layer getSpacing] : 0}]
                odb::dbObstruction_create $block $layer [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
                note_owner $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]
                incr shapes
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
    }
    incr held
}
puts "eco route: $held nets held as $shapes obstructions, [llength $touched] nets to route"

# Route the touched nets alone, globally again around what is held, where the edit's guides may cross it
global_route_on_tracks -allow_congestion
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $out_dir/reports/7_2_route_drc.rpt -verbose 1
# Count the markers that involve a routed net
detailed_route -check_only -output_drc $out_dir/reports/7_2_markers.rpt
set report [open $out_dir/reports/7_2_markers.rpt]
set text [read $report]
close $report
set markers 0
set artefacts 0
set real_markers {}
foreach marker [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    set real 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $marker] {
        if {$name in $touched} {
            set real 1
        }
    }
    if {$real} {
        incr markers
        lappend real_markers $marker
    } else {
        incr artefacts
    }
}
puts "eco route: [llength $touched] nets routed with $markers rule markers, [llength $released] of them released by earlier passes; $artefacts markers between held ports and their own wiring left out"
write_def $out_dir/7_2_touched.def
set listing [open $out_dir/7_2_nets.txt w]
foreach name $touched {
    puts $listing "net $name"
}
close $listing

# Release the held nets that the markers name, for the next pass
if {$markers > 0} {
    set text [join $real_markers "\n"]
    set names {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        if {$name ni $touched && $name ni $names && $name ni {VDD VSS}} {
            lappend names $name
        }
    }
    # Release too the held nets whose wiring lies within 3 um of a marker, on its layer, to give the router room
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {3 * $dbu}]
    foreach {match x_min y_min x_max y_max layer} [regexp -all -inline \
            {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
        lassign [lmap value [list $x_min $y_min $x_max $y_max] {expr {round($value * $dbu)}}] left bottom right top
        set left [expr {$left - $reach}]
        set bottom [expr {$bottom - $reach}]
        set right [expr {$right + $reach}]
        set top [expr {$top + $reach}]
        for {set x [expr {$left / $bin}]} {$x <= $right / $bin} {incr x} {
            for {set y [expr {$bottom / $bin}]} {$y <= $top / $bin} {incr y} {
                if {![dict exists $owners $layer:$x:$y]} {
                    continue
                }
                foreach owner [dict get $owners $layer:$x:$y] {
                    lassign $owner owner_left owner_bottom owner_right owner_top name
                    if {$owner_right >= $left && $owner_left <= $right && $owner_top >= $bottom && $owner_bottom <= $top
                            && $name ni $names && $name ni $touched} {
                        lappend names $name
                    }
                }
            }
        }
    }
    set record [open $out_dir/7_2_released.txt a]
    foreach name $names {
        puts $record "net $name"
    }
    close $record
    error "routing the touched nets left $markers rule markers; [llength $names] held nets in the way are released"
}
