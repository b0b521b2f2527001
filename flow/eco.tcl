# ============================================================================
# eco.tcl                          Timing ECO on the routed database
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] extract.tcl]

set routed_dir [expr {[info exists ::env(ROUTED_DIR)] ? $::env(ROUTED_DIR) : "$build_dir/routed"}]
set eco_dir    [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "$build_dir/final"}]
file mkdir $eco_dir $report_dir

# ----------------------------------------------------------------------------
# Routed design with its extracted parasitics
# ----------------------------------------------------------------------------
proc read_parasitics {} {
    global modes corners routed_dir
    foreach mode $modes {
        foreach corner $corners { read_spef -corner ${mode}_$corner $routed_dir/trf_$corner.spef }
    }
}

open_corners route
read_parasitics
load_tree_constraints
report_slack_by_scene eco_timing_before.txt
report_limits eco_limits_before.txt

# ----------------------------------------------------------------------------
# Places before the edits
# ----------------------------------------------------------------------------
proc cell_places {} {
    set places [dict create]
    foreach inst [[block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc net_pins {} {
    set pins [dict create]
    foreach net [[block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    }
    return $pins
}

# Fillers by row and by 2 um of row. The design holds about a million of
# them, and taking them all out costs minutes, so only those where a new or
# changed cell lands are taken out.
set fill_step [dbu 2.0]
set fill_index [dict create]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    dict lappend fill_index [list $y [expr {$x / $fill_step}]] [$inst getName]
}

set places_before [cell_places]
set pins_before [net_pins]
set known [instance_names]

proc changed_cells {} {
    global places_before
    set changed {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        set name [$inst getName]
        if {![dict exists $places_before $name] || \
            [dict get $places_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            lappend changed $inst
        }
    }
    return $changed
}

set row_ys [lsort -integer -unique [lmap row [[block] getRows] { [$row getBBox] yMin }]]
set first_row [[lindex [[block] getRows] 0] getBBox]
set row_height [expr {[$first_row yMax] - [$first_row yMin]}]

# Each new or changed cell gets fill cleared for one step either side of it,
# in its own row and the rows next to it, and every other cell is locked
# while the legalizer places it.
proc legalize_among_fill {} {
    global fill_index fill_step row_ys row_height
    set changed [changed_cells]
    set cleared 0
    foreach inst $changed {
        set box [$inst getBBox]
        set low [expr {[$box xMin] - $fill_step}]
        set high [expr {[$box xMax] + $fill_step}]
        foreach y $row_ys {
            if {$y < [$box yMin] - $row_height || $y > [$box yMax]} continue
            for {set bucket [expr {$low / $fill_step - 1}]} {$bucket <= $high / $fill_step} {incr bucket} {
                set key [list $y $bucket]
                if {![dict exists $fill_index $key]} continue
                foreach name [dict get $fill_index $key] {
                    set filler [[block] findInst $name]
                    if {$filler eq "NULL"} continue
                    set filler_box [$filler getBBox]
                    if {[$filler_box xMax] > $low && [$filler_box xMin] < $high} {
                        odb::dbInst_destroy $filler
                        incr cleared
                    }
                }
            }
        }
    }
    set changed_names [dict create]
    foreach inst $changed { dict set changed_names [$inst getName] 1 }
    set held {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $changed_names [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    puts "ECO legalization: [llength $changed] cells, $cleared fillers taken out"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Cells that the repair does not change keep their places.
adjust_source_routing
global_route -start_incremental

# A memory's clock buffer copies the nearest leaf of its branch, and a BUFx4
# takes about 87 ps to drive a macro pin, so a weaker one than
# memory_clock_least is resized.
set clock_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
foreach inst [[block] getInsts] {
    if {![string match memory_clock_* [$inst getName]]} continue
    set size [lsearch $clock_sizes [[$inst getMaster] getName]]
    if {$size >= 0 && $size < [lsearch $clock_sizes $memory_clock_least]} {
        $inst swapMaster [find_master $memory_clock_least]
        puts "Memory clock buffer [$inst getName] resized to $memory_clock_least"
    }
}
repair_design_with_scan_tree
repair_timing -setup -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
adopt_new_cells $known
legalize_among_fill

# Legalization leaves the timer with estimates from the placement, so the
# extracted parasitics are read again after it. Nets that the file lacks,
# those of new cells, keep their estimates.
proc legalize_and_read {} {
    legalize_among_fill
    read_parasitics
}
read_parasitics
mend_hold "" legalize_and_read

# ----------------------------------------------------------------------------
# Wires of the touched nets
# ----------------------------------------------------------------------------
# A net whose pins changed, or one of whose cells moved or changed master,
# loses its wires and is routed again.
proc destroy_touched_wires {places_before pins_before} {
    set moved [dict create]
    dict for {name place} [cell_places] {
        if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} { dict set moved $name 1 }
    }
    set touched 0
    dict for {name pins} [net_pins] {
        set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
        foreach pin $pins {
            if {[dict exists $moved [lindex $pin 0]]} { set changed 1 }
        }
        if {!$changed} continue
        set wire [[[block] findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr touched
    }
    puts "ECO: [dict size $moved] cells new, moved or resized, $touched nets to route again"
}
destroy_touched_wires $places_before $pins_before
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route, fill and supplies
# ----------------------------------------------------------------------------
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
puts "Router markers: [detailed_route_num_drvs]"

# While it clears its markers the router can detour a net that the ECO did
# not touch, and a derivative's run took one from 44 to 138 um, with 611 ps
# of slew and 22 ps of setup lost. Each round times the extracted wires,
# repairs slew and setup where they miss, and routes the changed nets again.
proc route_misses {} {
    global modes corners scan_enable
    set worst 0.0
    foreach mode $modes {
        foreach corner $corners {
            set slack [lindex [scene_slack ${mode}_$corner max] 0]
            if {$slack ne "" && $slack < $worst} { set worst $slack }
        }
    }
    foreach mode $modes {
        set_mode $mode
        unset_case_analysis [get_ports $scan_enable]
    }
    set_mode [lindex $modes 0]
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
    read_mode_constraints
    set slews [regexp -all -line {\(VIOLATED\)$} $limits]
    list $worst $slews
}

for {set round 1} {$round <= $eco_route_rounds} {incr round} {
    extract_with_cuts -for_timing
    load_tree_constraints
    lassign [route_misses] worst slews
    puts [format "Route round %d: setup %.1f ps, %d slew or load misses" $round $worst $slews]
    if {$worst >= 0.0 && $slews == 0} break
    set places_before [cell_places]
    set pins_before [net_pins]
    set known [instance_names]
    global_route -start_incremental
    repair_design_with_scan_tree
    repair_timing -setup -skip_cell_moves
    adopt_new_cells $known
    legalize_among_fill
    destroy_touched_wires $places_before $pins_before
    global_route -end_incremental
    detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
    puts "Router markers: [detailed_route_num_drvs]"
}
place_fill
check_placement -verbose
check_regions
connect_and_check_supplies

# The extraction below drops the router's patches, so the database and the
# DEF are written before it.
save_stage eco
write_def $eco_dir/trf.def

extract_with_cuts -for_timing
load_tree_constraints
report_clock_tree eco_clock.txt
report_slack_by_scene eco_timing.txt
report_limits eco_limits.txt
