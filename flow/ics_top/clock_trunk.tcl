# Clock trunk and H-tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set clock_net [[$block findBTerm $clock_port] getNet]
set clock_pin [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]

# Convert database units to microns
proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# Put a clock cell on the legal site nearest to a point, centred on it, and hold it there
set buffer_master [[ord::get_db] findMaster $clock_buffer]
proc place_clock_buffer {inst x y {mirror ""}} {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best ""
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set left [expr {$x - $width / 2.0}]
        set left [expr {max([$box xMin], min([$box xMax] - $width, $left))}]
        set left [expr {[$box xMin] + $site * int(round(($left - [$box xMin]) / double($site)))}]
        if {$left + $width > [$box xMax]} {
            set left [expr {$left - $site}]
        }
        set cost [expr {abs($left + $width / 2.0 - $x) + abs([$box yMin] + $height / 2.0 - $y)}]
        if {$best eq "" || $cost < $best} {
            set best $cost
            set place [list $left [$box yMin] [$row getOrient]]
        }
    }
    lassign $place left bottom orient
    if {$mirror ne ""} {
        set orient [dict get {R0 MY MX R180} $orient]
    }
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
}

# Find the middle of a pin and of a cell
proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc cell_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Insert a clock buffer and return its database instance
proc clock_buffer {args} {
    return [$::block findInst [get_full_name [insert_buffer -buffer_cell $::clock_buffer {*}$args]]]
}

# Sort the sinks of the clock port into partitions, SRAMs, clock gates and flip-flops
set partition_pins {}
set sram_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $partition_master} {
        lappend partition_pins $iterm
    } elseif {[regexp $macro_masters [$master getName]]} {
        lappend sram_pins $iterm
    } elseif {[get_property [lindex [get_lib_cells -quiet */[$master getName]] 0] is_clock_gate]} {
        lappend gate_pins $iterm
    } else {
        lappend register_pins $iterm
    }
}
if {[llength $partition_pins] != 4} {
    error "[llength $partition_pins] partition clock pins on $clock_port, four expected"
}
puts "clock: $clock_port drives [llength $partition_pins] partitions, [llength $sram_pins] SRAM clock pins,\
    [llength $gate_pins] clock gates and [llength $register_pins] flip-flops"

# Run the trunk along the middle of the rows under the south partitions' halos
set lowest [$die yMax]
foreach iterm $partition_pins {
    set lowest [expr {min($lowest, [[[$iterm getInst] getBBox] yMin])}]
}
set trunk_y [expr {([$core yMin] + $lowest - [lindex $macro_halo 1] * $dbu) / 2.0}]
set center_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set corners [list [list [$clock_pin xCenter] $trunk_y] [list $center_x $trunk_y] [list $center_x $center_y]]

