# ============================================================================
# ir_estimate.tcl                  Static IR drop estimate at placement
# ============================================================================
set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir common.tcl]

set def_file      [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$layout_dir/place.def"}]
set sources_file  [expr {[info exists ::env(POWER_SOURCES)] ? $::env(POWER_SOURCES) : "signoff/trf.power.toml"}]
set limits_file   [expr {[info exists ::env(LIMITS_FILE)] ? $::env(LIMITS_FILE) : "signoff/trf.limits.toml"}]
set output_dir    $build_dir/power
set supplies      [list VDD $domain_name]
set ground        VSS
set nets          [concat $supplies $ground]

# ----------------------------------------------------------------------------
# Estimate settings
# ----------------------------------------------------------------------------
# The typical corner is the one that sign-off analyses. Every net toggles 0.1
# times a cycle until the workload gives the real activity.
set supply_voltage    0.70
set default_activity  0.1
set default_duty      0.5

# Sign-off takes 0.01 for M8 and M9, above the extraction rules' 8.4e-3 and
# 8.9e-3, and the estimate follows it.
set mesh_resistance   0.01

# A feed point holds 4 um of its strap, so the four points of a pad hold the
# 16 um of strap under it.
set source_size       4.0

# Each part of the grid is scaled by this in turn to find its share of the
# drop. Static drop is proportional to the resistances at fixed currents, so
# the shares of all parts add up to the drop.
set share_scale       0.9
set grid_parts        [dict create "M8/M9 mesh" {M8 M9 V7 V8} "M5-M7 straps" {M5 M6 M7 V4 V5 V6}]

# ----------------------------------------------------------------------------
# Limits and feed points
# ----------------------------------------------------------------------------
proc read_text {file} {
    if {![file readable $file]} { error "cannot read $file" }
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

set limits_text [read_text $limits_file]
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $limits_text -> limit_pct]} {
    error "$limits_file gives no ir_drop_pct"
}
set macro_mw [dict create]
foreach {-> master milliwatts} [regexp -all -inline -line {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $limits_text] {
    dict set macro_mw $master $milliwatts
}

set sources [dict create]
set current ""
foreach line [split [read_text $sources_file] \n] {
    if {[regexp {^sources\.(\S+)\s*=\s*\[} $line -> current]} continue
    if {[regexp {^\]} $line]} { set current ""; continue }
    if {$current eq ""} continue
    foreach {-> layer x y} [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line] {
        if {$layer ne "M9"} { error "$sources_file feeds $current on $layer, and the estimate reads M9 only" }
        dict lappend sources $current [list $x $y]
    }
}
foreach net $nets {
    if {![dict exists $sources $net]} { error "$sources_file has no feed points for $net" }
}

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------
read_physical_views
foreach file $liberty_files {
    set typical [string map {_SS_ _TT_} $file]
    if {![file exists $typical]} { error "no typical view $typical" }
    read_liberty $typical
}
read_def $def_file
read_checked_sdc $refine_sdc

# Feed points off the grid are taken to the nearest node without a word, so
# each one must lie on an M9 strap of its net in this layout.
foreach net $nets {
    set boxes {}
    foreach swire [[[block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} { lappend boxes $box }
        }
    }
    foreach point [dict get $sources $net] {
        lassign [lmap value $point { dbu $value }] x y
        set found 0
        foreach box $boxes {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set found 1; break }
        }
        if {!$found} { error "$sources_file feeds $net at ($point), on no M9 strap of $net in $def_file" }
    }
}
source $rc_script
set_layer_rc -layer M8 -resistance $mesh_resistance
set_layer_rc -layer M9 -resistance $mesh_resistance
estimate_parasitics -placement

set_power_activity -global -activity $default_activity -duty $default_duty
set_power_activity -input -activity $default_activity

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------
set scene [sta::cmd_scene]
set power [dict create]
set switching [dict create]
foreach inst [[block] getInsts] {
    set name [$inst getName]
    lassign [sta::instance_power [sta::find_instance $name] $scene] internal switch leakage total
    dict set power $name $total
    dict set switching $name $switch
}

