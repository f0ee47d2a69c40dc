# Fill

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Read the routed design
set fill_input [expr {[info exists ::env(FILL_INPUT)] ? $::env(FILL_INPUT) : "5_3_eco"}]
read_db $out_dir/$fill_input.odb

# Fill every gap in the rows with plain fill cells and join them to the grid
filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $out_dir/6_1_fill.odb
puts "fill: rows filled with $fill_cells"
