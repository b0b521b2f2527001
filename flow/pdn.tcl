# ============================================================================
# pdn.tcl                          VDD, VDD_CA and VSS grids
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

open_stage scan
connect_supplies

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------
# A grid whose region ends exactly on a rail makes no vias to that rail
# (PDN-0195), so the fence's grid is drawn from a copy of its region that
# starts a row pair lower, in the boundary channel.
set fence [domain_box]
set fence_box [list [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]]
set grid_region [odb::dbRegion_create [block] ${domain_name}_GRID]
odb::dbBox_create $grid_region [$fence xMin] [expr {[$fence yMin] - [dbu $rail_pitch]}] [$fence xMax] [$fence yMax]

set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name $domain_name -region ${domain_name}_GRID -power $domain_name -ground VSS

# ----------------------------------------------------------------------------
# Grids, one for each rail over its own region
# ----------------------------------------------------------------------------
proc rail_grid {grid domain} {
    global rail_width m5_width m5_spacing m5_pitch m5_offset m6_width m6_spacing m6_pitch m6_offset
    global m7_width m7_pitch m7_offset mesh_width mesh_pitch mesh_offset
    global v6_cut_pitch v7_cut_pitch v8_cut_pitch
    define_pdn_grid -name $grid -voltage_domains $domain -pins M9
    add_pdn_stripe -grid $grid -layer M1 -width $rail_width -followpins
    add_pdn_stripe -grid $grid -layer M2 -width $rail_width -followpins
    add_pdn_stripe -grid $grid -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
    add_pdn_stripe -grid $grid -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
    add_pdn_stripe -grid $grid -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset
    add_pdn_stripe -grid $grid -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
    add_pdn_stripe -grid $grid -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
    add_pdn_connect -grid $grid -layers {M1 M2}
    add_pdn_connect -grid $grid -layers {M2 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}

    # Above M6 the default via arrays break the cut spacing rules.
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch $v6_cut_pitch
    add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch $v7_cut_pitch
    add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch $v8_cut_pitch
}

rail_grid strip_grid CORE
rail_grid fence_grid $domain_name

# Macro supply pins are M4 bars, reached from the M5 straps over them.
define_pdn_grid -name strip_macros -voltage_domains CORE -macro -cells $record_master -halo $macro_halo
add_pdn_connect -grid strip_macros -layers {M4 M5}
define_pdn_grid -name fence_macros -voltage_domains $domain_name -macro -cells [list $window_master $source_master] -halo $macro_halo
add_pdn_connect -grid fence_macros -layers {M4 M5}

pdngen
odb::dbRegion_destroy $grid_region

# ----------------------------------------------------------------------------
# Shared ground
# ----------------------------------------------------------------------------
# The two grids leave VSS apart at the boundary channel, and pdngen reports
# the strip's VSS as cut off (PSM-9098). Each vertical VSS strap of the strip
# is carried across the channel to its twin in the fence.
set vss [[block] findNet VSS]
set middle [expr {[lindex $fence_box 1] - [dbu $channel_height] / 2}]
set bridges 0
foreach layer_name {M5 M7 M9} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set below [dict create]
    set above [dict create]
    foreach swire [$vss getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            set key [list [$box xMin] [$box xMax]]
            if {[$box yMin] < $middle} {
                if {![dict exists $below $key] || [dict get $below $key] < [$box yMax]} { dict set below $key [$box yMax] }
            } else {
                if {![dict exists $above $key] || [dict get $above $key] > [$box yMin]} { dict set above $key [$box yMin] }
            }
        }
    }
    set swire [odb::dbSWire_create $vss ROUTED]
    dict for {key top} $below {
        if {![dict exists $above $key] || $top >= [dict get $above $key]} continue
        lassign $key x0 x1
        odb::dbSBox_create $swire $layer $x0 $top $x1 [dict get $above $key] STRIPE
        incr bridges
    }
}
puts "VSS: $bridges straps joined across the boundary channel"
if {$bridges == 0} { error "VSS of the strip and of the fence are not joined" }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach net [list VDD $domain_name VSS] {
    check_power_grid -net $net -floorplanning -error_file $report_dir/grid_$net.rpt
}

# ----------------------------------------------------------------------------
# Rows across the boundary channel
# ----------------------------------------------------------------------------
# Where the settings ask for them, the channel's rows are made once the grid
# is drawn, so that the grid is the same with them and without them. They
# hold no cell and get no rails.
if {$channel_has_rows} { add_channel_rows }

save_stage pdn
