# Synthesis of one level

foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: expected key=value, got '$word'"
    }
    set arg($key) $value
}
foreach key {design out files sdc} {
    if {![info exists arg($key)]} { error "synth.tcl: $key= is missing" }
}
set design $arg(design)
set out $arg(out)
set threads [expr {[info exists arg(threads)] ? $arg(threads) : 4}]
set include [expr {[info exists arg(include)] ? $arg(include) : "rtl"}]
set pdk [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set kit $pdk/ihp-sg13g2/libs.ref
file mkdir $out
puts "synth: $design into $out with $threads threads"
set_thread_count $threads

# Read the source list
set channel [open $arg(files)]
set sources [lsearch -all -inline -not [split [string trim [read $channel]] "\n"] ""]
close $channel
if {![llength $sources]} { error "synth.tcl: $arg(files) names no source" }
puts "synth: [llength $sources] source files"

# Find the SRAM macros and their wrappers in the sources
set macros {}
set wrappers {}
foreach source $sources {
    set channel [open $source]
    set text [read $channel]
    close $channel
    regsub -all {//[^\n]*} $text {} text
    foreach {whole module body} [regexp -all -inline {\mmodule\s+(\w+)(.*?)\mendmodule\M} $text] {
        set source_of($module) $source
        set found [regexp -all -inline {\mRM_IHPSG13_\w+} $body]
        if {[llength $found]} {
            lappend wrappers $module
            lappend macros {*}$found
        }
    }
}
set macros [lsort -unique $macros]
puts "synth: macros [join $macros {, }] in [join [lsort -unique $wrappers] {, }]"

# Read the slow corner, standard cells first for the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
set box_view 0
if {[info exists arg(box_lib)] && [file exists $arg(box_lib)]} {
    puts "synth: timing view $arg(box_lib)"
    read_liberty $arg(box_lib)
    set box_view 1
}

# Read the kit's layers for the wire estimate
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Leave scan flops, latches, delay cells and three-state drivers to later steps
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*}

# Read the design
if {[info exists arg(box)] && $box_view} {
    puts "synth: $arg(box) stays a hardened block, timed by its view"
    set sources [lsearch -all -inline -not -exact $sources $source_of($arg(box))]
    read_rtl -top $design -include $include $sources
} elseif {[info exists arg(box)]} {
    puts "synth: $arg(box) stays a hardened block"
    read_rtl -top $design -include $include -blackbox $arg(box) $sources
} else {
    read_rtl -top $design -include $include $sources
}

# Keep register names and polarity for sign-off
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep SRAM wrappers so that macro paths read u_name/u_macro
if {[llength $wrappers]} {
    set_keep_hierarchy [lsort -unique $wrappers]
}

# Read the functional constraints
read_sdc -read_dir /opt/signoff $arg(sdc)

# Keep instantiated clock gates, also those held open
set gates {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell liberty_cell]
    if {[llength $master] && [get_name $master] eq "sg13g2_slgcp_1"} {
        lappend gates $cell
    }
}
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Keep both tie cells of every metal revision cell, the one that drives nothing too
set revision_ties {}
foreach cell [get_cells -hierarchical revision_*] {
    set master [get_property $cell liberty_cell]
    if {[llength $master] && [get_name $master] in {sg13g2_tiehi sg13g2_tielo}} {
        lappend revision_ties $cell
    }
}
puts "synth: [llength $revision_ties] revision tie cells kept"
if {[llength $revision_ties]} {
    set_dont_touch $revision_ties
}

# Synthesize and write the netlist
synthesize -stages $out/stages
write_netlist $out/synth.v

# Report timing, by the layout estimate and with ideal clocks
report_results > $out/synth.results.txt
report_estimate > $out/synth.estimate.txt
report_checks -path_count 20 > $out/synth.paths.txt
set channel [open $out/synth.estimate.txt]
set estimate_slacks [regexp -all -inline {slack (-?[0-9.]+)} [read $channel]]
close $channel
set estimate 1e30
foreach {whole value} $estimate_slacks {
    set estimate [expr {min($estimate, $value)}]
}
set slack [worst_slack]
puts "synth: worst setup slack [format %.3f $estimate] ns by the layout estimate, [format %.3f $slack] ns with ideal clocks"

# Count cells of every instance in the written netlist, since kept modules stand once in the database
set channel [open $out/synth.v]
set module ""
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*module\s+([^\s(]+)} $line -> module]} {
        dict set uses $module {}
    } elseif {[regexp {^\s*endmodule} $line]} {
        set module ""
    } elseif {$module ne "" && [regexp {^\s+([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(} $line -> master name]} {
        if {$master ni {input output inout wire assign}} {
            set used [dict get $uses $module]
            dict incr used $master
            dict set uses $module $used
        }
    }
}
close $channel

proc leaf_counts {uses module} {
    set counts {}
    dict for {master count} [dict get $uses $module] {
        if {[dict exists $uses $master]} {
            dict for {leaf below} [leaf_counts $uses $master] {
                dict incr counts $leaf [expr {$count * $below}]
            }
        } else {
            dict incr counts $master $count
        }
    }
    return $counts
}

set cells 0
set area 0.0
set buffers 0
set buffer_area 0.0
set macro_count 0
set macro_area 0.0
set boxes 0
dict for {master count} [leaf_counts $uses $design] {
    set library_cell [get_lib_cells -quiet */$master]
    if {![llength $library_cell] || ([info exists arg(box)] && $master eq $arg(box))} {
        incr boxes $count
        continue
    }
    set size [expr {$count * [get_property $library_cell area]}]
    if {[string match RM_IHPSG13_* $master]} {
        incr macro_count $count
        set macro_area [expr {$macro_area + $size}]
        continue
    }
    incr cells $count
    set area [expr {$area + $size}]
    if {[get_property $library_cell is_buffer]} {
        incr buffers $count
        set buffer_area [expr {$buffer_area + $size}]
    }
}
set counts [open $out/synth.counts.txt w]
puts $counts "design $design"
puts $counts "cells $cells"
puts $counts "cell_area_um2 [format %.1f $area]"
puts $counts "cells_without_buffers [expr {$cells - $buffers}]"
puts $counts "cell_area_without_buffers_um2 [format %.1f [expr {$area - $buffer_area}]]"
puts $counts "macros $macro_count"
puts $counts "macro_area_um2 [format %.1f $macro_area]"
puts $counts "hardened_blocks $boxes"
puts $counts "estimated_slack_ns [format %.3f $estimate]"
puts $counts "ideal_clock_slack_ns [format %.3f $slack]"
close $counts
report_cell_usage > $out/synth.cells.txt
puts "synth: $cells cells, [format %.0f $area] um2, [expr {$cells - $buffers}] cells without buffers"
