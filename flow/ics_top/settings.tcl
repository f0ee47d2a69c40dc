# Canceller top settings

# Floorplan
set site_name CoreSite
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch {0.48 0.42}
set die_aspect 1.5

# Keep margins and channels within 40 um, in steps of 3.36 um like the partition side,
# so that the partition tracks land on the top tracks
set margin_limit 40.0
set channel_limit 40.0
set grid_step 3.36

# Rows start 10 sites and 1 row in from the die, as in the partition
set core_margin {4.8 3.78}

# Turn each partition copy so that its pins face the middle column and its channel pins the channel
# (N, FN, FS and S in DEF)
set partition_master ics_path
set partition_places {
    u_path_00 {west north R0}
    u_path_10 {east north MY}
    u_path_01 {west south MX}
    u_path_11 {east south R180}
}

# SRAMs in the middle column from north to south, pins facing south
set macro_masters {^RM_IHPSG13_}
set macro_orient R0
set north_sram_patterns {*coef_ram* *rcorr_ram0* *rcorr_ram1*}
set south_sram_patterns {*resid_ram0* *resid_ram1*}

# Leave the deeper halo on the SRAM pin side for the capture flop wires and the hold delay cells.
# Around the partitions the same halo leaves the channels without rows, so that they carry only port wires.
set macro_halo {10.0 20.0}

# Pins
set pin_hor_layers {Metal3 Metal5}
set pin_ver_layers {Metal2 Metal4}
set pin_clearance 2.0
set clock_port clk
set west_pins {rx0_* rx1_* rx_strobe out0_* out1_* out_strobe}
set east_pins {tx0_* tx1_* tx_strobe}
set north_pins {apb_* pclk presetn}
set south_pins {rst_n scan_en test_mode scan_in* scan_out*}

# Power grid
set rail_width 0.44
set core_strap_width 4.8
set core_strap_pitch 33.6
set margin_strap_width 3.6
set margin_strap_spacing 2.0
set margin_strap_pairs 2
set column_end_strap_width 4.0
set crossing_strap_width 20.0
set crossing_strap_pitch 67.2
set strap_via_columns 2
set macro_strap_width 2.0
set macro_strap_pitch 10.0
set feed_width_needed 120.0

# Supply bus and taps on the north edge. The two rails of the bus are TopMetal2 lines wider than 5 um that run
# side by side across the die, which the kit's rule TM2.bR holds at least 5 um apart; 6 um keeps 1 um in hand.
set bus_width 16.0
set bus_spacing 6.0
set tap_count 5
set tap_width 20.0

# Cut the VDD bus 15 um either side of each VSS tap, a gap of 50 um. Drop and electromigration are signed off on
# this gap, and its TopMetal2 edges stand far beyond the spacing rule.
set supply_tap_clearance 15.0

# Scan
set scan_flop sg13g2_sdfrbpq_1
set plain_flops {^sg13g2_s?dfrbpq?_[12]$}
set scan_flops {^sg13g2_sdfrbpq_[12]$}
set scan_enable scan_en
set scan_chains {
    {scan_in[8] scan_out[8] clk}
    {scan_in[9] scan_out[9] clk}
    {scan_in[10] scan_out[10] pclk}
}
set tie_cells {sg13g2_tie*}

# ics_sync and ics_reset_sync name their first register stage1
set sync_first_stages {*stage1*}

# Spare groups at the port register clusters of three edges, at both ends of each channel, on a grid over the
# middle column, and in any row farther than the reach from a group. The reach leaves 25 um of the 150 um that
# a cell may lie from a group to legalization and to the sampling of the rows.
set spare_domains {clk pclk}
set spare_port_edges {west east north}
set spare_pitch 170.0
set spare_reach 125.0
set spare_tie_fanout 8
set spare_group_width 26.0
set revision_cells 8

set spare_mouth_reach 100.0

# Placement
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dfrbp* sg13g2_sdfbbp_1
    sg13g2_dlygate4sd* sg13g2_fill_* sg13g2_decap_*}
set place_density 0.60

# Keep 0.5 ns of setup in hand at every repair. The solver's paths that cross a residual SRAM lose 0.6 to 0.8 ns
# between the global and the detailed route, and from a miss that large the ECO stage gave up.
set setup_margin 0.5

# Clock tree, leaves no larger than Liberty's fanout limit and no wider than 80 um. A leaf that the tree builder
# spread across a residual SRAM reached 155 ps of clock slew at the typical corner, over the 150 ps limit.
set cts_cluster_size 8
set cts_cluster_diameter 80

# Build the trees and their roots from buffers of at most eight times drive. A sg13g2_buf_16 at the clock rate
# draws 30 to 70 uA, more than a rail finger of its neighbours may carry at the electromigration limit. Trees of
# sg13g2_buf_4 at most took the insertion delay to 4.9 ns, over its limit.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set root_buffer sg13g2_buf_8
set spread_cells {sg13g2_buf_8}

# Clock trunk and H-tree
set clock_buffer sg13g2_buf_16
set trunk_step 500.0
set trunk_rule clock_trunk
set arm_inset 2.0
set arm_tolerance 4.0

# Stand the tree's root buffers this far east of the trunk's centre buffer, clear of its output wire
set clock_root_offset 15.0
set pad_rows 3

# Clock balance
set clock_pad_cell sg13g2_buf_2
set balance_tolerance 0.04
set sram_clock_early 0.2

# Post-tree repair
set hold_margin 0.1
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Routing
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set supply_layers {TopMetal1 TopMetal2}

# Leave every layer its full capacity. The strips beside the SRAM column and the channel mouths overflowed with
# the partition's cuts (0.65 on Metal2, 0.5 on Metal3), and still with 0.1 on both.
set route_adjustments {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0 TopMetal1 0.0}

# Let the global router spend up to 150 rounds on overflow. With its default of 50 and its early end, it stopped with
# two tracks short at the west channel mouth, where every port wire of that edge turns into the channel.
set route_congestion_rounds 150

# Antenna repair after the global route
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# Fill, without decap cells, which break rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Views, with the supply taps on TopMetal2 and signal pins on every edge
set view_supply_layer TopMetal2
set view_pin_edges {north south east west}
