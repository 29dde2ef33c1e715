# floorplan
set abstract_dir [file dirname $build_dir]/vsm_partition/abstract
lappend lef_files $abstract_dir/vsm_partition.lef
lappend liberty_files $abstract_dir/vsm_partition_slow.lib
set site_width 0.48
set row_height 3.78
set die_width 3515.44
set die_height 1757.72
set core_margin {2.88 3.78 2.88 3.78}
set partition_names {u_part0 u_part1 u_part2 u_part3}
set partition_edge_margin 5.0
set partition_spacing 21.6
set partition_halo 10.0

# the halos of two neighbouring partitions leave a strip 1.6 um wide, too narrow for rows
set row_min_width 20.0

set pin_sides {
  west {smp_* trk_* epoch_strobe clk_adc rst_adc_n}
  east {rpt_*}
}
set pin_groups {
  west {{clk_adc rst_adc_n smp_*} {epoch_strobe trk_*}}
  east {{rpt_*}}
  north {{clk_core rst_core_n clk_ring rst_ring_n} {ring_*} {pwr_*} {scan_* test_mode}}
}
set pin_layers {west {Metal3 Metal5} east {Metal3 Metal5} north {Metal2 Metal4}}
set pin_pitch 1.26
set north_pin_span 400.0
# module regions for global placement: each port block over the pins of its partition. Placed freely, all four
# sat by the register decoder in the east, and the register and residual buses of u_port0 and u_port1 ran over
# partitions 0 and 1 to their pins (most of the strip's global-route overflow in layout run 40)
set module_regions {
  port0 {above u_part0 width_of u_part0} {u_port0/*}
  port1 {above u_part1 width_of u_part1} {u_port1/*}
  port2 {above u_part2 width_of u_part2} {u_port2/*}
  port3 {above u_part3 width_of u_part3} {u_port3/*}
}
set module_region_sizes {port0 {860.16 90} port1 {860.16 90} port2 {860.16 90} port3 {860.16 90}}
set keepouts {}

# grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 37.8
set strap_offset 10.0
set top_strap_width 4.0
set top_strap_pitch 20.0
set top_strap_offset 6.0
set spine_width 10.0
# landing sites on the spines: a copper pillar pad of 35 um inside the kit's 7.5 um of TopMetal2, and the two
# spines of a partition far enough apart for the kit's 40 um between pads
set spine_offset 40.0
set landing_site 50.0
set tap_size 10.0
set north_taps {VDD 5 VSS 2}

# scan
# chains by clock, then the scan_in and scan_out bit of each chain in that order, since bits 4 to 19 carry the
# partitions' chains. Five clk_core chains of at most 922 flops stay below the partitions' 962.
set scan_chains {clk_core 5 clk_adc 1 clk_ring 1}
set scan_chain_bits {0 1 20 21 22 2 3}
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
set block_views [list $abstract_dir/vsm_partition]
set block_view_master vsm_partition
set shared_input_fanout 4
set tie_fanout 8
set tie_band 20.0
set port_buffer sg13g2_buf_4
set scan_reorder_passes 2
set scan_reorder_window 200
set scan_gated_outputs {0 1 2 3 20 21 22}
set scan_gate_cell sg13g2_and2_1
set scan_gate_enable test_mode

# clock tree
set cts_cluster_size 8
set cts_cluster_diameter 50
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_max_skew 0.15
# Only the root net keeps the double spacing. On every level above the leaves, the builder's choice where blocks
# cover the core, it put 601 gcell edges of the strip over capacity, against 51 on the same tree with the root alone,
# and on those routes the estimate set the top's registers about 0.35 ns later than the extraction did, so that
# repair at global route buffered 488 hold endpoints.
set cts_spacing_rule root_only
# Clock nets that reach no register route on Metal3 to Metal5, as the detailed route puts them. On all five layers the
# global route led trunk stretches through Metal1 and Metal2 in the strip's crowded middle (51 gcell edges over
# capacity, against 6).
set clock_layers Metal3-Metal5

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
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}

# constraints of the layout's own, read after the committed ones in the back-end stages
set flow_constraints {flow/jamuna_vsm/hold_allowance.sdc}
