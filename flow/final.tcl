# ============================================================================
# final.tcl                        Final netlist, parasitics and picture
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] extract.tcl]

set step $::env(FINAL_STEP)
if {$step ni {views picture}} { error "FINAL_STEP must be views or picture, not $step" }
set final_dir   [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "$build_dir/final"}]
set final_stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "eco"}]
file mkdir $final_dir

# ============================================================================
# Netlist and parasitics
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

    # The kit has one set of extraction rules, so both corners' files hold
    # the same parasitics. Shorts that the router left are counted by the
    # route stage, and the parasitics are kept despite them, so that the ECO
    # stage can repair from them.
    extract_with_cuts -allow_connection_faults
    foreach corner $corners { write_spef $final_dir/trf_$corner.spef }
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
