# ============================================================================
# unset_session.tcl                Timing after the modes' port delays are reread
# ============================================================================
set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir common.tcl]
source [file join $flow_dir corners.tcl]

foreach name {STAGE FIGURES} {
    if {![info exists ::env($name)]} { error "give $name" }
}
set stage    $::env(STAGE)
set readings [expr {[info exists ::env(READINGS)] ? $::env(READINGS) : 2}]
if {$stage ni {cts route eco}} { error "STAGE must be cts, route or eco, not $stage" }

# The session keeps to the threads of its command line, not the stages' own.
set thread_count [sta::thread_count]

# ----------------------------------------------------------------------------
# Database, modes and parasitics as the stages open them
# ----------------------------------------------------------------------------
open_corners $stage

if {$stage eq "cts"} {
    estimate_parasitics -placement
} else {
    set spef_dir [dict get {route routed eco final} $stage]
    foreach mode $modes {
        foreach corner $corners {
            read_spef -corner ${mode}_$corner $build_dir/$spef_dir/trf_$corner.spef
        }
    }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Beside the worst and total slack of each scene, the path ends of every
# port are summed, because a port delay that the timer reads wrongly moves
# them long before it moves the worst slack of the block.
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

proc path_figures {ends} {
    set count 0
    set total 0.0
    set worst ""
    foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        incr count
        set total [expr {$total + $slack}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$count == 0} { error "no constrained path end" }
    list $count [format %.4f $worst] [format %.4f $total]
}

# Input and output delays that name a reference pin, in each mode
proc referenced_delays {} {
    global modes
    set counts {}
    foreach mode $modes {
        set file [file rootname $::env(FIGURES)]_$mode.sdc
        write_sdc -mode $mode -no_timestamp $file
        set channel [open $file]
        set count [regexp -all -line {^set_(input|output)_delay .*-reference_pin} [read $channel]]
        close $channel
        file delete $file
        lappend counts $mode $count
    }
    return $counts
}

proc record_figures {reading} {
    global modes corners inputs outputs figures
    foreach {mode count} [referenced_delays] {
        lappend figures [list $reading $mode - referenced_delays $count]
    }
    foreach mode $modes {
        foreach corner $corners {
            set scene ${mode}_$corner
            foreach side {max min} {
                lappend figures [list $reading $scene $side worst_slack [format %.4f [worst_slack -$side -scene $scene]]]
                lappend figures [list $reading $scene $side total_negative_slack [format %.4f [total_negative_slack -$side -scene $scene]]]
                foreach {direction ports} [list from $inputs to $outputs] {
                    set ends [find_timing_paths -$direction $ports -path_delay $side -scenes $scene \
                        -group_path_count 100000 -endpoint_path_count 1]
                    lassign [path_figures $ends] count worst total
                    lappend figures [list $reading $scene $side ${direction}_ports_ends $count]
                    lappend figures [list $reading $scene $side ${direction}_ports_worst $worst]
                    lappend figures [list $reading $scene $side ${direction}_ports_total $total]
                }
            }
        }
    }
    puts "Reading $reading timed"
}

# ----------------------------------------------------------------------------
# Readings
# ----------------------------------------------------------------------------
# Reading 0 is the one of open_corners. Each later one unsets every port
# delay of every mode before it reads the mode's SDC again, as the stages do
# after the clock tree and after repair, and the figures that follow come
# from a full search on the new delays.
set figures {}
record_figures 0
for {set reading 1} {$reading <= $readings} {incr reading} {
    if {$reading == 1} { load_tree_constraints } else { read_mode_constraints }
    record_figures $reading
}

set channel [open $::env(FIGURES) w]
puts $channel [join [list reading scene side figure value] \t]
foreach line $figures { puts $channel [join $line \t] }
close $channel
puts "Session done: [llength $figures] figures in $::env(FIGURES)"
