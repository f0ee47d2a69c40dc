# Spare cells and revision cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc distance {x1 y1 x2 y2} {
    return [expr {hypot($x1 - $x2, $y1 - $y2)}]
}

# The level's own queries: its grid region, channel ends, keep-outs and held strips
source $::env(DESIGN_DIR)/spares.tcl

# Follow a clock net back through buffers and inverters to its port, or "" behind a clock gate
proc ungated_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Follow a reset net back through the buffers that repair and synthesis added
proc reset_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# Sample every row where a cell can stand, every few rows and every 20 um along them
set samples {}
set core_bottom [[$block getCoreArea] yMin]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {int(round(double([$box yMin] - $core_bottom) / [$box dy])) % 4 != 1} {
        continue
    }
    set y [microns [$box yCenter]]
    set x_low [microns [$box xMin]]
    set x_high [microns [$box xMax]]
    set count [expr {max(1, int(($x_high - $x_low) / 20.0))}]
    set step [expr {($x_high - $x_low) / $count}]
    for {set index 0} {$index < $count} {incr index} {
        lappend samples [list [expr {$x_low + ($index + 0.5) * $step}] $y]
    }
}

# Keep groups off the level's keep-out boxes, whose rows are still covered from outside
set hosts {}
foreach sample $samples {
    lassign $sample x y
    set inside 0
    foreach box [spare_keepouts] {
        lassign $box x_low y_low x_high y_high
        if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
            set inside 1
        }
    }
    if {!$inside} {
        lappend hosts $sample
    }
}
puts "spares: [llength $samples] row samples, [llength $hosts] of them open to groups"

# Nearest sample open to groups within a reach of a point, or ""
proc nearest_sample {x y reach} {
    set best ""
    set best_distance $reach
    foreach sample $::hosts {
        lassign $sample sample_x sample_y
        set gap [distance $x $y $sample_x $sample_y]
        if {$gap <= $best_distance} {
            set best $sample
            set best_distance $gap
        }
    }
    return $best
}

# Sort the ungated flops by clock domain, with their places and resets
set domain_flops [dict create]
set domain_resets [dict create]
foreach inst [$block getInsts] {
    if {![regexp $scan_flops [[$inst getMaster] getName]]} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {[$clock getNet] eq "NULL" || [ungated_port [$clock getNet]] eq ""} {
        continue
    }
    set port [ungated_port [$clock getNet]]
    set box [$inst getBBox]
    dict lappend domain_flops $port [list $inst [microns [$box xCenter]] [microns [$box yCenter]]]
    set reset [reset_root [[$inst findITerm RESET_B] getNet]]
    if {$reset ne "NULL"} {
        dict set domain_resets $port [$reset getName] [expr {[dict exists $domain_resets $port [$reset getName]] ? \
            [dict get $domain_resets $port [$reset getName]] + 1 : 1}]
    }
}
foreach port $spare_domains {
    if {![dict exists $domain_flops $port]} {
        error "no ungated flop on clock $port"
    }
}

# Take each domain's reset from the most of its ungated flops
set domain_reset [dict create]
foreach port $spare_domains {
    set best ""
    dict for {name count} [dict get $domain_resets $port] {
        if {$best eq "" || $count > [dict get $domain_resets $port $best]} {
            set best $name
        }
    }
    dict set domain_reset $port [$block findNet $best]
    puts "spares: clock $port, reset $best from [dict get $domain_resets $port $best] of\
        [llength [dict get $domain_flops $port]] ungated flops"
}

# Group places by query: port register clusters, channel ends, the grid, then any row left out of reach
set places {}
proc add_place {x y reason {domain ""}} {
    set sample [nearest_sample $x $y $::spare_reach]
    if {$sample eq ""} {
        puts "spares: no row within reach of ($x, $y) for $reason"
        return 0
    }
    foreach place $::places {
        lassign $place place_x place_y
        if {[distance {*}$sample $place_x $place_y] < $::spare_pitch / 2.0} {
            return 0
        }
    }
    lappend ::places [list {*}$sample $reason $domain]
    return 1
}

