# Top power grid

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Run rails along the top rows and join them by stacked vias to every TopMetal1 strap they cross
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns $strap_via_columns

# Run TopMetal1 straps down the middle column, centred between the partition halos.
# An offset counts from the core edge to the first strap's centre line.
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set strap_spacing [expr {$core_strap_pitch / 2 - $core_strap_width}]
set middle_span [expr {$middle_width - 2 * $halo_x}]
set core_straps [expr {int(($middle_span - $core_strap_pitch / 2 - $core_strap_width) / $core_strap_pitch) + 1}]
set used [expr {($core_straps - 1) * $core_strap_pitch + $core_strap_pitch / 2 + $core_strap_width}]
set middle_offset [expr {$margin + $side + $halo_x + ($middle_span - $used + $core_strap_width) / 2 - $core_left}]
add_pdn_stripe -grid top -layer TopMetal1 -width $core_strap_width -spacing $strap_spacing -pitch $core_strap_pitch \
    -offset $middle_offset -number_of_straps $core_straps -starts_with POWER

# Reach the rail ends at both ends of the middle column, which lie farther than half a pitch from the nearest
# strap of one net: VSS on the west side and VDD on the east
set column_left [expr {$margin + $side + $halo_x - $core_left}]
set column_right [expr {$die_width - $margin - $side - $halo_x - $core_left}]
set first_strap_edge [expr {$middle_offset - $core_strap_width / 2}]
set last_strap_edge [expr {$middle_offset + ($core_straps - 1) * $core_strap_pitch + $core_strap_pitch / 2 + $core_strap_width / 2}]
foreach {offset net} [list [expr {($column_left + $first_strap_edge) / 2}] VSS [expr {($last_strap_edge + $column_right) / 2}] VDD] {
    add_pdn_stripe -grid top -layer TopMetal1 -width $column_end_strap_width -pitch $core_strap_pitch -offset $offset \
        -number_of_straps 1 -nets $net
}

# Lay TopMetal1 pairs over the rows of each outer margin, VDD and VSS in turn, so that the port buffers there
# reach a stack of each net within a few microns
set core_width [expr {double([$core dx]) / $dbu}]
set pair_width [expr {2 * ($margin_strap_width + $margin_strap_spacing)}]
set margin_rows [expr {$margin - $halo_x - $core_left}]
set margin_gap [expr {($margin_rows - $margin_strap_pairs * $pair_width + $margin_strap_spacing) / 2}]
if {$margin_gap <= 0} {
    error "$margin_strap_pairs margin strap pairs of $pair_width um do not fit over $margin_rows um of rows"
}
set west_offset [expr {$margin_gap + $margin_strap_width / 2}]
set east_offset [expr {$die_width - $margin + $halo_x - $core_left + $margin_gap + $margin_strap_width / 2}]
foreach {offset first} [list $west_offset POWER $east_offset GROUND] {
    add_pdn_stripe -grid top -layer TopMetal1 -width $margin_strap_width -spacing $margin_strap_spacing \
        -pitch $pair_width -offset $offset -number_of_straps $margin_strap_pairs -starts_with $first
}

# Count the feed of each rail, leaving out the TopMetal1 of the partitions
set feed_width [expr {$core_straps * $core_strap_width + 2 * $margin_strap_pairs * $margin_strap_width}]
if {$feed_width < $feed_width_needed} {
    error "TopMetal1 feed of $feed_width um a rail, $feed_width_needed um needed"
}

# Lay the TopMetal2 bus just inside the north partitions, so that both rails also land on their TopMetal1 pins.
# VDD runs nearer the edge.
set bus_top [expr {$die_height - $margin - $bus_spacing}]
set bus_offset [expr {$bus_top - $core_bottom - 1.5 * $bus_width - $bus_spacing}]
add_pdn_stripe -grid top -layer TopMetal2 -width $bus_width -spacing $bus_spacing -pitch [expr {2 * ($bus_width + $bus_spacing)}] \
    -offset $bus_offset -number_of_straps 1 -starts_with GROUND -extend_to_boundary

