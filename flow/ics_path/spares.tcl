# Spare group places of the path partition

proc spare_grid_region {} {
    set core [$::block getCoreArea]
    return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

proc spare_channel_ends {} {
    return {}
}

proc spare_keepouts {} {
    return {}
}

proc spare_held_strips {} {
    return {}
}
