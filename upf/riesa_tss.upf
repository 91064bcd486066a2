# Riesa-TSS power intent

upf_version 2.1
set_scope /

# Supplies
create_supply_port VDD_AON
create_supply_port VDD_SHD
create_supply_port VSS
create_supply_net VDD_AON
create_supply_net VDD_SHD
create_supply_net VSS
connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_SHD -ports VDD_SHD
connect_supply_net VSS -ports VSS
create_supply_set SS_AON -function {power VDD_AON} -function {ground VSS}
create_supply_set SS_SHD -function {power VDD_SHD} -function {ground VSS}

# Domains: the top, its SRAMs and the clamps always on; the four partitions,
# with their SRAMs inside, switched by the package regulator
set partitions {u_partition0 u_partition1 u_partition2 u_partition3}
create_power_domain PD_AON -include_scope -supply {primary SS_AON}
create_power_domain PD_SHD -elements $partitions -supply {primary SS_SHD}

# Partition supply pins
foreach partition $partitions {
    connect_supply_net VDD_SHD -ports $partition/VDD
    connect_supply_net VSS -ports $partition/VSS
}

# Supply states
add_power_state SS_AON -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_SHD -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}} \
                       -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}}}
add_power_state PD_SHD -state RUN {-logic_expr {SS_SHD == ON}} \
                       -state SHD_OFF {-logic_expr {SS_SHD == OFF}}

# Power states of the modes, named as the modes' constraints. Shift runs with
# both rails on and the clamps forced open by test_mode.
add_power_state PD_AON -state FUNC {-logic_expr {SS_AON == ON && PD_SHD == RUN && scan_en == 0 && test_mode == 0}} \
                       -state FUNC_SHD_OFF {-logic_expr {SS_AON == ON && PD_SHD == SHD_OFF && scan_en == 0 && test_mode == 0}} \
                       -state SHIFT {-logic_expr {SS_AON == ON && PD_SHD == RUN && scan_en == 1 && test_mode == 1}}

# Isolation: clamp every partition output to 0 on VDD_AON, in the parent
#
# The clamps are ordinary AND gates of the RTL (tss_isolation), enabled high
# (open) by the clamp-enable registers of the top, one in each edge strip for
# each partition. The strategies describe those gates, so no cell is to be
# inserted for them. Handshake outputs close with the port enable, which also
# follows the core reset; data outputs close with the clamp enable.
foreach index {0 1 2 3} {
    set partition u_partition$index
    set_isolation iso_north_data_$index -domain PD_SHD \
        -elements [list $partition/commit_data $partition/commit_byte_en $partition/commit_row \
                        $partition/commit_tile $partition/idle $partition/error $partition/scan_out] \
        -clamp_value 0 -isolation_supply SS_AON -location parent \
        -isolation_signal u_clamp_north$index/clamp_enable -isolation_sense low
    set_isolation iso_north_port_$index -domain PD_SHD \
        -elements [list $partition/commit_valid] \
        -clamp_value 0 -isolation_supply SS_AON -location parent \
        -isolation_signal u_clamp_north$index/port_enable -isolation_sense low
    set_isolation iso_south_data_$index -domain PD_SHD \
        -elements [list $partition/quad_ready $partition/req_data] \
        -clamp_value 0 -isolation_supply SS_AON -location parent \
        -isolation_signal u_clamp_south$index/clamp_enable -isolation_sense low
    set_isolation iso_south_port_$index -domain PD_SHD \
        -elements [list $partition/req_valid $partition/rsp_ready] \
        -clamp_value 0 -isolation_supply SS_AON -location parent \
        -isolation_signal u_clamp_south$index/port_enable -isolation_sense low
}
