# ============================================================================
# clock_path.tcl                   Clock path to the latest sink
# ============================================================================
set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir common.tcl]

# ----------------------------------------------------------------------------
# Corners, design and parasitics
# ----------------------------------------------------------------------------
define_corners ss ff
foreach file $liberty_files {
    set fast [string map {_SS_ _FF_} $file]
    if {$fast ne $file && ![file readable $fast]} { error "no fast view beside $file" }
    read_liberty -corner ss $file
    read_liberty -corner ff $fast
}

read_physical_views
if {![info exists ::env(DEF)] || ![file readable $::env(DEF)]} { error "give a readable DEF" }
read_def $::env(DEF)
foreach corner {ss ff} {
    set name SPEF_[string toupper $corner]
    if {![info exists ::env($name)] || ![file readable $::env($name)]} { error "give a readable $name" }
    read_spef -corner $corner $::env($name)
}
read_checked_sdc $refine_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Latest clock pin of clk at each corner
# ----------------------------------------------------------------------------
# The worst path launched at that pin shows its clock path stage by stage,
# with the late delays.
foreach corner {ss ff} {
    sta::redirect_string_begin
    report_clock_latency -clock clk -scenes $corner -digits 2
    set text [sta::redirect_string_end]
    set latest ""
    foreach line [split $text \n] {
        if {[regexp {^\s{6,}(-?[0-9.]+) network latency (\S+)} $line -> value pin]} {
            set latest $pin
        }
    }
    if {$latest eq ""} { error "no latest clock pin of clk at $corner" }

    set cell [get_cells -of_objects [get_pins $latest]]
    sta::redirect_string_begin
    report_checks -from $cell -path_delay max -scenes $corner -format full_clock_expanded \
        -fields {fanout capacitance slew} -digits 1
    set report [sta::redirect_string_end]
    set checked [regexp {data arrival time} $report]
    if {$checked} {
        puts "Latest clk pin at $corner: $latest ([get_property $cell ref_name])"
        puts [string range $report 0 [string first "data arrival time" $report]]
    }
    if {!$checked} { error "no path launched at $latest at $corner" }
}

# ----------------------------------------------------------------------------
# Farthest clk sink from the clock pin
# ----------------------------------------------------------------------------
set port_box [[[ord::get_db_block] findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set farthest ""
set distance 0
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock == 1"] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    set length [expr {abs(([$box xMin] + [$box xMax]) / 2 - $port_x) + abs(([$box yMin] + [$box yMax]) / 2 - $port_y)}]
    if {$length > $distance} { set distance $length; set farthest $pin }
}
if {$farthest eq ""} { error "no clk sink found" }
set cell [get_cells -of_objects $farthest]
foreach corner {ss ff} {
    sta::redirect_string_begin
    report_checks -from $cell -path_delay max -scenes $corner -format full_clock_expanded \
        -fields {fanout capacitance slew} -digits 1
    set report [sta::redirect_string_end]
    if {![regexp {data arrival time} $report]} { error "no path launched at [get_full_name $farthest] at $corner" }
    puts "Farthest clk pin at $corner: [get_full_name $farthest] ([get_property $cell ref_name]),\
        [format %.1f [expr {$distance / 1000.0}]] um from the clock pin"
    puts [string range $report 0 [string first "data arrival time" $report]]
}
