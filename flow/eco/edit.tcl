# Functional ECO edit

source [file join [file dirname [file dirname [file normalize [info script]]]] common setup.tcl]
source $common_dir/parasitics.tcl

# Plain registers of the synthesized netlist become their scan twins
set scan_masters {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set port_registers {u_receive.port*}

# Read the signed-off database and the netlist difference
read_db $::env(START_ODB)
source $::env(RC_FILE)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open $::env(PATCH)]
set patch [read $channel]
close $channel

# Follow the edits, so that global routing updates only the nets that they touch
global_route -start_incremental

# Name a flattened object as the database does, which escapes the brackets of a register's bit within its name.
# Port nets keep plain brackets, so look names up as given first.
proc db_name {name} {
    return [string map {\\\[ \\\[ \\\] \\\] [ \\\[ ] \\\]} $name]
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [db_name $name]]
    }
    if {$net eq "NULL"} {
        error "eco: net $name is not in the database"
    }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [db_name $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: instance $name is not in the database"
    }
    return $inst
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {double([$box xCenter]) / $::dbu}] [expr {double([$box yCenter]) / $::dbu}]]
}

# Create the new nets
foreach name [dict get $patch new_nets] {
    if {[$block findNet [db_name $name]] ne "NULL"} {
        error "eco: new net $name is already in the database"
    }
    odb::dbNet_create $block [db_name $name]
}

# Create the new cells and registers, registers as scan flops like every other register of the top
set new_insts {}
set new_registers {}
foreach kind {cells registers} {
    foreach cell [dict get $patch $kind] {
        set master_name [dict get $cell master]
        if {$kind eq "registers"} {
            set master_name [dict get $scan_masters $master_name]
        }
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "eco: no cell $master_name"
        }
        set inst [odb::dbInst_create $block $master [db_name [dict get $cell name]]]
        if {$inst eq "NULL"} {
            error "eco: instance [dict get $cell name] could not be created"
        }
        dict for {pin net_name} [dict get $cell connections] {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "eco: $master_name has no pin $pin"
            }
            $iterm connect [find_net $net_name]
        }
        lappend new_insts $inst
        if {$kind eq "registers"} {
            lappend new_registers $inst
        }
    }
}
puts "eco: [llength $new_insts] cells created, [llength $new_registers] of them registers"

# Move the changed pins of existing cells
set changed_nets {}
foreach change [dict get $patch changed] {
    set iterm [[find_inst [dict get $change instance]] findITerm [dict get $change pin]]
    set old_net [$iterm getNet]
    if {$old_net eq "NULL" || [$old_net getName] ne [dict get $change from]} {
        error "eco: [dict get $change instance]/[dict get $change pin] is not on [dict get $change from]"
    }
    $iterm disconnect
    $iterm connect [find_net [dict get $change to]]
    lappend changed_nets $old_net
}

# Aim each new cell at the middle of what it joins, counting each net once and leaving out wide nets
proc aim_cells {cells rounds} {
    global aims
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $cells {
            if {$inst in $::new_registers} {
                continue
            }
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 24} {
                    continue
                }
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} {
                        continue
                    }
                    if {[dict exists $aims $other_inst]} {
                        lassign [dict get $aims $other_inst] x y
                    } else {
                        lassign [center $other_inst] x y
                    }
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
            if {$count > 0} {
                dict set aims $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            }
        }
    }
}