# Port registers of the listed edges, clustered within reach
set die [$block getDieArea]
proc port_edge {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die $::die
    set gaps [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    set edge ""
    foreach {name gap} $gaps {
        if {$edge eq "" || $gap < $best} {
            set edge $name
            set best $gap
        }
    }
    return $edge
}
set port_registers {}
foreach bterm [$block getBTerms] {
    if {[port_edge $bterm] ni $spare_port_edges || [$bterm getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[regexp $scan_flops [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {D Q}} {
            set box [$inst getBBox]
            set clock [[$inst findITerm CLK] getNet]
            set port [expr {$clock eq "NULL" ? "" : [ungated_port $clock]}]
            lappend port_registers [list [microns [$box xCenter]] [microns [$box yCenter]] $port]
        }
    }
}
set clusters {}
foreach register [lsort -real -index 1 [lsort -real -index 0 $port_registers]] {
    lassign $register x y port
    set joined 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
        lassign [lindex $clusters $index] sum_x sum_y count ports
        if {[distance $x $y [expr {$sum_x / $count}] [expr {$sum_y / $count}]] <= $spare_reach} {
            dict incr ports $port
            lset clusters $index [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}] $ports]
            set joined 1
            break
        }
    }
    if {!$joined} {
        lappend clusters [list $x $y 1 [dict create $port 1]]
    }
}

# Clock a cluster's group from the domain of most of its registers
foreach cluster $clusters {
    lassign $cluster sum_x sum_y count ports
    set domain ""
    dict for {port number} $ports {
        if {$port in $spare_domains && ($domain eq "" || $number > [dict get $ports $domain])} {
            set domain $port
        }
    }
    add_place [expr {$sum_x / $count}] [expr {$sum_y / $count}] "port registers ($count)" $domain
}
puts "spares: [llength $port_registers] port registers on [join $spare_port_edges {, }] in [llength $clusters] clusters"

# Both ends of each channel between the partitions
foreach point [spare_channel_ends] {
    add_place {*}$point "channel end"
}

# Grid over the region that the level names
lassign [spare_grid_region] grid_left grid_bottom grid_right grid_top
set columns [expr {int(ceil(($grid_right - $grid_left) / $spare_pitch))}]
set grid_rows [expr {int(ceil(($grid_top - $grid_bottom) / $spare_pitch))}]
set column_step [expr {($grid_right - $grid_left) / $columns}]
set row_step [expr {($grid_top - $grid_bottom) / $grid_rows}]
for {set column 0} {$column < $columns} {incr column} {
    for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
        set x [expr {$grid_left + ($column + 0.5) * $column_step}]
        set y [expr {$grid_bottom + ($grid_row + 0.5) * $row_step}]
        if {[nearest_sample $x $y [expr {$spare_pitch / 4.0}]] ne ""} {
            add_place $x $y grid
        }
    }
}
puts [format "spares: grid of %d by %d at %.1f by %.1f um over (%.1f %.1f) to (%.1f %.1f)" $columns $grid_rows \
    $column_step $row_step $grid_left $grid_bottom $grid_right $grid_top]

# Cover every row sample left out of reach, from the one with most such samples around it
set left {}
foreach sample $samples {
    set near 0
    foreach place $places {
        if {[distance {*}$sample [lindex $place 0] [lindex $place 1]] <= $spare_reach} {
            set near 1
            break
        }
    }
    if {!$near} {
        lappend left $sample
    }
}
while {[llength $left] > 0} {
    lassign [lindex $left 0] first_x first_y
    set best ""
    set best_count -1
    foreach candidate $hosts {
        lassign $candidate x y
        if {[distance $x $y $first_x $first_y] > $spare_reach} {
            continue
        }
        set count 0
        foreach sample $left {
            if {[distance $x $y {*}$sample] <= $spare_reach} {
                incr count
            }
        }
        if {$count > $best_count} {
            set best $candidate
            set best_count $count
        }
    }
    if {$best eq ""} {
        error "no group can stand within reach of the row at ($first_x, $first_y)"
    }
    lappend places [list {*}$best "rows out of reach ($best_count samples)" ""]
    set remaining {}
    foreach sample $left {
        if {[distance {*}$sample {*}$best] > $spare_reach} {
            lappend remaining $sample
        }
    }
    set left $remaining
}
puts "spares: [llength $places] group places"