# Before the clock tree one cell or port drives each clock net, so that cell
# would carry the power of the whole net. Each sink takes the power of its own
# pin instead, which is where the tree's last buffers will stand.
proc pin_capacitance {pin} {
    set cell [get_property [get_cells -of_objects $pin] liberty_cell]
    set port [get_lib_pins -of_objects $cell -filter "name == [get_property $pin lib_pin_name]"]
    return [get_property $port capacitance]
}

set clock_nets [dict create]
foreach pin [all_registers -clock_pins] {
    dict set clock_nets [get_full_name [get_nets -of_objects $pin]] 1
}
set clock_mw 0.0
foreach net_name [dict keys $clock_nets] {
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
        set owner [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
        if {[get_property $pin direction] eq "output"} {
            dict set power $owner [expr {[dict get $power $owner] - [dict get $switching $owner]}]
            continue
        }
        # Liberty capacitance is in fF.
        set transitions [lindex [get_property $pin activity] 0]
        set share [expr {0.5 * [pin_capacitance $pin] * 1e-15 * $supply_voltage ** 2 * $transitions}]
        dict set power $owner [expr {[dict get $power $owner] + $share}]
        set clock_mw [expr {$clock_mw + $share * 1e3}]
    }
}

# Each macro carries the specification's estimate on top of its Liberty power.
set rail_power [dict create]
foreach inst [[block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set kind [expr {[[$inst getMaster] isBlock] ? "macros" : "cells"}]
    if {[dict exists $macro_mw $master]} {
        dict set power $name [expr {[dict get $power $name] + [dict get $macro_mw $master] * 1e-3}]
    }
    set_pdnsim_inst_power -inst $name -power [dict get $power $name]

    set rail ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} { set rail [[$iterm getNet] getName] }
    }
    dict set rail_power "$rail $kind" [expr {([dict exists $rail_power "$rail $kind"] ? [dict get $rail_power "$rail $kind"] : 0.0) + [dict get $power $name]}]
}

# ----------------------------------------------------------------------------
# Drop on each rail
# ----------------------------------------------------------------------------
file mkdir $output_dir

proc write_sources {net voltage} {
    global sources source_size output_dir
    set file $output_dir/$net.vsrc
    set channel [open $file w]
    foreach point [dict get $sources $net] {
        puts $channel [format "%.3f, %.3f, %.3f, %.3f" {*}$point $source_size $voltage]
    }
    close $channel
    return $file
}

# Returns the worst drop in volts, with the pin and place where it stands.
proc solve {net voltage voltage_file args} {
    analyze_power_grid -net $net -voltage_file $voltage_file {*}$args
    set channel [open $voltage_file]
    gets $channel
    set worst -1.0
    set where ""
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        set drop [expr {abs($voltage - $volts)}]
        if {$drop > $worst} {
            set worst $drop
            set where [list $inst $x $y]
        }
    }
    close $channel
    return [list $worst {*}$where]
}

# Resistance that the platform's script or the mesh setting gives a layer or
# a via layer
proc base_resistance {name} {
    global rc_script mesh_resistance
    if {$name in {M8 M9}} { return $mesh_resistance }
    set option [expr {[string match V* $name] ? "-via" : "-layer"}]
    foreach line [split [read_text $rc_script] \n] {
        if {[regexp "set_layer_rc $option $name -resistance (\\S+)" $line -> value]} { return $value }
    }
    error "$rc_script gives no resistance for $name"
}

proc scale_resistance {names factor} {
    foreach name $names {
        set option [expr {[string match V* $name] ? "-via" : "-layer"}]
        set_layer_rc $option $name -resistance [expr {[base_resistance $name] * $factor}]
    }
}