# Run TopMetal2 straps across the whole die up to the bus, over the channels and partitions too
set crossing_spacing [expr {$crossing_strap_pitch / 2 - $crossing_strap_width}]
set crossing_offset [expr {$crossing_strap_pitch / 4}]
set crossing_room [expr {$bus_offset - $bus_width / 2 - $bus_spacing - $crossing_offset - $crossing_strap_pitch / 2 - $crossing_strap_width / 2}]
set crossing_straps [expr {int($crossing_room / $crossing_strap_pitch) + 1}]
add_pdn_stripe -grid top -layer TopMetal2 -width $crossing_strap_width -spacing $crossing_spacing -pitch $crossing_strap_pitch \
    -offset $crossing_offset -number_of_straps $crossing_straps -starts_with POWER -extend_to_boundary
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Cross the Metal4 supply pins of each SRAM with Metal5 straps
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Land the TopMetal2 straps on the TopMetal1 pins of the partitions
define_pdn_grid -name partition -macro -cells [list "^$partition_master\$"] -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen -dont_add_pins

# Place the taps evenly along the north edge, VDD and VSS in turn
set tech [$db getTech]
set tap_layer [$tech findLayer TopMetal2]
set die [$block getDieArea]
set bus_top [expr {round($bus_top * $dbu)}]
set vdd_bus_bottom [expr {$bus_top - round($bus_width * $dbu)}]
set vss_bus_bottom [expr {$vdd_bus_bottom - round(($bus_spacing + $bus_width) * $dbu)}]
set tap_pitch [expr {$die_width / (2 * $tap_count)}]
set grid [$tech getManufacturingGrid]
set taps {}
for {set index 0} {$index < 2 * $tap_count} {incr index} {
    set center [expr {$grid * round(($index + 0.5) * $tap_pitch * $dbu / $grid)}]
    set left [expr {$center - round($tap_width / 2 * $dbu)}]
    set right [expr {$center + round($tap_width / 2 * $dbu)}]
    lappend taps [expr {$index % 2 ? "VSS" : "VDD"}] $left $right
}

# Cut the VDD bus where a VSS tap passes through it to the VSS bus, with its vias there
set vdd [$block findNet VDD]
set clearance [expr {round($supply_tap_clearance * $dbu)}]
foreach {net_name left right} $taps {
    if {$net_name ne "VSS"} {
        continue
    }
    set gap_left [expr {$left - $clearance}]
    set gap_right [expr {$right + $clearance}]
    foreach swire [$vdd getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMax] <= $gap_left || [$box xMin] >= $gap_right || [$box yMax] <= $vdd_bus_bottom || [$box yMin] >= $bus_top} {
                continue
            }
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[$via getTopLayer] eq $tap_layer} {
                    odb::dbSBox_destroy $box
                }
                continue
            }
            if {[$box getTechLayer] ne $tap_layer} {
                continue
            }
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]] x1 y1 x2 y2 shape
            odb::dbSBox_destroy $box
            if {$x1 < $gap_left} {
                odb::dbSBox_create $swire $tap_layer $x1 $y1 $gap_left $y2 $shape
            }
            if {$x2 > $gap_right} {
                odb::dbSBox_create $swire $tap_layer $gap_right $y1 $x2 $y2 $shape
            }
        }
    }
}

# Draw each tap from the edge down into its bus, and make it a pin of its net
foreach {net_name left right} $taps {
    set net [$block findNet $net_name]
    set bottom [expr {$net_name eq "VDD" ? $vdd_bus_bottom : $vss_bus_bottom}]
    odb::dbSBox_create [lindex [$net getSWires] 0] $tap_layer $left $bottom $right [$die yMax] STRIPE
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
        $bterm setSpecial
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $tap_layer $left $bottom $right [$die yMax]
    $pin setPlacementStatus FIRM
}

puts [format "pdn: %d TopMetal1 pairs of %.1f um in the middle column, %.1f um a rail with the margins" \
    $core_straps $core_strap_width $feed_width]
puts "pdn: $tap_count VDD and $tap_count VSS taps on [$tap_layer getName] along the north edge"
