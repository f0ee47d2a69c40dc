# Clock insertion and skew check

set design $::env(DESIGN)
set partition $::env(PARTITION)
set clock_port $::env(CLOCK_PORT)
set insertion_limit $::env(INSERTION_LIMIT)
set skew_limit $::env(SKEW_LIMIT)
set report $::env(REPORT)

# Check the inputs
foreach name {TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF SDC LIBS} {
    foreach path $::env($name) {
        if {![file isfile $path]} {
            error "clock: missing input $path ($name)"
        }
    }
}

# Link both levels, with propagated clocks and each level's parasitics
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $design
set ::clock_tree_built 1
with_output_to_variable messages {read_sdc $::env(SDC)}
puts -nonewline $messages
if {[regexp -line {^.*(not found|Error).*$} $messages line]} {
    error "clock: $::env(SDC) does not read cleanly: $line"
}
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
set copies [lmap cell [get_cells -filter "ref_name == $partition" *] {get_full_name $cell}]
if {[llength $copies] == 0} {
    error "clock: no copy of $partition in $design"
}
foreach copy $copies {
    read_spef -path $copy $::env(PARTITION_SPEF)
}
sta::worst_slack_cmd max

# List the drivers of nets without parasitics, on which a clock arrival would count no wire
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
foreach line [split $text "\n"] {
    if {[regexp {^ (\S+)$} $line -> name]} {
        dict set unannotated $name 1
    }
}

# Name the level that holds a pin, the top or a partition copy
proc level_of {pin} {
    set name [get_full_name $pin]
    foreach copy $::copies {
        if {[string first "$copy/" $name] == 0} {
            return $copy
        }
    }
    return $::design
}

# Walk the clock network from the port, counting buffers since each level's entry
set port_pin [sta::get_port_pin [get_ports $clock_port]]
set queue [list [list [lindex [$port_pin vertices] 0] $design 0]]
set sinks {}
set untreed 0
set first_untreed ""
set visited [dict create]
set bare {}
for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] vertex level stages
    set pin [$vertex pin]
    if {[dict exists $visited $pin]} {
        continue
    }
    dict set visited $pin 1
    set edges [$vertex out_edge_iterator]
    set through {}
    set active ""
    while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        if {$role eq "wire"} {
            if {[dict exists $unannotated [get_full_name $pin]] && [get_full_name $pin] ni $bare} {
                lappend bare [get_full_name $pin]
            }
            set load [$edge to_pin]
            set load_level [level_of $load]
            set load_stages [expr {$load_level eq $level ? $stages : 0}]
            lappend queue [list [lindex [$load vertices] 0] $load_level $load_stages]
        } elseif {$role eq "combinational"} {
            lappend through $edge
        } elseif {$role in {"Reg Clk to Q" setup hold}} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish

    # Pass through buffers, inverters and clock gates, and stop at any other clock pin
    if {[llength $through] > 0} {
        set cell [[$pin instance] liberty_cell]
        set buffered [expr {[$cell is_buffer] || [$cell is_inverter]}]
        foreach edge $through {
            lappend queue [list [lindex [[$edge to_pin] vertices] 0] $level [expr {$stages + $buffered}]]
        }
    } elseif {$active ne ""} {
        lappend sinks [list $pin $level $active]
        if {$stages == 0} {
            incr untreed
            if {$first_untreed eq ""} {
                set first_untreed [get_full_name $pin]
            }
        }
    }
}
if {[llength $sinks] == 0} {
    error "clock: no clock pin is reached from port $clock_port"
}
if {[llength $bare] > 0} {
    error "clock: [llength $bare] clock nets have no parasitics, such as [lrange $bare 0 2]"
}
if {$untreed > 0} {
    puts "clock: FAIL, no clock tree: $untreed of [llength $sinks] clock pins, such as $first_untreed, are reached from their level's clock input through no buffer"
    exit 1
}

# Collect the latest and earliest arrival of the active edge at every sink
set rows {}
foreach sink $sinks {
    lassign $sink pin level active
    set transition [expr {$active eq "fall" ? "fall" : "rise"}]
    set late [get_property $pin arrival_max_$transition]
    set early [get_property $pin arrival_min_$transition]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "clock: no arrival at [get_full_name $pin]"
    }
    set kind [expr {[get_property [[$pin instance] liberty_cell] is_sequential] ? "register" : "macro"}]
    lappend rows [list [get_full_name $pin] $level $kind $late $early]
}

# Sum up each level and the whole design
proc spread {rows label} {
    set late [lsort -real -index 3 $rows]
    set early [lsort -real -index 4 $rows]
    set latest [lindex $late end]
    set late_skew [expr {[lindex $latest 3] - [lindex $late 0 3]}]
    set early_skew [expr {[lindex $early end 4] - [lindex $early 0 4]}]
    set macros [llength [lsearch -all -index 2 $rows macro]]
    return [list $label [llength $rows] $macros [lindex $early 0 4] [lindex $latest 3] [expr {max($late_skew, $early_skew)}] \
        [lindex $latest 0] [lindex $early 0 0]]
}
set summaries {}
foreach level [concat $design [lsort $copies]] {
    set members [lsearch -all -inline -index 1 $rows $level]
    if {[llength $members] == 0} {
        error "clock: no sink of $clock_port in $level"
    }
    lappend summaries [spread $members $level]
}
set all [spread $rows "both levels"]
lappend summaries $all
lassign $all - count macros earliest insertion skew latest_pin earliest_pin

set file [open $report w]
puts $file "clock $clock_port at the slow corner, arrivals in ns\n"
puts $file [format "%-12s %7s %7s %9s %9s %7s" level sinks macros earliest latest skew]
foreach summary $summaries {
    puts $file [format "%-12s %7d %7d %9.3f %9.3f %7.3f" {*}[lrange $summary 0 5]]
}
puts $file "\nlatest  $latest_pin\nearliest  $earliest_pin\n"
puts $file [format "%-80s %-12s %-8s %8s %8s" pin level kind late early]
foreach row [lsort -real -decreasing -index 3 $rows] {
    puts $file [format "%-80s %-12s %-8s %8.3f %8.3f" {*}$row]
}
close $file

puts [format "clock: %d sinks, %d of them macro pins; insertion %.3f ns (limit %.1f) at %s" $count $macros $insertion $insertion_limit $latest_pin]
puts [format "clock: skew %.3f ns (limit %.1f), earliest %.3f ns at %s" $skew $skew_limit $earliest $earliest_pin]
if {$insertion > $insertion_limit || $skew > $skew_limit} {
    puts "clock: FAIL, see $report"
    exit 1
}
puts "clock: PASS, see $report"
