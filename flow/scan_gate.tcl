# scan outputs that come straight from a chain's last flop are gated with test_mode, as the clamps gate the
# partitions' chains, so that they read 0 in functional operation whatever the last flop holds
set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_gate_enable] getNet]
set master [[ord::get_db] findMaster $scan_gate_cell]

foreach bit $scan_gated_outputs {
  set port [$block findBTerm "scan_out\[$bit\]"]
  set chain_net [$port getNet]
  set gate [odb::dbInst_create $block $master "scan_out_gate_$bit"]
  set gated_net [odb::dbNet_create $block "scan_out_gated_$bit"]
  $port connect $gated_net
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $enable_net
  [$gate findITerm X] connect $gated_net

  # beside the port, inside the core; detailed placement finds the legal site
  set box [$port getBBox]
  $gate setLocation [$box xMin] [expr {[$box yMin] - [ord::microns_to_dbu 20.0]}]
  $gate setPlacementStatus PLACED
  puts "scan gate: scan_out\[$bit\] from [$chain_net getName] through $scan_gate_cell with $scan_gate_enable"
}
