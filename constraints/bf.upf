# Brachiumo-BF power intent

upf_version 2.1

# Supplies
create_supply_port VDD
create_supply_port VDD_SA
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_SA
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SA -ports VDD_SA
connect_supply_net VSS -ports VSS

# Domains
create_power_domain TOP -include_scope
create_power_domain SA -elements {u_part0 u_part1 u_part2 u_part3}
set_domain_supply_net TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net SA -primary_power_net VDD_SA -primary_ground_net VSS

# Partition outputs
# The clamps already stand in the RTL: every partition output passes a
# bf_clamp AND gate in the top, placed at the partition's north edge and
# enabled by clamp_en of bf_power_ctl, which is low while the partitions
# are clamped. The strategy describes those gates, so none is inserted.
set clamp_instances {}
foreach part {0 1 2 3} {
  foreach clamp {u_psum_valid_clamp u_psum_last_clamp u_psum_data_clamp u_bist_done_clamp u_bist_fail_clamp u_scan_clamp} {
    lappend clamp_instances [list g_port\[$part\]/$clamp q]
  }
}
set_isolation sa_clamp \
  -domain SA \
  -applies_to outputs \
  -location parent \
  -clamp_value 0 \
  -isolation_supply TOP.primary \
  -isolation_signal u_power_ctl/clamp_en \
  -isolation_sense low \
  -instance $clamp_instances

# Power states
# Both rails have the same voltage, so no level shifter is needed. VDD_SA
# is switched by the power IC outside the block, so there is no switch.
add_port_state VDD -state {on 1.08 1.2 1.32}
add_port_state VDD_SA -state {on 1.08 1.2 1.32} -state {off off}
add_port_state VSS -state {ground 0.0}
create_pst bf_states -supplies {VDD VDD_SA VSS}
add_pst_state both_on -pst bf_states -state {on on ground}
add_pst_state sa_off -pst bf_states -state {on off ground}
