# Worst endpoints, flat

set design $::env(DESIGN)
set partition $::env(PARTITION)
set corner $::env(CORNER)
set propagated [expr {$::env(STAGE) ne "place"}]
set report $::env(REPORT)

# Check the inputs
foreach name {TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF SDC LIBS} {
    foreach path $::env($name) {
        if {![file isfile $path]} {
            error "endpoints: missing input $path ($name)"
        }
    }
}

# Link the top with every copy of the partition
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $design

set copies [lsort [lmap cell [get_cells -filter "ref_name == $partition" *] {get_full_name $cell}]]
if {$copies ne {u_path_00 u_path_01 u_path_10 u_path_11}} {
    error "endpoints: copies of $partition are {$copies}, not the four planned"
}

# Read the constraints, with the mean arrival taken from the tree once it is built
set ::clock_tree_built $propagated
with_output_to_variable messages {read_sdc $::env(SDC)}
puts -nonewline $messages
if {[regexp -line {^.*(not found|Error).*$} $messages line]} {
    error "endpoints: $::env(SDC) does not read cleanly: $line"
}
if {$propagated} {
    set_propagated_clock [all_clocks]
}

# Read each level's parasitics, the partition's once for every copy
read_spef $::env(TOP_SPEF)
foreach copy $copies {
    read_spef -path $copy $::env(PARTITION_SPEF)
}

# Stop on a loaded net that switches but has no parasitics
sta::worst_slack_cmd max
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $text "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set port [get_ports -quiet $name]
    set pin [expr {$port ne "" ? [sta::get_port_pin $port] : [get_pins $name]}]
    if {[sta::pin_sim_logic_value $pin] ne "X" || (!$propagated && [sta::is_clock $pin])} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $outputs] > 0} {
        lappend missing $name
    }
}
if {[llength $missing] > 0} {
    error "endpoints: [llength $missing] loaded nets have no parasitics, such as [lrange $missing 0 4]"
}
puts "endpoints: $design and [llength $copies] copies of $partition linked at the $corner corner, every loaded net annotated"

# List the worst endpoints of each check over every path group
set count $::env(COUNT)
set file [open $report w]
puts $file "corner  $corner"
foreach side {max min} check {setup hold} {
    set paths [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] < $count} {
        error "endpoints: [llength $paths] $check paths found, $count asked for"
    }
    foreach path [lrange $paths 0 [expr {$count - 1}]] {
        puts $file [format "%-6s %8.3f  %s" $check [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
}
close $file
puts "endpoints: the worst $count setup and hold endpoints at the $corner corner in $report"
