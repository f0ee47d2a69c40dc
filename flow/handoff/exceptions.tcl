# Endpoints under each timing exception

source [file join [file dirname [file normalize [info script]]] sdc_reader.tcl]

set design $::env(DESIGN)
set mode $::env(MODE)
set reset_ports $::env(RESET_PORTS)
set reset_pins $::env(RESET_PINS)
set test_ports $::env(TEST_PORTS)

read_db $::env(ODB)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1

namespace eval exceptions {
    variable deferred {}
    variable cases {}
    variable rows {}
    variable faults 0
}

# Hold back path exceptions and case analysis, so that each can be counted alone
proc exceptions::collect {kind file line text} {
    variable deferred
    variable cases
    if {$kind ne "statement"} {
        return
    }
    set command [lindex [regexp -inline {^\s*(\S+)} $text] 1]
    set where "[file tail $file]:$line"
    set text [string trim [regsub -all {\s*\\\n\s*} $text " "]]
    switch -- $command {
        set_false_path - set_max_delay - set_min_delay - set_multicycle_path {
            lappend deferred [list $where $command $text [sdc_reader::words $text]]
        }
        set_case_analysis {
            lappend cases [list $where $command $text [sdc_reader::words $text]]
        }
        set_clock_groups - set_disable_timing - set_data_check - set_clock_sense {
            error "$where: $command is not counted by this script"
        }
        default {
            uplevel #0 $text
        }
    }
}

sdc_reader::walk $::env(SDC) exceptions::collect
puts "exceptions: $mode mode of $design, [llength $exceptions::deferred] path exceptions and\
    [llength $exceptions::cases] case settings read"

# Endpoints with a path on the given sides, as a dict of name to path end
proc exceptions::endpoints {sides args} {
    set found {}
    foreach path_end [find_timing_paths -path_delay $sides {*}$args -group_path_count 100000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set name [get_full_name [get_property $path_end endpoint]]
        if {![dict exists $found $name]} {
            dict set found $name $path_end
        }
    }
    return $found
}

proc exceptions::minus {left right} {
    set kept {}
    foreach name [dict keys $left] {
        if {![dict exists $right $name]} {
            lappend kept $name
        }
    }
    return $kept
}

# Sort an endpoint into a port, a register's data or asynchronous pin, an SRAM pin or a hardened block's pin
set async_pins {}
foreach pin [all_registers -async_pins] {
    dict set async_pins [get_full_name $pin] 1
}
proc exceptions::kind {name} {
    if {[llength [get_ports -quiet $name]] == 1} {
        return port
    }
    if {[dict exists $::async_pins $name]} {
        return reset
    }
    set cell [get_cells -of_objects [get_pins $name]]
    if {[get_property $cell is_memory]} {
        return memory
    }
    if {[get_property $cell is_macro]} {
        return block
    }
    return data
}

proc exceptions::kinds {names} {
    set counts [dict create port 0 data 0 reset 0 memory 0 block 0]
    foreach name $names {
        dict incr counts [kind $name]
    }
    return $counts
}

proc exceptions::matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Take the path options of an exception, and the sides that it covers
proc exceptions::scope {command words} {
    set options {}
    set setup 0
    set hold 0
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
            -from - -to - -through - -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through {
                lappend options $word [lindex $words [incr index]]
            }
            -setup {
                set setup 1
            }
            -hold {
                set hold 1
            }
        }
    }
    set sides min_max
    if {$command eq "set_max_delay" || ($setup && !$hold)} {
        set sides max
    } elseif {$command eq "set_min_delay" || ($hold && !$setup)} {
        set sides min
    }
    return [list $options $sides]
}

# Find whether the mode holds scan_en at 1, in which every scan flop takes its scan input
proc exceptions::shifting {} {
    foreach case $exceptions::cases {
        set words [lindex $case 3]
        if {[lindex $words 0] eq "1" && [get_full_name [lindex $words end]] eq "scan_en"} {
            return 1
        }
    }
    return 0
}

