upf_version 2.1

# power domains
create_power_domain PD_TOP -include_scope
create_power_domain PD_MON_0 -elements {u_part0}
create_power_domain PD_MON_1 -elements {u_part1}
create_power_domain PD_MON_2 -elements {u_part2}
create_power_domain PD_MON_3 -elements {u_part3}

# supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDD_MON -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_MON
create_supply_net VSS

connect_supply_net VDD -ports {VDD}
connect_supply_net VDD_MON -ports {VDD_MON}
connect_supply_net VSS -ports {VSS}

# domain supplies
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_MON_0 -primary_power_net VDD_MON -primary_ground_net VSS
set_domain_supply_net PD_MON_1 -primary_power_net VDD_MON -primary_ground_net VSS
set_domain_supply_net PD_MON_2 -primary_power_net VDD_MON -primary_ground_net VSS
set_domain_supply_net PD_MON_3 -primary_power_net VDD_MON -primary_ground_net VSS

# power states
add_port_state VDD -state {on 1.08 1.2 1.32}
add_port_state VDD_MON -state {on 1.08 1.2 1.32} -state {off off}
add_port_state VSS -state {ground 0}

create_pst jamuna_vsm_states -supplies {VDD VDD_MON VSS}
add_pst_state func -pst jamuna_vsm_states -state {on on ground}
add_pst_state monoff -pst jamuna_vsm_states -state {on off ground}

# isolation
# These strategies describe clamps that already exist in the RTL, so no cells are to be added for them. Each
# partition output enters an AND gate (iso_clamp) in u_port0 to u_port3 of the top, which holds it at 0: reg_ack,
# reg_rdata, rpt_valid, rpt_data and idle while pwr_ctrl's clamp_pass is low (u_clamp_ack, u_clamp_rdata,
# u_clamp_rpt_valid, u_clamp_rpt_data, u_clamp_idle), scan_out while test_mode is low (u_clamp_scan). UPF has no
# command that names existing instances as isolation cells, so the cells are given by library cell only.
set_isolation iso_mon_0 -domain PD_MON_0 -applies_to outputs -clamp_value 0 \
    -isolation_signal u_pwr_ctrl/clamp_pass -isolation_sense low -location parent \
    -isolation_power_net VDD -isolation_ground_net VSS
set_isolation iso_scan_0 -domain PD_MON_0 -applies_to outputs -clamp_value 0 \
    -elements {u_part0/scan_out[0] u_part0/scan_out[1] u_part0/scan_out[2] u_part0/scan_out[3]} \
    -isolation_signal test_mode -isolation_sense low -location parent \
    -isolation_power_net VDD -isolation_ground_net VSS
use_interface_cell clamp_mon_0 -domain PD_MON_0 -strategy {iso_mon_0 iso_scan_0} -lib_cells {sg13g2_and2_1}

set_isolation iso_mon_1 -domain PD_MON_1 -applies_to outputs -clamp_value 0 \
    -isolation_signal u_pwr_ctrl/clamp_pass -isolation_sense low -location parent \
    -isolation_power_net VDD -isolation_ground_net VSS
set_isolation iso_scan_1 -domain PD_MON_1 -applies_to outputs -clamp_value 0 \
    -elements {u_part1/scan_out[0] u_part1/scan_out[1] u_part1/scan_out[2] u_part1/scan_out[3]} \
    -isolation_signal test_mode -isolation_sense low -location parent \
    -isolation_power_net VDD -isolation_ground_net VSS
use_interface_cell clamp_mon_1 -domain PD_MON_1 -strategy {iso_mon_1 iso_scan_1} -lib_cells {sg13g2_and2_1}

set_isolation iso_mon_2 -domain PD_MON_2 -applies_to outputs -clamp_value 0 \
    -isolation_signal u_pwr_ctrl/clamp_pass -isolation_sense low -location parent \
    -isolation_power_net VDD -isolation_ground_net VSS
set_isolation iso_scan_2 -domain PD_MON_2 -applies_to outputs -clamp_value 0 \
    -elements {u_part2/scan_out[0] u_part2/scan_out[1] u_part2/scan_out[2] u_part2/scan_out[3]} \
    -isolation_signal test_mode -isolation_sense low -location parent \
    -isolation_power_net VDD -isolation_ground_net VSS
use_interface_cell clamp_mon_2 -domain PD_MON_2 -strategy {iso_mon_2 iso_scan_2} -lib_cells {sg13g2_and2_1}

set_isolation iso_mon_3 -domain PD_MON_3 -applies_to outputs -clamp_value 0 \
    -isolation_signal u_pwr_ctrl/clamp_pass -isolation_sense low -location parent \
    -isolation_power_net VDD -isolation_ground_net VSS
set_isolation iso_scan_3 -domain PD_MON_3 -applies_to outputs -clamp_value 0 \
    -elements {u_part3/scan_out[0] u_part3/scan_out[1] u_part3/scan_out[2] u_part3/scan_out[3]} \
    -isolation_signal test_mode -isolation_sense low -location parent \
    -isolation_power_net VDD -isolation_ground_net VSS
use_interface_cell clamp_mon_3 -domain PD_MON_3 -strategy {iso_mon_3 iso_scan_3} -lib_cells {sg13g2_and2_1}
