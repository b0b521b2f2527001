# ============================================================================
# place.tcl                        Global and detailed placement
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

set step $::env(PLACE_STEP)
if {$step ni {global final}} { error "PLACE_STEP must be global or final, not $step" }

# ----------------------------------------------------------------------------
# Timing by unit
# ----------------------------------------------------------------------------
# A unit is the first level of the flat name, or the second inside the domain.
proc unit_of {name} {
    global domain_prefix
    set parts [split [string range $name 0 [string last / $name]-1] .]
    if {[lindex $parts 0] eq $domain_prefix && [llength $parts] > 2} {
        return [join [lrange $parts 0 1] .]
    }
    expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}
}

# Endpoints are the data pins of registers and macros, and the output ports.
proc timing_by_unit {} {
    set units [dict create]
    foreach pin [sta::endpoints] {
        set name [get_full_name $pin]
        if {[get_property $pin is_port]} {
            set unit ports
        } else {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {![[$inst getMaster] isSequential]} continue
            set unit [unit_of $name]
        }
        set slack [get_property $pin slack_max]
        if {$slack > 1e29} continue
        if {![dict exists $units $unit]} { dict set units $unit [dict create worst 1e30 tns 0.0 failing 0 endpoints 0 name "" pin ""] }
        set entry [dict get $units $unit]
        dict incr entry endpoints
        if {$slack < [dict get $entry worst]} {
            dict set entry worst $slack
            dict set entry name $name
            dict set entry pin $pin
        }
        if {$slack < 0} {
            dict set entry tns [expr {[dict get $entry tns] + $slack}]
            dict incr entry failing
        }
        dict set units $unit $entry
    }
    return $units
}

proc report_timing_by_unit {file} {
    global report_paths
    set units [timing_by_unit]
    set ranked [lsort -real -index 1 [lmap unit [dict keys $units] { list $unit [dict get $units $unit worst] }]]
    set wns 1e30
    set tns 0.0
    set failing 0
    dict for {unit entry} $units {
        set wns [expr {min($wns, [dict get $entry worst])}]
        set tns [expr {$tns + [dict get $entry tns]}]
        incr failing [dict get $entry failing]
    }
    set lines {}
    lappend lines [format "%-20s %10.1f ps" WNS $wns]
    lappend lines [format "%-20s %10.1f ps" TNS $tns]
    lappend lines [format "%-20s %10d" "failing endpoints" $failing]
    lappend lines ""
    lappend lines [format "%-28s %9s %11s %8s %9s  %s" unit "worst ps" "tns ps" failing endpoints "worst endpoint"]
    foreach item $ranked {
        set entry [dict get $units [lindex $item 0]]
        lappend lines [format "%-28s %9.1f %11.1f %8d %9d  %s" [lindex $item 0] [dict get $entry worst] \
            [dict get $entry tns] [dict get $entry failing] [dict get $entry endpoints] [dict get $entry name]]
    }
    sta::redirect_string_begin
    foreach item [lrange $ranked 0 5] {
        set pin [dict get $units [lindex $item 0] pin]
        puts "\n==== worst path of [lindex $item 0]"
        report_checks -path_delay max -to $pin -fields {fanout cap slew} -digits 1
    }
    puts "\n==== worst endpoints of the design"
    report_checks -path_delay max -group_path_count $report_paths -endpoint_path_count 1 -format end
    set paths [sta::redirect_string_end]
    write_report $file "[join $lines \n]\n$paths"
    puts [join $lines \n]
}

# ============================================================================
# First global placement, which the scan chains are stitched by
# ============================================================================
if {$step eq "global"} {
    open_stage pdn
    global_placement -density $place_density
    save_stage global
} else {
    open_stage stitch
    check_timing_setup

    # ------------------------------------------------------------------------
    # Timing-driven placement and repair
    # ------------------------------------------------------------------------
    # The placer's own repair adds buffers of no group, which find no rows,
    # so repair is left to repair_design below.
    global_placement -timing_driven -skip_initial_place -keep_resize_below_overflow 0 -density $place_density
    estimate_parasitics -placement

    # Repair leaves nets under case analysis unbuffered, and the scan enable
    # reaches every flop, so its case value is lifted for the repair.
    # Each port that switches gets a buffer of its own beside its pin, so
    # that an input presents one known load to the chip and an output one
    # known driver. The clock ports get the roots of their trees instead.
    set known [instance_names]
    unset_case_analysis [get_ports $scan_enable]
    buffer_ports -inputs -outputs -buffer_cell $port_buffer
    repair_design
    set_case_analysis 0 [get_ports $scan_enable]
    adopt_new_cells $known

    # Setup is repaired here in place of the placer's own repair. The slack
    # before it shows where the logic, not the sizing, is too deep.
    report_timing_by_unit place_timing_unrepaired.txt
    set known [instance_names]
    repair_timing -setup
    adopt_new_cells $known

    # ------------------------------------------------------------------------
    # Legal placement and checks
    # ------------------------------------------------------------------------
    detailed_placement
    check_placement -verbose
    connect_supplies
    foreach net [list VDD $domain_name VSS] {
        check_power_grid -net $net -error_file $report_dir/grid_$net.rpt
    }

    # ------------------------------------------------------------------------
    # Timing at SS in refine
    # ------------------------------------------------------------------------
    estimate_parasitics -placement
    report_timing_by_unit place_timing.txt
    report_design_area

    save_stage place
    write_def $layout_dir/place.def

    # Netlist for the equivalence check, without cells that have no function
    set physical_cells [list]
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[string match {CORE_WELLTAP} [$master getType]] || [string match {ENDCAP*} [$master getType]]} {
                lappend physical_cells [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_cells $layout_dir/place.v
}
