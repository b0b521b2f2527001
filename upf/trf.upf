# ============================================================================
# trf.upf                          Supplies, domains and clamps of trf
# ============================================================================

upf_version 2.1

# Supply ports and nets
create_supply_port VDD    -direction in
create_supply_port VDD_CA -direction in
create_supply_port VSS    -direction in

create_supply_net VDD
create_supply_net VDD_CA
create_supply_net VSS

connect_supply_net VDD    -ports VDD
connect_supply_net VDD_CA -ports VDD_CA
connect_supply_net VSS    -ports VSS

create_supply_set SS_TOP -function {power VDD}    -function {ground VSS}
create_supply_set SS_CA  -function {power VDD_CA} -function {ground VSS}

# Power domains
# VDD_CA is switched on the board, so the domain has no switch.
create_power_domain PD_TOP -include_scope       -supply {primary SS_TOP}
create_power_domain PD_CA  -elements {u_ca}     -supply {primary SS_CA}

# Clamps
# The clamps are ordinary gates of trf_clamp in the RTL and belong to PD_TOP.
# These strategies describe them, and no cell is to be inserted for them.
set_isolation iso_cost -domain PD_CA \
    -elements           {u_ca/cost} \
    -applies_to         outputs \
    -location           parent \
    -isolation_supply   SS_TOP \
    -isolation_signal   u_ca_ctrl/clamp_enable \
    -isolation_sense    high \
    -clamp_value        1

set_isolation iso_scan -domain PD_CA \
    -elements           {u_ca/scan_out} \
    -applies_to         outputs \
    -location           parent \
    -isolation_supply   SS_TOP \
    -isolation_signal   u_ca_ctrl/clamp_enable_n \
    -isolation_sense    low \
    -clamp_value        0

# Power states
add_power_state SS_TOP \
    -state ON  {-supply_expr {power == {FULL_ON 0.70} && ground == {FULL_ON 0.0}}}

add_power_state SS_CA \
    -state ON  {-supply_expr {power == {FULL_ON 0.70} && ground == {FULL_ON 0.0}}} \
    -state OFF {-supply_expr {power == OFF && ground == {FULL_ON 0.0}}}

add_power_state PD_TOP \
    -state refine {-logic_expr {SS_TOP == ON && SS_CA == ON}} \
    -state reuse  {-logic_expr {SS_TOP == ON && SS_CA == OFF}}