# Aim each new register at the receive port registers of its branch, whose clock leaves it joins, and the other
# cells at the middle of what they join
set aims [dict create]
foreach inst $new_registers {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set seen [dict create]
    set queue [list [[$inst findITerm D] getNet]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set driver_inst [$driver getInst]
        if {$driver_inst in $new_insts && $driver_inst ni $new_registers} {
            foreach iterm [$driver_inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend queue [$iterm getNet]
                }
            }
        } elseif {[string match $port_registers [$driver_inst getName]]} {
            lassign [center $driver_inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} {
        error "eco: [$inst getName] is set by no receive port register"
    }
    dict set aims $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    puts [format "eco: %s aimed at %d port registers around (%.1f, %.1f)" [$inst getName] $count \
        [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
aim_cells $new_insts 20
foreach inst $new_insts {
    if {![dict exists $aims $inst]} {
        error "eco: [$inst getName] joins nothing that is placed"
    }
}

# Take, of the nets that equal one another, the one whose driver lies nearest to each new load and can drive one
# more within the kit's fanout limit
set fanout_limit 8
set swapped 0
foreach inst $new_insts {
    lassign [dict get $aims $inst] aim_x aim_y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || ![dict exists $patch alternatives [$net getName]]} {
            continue
        }
        set best $net
        set best_distance 1e30
        foreach name [concat [list [$net getName]] [dict get $patch alternatives [$net getName]]] {
            set candidate [find_net $name]
            set driver [$candidate getFirstOutput]
            if {$driver eq "NULL" || [$candidate getITermCount] > $fanout_limit} {
                continue
            }
            lassign [center [$driver getInst]] x y
            set distance [expr {abs($x - $aim_x) + abs($y - $aim_y)}]
            if {$distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            incr swapped
        }
    }
}
puts "eco: $swapped inputs moved to an equal net with a nearer driver"
aim_cells $new_insts 20

# Gather the cells that do not sit at the west edge into one cluster at the status logic that they join, so that
# the long wires are the flags and their clears alone
set west_limit 400.0
set status_cells {}
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst $new_insts {
    lassign [dict get $aims $inst] x y
    if {$x < $west_limit} {
        continue
    }
    lappend status_cells $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 24} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst in $new_insts} {
                continue
            }
            lassign [center $other_inst] other_x other_y
            if {$other_x >= $west_limit} {
                set sum_x [expr {$sum_x + $other_x}]
                set sum_y [expr {$sum_y + $other_y}]
                incr count
            }
        }
    }
}
if {$count == 0} {
    error "eco: the status cells join nothing placed"
}
foreach inst $status_cells {
    dict set aims $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
puts [format "eco: %d cells gathered at the status logic near (%.1f, %.1f)" [llength $status_cells] \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

# Collect the fillers of each row as runs of free sites
set fill_masters {}
foreach pattern $fill_cells {
    lappend fill_masters $pattern
}
proc is_filler {inst} {
    return [expr {[lsearch -exact $::fill_masters [[$inst getMaster] getName]] >= 0}]
}
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list $row [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set fillers_by_row [dict create]
foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
        set box [$inst getBBox]
        dict lappend fillers_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}

# Note where the wiring of other nets runs on the layers of the cells' pins, by row, so that the new cells can be
# put where no wire crosses them and no net has to be routed again for their pins
set pin_layers {Metal1 Via1 Metal2}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set row_origin [tcl::mathfunc::min {*}[dict keys $rows]]
set blocked [dict create]
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set layer [[[$shape getTechVia] getBottomLayer] getName]
            if {$layer eq "Metal2"} {
                set layer Via1
            }
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni $pin_layers} {
            continue
        }
        set box [$shape getBox]
        set first [expr {max(0, ([$box yMin] - $row_origin) / $row_height)}]
        set last [expr {([$box yMax] - $row_origin - 1) / $row_height}]
        for {set row $first} {$row <= $last} {incr row} {
            dict lappend blocked [expr {$row_origin + $row * $row_height}] [list [$box xMin] [$box xMax]]
        }
    }
}
dict for {row_y spans} $blocked {
    dict set blocked $row_y [lsort -integer -index 0 $spans]
}

# Cut a run of free sites where wires cross it
proc clear_parts {row_y start end} {
    global blocked
    if {![dict exists $blocked $row_y]} {
        return [list [list $start $end]]
    }
    set parts {}
    foreach span [dict get $blocked $row_y] {
        lassign $span low high
        if {$high <= $start || $low >= $end} {
            continue
        }
        if {$low > $start} {
            lappend parts [list $start $low]
        }
        set start [expr {max($start, $high)}]
    }
    if {$end > $start} {
        lappend parts [list $start $end]
    }
    return $parts
}