# Space the trunk buffers evenly along the trunk, from the clock pin to the die centre
set trunk_length 0.0
foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set trunk_length [expr {$trunk_length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}
set segments [expr {int(ceil($trunk_length / ($trunk_step * $dbu)))}]
set points {}
for {set index 0} {$index <= $segments} {incr index} {
    set distance [expr {$trunk_length * $index / $segments}]
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
        set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        if {$distance <= $length + 1} {
            set share [expr {$length > 0 ? $distance / $length : 0.0}]
            lappend points [list [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
                [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
            break
        }
        set distance [expr {$distance - $length}]
    }
}

# Chain the trunk buffers from the port, each taking every sink of the one before. The first buffer's input
# stands over the clock pin, so that the pin is reached by a straight wire, and the last buffer's output, where
# the H starts, on the die centre.
set trunk_buffers {}
set net [sta::sta_to_db_net [get_nets -of_objects [get_ports $clock_port]]]
foreach point $points {
    set buffer [clock_buffer -net [$net getName] -buffer_name clock_trunk -net_name clock_trunk_net]
    place_clock_buffer $buffer {*}$point
    if {$point eq [lindex $points 0]} {
        set shift [expr {[lindex [pin_point [$buffer findITerm A]] 0] - [lindex [cell_center $buffer] 0]}]
        place_clock_buffer $buffer [expr {[$clock_pin xCenter] - $shift}] [lindex $point 1]
    } elseif {$point eq [lindex $points end]} {
        set shift [expr {[lindex [pin_point [$buffer findITerm X]] 0] - [lindex [cell_center $buffer] 0]}]
        place_clock_buffer $buffer [expr {[lindex $point 0] - $shift}] [lindex $point 1]
    }
    lappend trunk_buffers $buffer
    set net [[$buffer findITerm X] getNet]
}
set center_net $net

# Name the trunk's nets from the buffers, because a new buffer takes a new net on its driver's side
set trunk_nets [lmap buffer $trunk_buffers {[[$buffer findITerm A] getNet] getName}]
puts [format "clock: trunk of %.0f um with %d buffers of %s, at most %.0f um apart" \
    [microns $trunk_length] [llength $trunk_buffers] $clock_buffer [microns [expr {$trunk_length / $segments}]]]

# Give each side of the H a junction buffer on the centre row at the middle column's edge, and each partition
# a buffer beside its pin. The east side mirrors the west about the centre buffer's output, and the north
# buffers mirror the south ones about their junction, so that the four arms are equally long.
set center_x [lindex [pin_point [[lindex $trunk_buffers end] findITerm X]] 0]
set center_y [lindex [cell_center [lindex $trunk_buffers end]] 1]
set arm_nets {}
set arm_buffers {}
foreach side {west east} {
    set pins {}
    foreach iterm $partition_pins {
        set box [[$iterm getInst] getBBox]
        if {($side eq "west") == ([$box xMax] < $center_x)} {
            lappend pins $iterm
        }
    }
    set pins [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $pins]
    set names [lmap iterm $pins {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    set junction [clock_buffer -load_pins [get_pins $names] -buffer_name clock_h_$side -net_name clock_h_${side}_net]
    if {$side eq "west"} {
        set pin_box [[lindex $pins 0] getBBox]
        set junction_x [expr {[$pin_box xMax] + ([lindex $macro_halo 0] + $arm_inset) * $dbu + [$buffer_master getWidth] / 2.0}]
        place_clock_buffer $junction $junction_x $center_y
        lassign [cell_center $junction] junction_x junction_y
    } else {
        place_clock_buffer $junction [expr {2 * $center_x - $junction_x}] $junction_y mirror
    }
    lappend arm_buffers $junction
    lappend arm_nets [[$junction findITerm X] getNet]
    set south_y ""
    foreach iterm $pins {
        set name [[$iterm getInst] getName]
        set buffer [clock_buffer -load_pins [get_pins $name/[[$iterm getMTerm] getName]] -buffer_name clock_pin_$name \
            -net_name clock_pin_${name}_net]
        set target_y [expr {$south_y eq "" ? [[$iterm getBBox] yCenter] : 2 * $junction_y - $south_y}]
        place_clock_buffer $buffer [lindex [cell_center $junction] 0] $target_y [expr {$side eq "east" ? "mirror" : ""}]
        set south_y [lindex [cell_center $buffer] 1]
        lappend arm_buffers $buffer
        lappend arm_nets [[$buffer findITerm X] getNet]
    }
}

# Tap the top's SRAMs, clock gates and flip-flops off the centre, each through a root buffer of its own, so that
# each group's latency can be set apart from the others'. The roots stand a few rows apart and east of the centre
# buffer, whose output the trunk's wide wire then reaches without narrowing.
set tap_nets {}
set row_height [$buffer_master getHeight]
set tap_offset [expr {$clock_root_offset * $dbu}]
foreach {tap pins rows} [list sram $sram_pins -3 gate $gate_pins 0 register $register_pins 3] {
    set names [lmap iterm $pins {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    set root [$block findInst [get_full_name [insert_buffer -buffer_cell $root_buffer -load_pins [get_pins $names] \
        -buffer_name clock_root_$tap -net_name clock_tap_$tap]]]
    place_clock_buffer $root [expr {$center_x + $tap_offset}] [expr {$center_y + $rows * $row_height}]
    set tap_root($tap) $root
    lappend tap_nets [[[$root findITerm X] getNet] getName]
}

# Move the cells that the clock buffers now overlap
detailed_placement

# Route the trunk and the H at double width and spacing, and keep repair away from them
create_ndr -name $trunk_rule -width *2 -spacing *2
foreach name [concat $trunk_nets [$center_net getName] [lmap net $arm_nets {$net getName}]] {
    assign_ndr -ndr $trunk_rule -net $name
    set_dont_touch [get_nets $name]
}
set_dont_touch [get_cells [lmap buffer [concat $trunk_buffers $arm_buffers] {$buffer getName}]]

# Name the nets behind the clock gates, which get trees of their own
set gated_nets {}
foreach iterm $gate_pins {
    foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend gated_nets [[$output getNet] getName]
        }
    }
}

# Check that the four arms of the H are equally long, from the centre buffer through the junction and pin buffers
proc driver_of {iterm} {
    foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
            return $candidate
        }
    }
    error "net [[$iterm getNet] getName] has no driver"
}
set arms {}
foreach iterm $partition_pins {
    set pin_buffer [driver_of $iterm]
    set junction [driver_of [[$pin_buffer getInst] findITerm A]]
    set center [driver_of [[$junction getInst] findITerm A]]
    set length 0.0
    foreach from [list $center $junction $pin_buffer] to [list $junction $pin_buffer $iterm] {
        lassign [pin_point $from] from_x from_y
        lassign [pin_point $to] to_x to_y
        set length [expr {$length + abs($to_x - $from_x) + abs($to_y - $from_y)}]
    }
    lappend arms [microns $length]
    puts [format "clock: arm to %s/%s %.1f um" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [microns $length]]
}
set spread [expr {[tcl::mathfunc::max {*}$arms] - [tcl::mathfunc::min {*}$arms]}]
if {$spread > $arm_tolerance} {
    error [format "the H arms differ by %.1f um, more than %.1f um" $spread $arm_tolerance]
}
puts [format "clock: H arms within %.1f um of each other, taps %s" $spread [join $tap_nets ", "]]
