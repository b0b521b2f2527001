# ============================================================================
# floorplan.tcl                    Outline, fence, macros, pins and taps
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------
read_physical_views
read_libraries
read_verilog $netlist_file
link_design trf
read_checked_sdc $refine_sdc
check_timing_setup

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set site NULL
foreach library [[ord::get_db] getLibs] {
    if {[set site [$library findSite $site_name]] ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set tap [find_master $tap_master]

# Flops are counted at the size of their scan twins, which replace them next.
set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin [find_master $twin]
        set twin_area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
        set scan_area [expr {$scan_area + $twin_area - $area}]
    }
}

# Taps count in the utilization too, at an estimate of one for each tap
# distance and two end caps in every row.
set needed     [expr {($cell_area + $scan_area + $macro_area) / $core_utilization}]
set rows       [expr {sqrt($needed / $core_aspect) / $row_height}]
set tap_area   [expr {[um [$tap getWidth]] * [um [$tap getHeight]]}]
set taps_area  [expr {$rows * ($core_aspect * $rows * $row_height / $tap_distance + 2) * $tap_area}]
set core_area  [expr {$needed + $taps_area / $core_utilization}]
set core_rows  [expr {int(round(sqrt($core_area / $core_aspect) / $row_height))}]
set core_sites [expr {int(round($core_aspect * $core_rows * $row_height / $site_width))}]
# A block laid out again in an earlier release's outline gives its rows and
# sites, so that its footprint and pins stay as delivered.
if {[info exists core_outline]} {
    lassign $core_outline core_rows core_sites
    puts "Core outline held at $core_rows rows of $core_sites sites"
}
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

# ----------------------------------------------------------------------------
# VDD strip, boundary channel and VDD_CA fence
# ----------------------------------------------------------------------------
set strip_rows   [expr {int(round($strip_height / $row_height))}]
set channel_rows [expr {int(ceil($channel_height / $row_height - 0.01))}]
set fence_y0     [expr {$core_y0 + ($strip_rows + $channel_rows) * $row_height}]
set gap          [expr {$channel_rows * $row_height}]