# Find the free span nearest to an aim, in rows of the cell's height, where no wire crosses it if clean is set, and
# return row y and x
proc nearest_span {width aim_x aim_y clean} {
    global fillers_by_row rows dbu
    set best {}
    set best_distance 1e30
    set aim_x [expr {round($aim_x * $dbu)}]
    set aim_y [expr {round($aim_y * $dbu)}]
    foreach row_y [dict keys $fillers_by_row] {
        set row_distance [expr {abs($row_y - $aim_y)}]
        if {$row_distance >= $best_distance} {
            continue
        }
        lassign [dict get $rows $row_y] row row_x_min row_x_max orient site_width
        set fillers [lsort -integer -index 0 [dict get $fillers_by_row $row_y]]
        set index 0
        set count [llength $fillers]
        while {$index < $count} {
            set run_start [lindex $fillers $index 0]
            set run_end [lindex $fillers $index 1]
            set last $index
            while {$last + 1 < $count && [lindex $fillers [expr {$last + 1}] 0] == $run_end} {
                incr last
                set run_end [lindex $fillers $last 1]
            }
            set index [expr {$last + 1}]
            set parts [expr {$clean ? [clear_parts $row_y $run_start $run_end] : [list [list $run_start $run_end]]}]
            foreach part $parts {
                lassign $part start end
                if {$end - $start < $width} {
                    continue
                }
                set x [expr {min(max($aim_x - $width / 2, $start), $end - $width)}]
                set x [expr {$row_x_min + (($x - $row_x_min) / $site_width) * $site_width}]
                if {$x < $start} {
                    incr x $site_width
                }
                if {$x + $width <= $end} {
                    set distance [expr {$row_distance + abs($x + $width / 2 - $aim_x)}]
                    if {$distance < $best_distance} {
                        set best [list $row_y $x]
                        set best_distance $distance
                    }
                }
            }
        }
    }
    return $best
}

# Put each cell on the free span nearest to its aim, widest cells first, removing only the fillers under it
set removed_fillers {}
proc place_on_spans {cells} {
    global aims fillers_by_row rows removed_fillers
    set order [lsort -decreasing -command {apply {{a b} {
        expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}
    }}} $cells]
    foreach inst $order {
        set width [[$inst getMaster] getWidth]
        lassign [dict get $aims $inst] aim_x aim_y
        set span [nearest_span $width $aim_x $aim_y 1]
        if {$span eq ""} {
            error "eco: no free span without crossing wires for [$inst getName]"
        }
        lassign $span row_y x
        set distance [expr {(abs($row_y - $aim_y * $::dbu) + abs($x - $aim_x * $::dbu)) / $::dbu}]
        if {$distance > $::clean_reach} {
            set span [nearest_span $width $aim_x $aim_y 0]
            incr ::crossed
        }
        lassign $span row_y x
        set kept {}
        foreach filler [dict get $fillers_by_row $row_y] {
            lassign $filler start end filler_inst
            if {$end > $x && $start < $x + $width} {
                lappend removed_fillers [$filler_inst getName]
                odb::dbInst_destroy $filler_inst
            } else {
                lappend kept $filler
            }
        }
        dict set fillers_by_row $row_y $kept
        $inst setOrient [lindex [dict get $rows $row_y] 3]
        $inst setLocation $x $row_y
        $inst setPlacementStatus PLACED
    }
}
set clean_reach 60.0
set crossed 0
place_on_spans $new_insts
puts "eco: [llength $new_insts] cells placed, [llength $removed_fillers] fillers removed under them, $crossed of them where wires cross"

# Join each new register to the clock leaf of the nearest register of the clk chains that has room on it
set chains [open $::env(SCAN_CHAINS)]
set listing [split [string trimright [read $chains]] "\n"]
close $chains
set clk_flops {}
set in_clk 0
foreach line $listing {
    if {[regexp {^chain \d+ \S+ \S+ (\S+) \d+$} $line -> chain_clock]} {
        set in_clk [expr {$chain_clock eq "clk"}]
    } elseif {$in_clk} {
        lappend clk_flops [find_inst [string trim $line]]
    }
}
set leaf_limit 8
foreach inst $new_registers {
    lassign [center $inst] x y
    set best ""
    set best_distance 1e30
    foreach candidate $clk_flops {
        set leaf [[$candidate findITerm CLK] getNet]
        if {[$leaf getITermCount] - 1 >= $leaf_limit} {
            continue
        }
        lassign [center $candidate] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no clock leaf with room near [$inst getName]"
    }
    [$inst findITerm CLK] connect $best
    puts [format "eco: %s clocked by %s, now %d sinks, nearest sink %.1f um away" [$inst getName] [$best getName] \
        [expr {[$best getITermCount] - 1}] $best_distance]
}