set results [dict create]
foreach net $nets {
    set voltage [expr {$net eq $ground ? 0.0 : $supply_voltage}]
    set_pdnsim_net_voltage -net $net -voltage $voltage
    set vsrc [write_sources $net $voltage]

    set base [solve $net $voltage $output_dir/$net.voltage.csv -vsrc $vsrc]
    set drop [lindex $base 0]
    set trial $output_dir/$net.trial.csv
    set shares [dict create]
    set rest $drop
    dict for {part names} $grid_parts {
        scale_resistance $names $share_scale
        set scaled [lindex [solve $net $voltage $trial -vsrc $vsrc] 0]
        scale_resistance $names 1.0
        set share [expr {($drop - $scaled) / (1.0 - $share_scale)}]
        dict set shares $part $share
        set rest [expr {$rest - $share}]
    }
    dict set shares "M1-M4 and the rest" $rest
    set every_strap [lindex [solve $net $voltage $trial -source_type FULL] 0]
    dict set results $net [dict create base $base shares $shares every_strap $every_strap]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc rail_mw {rail kind} {
    global rail_power
    expr {[dict exists $rail_power "$rail $kind"] ? [dict get $rail_power "$rail $kind"] * 1e3 : 0.0}
}

set limit_mv [expr {$limit_pct / 100.0 * $supply_voltage * 1e3}]
set lines {}
lappend lines "ESTIMATE with default activity, not the sign-off figure"
lappend lines [format "Every net toggles %.2f times a cycle at %.2f V, typical corner, placed layout without a clock tree." $default_activity $supply_voltage]
lappend lines "Sign-off analyses the routed layout with the workload's activity."
lappend lines ""
lappend lines [format "%-8s %10s %10s %10s" Rail "Cells (mW)" "Macros (mW)" "Total (mW)"]
set total_mw 0.0
foreach rail $supplies {
    set cells [rail_mw $rail cells]
    set macros [rail_mw $rail macros]
    set total_mw [expr {$total_mw + $cells + $macros}]
    lappend lines [format "%-8s %10.2f %10.2f %10.2f" $rail $cells $macros [expr {$cells + $macros}]]
}
lappend lines [format "%-8s %10s %10s %10.2f" $ground "" "" $total_mw]
lappend lines [format "Clock pins take %.2f mW of this, macro estimates %s mW each on top of Liberty." $clock_mw \
    [join [lmap {master mw} $macro_mw {string cat $master " " $mw}] ", "]]
lappend lines ""
lappend lines [format "%-8s %6s %10s %8s %10s %12s  %s" Rail Points "Drop (mV)" "Drop (%)" "Limit (%)" "mW at limit" "Worst pin"]
foreach net $nets {
    lassign [dict get $results $net base] drop inst x y
    set rail_total [expr {$net eq $ground ? $total_mw : [rail_mw $net cells] + [rail_mw $net macros]}]
    set drop_mv [expr {$drop * 1e3}]
    lappend lines [format "%-8s %6d %10.2f %8.2f %10.2f %12.1f  %s at (%s, %s)" $net [llength [dict get $sources $net]] \
        $drop_mv [expr {$drop / $supply_voltage * 100.0}] $limit_pct [expr {$rail_total * $limit_mv / $drop_mv}] $inst $x $y]
}
lappend lines ""
lappend lines "Share of the worst drop by part of the grid (mV), and the drop if every M9 strap were fed:"
set parts [dict keys [dict get $results $ground shares]]
lappend lines [format "%-8s %14s %14s %20s %14s" Rail {*}$parts "Every strap fed"]
foreach net $nets {
    set result [dict get $results $net]
    set figures [lmap part $parts { expr {[dict get $result shares $part] * 1e3} }]
    lappend lines [format "%-8s %14.2f %14.2f %20.2f %14.2f" $net {*}$figures [expr {[dict get $result every_strap] * 1e3}]]
}

set report [join $lines \n]
puts "\n$report"
set channel [open $output_dir/ir_estimate.txt w]
puts $channel $report
close $channel
