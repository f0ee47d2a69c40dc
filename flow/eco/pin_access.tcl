# Gate list against the start database

source [file join [file dirname [file dirname [file normalize [info script]]]] common setup.tcl]

read_db $::env(START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

proc db_name {name} {
    return [string map {[ \\\[ ] \\\]} $name]
}

proc lookup {kind name} {
    set object [$::block find$kind $name]
    if {$object eq "NULL"} {
        set object [$::block find$kind [db_name $name]]
    }
    return $object
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Read the gate list
set channel [open $::env(GATES)]
set lines [split [read $channel] "\n"]
close $channel
set edits {}
foreach line $lines {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    set pins {}
    foreach word [lrange $words 2 end] {
        if {![regexp {^([A-Za-z0-9_]+)=(\S+)$} $word -> pin net]} {
            error "access: '$word' is not PIN=NET"
        }
        lappend pins $pin $net
    }
    lappend edits [list [lindex $words 0] [lindex $words 1] $pins]
}

# Where each new net's pins will be, from the gate list
set new_pins [dict create]
foreach edit $edits {
    lassign $edit name master pins
    set inst [lookup Inst $name]
    if {$inst eq "NULL"} {
        error "access: instance $name is not in the start database"
    }
    foreach {pin net} $pins {
        if {$net ne "-" && [lookup Net $net] eq "NULL"} {
            dict lappend new_pins $net [list $name {*}[center $inst]]
        }
    }
}

# Collect the signal wiring on Metal1, Via1 and Metal2 in bins of 5 um, with its net
set bin [expr {5 * $dbu}]
set shapes [dict create]
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
proc add_shape {layer box net} {
    global shapes bin
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
        for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
            dict lappend shapes $layer:$x:$y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $net]
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer in {Metal1 Via1 Metal2}} {
                    add_shape $layer [odb::Rect [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]] [$net getName]
                }
            }
        } else {
            set layer [[$shape getTechLayer] getName]
            if {$layer in {Metal1 Metal2}} {
                add_shape $layer [$shape getBox] [$net getName]
            }
        }
    }
}

# A Via1 site is free when no other net's Metal2 comes within spacing of the via's Metal2 pad, no other net's cut
# within cut spacing of its cut, and no other net's Metal1 within spacing of its Metal1 pad (Via1_YY)
set m2_half_x [expr {round(0.10 * $dbu)}]
set m2_half_y [expr {round(0.145 * $dbu)}]
set m1_half_x [expr {round(0.105 * $dbu)}]
set m1_half_y [expr {round(0.145 * $dbu)}]
set cut_half [expr {round(0.095 * $dbu)}]
set m2_space [expr {round(0.21 * $dbu)}]
set m1_space [expr {round(0.18 * $dbu)}]
set cut_space [expr {round(0.22 * $dbu)}]
proc blocked {layer x y half_x half_y space own} {
    global shapes bin
    set left [expr {$x - $half_x - $space}]
    set right [expr {$x + $half_x + $space}]
    set bottom [expr {$y - $half_y - $space}]
    set top [expr {$y + $half_y + $space}]
    for {set bx [expr {$left / $bin}]} {$bx <= $right / $bin} {incr bx} {
        for {set by [expr {$bottom / $bin}]} {$by <= $top / $bin} {incr by} {
            if {![dict exists $shapes $layer:$bx:$by]} {
                continue
            }
            foreach item [dict get $shapes $layer:$bx:$by] {
                lassign $item x_min y_min x_max y_max net
                if {$net in $own} {
                    continue
                }
                if {$x_max > $left && $x_min < $right && $y_max > $bottom && $y_min < $top} {
                    return $net
                }
            }
        }
    }
    return ""
}

# Report each pin of the gate list
set pitch [expr {round(0.48 * $dbu)}]
set step [expr {round(0.42 * $dbu) / 2}]
set report [open $::env(REPORT) w]
puts $report [format "%-38s %-5s %-26s %9s  %-7s %s" cell pin net "join (um)" "Via1" "nearest other-net wire"]
set closed 0
foreach edit $edits {
    lassign $edit name master pins
    set inst [lookup Inst $name]
    lassign [center $inst] cx cy
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "access: $name has no pin $pin"
        }
        set old [$iterm getNet]
        set own [list $net_name]
        if {$old ne "NULL"} {
            lappend own [$old getName]
        }

        # How far the cell sits from what it joins: an existing net's nearest other pin, or a new net's other cells
        set reach "-"
        set net [lookup Net $net_name]
        if {$net ne "NULL"} {
            lappend own [$net getName]
            set best 1e30
            foreach other [$net getITerms] {
                lassign [center [$other getInst]] ox oy
                set best [expr {min($best, abs($ox - $cx) + abs($oy - $cy))}]
            }
            set reach [format "%.1f" [microns $best]]
        } elseif {[dict exists $new_pins $net_name]} {
            set best 0
            foreach other [dict get $new_pins $net_name] {
                lassign $other other_name ox oy
                if {$other_name ne $name} {
                    set best [expr {max($best, abs($ox - $cx) + abs($oy - $cy))}]
                }
            }
            set reach [format "%.1f" [microns $best]]
        }

        # Count the free Via1 sites on the pin's Metal1
        set sites 0
        set free 0
        set nearest ""
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            if {[$layer getName] ne "Metal1"} {
                continue
            }
            set xs {}
            for {set x [expr {([$box xMin] + $pitch - 1) / $pitch * $pitch}]} {$x <= [$box xMax]} {incr x $pitch} {
                lappend xs $x
            }
            if {$xs eq ""} {
                set xs [list [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
            set ys {}
            for {set y [$box yMin]} {$y <= [$box yMax]} {incr y $step} {
                lappend ys $y
            }
            foreach x $xs {
                foreach y $ys {
                    incr sites
                    set hit [blocked Metal2 $x $y $m2_half_x $m2_half_y $m2_space $own]
                    if {$hit eq ""} {
                        set hit [blocked Via1 $x $y $cut_half $cut_half $cut_space $own]
                    }
                    if {$hit eq ""} {
                        set hit [blocked Metal1 $x $y $m1_half_x $m1_half_y $m1_space $own]
                    }
                    if {$hit eq ""} {
                        incr free
                    } elseif {$nearest eq ""} {
                        set nearest $hit
                    }
                }
            }
        }
        if {$free == 0} {
            incr closed
        }
        puts $report [format "%-38s %-5s %-26s %9s  %3d/%-3d %s" $name $pin $net_name $reach $free $sites $nearest]
    }
}
puts $report "\n$closed pins without a free Via1 site"
close $report
puts "access: [llength $edits] cells, $closed pins without a free Via1 site; $::env(REPORT) written"
if {$closed > 0} {
    error "access: $closed pins of the gate list have no free Via1 site in the start database"
}
