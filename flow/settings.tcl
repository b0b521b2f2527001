# ============================================================================
# settings.tcl                     Layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
set build_dir         [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set netlist_file      [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/trf.v"}]
set refine_sdc        [expr {[info exists ::env(SDC_REFINE)] ? $::env(SDC_REFINE) : "constraints/trf_refine.sdc"}]
set platform_dir      $::env(FLOW_HOME)/platforms/asap7
set layout_dir        $build_dir/layout
set report_dir        $layout_dir/reports

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
set tech_lef          $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavours       {R L SL}
set window_master     fakeram_256x128
set source_master     fakeram7_64x256
set record_master     fakeram7_256x32
set cell_lefs         {}
set liberty_files     {}
foreach vt $vt_flavours {
    set lib $platform_dir/lib/NLDM
    lappend cell_lefs     $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    lappend liberty_files $lib/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
                          $lib/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                          $lib/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
                          $lib/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                          $lib/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set macro_lefs        {}
foreach master [list $window_master $source_master $record_master] {
    lappend macro_lefs    $platform_dir/lef/$master.lef
    lappend liberty_files $platform_dir/lib/NLDM/$master.lib
}
set rc_script         $platform_dir/setRC.tcl
set tracks_script     $platform_dir/openRoad/make_tracks.tcl
set thread_count      8

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set site_name         asap7sc7p5t
set core_utilization  0.46
set core_aspect       1.5
set core_margin       2.16
set strip_height      50.0
set channel_height    4.0
# Release 1.0 leaves the boundary channel without rows. A derivative may
# give it core rows under a hard placement blockage (settings_dual.tcl).
set channel_has_rows  0
set domain_name       VDD_CA
set domain_prefix     u_ca
set strip_name        VDD_STRIP
set energy_pattern    *energy*
set seed_pattern      *seed*

# Macro keep-out and pin channels
set macro_halo        2.0
set back_gap          1.0
set channel_min       10.0
set channel_max       18.0
set channel_usage     0.8
set hold_buffers      5
set hold_buffer       BUFx2_ASAP7_75t_R
set channel_density   0.6
set pin_group_gap     1.0

# Pins on the south edge, west to east
set pin_layer         M5
set pin_length        0.24
set fill_pitch        0.288
set centre_pitch      0.432
set decision_pitch    0.432

# Taps
set tap_master        TAPCELL_ASAP7_75t_R
set tap_distance      25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width        0.018
set rail_pitch        0.54
set m5_width          0.12
set m5_spacing        0.072
set m5_pitch          5.4
set m5_offset         0.3
set m6_width          0.288
set m6_spacing        0.096
set m6_pitch          5.4
set m6_offset         0.513
set m7_width          0.544
set m7_pitch          10.8
set m7_offset         2.0
set mesh_width        1.6
set mesh_pitch        6.25
set mesh_offset       3.076
set v6_cut_pitch      0.078
set v7_cut_pitch      0.078
set v8_cut_pitch      0.114
set m8_resistance     8.4e-3
set m9_resistance     8.9e-3

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_enable       scan_en
set register_prefix   reg_
# Ports split in proportion to each domain's flops, so that both shift about
# as long
set vdd_chains        5
set domain_chains     3
set band_height       5.4
set lockup_master     DLLx1_ASAP7_75t_R
set scan_buffer       BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set signal_layers     M2-M7
set clock_layers      M4-M7
set place_density     0.45
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* *_SL}
set report_paths      20
set port_buffer       BUFx4_ASAP7_75t_R

# Capacity taken off the source block's M4 to M6 in global routing, 0 for
# none
set source_route_adjustment 0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Least buffer of a memory's clock pin, which the ECO resizes to. Release
# 1.0 keeps the copy of the nearest leaf at any size.
set memory_clock_least BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Rounds of repair on the extracted wires after the ECO's detailed route
set eco_route_rounds  0

# ----------------------------------------------------------------------------
# Derivative
# ----------------------------------------------------------------------------
# A derivative's own settings file overrides the values above.
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
    source $::env(LAYOUT_SETTINGS)
}
