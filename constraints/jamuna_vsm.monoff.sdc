source [file join [file dirname [info script]] jamuna_vsm.func.sdc]

# VDD_MON off: pwr_ctrl holds clamp_pass low from a state register, which case analysis cannot set, so the
# clamps are held closed at their enable pins and no partition output reaches part_port
set_case_analysis 0 [get_pins {u_port*/u_clamp_ack/*/B u_port*/u_clamp_rdata/*/B u_port*/u_clamp_rpt_valid/*/B u_port*/u_clamp_rpt_data/*/B u_port*/u_clamp_idle/*/B}]

# VDD_MON off: partition_clock_enable is low for the same reason, so each partition clock gate is held shut
# at its enable pin and the unpowered partitions get no clock
set_case_analysis 0 [get_pins u_port*/u_partition_gate/u_cell/GATE]
