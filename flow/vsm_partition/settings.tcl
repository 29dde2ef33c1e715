# floorplan
set site_width 0.48
set row_height 3.78
set die_width 860.16
set die_height 1519.56
set core_margin {2.88 3.78 2.88 3.78}
set sram_halo 2.0
# wells: the kit's spacing between wells of different nets (NW.b1); the cells' well from the far edge of its row
# (inset), past the row's own edge (over_y) and past the cell's sides (over_x), and the SRAMs' well past their
# outline in y, all from the kit's layouts
set well_spacing 1.8
set cell_well {1.74 0.39 0.24}
set sram_well_overhang 0.225
# epoch srams in pairs from the south edge, each pair facing one channel, and the map srams above them by the
# tap region; gaps are the channels in um
set sram_stack {
  u_epoch3 MX 0
  u_epoch2 R0 56
  u_epoch1 MX 0
  u_epoch0 R0 86
  u_map1   MX 0
  u_map0   R0 62
}
set channel_density 60
# each channel's read select and memory test in its middle rows, so that their words leave the corridor alone
set channel_groups {
  channel_a u_epoch0 all {u_read_a/* u_mbist/u_group_a/* u_replay/word4*}
  channel_b u_epoch2 all {u_read_b/* u_mbist/u_group_b/*}
}
set channel_mouth 0.0
# rows along each SRAM edge of a channel that stay outside its group, for the pin registers and repair buffers:
# 64 read-data registers of each SRAM and their buffers need four rows under the channel's density cap, and three
# left 18 of them to be placed beyond the next SRAM (layout run 34)
set channel_edge_rows {channel_a 4 channel_b 4}
set corridor_density 28
set pin_groups {
  {res_*}
  {reg_*}
  {clk_core rst_core_n}
  {rpt_*}
  {idle}
  {scan_* test_mode}
}
set pin_layers {Metal2 Metal4}
set pin_pitch 2.4
set pin_edge_margin 20.0

# module regions for global placement: the power calculation by the taps that feed it, power update and peak
# search beside the map srams that they read and write
set module_regions {
  map_side    {east_of u_map0 above u_map1 top_of u_map0}  {u_power/* u_search/* u_mbist/u_group_c/*}
  map_channel {width_of u_map0 above u_map1 below u_map0}    {u_map0/* u_map1/* g_map_data*}
  power    {above u_map0}                                {u_power_calc/* u_power_calc/*/*}
}
set module_region_sizes {power {300 270}}
set keepouts {}

# grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 37.8
set strap_offset 10.0
set sram_strap_width 2.0
set sram_strap_pitch 15.0
set sram_strap_offset 4.0

# scan
set scan_chains {clk_core 4}
set scan_band 20.0
set scan_buffer sg13g2_buf_4
set scan_fanout 8
set sync_first_stage {*/meta$*}

# placement
set signal_layers Metal1-Metal5
set place_density 0.70
set layer_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.2 Metal5 0.15}
set setup_margin 0.05
set trial_route_fanout 200

# spare cells
set spare_pitch 160.0
set spare_cells {
  sg13g2_sdfrbpq_1 2 sg13g2_mux2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2
  sg13g2_inv_2 1 sg13g2_buf_2 1 sg13g2_buf_4 1
}
set spare_macro_clearance 2.0

# refinement
set shared_input_fanout 4
set tie_fanout 8
set tie_band 20.0
set port_buffer sg13g2_buf_4
set scan_reorder_passes 2
set scan_reorder_window 200

# clock tree
set cts_cluster_size 8
set cts_cluster_diameter 50
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_max_skew 0.15
# buffers where clock nets enter the sram channels from the corridor, the length from which a channel net between
# buffers gets the largest clock buffer, and the buffer at each sram's clock pins
set cts_channel_buffer sg13g2_buf_8
set cts_channel_net_length 100.0
set cts_sram_buffer sg13g2_buf_2

# repair from the tree on
set slew_margin 10
set cap_margin 20
set hold_margin 0.1

# global route
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# decoupling cells before detailed routing: every free stretch outside the congested gcells; capacitance of a cell in
# pF, from a circuit simulation of the kit's cell netlist (floorplan document, Decoupling capacitance)
set decap_net VDD
set decap_cells {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}
set decap_target 1.0e6
set decap_keepout_margin 7.2

# detailed route and finish
set route_iterations 64
set eco_rounds 3
# the earlier stages repair setup to 0.05 ns, and 0.3 ns there added 125 gcell edges of overflow in the global route;
# the routed paths are repaired to 0.2 ns, so that sign-off keeps the partition's setup of release 1.3.1 (0.249 ns)
set eco_setup_margin 0.2
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}

# constraints of the layout's own, read after the committed ones in the back-end stages
set flow_constraints {}
