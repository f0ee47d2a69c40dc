# Path partition settings

# Floorplan
set utilization 0.52
set site_name CoreSite
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch {0.48 0.42}

# Keep the core edges on both track grids, 10 sites and 1 row in from the die
set core_margin {4.8 3.78}
set side_step 3.36

# Macros
set macro_masters {^RM_IHPSG13_}
set macro_orient R0

# Leave the deeper halo on the pin side for the capture flops' wires and the hold delay cells
set macro_halo {10.0 20.0}

# Pins
set pin_layer Metal3
set pin_cross_layer Metal4
set pin_spacing 0.84
set channel_pins {est_i* est_q* err_i* err_q* ref_i* ref_q* ref_strobe}
set channel_gap 10.0
set clock_port clk

# Power grid
set rail_width 0.44
set strap_width 4.0
set strap_pitch 33.6
set strap_offset 7.2
set strap_via_columns 2
set macro_strap_width 2.0
set macro_strap_pitch 10.0

# Scan
set scan_flop sg13g2_sdfrbpq_1
set plain_flops {^sg13g2_s?dfrbpq?_[12]$}
set scan_flops {^sg13g2_sdfrbpq_[12]$}
set scan_enable scan_en
set scan_chains {
    {scan_in[0] scan_out[0] clk}
    {scan_in[1] scan_out[1] clk}
}
set tie_cells {sg13g2_tie*}

# ics_sync and ics_reset_sync name their first register stage1
set sync_first_stages {*stage1*}

# Placement
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dfrbp* sg13g2_sdfbbp_1
    sg13g2_dlygate4sd* sg13g2_fill_* sg13g2_decap_*}
set place_density 0.62
set setup_margin 0.0

# Spare groups on a grid over the rows, and in any row farther than the reach from a group. The reach
# leaves 25 um of the 150 um that a cell may lie from a group to legalization and to the sampling of the rows.
set spare_domains {clk}
set spare_port_edges {}
set spare_pitch 170.0
set spare_reach 125.0
set spare_tie_fanout 8
set spare_group_width 26.0
set revision_cells 0

# Clock tree
set cts_cluster_size 8
set cts_max_skew 0.25
set macro_clock_pins {*_CLK}
set macro_clock_buffer sg13g2_buf_8

# Clock the SRAM this much before the mean register arrival. With 0.4 ns the partition's SRAM was the earliest
# clock pin of both levels but the top's, and the skew over both levels left no room for the top's own spread.
set macro_clock_advance 0.25

# Post-tree repair
set hold_margin 0.1
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Routing
set min_routing_layer Metal2
set max_routing_layer Metal5
set supply_layers {Metal5 TopMetal1}
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# Fill, without decap cells, which break rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Views, with the supply pins on the top strap layer and every signal pin on the east edge
set view_supply_layer TopMetal1
set view_pin_edges {east}
