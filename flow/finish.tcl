source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/back_end.tcl

load_corners route
read_sdc_on_tree

# filler cells only: the decap cells break Metal1 spacing
filler_placement $fill_cells
global_connect
check_placement

save_stage finish

extract_for_timing finish
write_timing_reports finish
write_summary finish {}