# Take the scan enable from the nearest scan flop
foreach inst $new_registers {
    lassign [center $inst] x y
    set best ""
    set best_distance 1e30
    foreach candidate [$block getInsts] {
        if {$candidate in $new_registers || ![regexp $scan_flops [[$candidate getMaster] getName]]} {
            continue
        }
        lassign [center $candidate] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best_distance} {
            set best [[$candidate findITerm SCE] getNet]
            set best_distance $distance
        }
    }
    [$inst findITerm SCE] connect $best
}

# Append the new registers to the end of the chosen chain, nearest first, ahead of the scan output's driver
set chain_header ""
set chain_last ""
foreach line $listing {
    if {[regexp {^chain \d+ \S+ (\S+) \S+ \d+$} $line -> scan_out] && $scan_out eq $::env(SCAN_OUT)} {
        set chain_header $line
    }
}
set in_chain 0
foreach line $listing {
    if {[string match "chain *" $line]} {
        set in_chain [expr {$line eq $chain_header}]
    } elseif {$in_chain} {
        set chain_last [string trim $line]
    }
}
if {$chain_header eq "" || $chain_last eq ""} {
    error "eco: no scan chain ends at $::env(SCAN_OUT)"
}
set last_flop [find_inst $chain_last]
lassign [center $last_flop] last_x last_y
set ranked {}
foreach inst $new_registers {
    lassign [center $inst] x y
    lappend ranked [list $inst [expr {abs($x - $last_x) + abs($y - $last_y)}]]
}
set appended [lmap item [lsort -real -index 1 $ranked] {lindex $item 0}]

# The scan output is reached from the last flop's Q, directly or through buffers; hang that path on the new end
set last_q [[$last_flop findITerm Q] getNet]
set port_net [[$block findBTerm $::env(SCAN_OUT)] getNet]
set port_load ""
set net $port_net
for {set depth 0} {$depth < 8 && $port_load eq ""} {incr depth} {
    if {$net eq $last_q} {
        set port_load [$block findBTerm $::env(SCAN_OUT)]
        break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
        break
    }
    if {[$input getNet] eq $last_q} {
        set port_load $input
    }
    set net [$input getNet]
}
if {$port_load eq ""} {
    error "eco: no path from $chain_last to $::env(SCAN_OUT)"
}
set previous $last_q
foreach inst $appended {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
}
$port_load disconnect
$port_load connect $previous
lappend changed_nets $last_q
puts "eco: [join [lmap inst $appended {$inst getName}] {, }] appended to the chain at $::env(SCAN_OUT)"

# Write the new chain listing
set out_chains [open $out_dir/scan_chains.txt w]
set in_chain 0
foreach line $listing {
    if {[string match "chain *" $line]} {
        if {$line eq $chain_header} {
            lassign $line word index scan_in scan_out port count
            set line "chain $index $scan_in $scan_out $port [expr {$count + [llength $appended]}]"
        }
        puts $out_chains $line
        continue
    }
    puts $out_chains $line
    if {[string trim $line] eq $chain_last} {
        foreach inst $appended {
            puts $out_chains "  [$inst getName]"
        }
    }
}
close $out_chains