# Spare group contents, placed in order from the flop
set group_cells {
    flop sg13g2_sdfrbpq_1 {D}
    mux2 sg13g2_mux2_1 {A0 A1 S}
    buf4 sg13g2_buf_4 {A}
    aoi21 sg13g2_a21oi_1 {A1 A2 B1}
    oai21 sg13g2_o21ai_1 {A1 A2 B1}
    nand2_0 sg13g2_nand2_1 {A B}
    nand2_1 sg13g2_nand2_1 {A B}
    nor2_0 sg13g2_nor2_1 {A B}
    nor2_1 sg13g2_nor2_1 {A B}
    inv_0 sg13g2_inv_1 {A}
    inv_1 sg13g2_inv_1 {A}
}
set tie_master [$db findMaster sg13g2_tielo]

# Rows by their bottom edge
set rows_at [dict create]
foreach row [$block getRows] {
    dict lappend rows_at [[$row getBBox] yMin] $row
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Row at a height that covers a span, or ""
proc row_over {y_min x_low x_high} {
    if {![dict exists $::rows_at $y_min]} {
        return ""
    }
    foreach row [dict get $::rows_at $y_min] {
        set box [$row getBBox]
        if {[$box xMin] <= $x_low && [$box xMax] >= $x_high} {
            return $row
        }
    }
    return ""
}

# Pack cells into rows from a start row, at most a width wide, in the rows above and below in turn
proc pack_cells {insts x y width} {
    set anchor ""
    dict for {y_min rows} $::rows_at {
        foreach row $rows {
            set box [$row getBBox]
            if {[$box yMin] <= $y && [$box yMax] > $y && [$box xMin] <= $x && [$box xMax] >= $x} {
                set anchor $row
            }
        }
    }
    if {$anchor eq ""} {
        error "no row under ([microns $x], [microns $y])"
    }
    set box [$anchor getBBox]
    set width [expr {min($width, [$box xMax] - [$box xMin])}]
    set left [expr {max([$box xMin], min([$box xMax] - $width, $x - $width / 2))}]
    set left [expr {[$box xMin] + $::site_width * int(($left - [$box xMin]) / $::site_width)}]
    set offsets {0 1 -1 2 -2 3 -3 4 -4}
    set offset_index 0
    set row $anchor
    set cursor $left
    foreach inst $insts {
        set cell_width [[$inst getMaster] getWidth]
        while {$row eq "" || $cursor + $cell_width > $left + $width} {
            incr offset_index
            if {$offset_index >= [llength $offsets]} {
                error "no rows for a spare group at ([microns $x], [microns $y])"
            }
            set row [row_over [expr {[$box yMin] + [lindex $offsets $offset_index] * $::row_height}] $left \
                [expr {$left + $width}]]
            set cursor $left
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor [[$row getBBox] yMin]
        $inst setPlacementStatus $::pack_status
        set cursor [expr {$cursor + $cell_width}]
    }
}

# Clock each group that has no domain yet from the first domain, except the group nearest the middle of each
# other domain's ungated flops, which takes that domain
foreach port [lrange $spare_domains 1 end] {
    set flops [dict get $domain_flops $port]
    set middle_x [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 1}]] / [llength $flops]}]
    set middle_y [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 2}]] / [llength $flops]}]
    set nearest ""
    for {set index 0} {$index < [llength $places]} {incr index} {
        lassign [lindex $places $index] x y reason domain
        if {$domain ne ""} {
            continue
        }
        set gap [distance $x $y $middle_x $middle_y]
        if {$nearest eq "" || $gap < $nearest_gap} {
            set nearest $index
            set nearest_gap $gap
        }
    }
    if {$nearest ne "" && [lsearch -exact -index 3 $places $port] < 0} {
        lset places $nearest 3 $port
    }
}
set places [lmap place $places {
    expr {[lindex $place 3] eq "" ? [lreplace $place 3 3 [lindex $spare_domains 0]] : $place}
}]

