# ============================================================================
# extract.tcl                      Extraction with the resistance of the cuts
# ============================================================================
# The technology LEF gives the cut layers no resistance, and the platform's
# via resistances (set_layer_rc -via in its RC script) reach only the
# estimates of placement and global routing. Extraction reads the cut layers
# of the database, so they get the platform's values, in ohms, first.
# Without them the final layout showed at most 275 ps of slew, where an
# extraction with them found up to 386 ps, over the limit at 27 pins.
proc set_cut_resistances {} {
    global rc_script
    set file [open $rc_script]
    set text [read $file]
    close $file
    set cuts 0
    foreach {line layer kilohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {$tech_layer eq "NULL"} { error "no cut layer $layer for $rc_script" }
        $tech_layer setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
    if {$cuts == 0} { error "no via resistance in $rc_script" }
}

proc extract_with_cuts {args} {
    global platform_dir
    set_cut_resistances
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$args
}