# Buffer the new long nets where they break the slew, capacitance or fanout limits or run over 800 um, and mend
# their setup, leaving every existing cell as it is. Placement estimates miss the detours that the long nets take
# once routed, so the wire length bounds them too. Place the buffers like the other new cells.
set eco_wire_length 800
estimate_parasitics -placement
set existing [dict create]
set untouched {}
foreach inst [$block getInsts] {
    dict set existing [$inst getName] [list [$inst getLocation] [$inst getOrient]]
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend untouched $inst
    }
}
set repaired [dict create]
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
            dict set repaired [$net getName] 1
        }
    }
}
foreach net $changed_nets {
    dict set repaired [$net getName] 1
}
foreach net [$block getNets] {
    if {![dict exists $repaired [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend untouched $net
    }
}
set widths [dict create]
foreach inst $new_insts {
    dict set widths $inst [[$inst getMaster] getWidth]
}
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_inv_1 sg13g2_inv_2}
repair_design -max_wire_length $eco_wire_length
repair_timing -setup -setup_margin $setup_margin
unset_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_inv_1 sg13g2_inv_2}
set buffers {}
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        lappend buffers $inst
        lassign [center $inst] x y
        dict set aims $inst [list $x $y]
    }
}

# The repair makes room for its buffers by shifting the cells beside them, fillers too, so put every cell back
set restored 0
dict for {name place} $existing {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: the repair removed $name"
    }
    lassign $place location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        $inst setOrient $orient
        $inst setLocation {*}$location
        incr restored
    }
}
puts "eco: $restored cells that the repair shifted put back in their places"
foreach object $untouched {
    $object setDoNotTouch 0
}
set resized {}
foreach inst $new_insts {
    if {[[$inst getMaster] getWidth] != [dict get $widths $inst]} {
        lappend resized $inst
    }
}
place_on_spans [concat $resized $buffers]
lappend new_insts {*}$buffers
puts "eco: [llength $buffers] buffers added on the new nets, [llength $resized] new cells resized and placed again"

# Fill what is left of the spans again
set before [llength [$block getInsts]]
filler_placement -prefix rx_clip_fill_ $fill_cells
set added_fillers {}
foreach inst [$block getInsts] {
    if {[string match rx_clip_fill_* [$inst getName]]} {
        lappend added_fillers [$inst getName]
    }
}
puts "eco: [llength $added_fillers] fillers put back beside the new cells"

# Route again only the nets whose pins changed, and the new ones
set touched [dict create]
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net $changed_nets {
    dict set touched [$net getName] $net
}

# Route again too the nets whose wires on the lowest layers cross a new cell, since they block its pins. They were
# laid over fillers.
set covered [dict create]
foreach inst $new_insts {
    set box [$inst getBBox]
    dict lappend covered [expr {[$box yMin] / $row_height}] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set crossing 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    $walker begin [$net getWire]
    set hit 0
    while {!$hit && [$walker next $shape]} {
        if {[$shape isVia]} {
            set layer [[[$shape getTechVia] getBottomLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni $pin_layers} {
            continue
        }
        set box [$shape getBox]
        for {set row [expr {[$box yMin] / $row_height}]} {$row <= [$box yMax] / $row_height} {incr row} {
            if {![dict exists $covered $row]} {
                continue
            }
            foreach cell [dict get $covered $row] {
                lassign $cell x_min x_max y_min y_max
                if {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max} {
                    set hit 1
                }
            }
        }
    }
    if {$hit} {
        dict set touched [$net getName] $net
        incr crossing
    }
}
puts "eco: $crossing nets cross the new cells on [join $pin_layers {, }] and are routed again"
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route_on_tracks -end_incremental
global_connect
check_placement -verbose

# The repair's trials leave some nets that it looked at without wires, so route those again too
set unwired 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && ![dict exists $touched [$net getName]]
            && [$net getITermCount] + [$net getBTermCount] > 1} {
        dict set touched [$net getName] $net
        incr unwired
    }
}
puts "eco: $unwired more nets lost their wires in the edit and are routed again"

# Record what changed for the route and the sign-off
set record [open $out_dir/eco_changes.txt w]
foreach inst $new_insts {
    lassign [center $inst] x y
    puts $record [format "cell %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] $x $y]
}
foreach name $removed_fillers {
    puts $record "filler_removed $name"
}
foreach name $added_fillers {
    puts $record "filler_added $name"
}
foreach name [lsort [dict keys $touched]] {
    puts $record "net $name"
}
close $record
puts "eco: [dict size $touched] nets to route again"

write_db $out_dir/7_1_edit.odb

# Time it on global routes
estimate_parasitics -global_routing
report_stage 7_1_edit
report_corners 7_1_edit
