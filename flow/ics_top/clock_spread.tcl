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
set heavy [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $heavy]

# Step each buffer two rows at a time, up then down, until it is clear of the buffers already kept, the trunk's
# and the H's among them
set moved 0
set core_bottom [[$block getCoreArea] yMin]
foreach inst $heavy {
    lassign [$inst getLocation] x y
    set base [expr {$core_bottom + round(double($y - $core_bottom) / $row_height) * $row_height}]
    set found ""
    foreach step {0 2 -2 4 -4 6 -6 8 -8} {
        set try_y [expr {$base + $step * $row_height}]
        if {![row_holds $x $try_y [[$inst getMaster] getWidth]]} {
            continue
        }
        set clear 1
        foreach other $kept {
            lassign [$other getLocation] other_x other_y
            if {abs($other_x - $x) < $reach_x && abs($other_y - $try_y) < $reach_y} {
                set clear 0
                break
            }
        }
        if {$clear} {
            set found $try_y
            break
        }
    }
    if {$found ne "" && $found != $y} {
        $inst setLocation $x $found
        incr moved
    }
    lappend kept $inst
}
puts "clock spread: [llength $heavy] tree buffers of [join $spread_cells {, }], $moved moved off a shared rail"
