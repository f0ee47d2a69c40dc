# Functional ECO routing, joined

source [file join [file dirname [file dirname [file normalize [info script]]]] common setup.tcl]
source $common_dir/parasitics.tcl

# Read the edited design with the touched nets' new wiring spliced in
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $out_dir/7_2_route.def
source $::env(RC_FILE)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Count what is left
set markers [count_route_markers]
set antennas [check_antennas -report_file $out_dir/reports/7_2_antennas.rpt]
set faults [count_wiring_faults]
puts "eco route: $markers rule markers, $antennas antenna violations, $faults wiring faults"
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Save before extraction. The rows were filled again by the edit.
write_db $out_dir/6_1_fill.odb

read_routed_parasitics $out_dir/7_2_route
report_stage 7_2_route
report_corners 7_2_route
tee -file $out_dir/reports/7_2_route.rpt -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Stop on a route that did not converge
if {$markers > 0 || $antennas > 0 || $faults > 0} {
    error "routing left $markers rule markers, $antennas antenna violations and $faults wiring faults"
}
