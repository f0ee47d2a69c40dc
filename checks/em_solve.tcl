# Supply currents of one net, solved again on the drop run's own inputs
#
# Reads the powers, layer resistances, supply voltage and sources that the sign-off command's drop run recorded
# in its script (RUN_TCL), the abstracts (LEFS) and the exported layout (DEF), solves the net (NET) and writes
# OUT.current.csv and OUT.voltage.csv. With the kit's cell abstracts this is the drop run's own network, which the
# check compares with the run's currents; with the abstracts of checks/rail_pins.py each cell's supply pin is its
# rail alone.

foreach name {NET RUN_TCL LEFS DEF OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "em solve: $name is not set" }
}
set net_name $::env(NET)

# Take each recorded value as data, in an interpreter that can run nothing else
set handle [open $::env(RUN_TCL)]
set text [read $handle]
close $handle
set reader [interp create -safe]
foreach var {watts ohms sources volts} {
    if {![regexp -line "^set ::so::$var (.*)\$" $text -> value]} {
        error "em solve: $::env(RUN_TCL) records no $var"
    }
    set $var [$reader eval [list set value] $value]
}
interp delete $reader
if {[llength $sources] == 0} { error "em solve: $::env(RUN_TCL) records no source" }

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

foreach {layer value} $ohms {
    set found [$tech findLayer $layer]
    if {$found eq "NULL"} { error "em solve: no layer $layer" }
    $found setResistance $value
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$net getName] -voltage $volts }
    if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}

# Give each instance its recorded power; every recorded instance must be in the layout
set placed 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
        incr placed
    }
}
if {$placed != [dict size $watts]} {
    error "em solve: [expr {[dict size $watts] - $placed}] of [dict size $watts] instances with a power are not in the layout"
}

# Feed the net at the recorded sources only: its own pins become wiring, and one new pin holds the sources
set net [$block findNet $net_name]
if {$net eq "NULL"} { error "em solve: no net $net_name" }
set wiring [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wiring [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net em_source] }
set feed [odb::dbBPin_create $port]
foreach source $sources {
    lassign $source layer box
    odb::dbBox_create $feed [$tech findLayer $layer] {*}$box
}
$feed setPlacementStatus FIRM

puts "em solve: $net_name with $placed instance powers, [llength $sources] sources, $volts V"
analyze_power_grid -net $net_name -voltage_file $::env(OUT).voltage.csv -enable_em -em_outfile $::env(OUT).current.csv
