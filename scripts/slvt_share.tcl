# ============================================================================
# slvt_share.tcl                   Cells by threshold flavour, SLVT limit
# ============================================================================
set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir common.tcl]

set slvt_limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 25.0}]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_physical_views
if {[info exists ::env(DEF)]} {
    if {![file readable $::env(DEF)]} { error "DEF $::env(DEF) is not readable" }
    read_def $::env(DEF)
    set source $::env(DEF)
} elseif {[info exists ::env(NETLIST)]} {
    if {![file readable $::env(NETLIST)]} { error "netlist $::env(NETLIST) is not readable" }
    read_verilog $::env(NETLIST)
    link_design trf
    set source $::env(NETLIST)
} else {
    error "give the design in DEF or NETLIST"
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------
# Fillers, decaps and taps carry no logic and are left out. So are macros.
set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set count [dict create SL 0 L 0 R 0]
set others {}
set physical 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in $physical_types} {
        incr physical
        continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
        dict incr count $flavour
    } else {
        lappend others [$inst getName]
    }
}
if {[llength $others] > 0} {
    error "[llength $others] cells of no known flavour, such as [lindex $others 0]"
}

set total [expr {[dict get $count SL] + [dict get $count L] + [dict get $count R]}]
if {$total == 0} { error "no standard cells in $source" }

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts "Threshold flavours of $source, $physical physical cells left out"
puts [format "%-8s %8s %8s" Flavour Cells Share]
foreach {flavour name} {SL SLVT L LVT R RVT} {
    puts [format "%-8s %8d %7.2f%%" $name [dict get $count $flavour] \
        [expr {100.0 * [dict get $count $flavour] / $total}]]
}
puts [format "%-8s %8d" Total $total]

set share [expr {100.0 * [dict get $count SL] / $total}]
if {$share > $slvt_limit} {
    puts [format "FAIL SLVT share %.2f%% is above %.2f%%" $share $slvt_limit]
    exit 1
}
puts [format "pass SLVT share %.2f%% is within %.2f%%" $share $slvt_limit]
