# ============================================================================
# mode_power.tcl                   Power and static IR drop from a dump
# ============================================================================
set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir common.tcl]

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "mode_power.tcl needs $name" }
    return $::env($name)
}

proc read_text {file} {
    if {![file readable $file]} { error "cannot read $file" }
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

set def_file      [setting DEF]
set spef_file     [setting SPEF]
set sdc_file      [setting SDC]
set vcd_file      [setting VCD]
set vcd_scope     [setting VCD_SCOPE]
set from_ns       [setting FROM_NS]
set to_ns         [setting TO_NS]
set sources_file  [setting POWER_SOURCES]
set limits_file   [setting LIMITS_FILE]
set output_dir    [setting OUTPUT]
set run_name      [setting RUN_NAME]

# ----------------------------------------------------------------------------
# Analysis settings
# ----------------------------------------------------------------------------
# The typical corner, as sign-off's power and ir checks take it
set supply_voltage    0.70
set supplies          [list VDD $domain_name]
set ground            VSS
set nets              [concat $supplies $ground]
set least_annotated   95.0

# M8 and M9 at 0.01 ohm per square, as sign-off takes them
set mesh_resistance   0.01

# A feed point holds 4 um of its strap, so the four points of a bump hold
# the 16 um of strap under it.
set source_size       4.0

set_thread_count 1
file mkdir $output_dir

# ----------------------------------------------------------------------------
# Limits and feed points
# ----------------------------------------------------------------------------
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
        if {$layer ne "M9"} { error "$sources_file feeds $current on $layer; only M9 is read" }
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
read_checked_sdc $sdc_file

# The extraction gives the same wire capacitance at every corner, so the
# slow corner's file serves as the typical one.
if {![file readable $spef_file]} { error "cannot read $spef_file" }
read_spef $spef_file

source $rc_script
set_layer_rc -layer M8 -resistance $mesh_resistance
set_layer_rc -layer M9 -resistance $mesh_resistance

# ----------------------------------------------------------------------------
# Activity of the window
# ----------------------------------------------------------------------------
# The dump is in ps. A pin that the dump does not name keeps no activity of
# its own, and too many of those fail the run.
if {![file readable $vcd_file]} { error "cannot read the activity file $vcd_file" }
read_vcd -scope $vcd_scope -begin_time [expr {$from_ns * 1000}] -end_time [expr {$to_ns * 1000}] $vcd_file

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
set annotated 0
set unannotated 0
foreach line [split $annotation \n] {
    if {[regexp {^\s*vcd\s+(\d+)} $line -> count]} { incr annotated $count }
    if {[regexp {^\s*[Uu]nannotated\s+(\d+)} $line -> count]} { incr unannotated $count }
}
if {$annotated + $unannotated == 0} { error "no annotation counts in:\n$annotation" }
set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]

# ----------------------------------------------------------------------------
# Instance and rail power
# ----------------------------------------------------------------------------
report_power > $output_dir/power.txt
puts [read_text $output_dir/power.txt]

# Each macro carries the specification's figure on top of its Liberty power.
set scene [sta::cmd_scene]
set rail_power [dict create]
foreach rail $nets { foreach kind {cells macros} { dict set rail_power "$rail $kind" 0.0 } }
set instance_file [open $output_dir/instances.tsv w]
puts $instance_file "instance\tmaster\trail\tinternal_mw\tswitching_mw\tleakage_mw\tadded_mw\ttotal_mw"
foreach inst [[block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set sta_inst [sta::find_instance $name]
    if {$sta_inst eq "NULL" || $sta_inst eq ""} continue
    lassign [sta::instance_power $sta_inst $scene] internal switching leakage total
    set added 0.0
    if {[dict exists $macro_mw $master]} { set added [expr {[dict get $macro_mw $master] * 1e-3}] }
    set total [expr {$total + $added}]
    set_pdnsim_inst_power -inst $name -power $total

    set rail ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} { set rail [[$iterm getNet] getName] }
    }
    if {$total == 0.0 && $rail eq ""} continue
    if {$rail ni $supplies} { error "$name ($master) draws [expr {$total * 1e3}] mW from no supply of the block" }
    set kind [expr {[[$inst getMaster] isBlock] ? "macros" : "cells"}]
    dict set rail_power "$rail $kind" [expr {[dict get $rail_power "$rail $kind"] + $total}]
    puts $instance_file [format "%s\t%s\t%s\t%.6f\t%.6f\t%.6f\t%.6f\t%.6f" $name $master $rail \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$added * 1e3}] [expr {$total * 1e3}]]
}
close $instance_file

