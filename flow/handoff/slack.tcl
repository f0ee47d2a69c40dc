# Worst slack of a level under one SDC

foreach lib $::env(LIBS) {
    read_liberty $lib
}
# Stop on any warning or error while the netlist, its parasitics and the SDC are read, such as a cell without
# Liberty that would be linked as a black box. The redirection catches errors itself, so keep them aside.
proc read_quietly {name body} {
    set ::read_error ""
    with_output_to_variable messages [list read_caught $body]
    puts -nonewline $messages
    set faults [regexp -all -line -inline {^(Warning|Error).*$} $messages]
    if {$::read_error ne ""} {
        lappend faults $::read_error
    }
    if {[llength $faults] > 0} {
        error "[llength $faults] warnings or errors while reading $name: [lindex $faults 0]"
    }
    puts "slack: read $name with no warning"
}

proc read_caught {body} {
    if {[catch {uplevel #0 $body} message]} {
        set ::read_error $message
    }
}

read_quietly $::env(NETLIST) {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
}
read_quietly $::env(SPEF) {
    read_spef $::env(SPEF)
}

# The project's SDC counts its budgets from the built tree only where the session says it is built
if {$::env(TREE_BUILT)} {
    set ::clock_tree_built 1
}
read_quietly $::env(SDC) {
    read_sdc $::env(SDC)
}

# Report the worst slack of the paths that the arguments select
proc report_worst {name side args} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set endpoint [get_full_name [get_property $path_end endpoint]]
        }
    }
    if {$worst eq ""} {
        error "no path for $name"
    }
    puts [format "slack: %-14s %9.4f ns  %s" $name $worst $endpoint]
}

report_worst setup max
report_worst hold min
report_worst input_setup max -from [all_inputs -no_clocks]
report_worst input_hold min -from [all_inputs -no_clocks]
report_worst output_setup max -to [all_outputs]
report_worst output_hold min -to [all_outputs]
