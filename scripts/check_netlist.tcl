# ============================================================================
# check_netlist.tcl                Read-back of the physical netlist and UPF
# ============================================================================
# NETLIST names the netlist with supplies and physical cells, DEF the layout
# whose components it must hold, UPF the power intent and REPORT the file
# for the summary. Each broken rule prints a FAIL line.
set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir common.tcl]

foreach name {NETLIST DEF UPF REPORT} {
    if {![info exists ::env($name)]} { error "give $name" }
    if {$name ne "REPORT" && ![file readable $::env($name)]} { error "$name $::env($name) is not readable" }
}

set supplies {VDD VDD_CA VSS}
set domains  {PD_TOP PD_CA}

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_physical_views
read_verilog $::env(NETLIST)
link_design trf

set kinds [dict create macros 0 physical 0 logic 0]
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr kinds macros
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        dict incr kinds physical
    } else {
        dict incr kinds logic
    }
}
set instances [llength [[block] getInsts]]

# Components of the layout
set file [open $::env(DEF)]
set components ""
while {[gets $file line] >= 0} {
    if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> components]} break
}
close $file
if {$components eq ""} { error "no COMPONENTS in $::env(DEF)" }
if {$instances != $components} { fail "the netlist has $instances instances and the DEF $components components" }
if {[dict get $kinds physical] == 0} { fail "the netlist has no fill or tap cells" }

# Supply pins of every instance
set supply_rows {}
foreach name $supplies {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        fail "no supply net $name"
        continue
    }
    lappend supply_rows [list $name [llength [$net getITerms]] [llength [$net getBTerms]]]
    if {[llength [$net getITerms]] == 0} { fail "supply net $name reaches no instance" }
}
set open_pins 0
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_pins }
    }
}
if {$open_pins > 0} { fail "$open_pins supply pins of instances are unconnected" }

# ----------------------------------------------------------------------------
# Power intent
# ----------------------------------------------------------------------------
read_upf -file $::env(UPF)
set found {}
foreach domain [[block] getPowerDomains] { lappend found [$domain getName] }
foreach name $domains {
    if {$name ni $found} { fail "the UPF gives no power domain $name" }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set lines {}
lappend lines "Netlist $::env(NETLIST)"
lappend lines [format "%-34s %10d" "instances" $instances]
lappend lines [format "%-34s %10d" "components of the DEF" $components]
dict for {kind count} $kinds { lappend lines [format "%-34s %10d" "  $kind" $count] }
lappend lines ""
lappend lines [format "%-8s %12s %8s" "Supply" "Pins" "Ports"]
foreach row $supply_rows { lappend lines [format "%-8s %12d %8d" {*}$row] }
lappend lines ""
lappend lines "UPF $::env(UPF): power domains [join $found {, }]"
set file [open $::env(REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

if {[llength $failures] > 0} {
    puts "FAIL netlist $::env(NETLIST): [llength $failures] rules broken"
    exit 1
}
puts "pass netlist $::env(NETLIST): $instances instances as in the DEF, supplies [join $supplies {, }], domains [join $found {, }]"
