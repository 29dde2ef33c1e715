# options of the place-and-route tool's own, by command; flow/back_end.tcl reads them through tool_options
set tool_options {
  clock_tree_synthesis {-max_skew $::cts_max_skew -no_gate_clones}
}
