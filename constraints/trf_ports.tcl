# ============================================================================
# trf_ports.tcl                    Port budgets, resets and crossings
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers, which is the
# clock edge itself until the tree is built.
source /opt/signoff/sdc.tcl
set clk_edge     [at_mean_arrival clk]
set reg_clk_edge [at_mean_arrival reg_clk]

# ----------------------------------------------------------------------------
# Fill stream
# ----------------------------------------------------------------------------

set fill_inputs [get_ports {fill_valid fill_kind[*] fill_last fill_data[*]}]
set_input_delay  {*}$clk_edge -max 555 $fill_inputs
set_input_delay  {*}$clk_edge -min 0   $fill_inputs
set_output_delay {*}$clk_edge -max 555 [get_ports fill_ready]
set_output_delay {*}$clk_edge -min 0   [get_ports fill_ready]

# ----------------------------------------------------------------------------
# Decisions
# ----------------------------------------------------------------------------

set decision_outputs [get_ports {dec_valid dec_data[*]}]
set_input_delay  {*}$clk_edge -max 420 [get_ports dec_ready]
set_input_delay  {*}$clk_edge -min 0   [get_ports dec_ready]
set_output_delay {*}$clk_edge -max 420 $decision_outputs
set_output_delay {*}$clk_edge -min 0   $decision_outputs

# ----------------------------------------------------------------------------
# Clamp enable
# ----------------------------------------------------------------------------

set_input_delay  {*}$clk_edge -max 550 [get_ports ca_clamp]
set_input_delay  {*}$clk_edge -min 0   [get_ports ca_clamp]

# ----------------------------------------------------------------------------
# Register port
# ----------------------------------------------------------------------------

set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg_clk_edge -max 5000 $register_inputs
set_input_delay  {*}$reg_clk_edge -min 0    $register_inputs
set_output_delay {*}$reg_clk_edge -max 5000 $register_outputs
set_output_delay {*}$reg_clk_edge -min 0    $register_outputs

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set stitched     [llength [get_fanout -from $scan_inputs -endpoints_only]]
if {$mode eq "shift"} {
    # A chain keeps to one clock, so the scan ports are timed against both.
    foreach edge [list $clk_edge $reg_clk_edge] {
        set_input_delay  {*}$edge -add_delay -max 3000 $scan_inputs
        set_input_delay  {*}$edge -add_delay -min 0    $scan_inputs
        set_output_delay {*}$edge -add_delay -max 3000 $scan_outputs
        set_output_delay {*}$edge -add_delay -min 0    $scan_outputs
    }
} elseif {$stitched} {
    # The scan ports carry no data while scan_en is 0, so outside shift their
    # paths are only bounded, by the shift budget, and have no hold check.
    # The timer starts a path only at an input with a delay, so the inputs
    # get a zero delay on clk for the bound to act on the chain heads.
    # Before the chains are stitched the ports have no paths at all.
    set_input_delay {*}$clk_edge 0 $scan_inputs
    set_max_delay -ignore_clock_latency -from $scan_inputs 3000
    set_false_path -hold -from $scan_inputs
    set_max_delay -ignore_clock_latency -to $scan_outputs 3000
    set_false_path -hold -to $scan_outputs
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and reg_rst_n are asserted asynchronously and released through
# synchronizers. Their paths to the clear pins are bounded by one period of
# the fastest clock they reach, and removal is not checked.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] $reg_clk_period
set_false_path -hold -from [get_ports reg_rst_n]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# clk and reg_clk are asynchronous. Every path between them ends at a
# synchronizer, or at register port data that a synchronized handshake
# qualifies, so it is bounded by one clk period and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
