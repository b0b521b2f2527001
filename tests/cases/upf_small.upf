# ============================================================================
# upf_small.upf                    Power intent of the small flat case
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
# VDD_CA is switched on the board, so the domain has no switch. The netlists
# are flat, so PD_CA lists its cells by their full names, one a line. These
# are every cell of the fence group VDD_CA, which the layout powers from
# VDD_CA, less the taps and fill, which only trf_physical.v holds and which
# take their supply from its connections.
create_power_domain PD_TOP -include_scope -supply {primary SS_TOP}
create_power_domain PD_CA  -supply {primary SS_CA} -elements {
    load_slew1
    u_ca.g_lane[0].u_cost
    u_ca.u_input
}

# Clamps
# The clamps are existing gates in PD_TOP, and no cell is to be inserted for
# them. The flat netlists give the domain no ports, so each strategy names
# the data pins of its clamp gates, which the domain drives, and the net at
# their enable pins. A kind of clamp whose gates take their enable from
# several buffered nets has one strategy a net.
set_isolation iso_cost -domain PD_CA \
    -applies_to         outputs \
    -location           parent \
    -isolation_supply   SS_TOP \
    -isolation_signal   clamp_enable \
    -isolation_sense    high \
    -clamp_value        1 \
    -elements {
        u_clamp_cost0.g_bit[0].g_or.u_gate/A
    }

set_isolation iso_scan -domain PD_CA \
    -applies_to         outputs \
    -location           parent \
    -isolation_supply   SS_TOP \
    -isolation_signal   clamp_enable_n \
    -isolation_sense    low \
    -clamp_value        0 \
    -elements {
        u_clamp_scan.g_bit[0].g_and.u_gate/A
    }

# Power states
add_power_state SS_TOP \
    -state ON  {-supply_expr {power == {FULL_ON 0.70} && ground == {FULL_ON 0.0}}}

add_power_state SS_CA \
    -state ON  {-supply_expr {power == {FULL_ON 0.70} && ground == {FULL_ON 0.0}}} \
    -state OFF {-supply_expr {power == OFF && ground == {FULL_ON 0.0}}}

add_power_state PD_TOP \
    -state refine {-logic_expr {SS_TOP == ON && SS_CA == ON}} \
    -state reuse  {-logic_expr {SS_TOP == ON && SS_CA == OFF}}

