# bf_top layout settings

# Libraries
set macro_masters {RM_IHPSG13_1P_256x48_c2_bm_bist}
set block_masters {bf_part}

# Floorplan
set die_width 3129.6
set die_height 2233.98
set partition_width 739.2
set partition_height 1477.98
set partition_channel 40.0
set macro_width 596.48
set macro_height 118.78
set macro_halo 10.0
set macro_west 40.0
set macro_gap 201.0
set north_margin 20.0
set band_channel 200.0
set min_layer Metal2
set max_layer TopMetal2
# Clamps: 47 outputs of each of the four partitions
set clamp_count 188

# Pins: the sample bus on the north edge over the gaps of the upper macro row, the rest on the east edge
set north_layer Metal4
set north_pitch 1.44
set east_layer Metal3
set east_pitch 2.1
set east_start 1500.0
set added_pins_file flow/abstracts/bf_top_1.3_added.txt
set east_groups {
  scan   {scan_in* scan_out*}
  test   {test_mode scan_en}
  power  {sa_pgood}
  ring   {ring_clk ring_rst_n ring_in ring_update ring_out}
  clock  {clk rst_n}
  stream {m_axis_tready m_axis_tvalid m_axis_tlast m_axis_tdata*}
}

# Grid
set power_net VDD
set ground_net VSS
set part_net VDD_SA
set rail_width 0.44
set top1_width 6.0
set top1_pitch 60.0
set top2_width 8.0
set top2_pitch 60.0
set metal5_width 2.2
set metal5_pitch 15.12
set bus_width 14.0
set bus_gap 6.0
set bus_offset 10.0
set power_taps 5
set ground_taps 3
set tap_length 14.0

# Scan
set chain_parameter TOP_CHAINS
set chain_limit 500
set async_ports {sa_pgood rst_n adc_rst_n ring_rst_n}
# Keep each domain on the scan ports that it had before release 1.3, and give the two chains that clk gained
# the ports that release 1.3 added, so that the chip's earlier scan connections stay valid.
set chain_ports {
  adc_clk  {0}
  clk      {1 2 3 4 5 6 7 8 9 10 44 45}
  ring_clk {11}
}

# Placement
set place_density 0.55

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
set spare_halo 10.0
set spare_channel 250.0

# Clock trunk (flow/trunk.tcl and flow/bf_top/trunk.tcl): its cells, and its own routing rule of twice the
# width and twice the spacing on the layers that it may use. The builder makes the trees below its taps
# without a rule of its own.
# The root and the spine nodes drive wires of 1.5 mm and more.
set trunk_cells {root sg13g2_buf_16 spine sg13g2_buf_16 node sg13g2_buf_8 tap sg13g2_buf_8}
# The adjustment point of the partition branch: cells with their delay at the slow corner, driving the
# branch's driver, and the sum of partition insertion delay and adjustment that the branch aims at
set trunk_adjust_cells {sg13g2_buf_8 0.11 sg13g2_dlygate4sd1_1 0.27 sg13g2_dlygate4sd2_1 0.36 sg13g2_dlygate4sd3_1 0.65}
set trunk_adjust_target 1.817
# Delay cells at the head of the top logic branch, which put the top's registers where the partitions' are
set trunk_top_delay {sg13g2_dlygate4sd2_1 sg13g2_buf_2}
# Delay cells that even out the taps' regions below the trunk, with their delay at the slow corner, and the
# buffer that ends each chain and drives the tap's tree; a region less than trunk_pad_least early stays
set trunk_pad_cells {sg13g2_dlygate4sd3_1 0.65 sg13g2_dlygate4sd1_1 0.27 sg13g2_buf_2 0.13 sg13g2_buf_8 0.11}
set trunk_pad_driver sg13g2_buf_8
set trunk_pad_least 0.06
set trunk_ndr bf_trunk
set trunk_ndr_width {Metal3:Metal5 *2}
set trunk_ndr_spacing {Metal3:Metal5 *2}
set trunk_layers Metal3-Metal5

# Clock tree and repair
# Bound the skew at 0.4 ns and let tree buffers stand 800 um apart. At 0.15 ns the clk tree grew to 41
# levels and 5 ns of latency across the 3 mm die, at 160 um it still took 30 levels, and without a bound
# the builder spent 1.1 ns of skew on the data paths.
set cts_cluster_size 8
set cts_buffer_distance 800.0
set cts_max_skew 0.4
# Drive each leaf cluster with a drive-4 buffer and build the tree from drives 4 to 16, which the trunk
# across the 3 mm die needs. Against the default picks (drive-4 and drive-8 inverters at the leaves) the
# tree's power under the workload fell from 4.01 to 3.68 mW at the tree stage with the same latency, and
# hold repair needed 688 buffers instead of 902. Drive-2 leaves saved 0.44 mW more but made the tree
# 0.3 ns later, which every port arc of the timing models would carry.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_leaf_buffer sg13g2_buf_4
set setup_margin 0.05
set hold_margin 0.1
# SRAM read skew: the SRAMs' clock pins (A_CLK and A_BIST_CLK share the net), the registers that capture
# their read data, how far ahead of those registers each SRAM is clocked, and its own tap buffer
set sram_clock_pins {g_lane*.u_lane.u_sram.u_macro/A_CLK g_lane*.u_lane.u_sram.u_macro/A_BIST_CLK}
set sram_count 8
set capture_clock_pins {g_lane*.u_lane.captured*/CLK}
set capture_count 384
# The tree stage aims 0.75 ns ahead, over the specification's floor of 0.7 ns. The lanes in the middle two
# columns hang on their tap's net at 0.76 to 0.85 ns ahead, and routing added to the lead at the top.
set sram_lead 0.75
set sram_tap_buffer sg13g2_buf_4

# Routing
set antenna_margin 10
set filler_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO
# Repair setup to 0.4 ns on the flow's extraction. Sign-off extracts the slow corner with its worst wiring,
# about 11 % more than the flow, which took 0.34 ns off a path along the top's long wires.
set eco_setup_target 0.4
set eco_hold_target 0.05

# Floorplan check
set utilization_range {0.0 85.0}
set macro_orients {R0 MX}
set block_orients {R0}
set placed_wns_limit -0.32
