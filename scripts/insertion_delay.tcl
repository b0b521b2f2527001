# ============================================================================
# insertion_delay.tcl              Clock insertion delay at SS and FF
# ============================================================================
set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir common.tcl]

set delay_limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 350.0}]

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# The fast views are named like the slow ones. The memories have a single
# view, which serves both corners.
define_corners ss ff
foreach file $liberty_files {
    set fast [string map {_SS_ _FF_} $file]
    if {$fast ne $file && ![file readable $fast]} { error "no fast view beside $file" }
    read_liberty -corner ss $file
    read_liberty -corner ff $fast
}

# ----------------------------------------------------------------------------
# Design and parasitics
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

# SPEF_SS and SPEF_FF give the extraction of each corner. SPEF alone serves
# both corners.
set parasitics "none"
foreach corner {ss ff} {
    set name SPEF_[string toupper $corner]
    if {[info exists ::env($name)]} {
        set spef $::env($name)
    } elseif {[info exists ::env(SPEF)]} {
        set spef $::env(SPEF)
    } else {
        continue
    }
    if {![file readable $spef]} { error "SPEF $spef is not readable" }
    read_spef -corner $corner $spef
    set parasitics "SPEF"
}

read_checked_sdc $refine_sdc

# The tree is timed as built, also where the constraints leave the clocks
# ideal for synthesis.
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Latency to every register and macro clock pin
# ----------------------------------------------------------------------------
# The report gives, for each clock and edge, the least and greatest latency
# over the clock pins of registers and macros, and the pin of each.
proc clock_latency {corner} {
    sta::redirect_string_begin
    report_clock_latency -scenes $corner -digits 2
    set text [sta::redirect_string_end]
    set result {}
    set clock ""
    foreach line [split $text \n] {
        if {[regexp {^Clock (\S+)} $line -> clock]} continue
        if {[regexp {^(\S+) -> } $line -> edge]} continue
        if {[regexp {^\s{6,}(-?[0-9.]+) network latency (\S+)} $line -> value pin]} {
            dict set result "$clock $edge" worst_pin $pin
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) source latency} $line -> low high]} {
            dict set result "$clock $edge" source [list $low $high]
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $line -> low high]} {
            dict set result "$clock $edge" total [list $low $high]
        }
    }
    return $result
}

set failures 0
set rows 0
puts "Clock insertion delay of $source, parasitics: $parasitics, limit $delay_limit ps"
puts [format "%-8s %-8s %-6s %9s %9s  %s" Corner Clock Edge Least Greatest "Latest pin"]
foreach corner {ss ff} {
    dict for {key figures} [clock_latency $corner] {
        lassign $key clock edge
        if {![dict exists $figures total]} { error "no latency reported for $clock $edge at $corner" }
        lassign [dict get $figures total] low high
        lassign [dict get $figures source] source_low source_high
        set least [expr {$low - $source_low}]
        set greatest [expr {$high - $source_high}]
        set pin [expr {[dict exists $figures worst_pin] ? [dict get $figures worst_pin] : "-"}]
        puts [format "%-8s %-8s %-6s %9.1f %9.1f  %s" $corner $clock $edge $least $greatest $pin]
        incr rows
        if {$greatest > $delay_limit} { incr failures }
    }
}
if {$rows == 0} { error "no clock reached a register or macro clock pin" }

if {$failures > 0} {
    puts "FAIL insertion delay above $delay_limit ps in $failures of $rows rows"
    exit 1
}
puts "pass insertion delay within $delay_limit ps at both corners"
