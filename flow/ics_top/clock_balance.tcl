# Clock balance between the levels

set block [ord::get_db_block]

# Read the partition's own clock latency from its slow view, at the sharpest clock edge that the table gives
set view_latency 0.0
foreach lib $::env(LIBS) {
    if {[string match "${partition_master}_*" [file tail $lib]]} {
        set file [open $lib]
        set text [read $file]
        close $file
        foreach {match value} [regexp -all -inline \
                {timing_type\s*:\s*max_clock_tree_path\s*;[^\}]*?cell_rise[^\{]*\{[^\}]*?values\s*\(\s*"([-0-9.eE+]+)} $text] {
            set view_latency [expr {max($view_latency, $value)}]
        }
    }
}
puts [format "balance: %s views give %.3f ns of clock latency inside the partition" $partition_master $view_latency]

# Follow a clock net through buffers and inverters down to its sinks
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
        if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[clock_sinks [$output getNet]]
                }
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Name a pin for the timer
proc pin_name {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Take the mean rising arrival over a group of clock pins
proc mean_latency {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [get_property [pin_name $iterm] arrival_max_rise]}]
    }
    return [expr {$total / [llength $iterms]}]
}

# Find the tap roots and the H junctions by the names that the trunk gave them
foreach inst [$block getInsts] {
    if {[regexp {^clock_root_([a-z]+)} [$inst getName] match tap]} {
        set tap_root($tap) $inst
    } elseif {[string match clock_h_* [$inst getName]]} {
        lappend junctions [$inst findITerm A]
    }
}

# Group the sinks by where their latency can be set: the partitions behind the H, the SRAMs and the
# flip-flops behind their roots, and the flip-flops of each clock gate behind that gate's clock pin
set partition_pins {}
foreach junction $junctions {
    lappend partition_pins {*}[clock_sinks [[[$junction getInst] findITerm X] getNet]]
}
set groups [list partitions $partition_pins $junctions $view_latency]
lappend groups srams [clock_sinks [[$tap_root(sram) findITerm X] getNet]] [list [$tap_root(sram) findITerm A]] $sram_clock_early
lappend groups registers [clock_sinks [[$tap_root(register) findITerm X] getNet]] [list [$tap_root(register) findITerm A]] 0.0
foreach gate [clock_sinks [[$tap_root(gate) findITerm X] getNet]] {
    set gated {}
    foreach output [[$gate getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set gated [clock_sinks [$output getNet]]
        }
    }
    lappend groups [[$gate getInst] getName] $gated [list $gate] 0.0
}

# Aim every group at the latest, the SRAMs early by their allowance
estimate_parasitics -placement
set target 0.0
foreach {name sinks feeds offset} $groups {
    set target [expr {max($target, [mean_latency $sinks] + $offset)}]
}
puts [format "balance: every group aimed at %.3f ns" $target]

# Pad each early group at its feed, and take back a pad that overshoots by more than it gains.
# The H gets strong buffers a few rows above the centre, so that its arms stay alike. Held feeds are freed for the pads
# and held again afterwards.
proc remove_pad {pad} {
    set name [$pad getName]
    if {$name eq "" || [get_cells -quiet $name] eq ""} {
        error "no pad to remove"
    }
    remove_buffers [get_cells $name]
}

set pads {}
foreach {name sinks feeds offset} $groups {
    set before [mean_latency $sinks]
    set latency $before
    set pad_cell [expr {$name eq "partitions" ? $clock_buffer : $clock_pad_cell}]
    set count 0
    set held [lmap iterm $feeds {[$iterm getInst] getName}]
    set held_nets [lmap iterm $feeds {[$iterm getNet] getName}]
    set held [lmap inst_name $held {expr {[[$block findInst $inst_name] isDoNotTouch] ? $inst_name : [continue]}}]
    set held_nets [lmap net_name $held_nets {expr {[[$block findNet $net_name] isDoNotTouch] ? $net_name : [continue]}}]
    foreach objects [list [get_cells $held] [get_nets $held_nets]] {
        if {[llength $objects] > 0} {
            unset_dont_touch $objects
        }
    }
    if {$name eq "partitions"} {
        set center [driver_of [lindex $feeds 0]]
        lassign [pin_point $center] x y
        set y [expr {$y + $pad_rows * [[[$center getInst] getMaster] getHeight]}]
    } else {
        lassign [pin_point [lindex $feeds 0]] x y
    }
    while {$target - $offset - $latency > $balance_tolerance} {
        set names [lmap iterm $feeds {pin_name $iterm}]
        set pad [$block findInst [get_full_name [insert_buffer -buffer_cell $pad_cell -load_pins $names \
            -buffer_name clock_pad -net_name clock_pad_net]]]
        # Stand each pad two rows above the one before, so that no two pads share a rail
        place_clock_buffer $pad $x [expr {$y + 2 * $count * [[$pad getMaster] getHeight]}]
        $pad setPlacementStatus PLACED
        estimate_parasitics -placement
        set padded [mean_latency $sinks]
        if {abs($target - $offset - $padded) >= $target - $offset - $latency} {
            remove_pad $pad
            estimate_parasitics -placement
            break
        }
        set latency $padded
        lappend pads $pad
        incr count
        set net [[$pad findITerm X] getNet]
        if {$name eq "partitions"} {
            assign_ndr -ndr $trunk_rule -net [$net getName]
            lappend held_nets [$net getName]
        } else {
            # Route the pads behind the trunk at default width, since a new net takes the rule of the net it splits
            $net setNonDefaultRule NULL
        }
    }
    foreach objects [list [get_cells $held] [get_nets $held_nets]] {
        if {[llength $objects] > 0} {
            set_dont_touch $objects
        }
    }
    puts [format "balance: %-32s %5d sinks from %.3f to %.3f ns with %d pads" $name [llength $sinks] $before $latency $count]
}

# Legalize the pads, which may stand on each other, and keep repair away from them
if {[llength $pads] > 0} {
    detailed_placement
    set_dont_touch [get_cells [lmap pad $pads {$pad getName}]]
}