# Find whether the endpoint of a path is the data input of a scan flop
proc exceptions::scan_data {path_end} {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin lib_pin_name] ne "D"} {
        return 0
    }
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $other lib_pin_name] eq "SCE"} {
            return 1
        }
    }
    return 0
}

# Judge an excepted path: a crossing between clocks, a reset from a reset input, a test port, a path from a reset
# input into a scan flop's data input while scan_en holds it to its scan input, or else functional
proc exceptions::judge {name path_end} {
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [get_property $path_end endpoint_clock]
    if {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock]} {
        return crossing
    }
    set start [get_full_name [get_property $path_end startpoint]]
    set kind [kind $name]
    if {[matches $start $::reset_ports] && ($kind eq "reset" || [matches $name $::reset_pins])} {
        return reset
    }
    if {$kind eq "port" && [matches $name $::test_ports]} {
        return test
    }
    if {[matches $start $::reset_ports] && [shifting] && [scan_data $path_end]} {
        return shifted
    }
    return functional
}

proc exceptions::row {type where text names {verdicts {}}} {
    variable rows
    set kinds {}
    dict for {kind count} [kinds $names] {
        if {$count > 0} {
            lappend kinds $kind=$count
        }
    }
    set kinds [join $kinds ,]
    set verdicts [join [lmap {verdict count} $verdicts {string cat $verdict = $count}] ,]
    lappend rows [join [list $type $where [llength $names] $kinds $verdicts $text] "\t"]
    puts "exceptions: $type $where: [llength $names] endpoints ($kinds) $verdicts"
}

# Count with no constants and no exceptions
set free [exceptions::endpoints min_max]
exceptions::row free - - [dict keys $free]

# Take away each constant alone, then all of them
foreach case $exceptions::cases {
    lassign $case where command text words
    uplevel #0 $text
    exceptions::row case $where $text [exceptions::minus $free [exceptions::endpoints min_max]]
    unset_case_analysis [lindex $words end]
}
foreach case $exceptions::cases {
    uplevel #0 [lindex $case 2]
}
set constant [exceptions::endpoints min_max]
exceptions::row cases - - [exceptions::minus $free $constant]

# Count what each reset input reaches in this mode
foreach port $reset_ports {
    set reached [exceptions::endpoints min_max -unconstrained -from [get_ports $port]]
    exceptions::row reset_input $port "paths from $port" [dict keys $reached]
}

# Count the paths that each exception matches, and judge them. Take unconstrained paths too, because a bound
# such as the one on an asynchronous reset input is what times them.
set excepted {}
foreach exception $exceptions::deferred {
    lassign $exception where command text words
    lassign [exceptions::scope $command $words] options sides
    set matched [exceptions::endpoints $sides -unconstrained {*}$options]
    set verdicts {}
    dict for {name path_end} $matched {
        set verdict [exceptions::judge $name $path_end]
        dict incr verdicts $verdict
        dict set excepted $name 1
        if {$verdict eq "functional"} {
            incr exceptions::faults
            if {$exceptions::faults <= 20} {
                puts "exceptions: FAIL $where excepts $name, which is no crossing, reset or test port"
            }
        }
    }
    exceptions::row exception $where $text [dict keys $matched] $verdicts
}

# Count the mode as it stands
foreach exception $exceptions::deferred {
    uplevel #0 [lindex $exception 2]
}
set timed [exceptions::endpoints min_max]
exceptions::row untimed - - [exceptions::minus $constant $timed]
exceptions::row timed - - [dict keys $timed]
exceptions::row excepted - - [dict keys $excepted]

set handle [open $::env(REPORT) w]
puts $handle [join $exceptions::rows "\n"]
close $handle

if {$exceptions::faults > 0} {
    error "$exceptions::faults excepted endpoints are neither crossings, resets, test ports nor shifting scan inputs"
}
puts "exceptions: PASS, $mode mode of $design, [dict size $excepted] excepted endpoints of [dict size $timed] timed,\
    each a crossing, a reset, a test port or a shifting scan input"
