# Placement

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Read the floorplan
read_db $out_dir/2_floorplan.odb
source $::env(RC_FILE)
read_constraints $::env(SDC)
set_dont_use $dont_use

# Place globally for timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_placement -timing_driven -density $place_density
puts "place: global placement done"

# Place the spare groups and the revision cells, ahead of the chains that take the spare flops, and spread the
# logic again around the fixed groups
source $common_dir/spares.tcl
global_placement -incremental -timing_driven -density $place_density

# Free the groups for legalization, but those in the level's narrow strips, where it slid them apart along the rows
set held 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [microns [$box xCenter]]
    set y [microns [$box yCenter]]
    set inside 0
    foreach strip [spare_held_strips] {
        lassign $strip x_low y_low x_high y_high
        if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
            set inside 1
        }
    }
    if {$inside} {
        incr held
    } else {
        $inst setPlacementStatus PLACED
    }
}
puts "place: logic placed again around the spare groups, $held spare cells held in narrow strips"

# Stitch the chains by location, and check that their ends are constrained
source $common_dir/scan_stitch.tcl
check_constraints

# Pull each flop that captures an SRAM output to the pin, since the read path leaves little for wire
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo_y [expr {round([lindex $macro_halo 1] * $dbu)}]
set pulled 0
foreach macro [$block getInsts] {
    if {![regexp $macro_masters [[$macro getMaster] getName]]} {
        continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getITermCount] != 2} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin yCenter] < [$box yCenter]} {
            set y [expr {[$box yMin] - $halo_y - $row_height}]
        } else {
            set y [expr {[$box yMax] + $halo_y}]
        }
        foreach load [$net getITerms] {
            set flop [$load getInst]
            if {$flop ne $macro && [[$load getMTerm] getName] eq "D" && [regexp $scan_flops [[$flop getMaster] getName]]} {
                $flop setLocation [expr {[$pin xCenter] - [[$flop getMaster] getWidth] / 2}] $y
                incr pulled
            }
        }
    }
}
puts "place: $pulled SRAM capture flops pulled to their pins"

# Buffer the ports and the scan enable, which the mode holds constant and repair would leave alone
estimate_parasitics -placement
buffer_ports -inputs -outputs
set enable_port [get_ports $scan_enable]
set enable_case [sta::pin_case_logic_value [sta::get_port_pin $enable_port]]
if {$enable_case ne "X"} {
    unset_case_analysis $enable_port
}
repair_design
if {$enable_case ne "X"} {
    set_case_analysis $enable_case $enable_port
}
puts "place: design rules repaired"

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
puts "place: setup repaired"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Join the new cells to the grid and check every supply pin
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Report and save
estimate_parasitics -placement
report_stage 3_place
write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def
write_verilog $out_dir/3_place.v