# Create each group: gates with inputs tied low, outputs open, and a working scan flop. Groups stand on legal sites,
# fixed while the logic is placed again around them.
set pack_status FIRM
set scan_enable_net [[$block findBTerm $scan_enable] getNet]
set report [open $out_dir/spares.txt w]
set group_count 0
set cell_count 0
set domains_used [dict create]
foreach place $places {
    lassign $place x y reason domain
    set name [format "spare_%03d" $group_count]
    dict incr domains_used $domain
    set insts {}
    set tied {}
    foreach {role master_name pins} $group_cells {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_$role]
        lappend insts $inst
        foreach pin $pins {
            lappend tied [$inst findITerm $pin]
        }
        if {$role eq "flop"} {
            [$inst findITerm CLK] connect [[$block findBTerm $domain] getNet]
            [$inst findITerm RESET_B] connect [dict get $domain_reset $domain]
            [$inst findITerm SCE] connect $scan_enable_net
            [$inst findITerm Q] connect [odb::dbNet_create $block ${name}_q]
        }
    }

    # Tie at most eight inputs to each tie cell
    set tie_index 0
    for {set first 0} {$first < [llength $tied]} {incr first $spare_tie_fanout} {
        set tie [odb::dbInst_create $block $tie_master ${name}_tie_$tie_index]
        set net [odb::dbNet_create $block ${name}_low_$tie_index]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $tied $first [expr {$first + $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend insts $tie
        incr tie_index
    }

    # Hold the gates and ties, and leave the flop free for the tree builder
    foreach inst $insts {
        if {![string match *_flop [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    pack_cells $insts [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] [expr {round($spare_group_width * $dbu)}]
    puts $report [format "%s %.1f %.1f %s %s" $name $x $y $domain $reason]
    incr group_count
    incr cell_count [llength $insts]
}
close $report
puts "spares: $group_count groups of [expr {$cell_count / max(1, $group_count)}] cells, $cell_count cells,\
    flops on [join [lmap {port count} $domains_used {format "%s %d" $port $count}] {, }]"

# Put both ties of each revision cell beside the read multiplexer gate that the bit drives, for legalization to
# settle
set pack_status PLACED
set revisions 0
foreach inst [$block getInsts] {
    if {![string match revision_* [$inst getName]] || ![string match *u_tie_lo [$inst getName]]} {
        continue
    }
    set stem [string range [$inst getName] 0 end-[string length u_tie_lo]]
    set low $inst
    set high [$block findInst ${stem}u_tie_hi]
    if {$high eq "NULL"} {
        error "revision cell $stem has no tie-high cell"
    }
    set load ""
    foreach {tie pin} [list $low L_LO $high L_HI] {
        set net [[$tie findITerm $pin] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $tie && [$iterm getIoType] eq "INPUT"} {
                set load [$iterm getInst]
            }
        }
    }
    if {$load eq ""} {
        error "revision cell $stem drives nothing"
    }
    set box [$load getBBox]
    pack_cells [list $low $high] [$box xCenter] [$box yCenter] [expr {4 * [[$low getMaster] getWidth]}]
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    incr revisions
}
if {$revisions != $revision_cells} {
    error "$revisions revision cells found, $revision_cells expected"
}
puts "spares: $revisions revision cells placed beside the read multiplexer"
