# ============================================================================
# check_legal.tcl                  Legal placement of a DEF
# ============================================================================
# DEF names the layout and REPORT the file for the faults. The check fails on
# any fault that check_placement reports, and on an error of its own.
set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir common.tcl]

foreach name {DEF REPORT} {
    if {![info exists ::env($name)]} { error "give $name" }
}
if {![file readable $::env(DEF)]} { error "DEF $::env(DEF) is not readable" }
read_physical_views
read_def $::env(DEF)

set report $::env(REPORT)
file delete -force $report
set status [catch {check_placement -verbose -report_file_name $report} message]
set faults 0
if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*$} $line]} continue
        incr faults
    }
    close $file
}
set instances [llength [[block] getInsts]]
if {$status != 0 || $faults > 0} {
    puts "FAIL placement of $::env(DEF): [expr {$status ? $message : "$faults report lines in $report"}]"
    exit 1
}
puts "pass placement of $::env(DEF): $instances instances, no fault"
