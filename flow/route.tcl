# ============================================================================
# route.tcl                        Global and detailed routing, fill
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] extract.tcl]

open_corners cts
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# M8 and M9 carry the supply meshes alone, so no signal or clock layer
# reaches above M7. A route left with overflow stops the stage here.
adjust_source_routing
if {[catch {global_route -congestion_report_file $report_dir/congestion.rpt -congestion_iterations 100} message]} {
    error "global route left overflow, see $report_dir/congestion.rpt: $message"
}

estimate_parasitics -global_routing
report_clock_tree route_global_clock.txt
report_slack_by_scene route_global_timing_unrepaired.txt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Only nets of changed cells are routed again.
set known [instance_names]
global_route -start_incremental
repair_design_with_scan_tree
repair_timing -setup
adopt_new_cells $known
detailed_placement
set known [instance_names]
repair_timing -hold -hold_margin $hold_margin
adopt_new_cells $known
detailed_placement
mend_hold -global_routing
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt

estimate_parasitics -global_routing
report_slack_by_scene route_global_timing.txt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's technology LEF states no antenna rules and no diode cell, so a
# check that finds nothing leaves the repair out.
set antennas [check_antennas -report_file $report_dir/antenna_global.rpt]
if {$antennas > 0} { repair_antennas -jumper_only -ratio_margin 10 }

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
set markers [detailed_route_num_drvs]
puts "Router markers: $markers"

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
place_fill
check_placement -verbose
check_regions
connect_and_check_supplies

# The extraction below drops the router's patches, so the database and the
# DEF are written before it.
save_stage route
file mkdir $build_dir/routed
write_def $build_dir/routed/trf.def

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_with_cuts -for_timing
load_tree_constraints
report_clock_tree route_clock.txt
report_slack_by_scene route_timing.txt
report_wire_length -summary
report_design_area