proc rail_mw {rail kind} {
    global rail_power
    expr {[dict get $rail_power "$rail $kind"] * 1e3}
}

# ----------------------------------------------------------------------------
# Static drop on each rail
# ----------------------------------------------------------------------------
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

# Worst drop in volts, with the pin and place where it stands
proc worst_drop {voltage voltage_file} {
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
    if {$worst < 0} { error "$voltage_file holds no pin" }
    return [list $worst {*}$where]
}

set drops [dict create]
foreach net $nets {
    set voltage [expr {$net eq $ground ? 0.0 : $supply_voltage}]
    set_pdnsim_net_voltage -net $net -voltage $voltage
    analyze_power_grid -net $net -vsrc [write_sources $net $voltage] -voltage_file $output_dir/$net.voltage.csv
    dict set drops $net [worst_drop $voltage $output_dir/$net.voltage.csv]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set lines {}
lappend lines "Run $run_name, activity of $vcd_file from $from_ns to $to_ns ns, typical corner at $supply_voltage V"
lappend lines [format "Pins annotated from the dump: %.1f %% of %d (at least %.0f)" $annotated_pct \
    [expr {$annotated + $unannotated}] $least_annotated]
lappend lines ""
lappend lines [format "%-8s %10s %11s %10s %10s %8s %9s  %s" Rail "Cells (mW)" "Macros (mW)" "Total (mW)" \
    "Drop (mV)" "Drop (%)" "Limit (%)" "Worst pin"]
set total_mw 0.0
foreach rail $supplies { set total_mw [expr {$total_mw + [rail_mw $rail cells] + [rail_mw $rail macros]}] }
set failures {}
foreach net $nets {
    lassign [dict get $drops $net] drop inst x y
    set drop_pct [expr {$drop / $supply_voltage * 100.0}]
    if {$net eq $ground} {
        set cells [expr {[rail_mw VDD cells] + [rail_mw $domain_name cells]}]
        set macros [expr {[rail_mw VDD macros] + [rail_mw $domain_name macros]}]
    } else {
        set cells [rail_mw $net cells]
        set macros [rail_mw $net macros]
    }
    lappend lines [format "%-8s %10.2f %11.2f %10.2f %10.2f %8.3f %9.2f  %s at (%s, %s)" $net $cells $macros \
        [expr {$cells + $macros}] [expr {$drop * 1e3}] $drop_pct $limit_pct $inst $x $y]
    if {$drop_pct > $limit_pct} { lappend failures [format "%s drops %.3f %%, above %.2f %%" $net $drop_pct $limit_pct] }
}
if {$annotated_pct < $least_annotated} {
    lappend failures [format "only %.1f %% of the pins have activity from the dump" $annotated_pct]
}
lappend lines ""
lappend lines "Not checked: the peak current at the capture edge, which no static figure holds."
lappend lines ""
foreach net $nets {
    set rail_mw [expr {$net eq $ground ? $total_mw : [rail_mw $net cells] + [rail_mw $net macros]}]
    lappend lines [format "FIGURE %s_power_mw %.3f" $net $rail_mw]
    lappend lines [format "FIGURE %s_ir_drop_pct %.4f" $net [expr {[lindex [dict get $drops $net] 0] / $supply_voltage * 100.0}]]
}
lappend lines [format "FIGURE power_mw %.3f" $total_mw]
lappend lines [format "FIGURE annotated_pct %.2f" $annotated_pct]
foreach failure $failures { lappend lines "MODE POWER FAIL $failure" }
if {[llength $failures] == 0} { lappend lines "MODE POWER PASS" }

set report [join $lines \n]
puts "\n$report"
set channel [open $output_dir/report.txt w]
puts $channel $report
close $channel
if {[llength $failures] != 0} { exit 1 }
