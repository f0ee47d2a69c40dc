# Spare group places of the canceller top

# Middle column between the partitions
proc spare_grid_region {} {
    set core [$::block getCoreArea]
    set left [$core xMin]
    set right [$core xMax]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $::partition_master} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xCenter] < [$core xCenter]} {
            set left [expr {max($left, [$box xMax])}]
        } else {
            set right [expr {min($right, [$box xMin])}]
        }
    }
    return [list [microns $left] [microns [$core yMin]] [microns $right] [microns [$core yMax]]]
}

# Margin rows beside each channel mouth, where every port wire of that side turns into the channel. A group there
# pushed the port registers farther along the margin, and their wires overflowed the global route at the mouth.
proc spare_keepouts {} {
    set core [$::block getCoreArea]
    set boxes {}
    foreach edge {west east} {
        lassign [partition_boxes $edge] north south
        set reach [expr {round($::spare_mouth_reach * $::dbu)}]
        if {$edge eq "west"} {
            set x_low [$core xMin]
            set x_high [$south xMin]
        } else {
            set x_low [$south xMax]
            set x_high [$core xMax]
        }
        lappend boxes [list [microns $x_low] [microns [expr {[$south yMax] - $reach}]] [microns $x_high] \
            [microns [expr {[$north yMin] + $reach}]]]
    }
    return $boxes
}

# The three rows under the south partitions, where legalization of the port buffers slid free groups apart by up
# to 150 um. Groups there stay fixed; elsewhere they are freed after placement, since groups held in the west margin
# pushed the port cells away from the channel mouth and the global route overflowed there.
proc spare_held_strips {} {
    set core [$::block getCoreArea]
    set lowest [$core yMax]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $::partition_master} {
            set lowest [expr {min($lowest, [[$inst getBBox] yMin])}]
        }
    }
    return [list [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns $lowest]]]
}

# North and south partition boxes of one side
proc partition_boxes {edge} {
    set core [$::block getCoreArea]
    set north ""
    set south ""
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $::partition_master} {
            continue
        }
        set box [$inst getBBox]
        if {($edge eq "west") != ([$box xCenter] < [$core xCenter])} {
            continue
        }
        if {[$box yCenter] > [$core yCenter]} {
            set north $box
        } else {
            set south $box
        }
    }
    return [list $north $south]
}

# Mouth of the channel between the north and south partition of each side, on the middle column. The channels have
# no rows, and a group at the outer end crowded the port wires where they enter the west channel (global route
# overflow), so the port register groups in the margins serve that end.
proc spare_channel_ends {} {
    set points {}
    foreach edge {west east} {
        lassign [partition_boxes $edge] north south
        set y [microns [expr {([$south yMax] + [$north yMin]) / 2}]]
        lappend points [list [microns [expr {$edge eq "west" ? [$south xMax] : [$south xMin]}]] $y]
    }
    return $points
}
