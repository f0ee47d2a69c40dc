# Metal-only ECO connections

source [file join [file dirname [file dirname [file normalize [info script]]]] common setup.tcl]
source $common_dir/parasitics.tcl

# Read the signed-off database
read_db $::env(START_ODB)
source $::env(RC_FILE)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]

# Name a flattened object as the database does, which escapes the brackets of a register's bit within its name.
# Port nets keep plain brackets, so look names up as given first.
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

# Read the gate list: instance, master, then PIN=NET for each pin that the change connects
set channel [open $::env(GATES)]
set lines [split [read $channel] "\n"]
close $channel
set edits {}
set number 0
foreach line $lines {
    incr number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] < 3} {
        error "eco: gate list line $number has no connection: $line"
    }
    lassign $words name master
    set pins {}
    foreach word [lrange $words 2 end] {
        if {![regexp {^([A-Za-z0-9_]+)=(\S+)$} $word -> pin net]} {
            error "eco: gate list line $number: '$word' is not PIN=NET"
        }
        lappend pins $pin $net
    }
    lappend edits [list $name $master $pins]
}
puts "eco: [llength $edits] cells in the gate list"

# Move each named pin to its net, creating the new nets, and note every net whose pins change
set touched [dict create]
set created 0
set moved 0
foreach edit $edits {
    lassign $edit name master pins
    set inst [lookup Inst $name]
    if {$inst eq "NULL"} {
        error "eco: instance $name is not in the database"
    }
    if {[[$inst getMaster] getName] ne $master} {
        error "eco: $name is a [[$inst getMaster] getName], not a $master"
    }

    # Spares and revision cells are held dont_touch; free each one for its edit, and hold it again after
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $name has no pin $pin"
        }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            if {[$old isSpecial]} {
                error "eco: $name/$pin is on the supply net [$old getName]"
            }
            $old setDoNotTouch 0
            dict set touched [$old getName] $old
        }
        if {$net_name eq "-"} {
            $iterm disconnect
            incr moved
            continue
        }
        set net [lookup Net $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
            $net setSigType SIGNAL
            incr created
        }
        if {$old ne "NULL" && [$old getName] eq [$net getName]} {
            error "eco: $name/$pin is on $net_name already"
        }
        $net setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        dict set touched [$net getName] $net
        incr moved
    }
    $inst setDoNotTouch $held
}
puts "eco: $moved pins moved, $created nets created, [dict size $touched] nets touched"

# Remove the wiring of the touched nets, which the router lays again
global_route -start_incremental
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route_on_tracks -end_incremental
check_placement -verbose

# Record what changed for the route and the sign-off
set record [open $out_dir/eco_changes.txt w]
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
