# Partition and SRAM placement

set core [$block getCoreArea]
set grid [[$db getTech] getManufacturingGrid]
lassign $macro_halo halo_x halo_y

# Put each partition in its corner, turned so that its pins face the middle column
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        lappend partitions $inst
        if {![dict exists $partition_places [$inst getName]]} {
            error "partition [$inst getName] has no planned place"
        }
    }
}
dict for {name place} $partition_places {
    lassign $place column row orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no partition $name in $design"
    }
    set x [expr {$column eq "west" ? $margin : $die_width - $margin - $side}]
    set y [expr {$row eq "south" ? $margin : $die_height - $margin - $side}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: %s at %.2f %.2f, %s" $name $x $y $orient]
}

# Find SRAMs by master, in the order of the name patterns
proc find_srams {patterns} {
    set found {}
    foreach pattern $patterns {
        set matches {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[regexp $::macro_masters [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
                lappend matches $inst
            }
        }
        if {[llength $matches] != 1} {
            error "[llength $matches] SRAMs match $pattern, one expected"
        }
        lappend found {*}$matches
    }
    return $found
}

# Stack the SRAMs of one half of the middle column with equal bands of logic between them, starting below $top
proc stack_srams {srams top bottom} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set heights 0
    foreach inst $srams {
        incr heights [[$inst getMaster] getHeight]
    }
    set band [expr {($top - $bottom - $heights) / ([llength $srams] + 1)}]
    if {$band < 2 * [lindex $::macro_halo 1] * $dbu} {
        error "the middle column leaves bands of [expr {double($band) / $dbu}] um between its SRAMs"
    }
    set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set cursor $top
    foreach inst $srams {
        set master [$inst getMaster]
        set y [expr {$cursor - $band - [$master getHeight]}]
        set y [expr {[$core yMin] + $::row_height * $dbu * round(($y - [$core yMin]) / ($::row_height * $dbu))}]
        set x [expr {$middle_x - [$master getWidth] / 2}]
        set x [expr {[$core xMin] + $::site_width * $dbu * round(($x - [$core xMin]) / ($::site_width * $dbu))}]
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        place_macro -macro_name [$inst getName] -location $location -orientation $::macro_orient -exact
        $inst setPlacementStatus FIRM
        puts "macros: [$inst getName] ([$master getName]) at $location"
        set cursor $y
    }
    return [expr {double($band) / $dbu}]
}

# Give the coefficient and correlation SRAMs the north half and the residual SRAMs the south half
set center_y [expr {round($die_height / 2 * $dbu)}]
set north_srams [find_srams $north_sram_patterns]
set south_srams [find_srams $south_sram_patterns]
set north_band [stack_srams $north_srams [$core yMax] $center_y]
set south_band [stack_srams $south_srams $center_y [$core yMin]]
puts [format "macros: logic bands of %.1f um in the north half and %.1f um in the south half" $north_band $south_band]
set srams [concat $north_srams $south_srams]

# Clear the rows under the macros and their halos
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Block placement over each partition and its halo
foreach inst $partitions {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
        [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]
}

# Keep logic out of the rows between each partition and the die's north or south edge. The grid feeds those rows
# only at the margins and the middle column, so their rails would carry their cells' current hundreds of microns.
# The blockages are soft, so that the clock trunk's buffers and repair buffers may still stand there.
foreach inst $partitions {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - round($halo_x * $dbu)}]
    set right [expr {[$box xMax] + round($halo_x * $dbu)}]
    if {[$box yMin] - [$core yMin] < [$core yMax] - [$box yMax]} {
        set blockage [odb::dbBlockage_create $block $left [$core yMin] $right [$box yMin]]
    } else {
        set blockage [odb::dbBlockage_create $block $left [$box yMax] $right [$core yMax]]
    }
    $blockage setSoft
}

# Check that every macro lies in the core, on the grid and in its planned orientation, and that none overlaps another's halo
set middle_left [expr {round(($margin + $side + $halo_x) * $dbu)}]
set middle_right [expr {round(($die_width - $margin - $side - $halo_x) * $dbu)}]
foreach inst [concat $partitions $srams] {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        error "macro $name is off the manufacturing grid"
    }
    set planned [expr {$inst in $srams ? $macro_orient : [lindex [dict get $partition_places $name] 2]}]
    if {[$inst getOrient] ne $planned} {
        error "macro $name is turned [$inst getOrient], not $planned"
    }
    if {$inst in $srams && ([$box xMin] < $middle_left || [$box xMax] > $middle_right)} {
        error "SRAM $name reaches out of the middle column"
    }
    foreach other [concat $partitions $srams] {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] + $halo_x * $dbu && [$other_box xMin] < [$box xMax] + $halo_x * $dbu
            && [$box yMin] < [$other_box yMax] + $halo_y * $dbu && [$other_box yMin] < [$box yMax] + $halo_y * $dbu} {
            error "macro $name overlaps [$other getName] or its halo"
        }
    }
}

# Check that every partition pin faces the middle column and every estimate pin lies in the half next to the channel
foreach inst $partitions {
    set box [$inst getBBox]
    set west [expr {[$box xMax] <= $middle_left}]
    set north [expr {[$box yMin] > $center_y}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set name [[$iterm getMTerm] getName]
        if {($west && [$pin xMax] != [$box xMax]) || (!$west && [$pin xMin] != [$box xMin])} {
            error "pin $name of [$inst getName] does not face the middle column"
        }
        if {[string match est_* $name] && ($north != ([$pin yCenter] < [$box yCenter]))} {
            error "pin $name of [$inst getName] lies away from the channel"
        }
    }
}

# Check that every SRAM faces a band of logic and no two SRAMs face each other
foreach inst $srams {
    set box [$inst getBBox]
    set facing($inst) ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set edge [expr {[$pin yMin] == [$box yMin] ? "south" : [$pin yMax] == [$box yMax] ? "north" : "side"}]
        if {$edge eq "side" || ($facing($inst) ne "" && $facing($inst) ne $edge)} {
            error "SRAM [$inst getName] has pins on more than one edge"
        }
        set facing($inst) $edge
    }
}
foreach upper $srams {
    foreach lower $srams {
        set upper_box [$upper getBBox]
        set lower_box [$lower getBBox]
        if {$upper ne $lower && [$upper_box yMin] >= [$lower_box yMax] && $facing($upper) eq "south" && $facing($lower) eq "north"} {
            error "SRAMs [$upper getName] and [$lower getName] face each other"
        }
    }
}
puts "macros: [llength $partitions] partitions and [llength $srams] SRAMs placed, legal, pins facing the logic"
