# ============================================================================
# final.tcl                        Hand-off netlist, parasitics and models
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] extract.tcl]

set step $::env(FINAL_STEP)
if {$step ni {views model picture}} { error "FINAL_STEP must be views, model or picture, not $step" }
set final_dir   [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "$build_dir/final"}]
set final_stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "eco"}]
file mkdir $final_dir

# ============================================================================
# Netlist, parasitics and abstract
# ============================================================================
if {$step eq "views"} {
    open_corners $final_stage

    # Fill, taps and other cells without a function stay out of the netlist.
    set physical_cells {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
                lappend physical_cells [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_cells $final_dir/trf.v
    write_verilog -include_pwr_gnd -remove_cells $physical_cells $final_dir/trf_supplies.v

    write_abstract_lef -bloat_occupied_layers $final_dir/trf.lef

    # The kit has one set of extraction rules, so both corners' files hold
    # the same parasitics. Shorts that the router left are counted by the
    # route stage, and the parasitics are kept despite them, so that the ECO
    # stage can repair from them.
    extract_with_cuts -allow_connection_faults
    foreach corner $corners { write_spef $final_dir/trf_$corner.spef }
}

# ============================================================================
# Timing model of one mode at one corner
# ============================================================================
# One corner is loaded alone, since a session that holds both gives the fast
# model the slow clock-to-output times. The constraints are copies without
# set_driving_cell, which would be counted into every arc of the model.
if {$step eq "model"} {
    set mode   $::env(MODE)
    set corner $::env(CORNER)
    set_thread_count $thread_count
    foreach file $liberty_files {
        read_liberty [expr {$corner eq "ss" ? $file : [string map {_SS_ _FF_} $file]}]
    }
    read_db $layout_dir/$final_stage.odb
    read_spef $final_dir/trf_$corner.spef
    set ::clock_tree_built 1
    read_checked_sdc $::env(MODEL_SDC)
    set_propagated_clock [all_clocks]
    write_timing_model -library_name trf_${mode}_$corner -cell_name trf $final_dir/trf_${mode}_$corner.lib
    if {$corner eq "ss"} { write_sdc $final_dir/trf_$mode.sdc }
}

# ============================================================================
# Picture of the routed layout
# ============================================================================
if {$step eq "picture"} {
    read_physical_views
    read_def $final_dir/trf.def

    proc draw_picture {} {
        global final_dir
        gui::fit
        gui::set_display_controls "*" visible false
        gui::set_display_controls "Instances/*" visible true
        gui::set_display_controls "Instances/Physical/*" visible false
        gui::set_display_controls "Layers/*" visible true
        gui::set_display_controls "Nets/*" visible true
        gui::set_display_controls "Nets/Power" visible false
        gui::set_display_controls "Nets/Ground" visible false
        gui::set_display_controls "Shape Types/*" visible true
        gui::set_display_controls "Shape Types/Pins" visible false
        gui::set_display_controls "Misc/Regions" visible true
        gui::set_display_controls "Misc/Scale bar" visible true
        save_image -width 1600 $final_dir/trf.png
    }

    # The display controls need the window, which is opened for this alone.
    gui::show draw_picture false
}
