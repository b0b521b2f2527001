# ============================================================================
# picture.tcl                      Picture of the placed layout
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

read_physical_views
read_def $layout_dir/place.def

proc draw_picture {} {
    global layout_dir
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/M9" visible true
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Regions" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width 1600 $layout_dir/place.png
}

# The display controls need the window, which is opened for this alone.
gui::show draw_picture false