create_voltage_domain $domain_name -area [list $core_x0 $fence_y0 $core_x1 $core_y1]
initialize_floorplan -site $site_name -gap $gap \
    -die_area  [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $tracks_script
[[domain_group] getRegion] setRegionType EXCLUSIVE

# Members are found by the domain instance's prefix. Cells named only by a
# number would mean that the netlist lost the hierarchy of the domain.
set group [domain_group]
set members 0
set member_flops 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![string match $domain_prefix.* $name] && ![string match $domain_prefix/* $name]} continue
    $group addInst $inst
    incr members
    if {[[$inst getMaster] isSequential]} { incr member_flops }
}
if {$members == 0 || $member_flops == $members} {
    error "found $members cells of $domain_prefix, $member_flops of them flops: the netlist must name every cell of the domain with its path"
}

# The placer lets cells of no group into the fence, so every other cell is
# held in a region of its own, the strip.
set strip_top [expr {$core_y0 + $strip_rows * $row_height}]
set strip_region [odb::dbRegion_create [block] $strip_name]
odb::dbBox_create $strip_region [dbu $core_x0] [dbu $core_y0] [dbu $core_x1] [dbu $strip_top]
$strip_region setRegionType EXCLUSIVE
set strip_group [odb::dbGroup_create [block] $strip_name]
$strip_region addGroup $strip_group
foreach inst [[block] getInsts] {
    if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]} { $strip_group addInst $inst }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc macros_of {master_name {pattern *}} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

set windows  [macros_of $window_master]
set sources  [macros_of $source_master]
set energy   [macros_of $record_master $energy_pattern]
set seed     [macros_of $record_master $seed_pattern]
foreach {group_name list count} [list window $windows 8 source $sources 4 energy $energy 1 seed $seed 1] {
    if {[llength $list] != $count} { error "expected $count $group_name macros, found [llength $list]" }
}
foreach name [concat $windows $sources] {
    if {![in_domain [[block] findInst $name]]} { error "$name is not in $domain_prefix" }
}
foreach name [concat $energy $seed] {
    if {[in_domain [[block] findInst $name]]} { error "$name must not be in $domain_prefix" }
}

# Pin edge, clock end and pin positions of each macro as drawn in its LEF
proc pin_layout {master_name} {
    set master [find_master $master_name]
    set width [$master getWidth]
    set height [$master getHeight]
    set edges {}
    set centres {}
    set inputs 0
    set clock_y 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend edges [expr {[$box xMin] == 0 ? "west" : [$box xMax] == $width ? "east" : "other"}]
                lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
                if {[$mterm getName] eq "clk"} { set clock_y [expr {([$box yMin] + [$box yMax]) / 2}] }
            }
        }
    }
    set edges [lsort -unique $edges]
    if {[llength $edges] != 1 || $edges eq "other"} { error "$master_name has pins on $edges, not on one side edge" }
    dict create edge $edges clock [expr {$clock_y > $height / 2 ? "north" : "south"}] inputs $inputs \
        centres [lsort -integer $centres] width [um $width] height [um $height]
}

# Orientation that puts the pins on side facing and the clock pin at end clock
proc orientation_for {layout facing clock} {
    set same_side [expr {[dict get $layout edge] eq $facing}]
    set same_end  [expr {[dict get $layout clock] eq $clock}]
    if {$same_side} { return [expr {$same_end ? "R0" : "MX"}] }
    return [expr {$same_end ? "MY" : "R180"}]
}

# Width of a pin channel between faces of macros stacked deep. Where a group
# of pins is denser than the M6 tracks over it, the excess (runners) must run
# along the channel on M5 and M7 to free tracks. The channel also holds the
# hold buffers on every macro input and the registers beside the macros.
proc channel_width {layout stacked faces} {
    global channel_min channel_max channel_usage hold_buffers hold_buffer channel_density macro_halo
    global pin_group_gap site_width
    set tech [[ord::get_db] getTech]
    set m5 [um [[$tech findLayer M5] getPitch]]
    set m6 [um [[$tech findLayer M6] getPitch]]
    set m7 [um [[$tech findLayer M7] getPitch]]
    set groups {}
    set previous ""
    foreach centre [dict get $layout centres] {
        if {$previous eq "" || [um [expr {$centre - $previous}]] > $pin_group_gap} {
            lappend groups [list $centre]
        } else {
            lset groups end [concat [lindex $groups end] $centre]
        }
        set previous $centre
    }
    set excess 0
    foreach group $groups {
        set span [expr {[um [expr {[lindex $group end] - [lindex $group 0]}]] + $m6}]
        set excess [expr {max($excess, [llength $group] - int($span / $m6))}]
    }
    set runners [expr {$excess * $faces}]
    set route [expr {$runners / ($channel_usage * (1.0 / $m5 + 1.0 / $m7))}]
    set buffer [find_master $hold_buffer]
    set buffer_area [expr {[um [$buffer getWidth]] * [um [$buffer getHeight]]}]
    set inputs [expr {[dict get $layout inputs] * $faces * $stacked}]
    set length [expr {$stacked * [dict get $layout height]}]
    set cells [expr {2 * $macro_halo + $inputs * $hold_buffers * $buffer_area / ($length * $channel_density)}]
    set width [expr {ceil(max($channel_min, $route, $cells) / (2 * $site_width)) * 2 * $site_width}]
    if {$width > $channel_max} { error "a channel of [format %.1f $width] um is wider than $channel_max um" }
    dict create pins [expr {[llength [dict get $layout centres]] * $faces * $stacked}] inputs $inputs \
        runners $runners route $route cells $cells width $width
}

set window_layout [pin_layout $window_master]
set source_layout [pin_layout $source_master]
set record_layout [pin_layout $record_master]
set window_channel [channel_width $window_layout 1 2]
set source_channel [channel_width $source_layout 2 2]
set record_channel [channel_width $record_layout 1 2]

# place_macro puts the pins on M4 tracks, which can lift a macro out of the
# core. Flush north macros are moved down a track at a time until it fits.
proc place_flush {name x y orient} {
    global core_y1
    set inst [[block] findInst $name]
    set track [um [[[[ord::get_db] getTech] findLayer M4] getPitch]]
    for {set try 0} {$try < 8} {incr try} {
        place_macro -macro_name $name -location [list $x $y] -orientation $orient
        if {[um [[$inst getBBox] yMax]] <= $core_y1 + 1e-6} return
        $inst setPlacementStatus PLACED
        set y [expr {$y - $track}]
    }
    error "$name cannot be placed inside the core"
}

# Window groups: two pairs each, R180 beside MX across one pin channel, so
# that clock, control and address pins are at the south end.
set window_w   [dict get $window_layout width]
set window_h   [dict get $window_layout height]
set window_ch  [dict get $window_channel width]
set group_w    [expr {4 * $window_w + 2 * $window_ch + $back_gap}]
set west_pin   [orientation_for $window_layout east south]
set east_pin   [orientation_for $window_layout west south]
set offsets    [list 0 [expr {$window_w + $window_ch}] [expr {2 * $window_w + $window_ch + $back_gap}] [expr {3 * $window_w + 2 * $window_ch + $back_gap}]]
set orients    [list $west_pin $east_pin $west_pin $east_pin]
set window_y   [expr {$core_y1 - $window_h}]
foreach name [lrange $windows 0 3] offset $offsets orient $orients {
    place_flush $name [expr {$core_x0 + $offset}] $window_y $orient
}
foreach name [lrange $windows 4 7] offset $offsets orient $orients {
    place_flush $name [expr {$core_x1 - $group_w + $offset}] $window_y $orient
}

# Source macros: 2 x 2 at the north centre, both rows facing one channel
set source_w   [dict get $source_layout width]
set source_h   [dict get $source_layout height]
set source_ch  [dict get $source_channel width]
set block_w    [expr {2 * $source_w + $source_ch}]
set source_x   [expr {($core_x0 + $core_x1 - $block_w) / 2}]
set source_ys  [list [expr {$core_y1 - $source_h}] [expr {$core_y1 - 2 * $source_h - $back_gap}]]
set west_pin   [orientation_for $source_layout east south]
set east_pin   [orientation_for $source_layout west south]
foreach {west east} $sources y $source_ys {
    place_flush $west $source_x $y $west_pin
    place_flush $east [expr {$source_x + $source_w + $source_ch}] $y $east_pin
}

# Energy and seed macros: flush south at the west end of the strip, facing
# one channel, with their clock pins towards the strip's logic.
set record_w   [dict get $record_layout width]
set record_h   [dict get $record_layout height]
set record_ch  [dict get $record_channel width]
place_macro -macro_name [lindex $energy 0] -location [list $core_x0 $core_y0] \
    -orientation [orientation_for $record_layout east north]
place_macro -macro_name [lindex $seed 0] -location [list [expr {$core_x0 + $record_w + $record_ch}] $core_y0] \
    -orientation [orientation_for $record_layout west north]

# Outline check: the north row of macros and its gaps must fit the core.
set north_gap [expr {($core_width - 2 * $group_w - $block_w) / 2}]
if {$north_gap < 2 * $macro_halo} {
    error "the north row of macros needs [format %.1f [expr {2 * $group_w + $block_w + 4 * $macro_halo}]] um of [format %.1f $core_width] um"
}
if {$window_h > $core_y1 - $fence_y0 || 2 * $source_h + $back_gap > $core_y1 - $fence_y0} {
    error "the window or source macros do not fit the fence height"
}
if {$record_h > $strip_rows * $row_height} { error "the energy and seed macros do not fit the strip" }

# Every macro inside the core, on the manufacturing grid, and overlapping
# no other one
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap name [concat $windows $sources $energy $seed] { [block] findInst $name }]
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [dbu $core_x0] || [$box yMin] < [dbu $core_y0] || [$box xMax] > [dbu $core_x1] || [$box yMax] > [dbu $core_y1]} {
        error "[$macro getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { error "[$macro getName] is off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $macro} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && \
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "[$macro getName] overlaps [$other getName]"
        }
    }
}

# Halos, set on every macro for the tools that read them
set halo [dbu $macro_halo]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} { odb::dbBox_create $inst $halo $halo $halo $halo }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Short rows beside macros get no tap from tapcell, so a row left without
# one gets one in its middle.
set taps_by_row [dict create]
foreach inst [[block] getInsts] {
    if {[$inst getMaster] ne $tap} continue
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
}
set added_taps 0
foreach row [[block] getRows] {
    set box [$row getBBox]
    set covered 0
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach x [dict get $taps_by_row [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} { set covered 1 }
        }
    }
    if {$covered} continue
    set step [$site getWidth]
    set x [expr {[$box xMin] + (([$box xMax] - [$box xMin]) / 2 / $step) * $step}]
    set inst [odb::dbInst_create [block] $tap TAP_ROW_[incr added_taps]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus LOCKED
}
puts "Taps: $added_taps added in rows without one"

set domain [domain_box]
foreach inst [[block] getInsts] {
    if {[$inst getMaster] ne $tap} continue
    lassign [$inst getLocation] x y
    if {$y >= [$domain yMin] && $y < [$domain yMax]} { $group addInst $inst }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# All ports sit on the south edge: the fill stream at the west end, decisions
# at the east end, and the register port, clamp enable, clocks, resets and
# scan between them, with clk at the centre of the core.
proc bus {name} {
    set ports {}
    foreach port [[block] getBTerms] {
        set port_name [$port getName]
        if {$port_name eq $name || [string first "$name\[" $port_name] == 0} { lappend ports $port_name }
    }
    lsort -dictionary $ports
}

set fill_pins     [concat [bus fill_data] [bus fill_valid] [bus fill_kind] [bus fill_last] [bus fill_ready]]
set register_pins [concat [bus reg_clk] [bus reg_rst_n] [bus reg_req] [bus reg_write] [bus reg_addr] \
                          [bus reg_wdata] [bus reg_ack] [bus reg_rdata] [bus rst_n]]
set control_pins  [concat [bus ca_clamp] [bus scan_en] [bus scan_in] [bus scan_out]]
set decision_pins [concat [bus dec_valid] [bus dec_ready] [bus dec_data]]
set all_pins      [concat $fill_pins $register_pins [bus clk] $control_pins $decision_pins]
foreach port [[block] getBTerms] {
    if {[$port getName] ni $all_pins} { error "port [$port getName] has no place on the south edge" }
}

set centre         [expr {($core_x0 + $core_x1) / 2}]
set fill_start     [expr {$core_x0 + 2 * $record_w + $record_ch + $macro_halo}]
set register_start [expr {$centre - [llength $register_pins] * $centre_pitch}]
set control_start  [expr {$centre + $centre_pitch}]
set decision_start [expr {$core_x1 - ([llength $decision_pins] - 1) * $decision_pitch}]
set pin_groups [list \
    $fill_pins     $fill_start     $fill_pitch \
    $register_pins $register_start $centre_pitch \
    [bus clk]      $centre         0 \
    $control_pins  $control_start  $centre_pitch \
    $decision_pins $decision_start $decision_pitch]
set pin_width [um [[[[ord::get_db] getTech] findLayer $pin_layer] getWidth]]
set last_x -1
foreach {pins start pitch} $pin_groups {
    if {$start <= $last_x} { error "pins [lindex $pins 0] start at $start, before the group west of them ends at $last_x" }
    set x $start
    foreach pin $pins {
        place_pin -pin_name $pin -layer $pin_layer -location [list $x 0] -pin_size [list $pin_width $pin_length] -force_to_die_boundary
        set last_x $x
        set x [expr {$x + $pitch}]
    }
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set lines {}
lappend lines [format "%-28s %10.1f um2" "cells from synthesis" $cell_area]
lappend lines [format "%-28s %10.1f um2" "growth by scan flops" $scan_area]
lappend lines [format "%-28s %10.1f um2" "macros" $macro_area]
lappend lines [format "%-28s %10.1f um2" "taps, estimated" $taps_area]
lappend lines [format "%-28s %10.1f x %.1f um" "core" $core_width $core_height]
lappend lines [format "%-28s %10.3f" "aspect" [expr {$core_width / $core_height}]]
lappend lines [format "%-28s %10.1f to %.1f um" "VDD strip" 0 [expr {$strip_rows * $row_height}]]
lappend lines [format "%-28s %10.1f to %.1f um" "VDD_CA fence" [expr {$fence_y0 - $core_y0}] $core_height]
lappend lines [format "%-28s %10d cells" "members of $domain_name" $members]
lappend lines ""
lappend lines [format "%-10s %6s %7s %8s %9s %9s %9s" channel pins inputs runners route cells width]
foreach {name channel} [list window $window_channel source $source_channel record $record_channel] {
    lappend lines [format "%-10s %6d %7d %8d %9.1f %9.1f %9.1f" $name [dict get $channel pins] [dict get $channel inputs] \
        [dict get $channel runners] [dict get $channel route] [dict get $channel cells] [dict get $channel width]]
}
lappend lines ""
lappend lines [format "%-28s %10.1f um" "north row of macros" [expr {2 * $group_w + $block_w}]]
lappend lines [format "%-28s %10.1f um" "gap each side of sources" $north_gap]
lappend lines ""
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend lines [format "%-48s %-5s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [um [expr {[$box xMin] - [dbu $core_x0]}]] [um [expr {[$box yMin] - [dbu $core_y0]}]] \
        [um [expr {[$box xMax] - [dbu $core_x0]}]] [um [expr {[$box yMax] - [dbu $core_y0]}]]]
}
write_report floorplan.txt [join $lines \n]\n
puts [join $lines \n]

save_stage floorplan
