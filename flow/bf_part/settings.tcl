# bf_part layout settings

# Libraries
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist}
set block_masters {}

# Floorplan
set die_width 739.2
set die_height 1477.98
set macro_width 118.78
set macro_height 784.48
# The outer macros' n-well lies 0.22 um inside their pin edge, and a halo of 2 um left 1.72 um of p-well
# to the cells' n-wells, under the 1.8 um of rule NW.b1.
set macro_halo 2.5
set spine_gap 10.0
set north_halo 6.0
set min_layer Metal2
set max_layer TopMetal1
# The partition has no clamps of its own
set clamp_count 0
set pin_layer Metal4
set pin_pitch 2.4

# Pin groups, west to east
set pin_groups {
  scan   {scan_in* scan_out* test_mode scan_en}
  bist   {bist_start bist_done bist_fail*}
  setup  {setup_valid setup_slot* setup_data*}
  clock  {clk rst_n}
  point  {pt_valid pt_line_start pt_line_end}
  psum   {psum_valid psum_last psum_data*}
  write  {wr_en wr_slot* wr_addr* wr_mask* wr_last wr_data*}
}

# Grid
set power_net VDD_SA
set ground_net VSS
set rail_width 0.44
set metal5_width 2.2
set metal5_pitch 30.24
set top1_width 10.0
set top1_pitch 40.0
set top1_offset 5.0
set rail_via_columns 4
set supply_pin_length 40.0

# Scan
set chain_parameter PART_CHAINS
set chain_limit 500
set async_ports {}

# Placement
set place_density 0.62

# Spares: one group holds the kinds that small fixes use, with its inputs tied low by the group's own tie
# cells. Groups take 1.5 % of the logic area, spread in proportion to it, and none stands in a channel
# between macros.
set spare_group {
  sg13g2_nand2_1 4 sg13g2_nor2_1 4 sg13g2_inv_1 4 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_mux2_1 1
  sg13g2_xor2_1 1 sg13g2_buf_2 1 sg13g2_buf_8 1 sg13g2_sdfrbpq_1 1 sg13g2_tiehi 1
}
set spare_tie_fanout 8
set spare_area_pct 1.5
set spare_tile 40.0
set spare_halo 5.0
set spare_channel 250.0

# Clock trunk (flow/trunk.tcl and flow/bf_part/trunk.tcl): its cells, and its own routing rule of twice the
# width and twice the spacing on the layers that it may use. The builder makes the trees below its taps
# without a rule of its own.
# The root and the two spine nodes drive wires of 330 to 670 um; the taps drive their trees' first cells. With
# drive 4 on the spine too the partition's clock came 0.18 ns later.
set trunk_cells {root sg13g2_buf_8 node sg13g2_buf_8 tap sg13g2_buf_4}
# Delay cells that even out the taps' regions below the trunk, with their delay at the slow corner, and the
# buffer that ends each chain and drives the tap's tree; a region less than trunk_pad_least early stays
set trunk_pad_cells {sg13g2_dlygate4sd3_1 0.65 sg13g2_dlygate4sd1_1 0.27 sg13g2_buf_2 0.13 sg13g2_buf_4 0.12}
set trunk_pad_driver sg13g2_buf_4
set trunk_pad_least 0.06
set trunk_ndr bf_trunk
set trunk_ndr_width {Metal3:Metal5 *2}
set trunk_ndr_spacing {Metal3:Metal5 *2}
set trunk_layers Metal3-Metal5

# Clock tree and repair
set cts_cluster_size 8
set cts_buffer_distance 400.0
set cts_max_skew 0.15
# Drive each leaf cluster of 8 sinks with a drive-2 buffer and build the rest from drives 2 to 8. The default
# picks (drive 8 at the leaves, drive 16 above) gave 2.11 mW of tree power under the workload at the tree
# stage, these 1.82 mW, with the tree's latency 0.3 ns shorter and its skew within the bound.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_leaf_buffer sg13g2_buf_2
set setup_margin 0.05
set hold_margin 0.1
# SRAM read skew: the SRAMs' clock pins (A_CLK and A_BIST_CLK share the net), the registers that capture
# their read data, how far ahead of those registers each SRAM is clocked, and its own tap buffer
set sram_clock_pins {g_slot*.u_slot.u_sram.u_macro/A_CLK g_slot*.u_slot.u_sram.u_macro/A_BIST_CLK}
set sram_count 4
set capture_clock_pins {g_slot*.u_slot.capture*/CLK}
set capture_count 256
# The tree stage aims 0.8 ns ahead: routing took up to 0.06 ns off the lead, and the specification's floor
# is 0.7 ns
set sram_lead 0.8
set sram_tap_buffer sg13g2_buf_4

# Routing
set antenna_margin 10
set filler_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO
set eco_setup_target 0.0
set eco_hold_target 0.05

# Floorplan check
# The floor of 66 % is the die-cost target of the outline. The ceiling of 78 % keeps room for the router
# around the SRAM strips, since scan and repair add about 14 % of area to the synthesized netlist.
set utilization_range {66.0 78.0}
set macro_orients {R90 MXR90}
set block_orients {}
set placed_wns_limit -0.32
