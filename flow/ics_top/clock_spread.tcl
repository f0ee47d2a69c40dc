# Clock buffer spread

# Move the tree's largest buffers apart, so that no two of them share a rail within a strap pitch. Each draws up to
# 45 uA at the clock rate, and two on one rail segment carry more than a cell pin finger may at the
# electromigration limit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach_x [expr {round($core_strap_pitch * $dbu)}]
set reach_y [expr {2 * $row_height}]
set heavy {}
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $clock_buffer && [$inst getPlacementStatus] eq "FIRM"} {
        lappend kept $inst
    } elseif {$master in $spread_cells && [$inst getPlacementStatus] ne "FIRM"} {
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
            lappend heavy $inst
        }
    }
}

# Find whether a row holds a cell of this width at this place
proc row_holds {x y width} {
    foreach row $::block_rows {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && $x + $width <= [$box xMax]} {
            return 1
        }
    }
    return 0
}
set block_rows [$block getRows]

# Move each buffer that stands farther than a strap pitch from every TopMetal1 strap of the top, as in the rows
# between a partition and the die edge, along its row past the nearest strap, into the middle column or margin
# that the strap feeds. Those rows are fed only there, so a buffer between sends its current along hundreds of
# microns of rail, and beyond the strap the spread below can still move it to another row.
set strap_centers {}
set tech_layer [[ord::get_db_tech] findLayer TopMetal1]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $tech_layer && [$box getDY] > [$box getDX]} {
                lappend strap_centers [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
}
set strap_centers [lsort -integer -unique $strap_centers]
if {[llength $strap_centers] == 0} {
    error "clock spread: no TopMetal1 strap found"
}
set pulled 0
set core_bottom [[$block getCoreArea] yMin]
foreach inst $heavy {
    lassign [$inst getLocation] x y
    set y [expr {$core_bottom + round(double($y - $core_bottom) / $row_height) * $row_height}]
    set width [[$inst getMaster] getWidth]
    set center [expr {$x + $width / 2}]
    set nearest ""
    foreach strap $strap_centers {
        if {$nearest eq "" || abs($strap - $center) < abs($nearest - $center)} {
            set nearest $strap
        }
    }
    if {abs($nearest - $center) > $reach_x} {
        set target [expr {$nearest < $center ? $nearest - $width : $nearest}]
        if {[row_holds $target $y $width]} {
            puts [format "clock spread: %s pulled from x = %.2f to %.2f um" [$inst getName] [expr {double($x) / $dbu}] \
                [expr {double($target) / $dbu}]]
            $inst setLocation $target $y
            incr pulled
        }
    }
}
puts "clock spread: $pulled tree buffers pulled along their rows past a strap"

# Legalize the pulled buffers before the spread, which may otherwise clear a place that legalization then leaves
if {$pulled > 0} {
    detailed_placement
}

set heavy [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $heavy]

# Step each buffer two rows at a time, up then down, until it is clear of the buffers already kept, the trunk's
# and the H's among them. Where the rows above and below are taken or missing, as in the rows beyond a partition,
# try a strap pitch to either side too, but only within a strap pitch of a strap.
proc strap_distance {center} {
    set best ""
    foreach strap $::strap_centers {
        set distance [expr {abs($strap - $center)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}
set moved 0
foreach inst $heavy {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set base [expr {$core_bottom + round(double($y - $core_bottom) / $row_height) * $row_height}]
    set found ""
    foreach shift {0 -1 1 -2 2} {
        set try_x [expr {$x + $shift * $reach_x}]
        if {$shift != 0 && [strap_distance [expr {$try_x + $width / 2}]] > $reach_x} {
            continue
        }
        foreach step {0 2 -2 4 -4 6 -6 8 -8} {
            set try_y [expr {$base + $step * $row_height}]
            if {![row_holds $try_x $try_y $width]} {
                continue
            }
            set clear 1
            foreach other $kept {
                lassign [$other getLocation] other_x other_y
                if {abs($other_x - $try_x) < $reach_x && abs($other_y - $try_y) < $reach_y} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                set found [list $try_x $try_y]
                break
            }
        }
        if {$found ne ""} {
            break
        }
    }
    if {$found ne "" && $found ne [list $x $y]} {
        puts [format "clock spread: %s moved from (%.2f, %.2f) to (%.2f, %.2f) um" [$inst getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] {*}[lmap value $found {expr {double($value) / $dbu}}]]
        $inst setLocation {*}$found
        incr moved
    } elseif {$found eq ""} {
        puts [format "clock spread: %s at (%.2f, %.2f) um found no place clear of the others" [$inst getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    lappend kept $inst
}
puts "clock spread: [llength $heavy] tree buffers of [join $spread_cells {, }], $moved moved off a shared rail"
