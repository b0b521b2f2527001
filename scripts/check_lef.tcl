# ============================================================================
# check_lef.tcl                    Read-back of the block's LEF abstract
# ============================================================================
# LEF names the abstract, NETLIST the netlist whose ports it must carry and
# REPORT the file for the summary. Each broken rule prints a FAIL line.
set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir settings.tcl]

foreach name {LEF NETLIST REPORT} {
    if {![info exists ::env($name)]} { error "give $name" }
    if {$name ne "REPORT" && ![file readable $::env($name)]} { error "$name $::env($name) is not readable" }
}

set pin_edge      south
set closed_layers {M1 M2 M3 M4 M5 M6 M7}
set open_layers   {M8 M9}
set supply_layer  M9
set supplies      {VDD POWER VDD_CA POWER VSS GROUND}

# ----------------------------------------------------------------------------
# Abstract in an empty database
# ----------------------------------------------------------------------------
read_lef $tech_lef
read_lef $::env(LEF)
set master [[ord::get_db] findMaster trf]
if {$master eq "NULL"} {
    puts "FAIL LEF $::env(LEF): no macro trf"
    exit 1
}
set width  [$master getWidth]
set height [$master getHeight]
set scale  [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {units} { format %.3f [expr {double($units) / $::scale}] }

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

# ----------------------------------------------------------------------------
# Ports of the netlist
# ----------------------------------------------------------------------------
# The netlist is flat, so every declaration of a direction is a port of trf.
set ports [dict create]
set file [open $::env(NETLIST)]
while {[gets $file line] >= 0} {
    if {![regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;\s]+)\s*;} $line -> direction msb lsb name]} continue
    if {$msb eq ""} {
        dict set ports $name $direction
        continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
    }
}
close $file
foreach {name use} $supplies { dict unset ports $name }
if {[dict size $ports] == 0} { error "no signal port found in $::env(NETLIST)" }

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------
proc edge_of {box} {
    global width height
    if {[$box yMin] <= 0} { return south }
    if {[$box yMax] >= $height} { return north }
    if {[$box xMin] <= 0} { return west }
    if {[$box xMax] >= $width} { return east }
    return inside
}

set pin_count [dict create]
set supply_pins [dict create]
set lef_pins {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set boxes {}
    foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    if {$type in {POWER GROUND}} {
        dict set supply_pins $name [list $type $boxes]
        continue
    }
    lappend lef_pins $name
    if {[llength $boxes] == 0} {
        fail "pin $name has no shape"
        continue
    }
    set edges {}
    set layers {}
    foreach box $boxes {
        lappend edges [edge_of $box]
        lappend layers [[$box getTechLayer] getName]
    }
    set edges [lsort -unique $edges]
    set layers [lsort -unique $layers]
    dict incr pin_count [list $edges $layers [string tolower [$mterm getIoType]]]
    if {$pin_edge ni $edges} { fail "pin $name lies on the $edges edge, not on the $pin_edge edge" }
    if {![dict exists $ports $name]} {
        fail "pin $name is no port of the netlist"
    } elseif {[string tolower [$mterm getIoType]] ne [dict get $ports $name]} {
        fail "pin $name is [string tolower [$mterm getIoType]] in the LEF and [dict get $ports $name] in the netlist"
    }
}
foreach name [dict keys $ports] {
    if {$name ni $lef_pins} { fail "port $name of the netlist has no pin" }
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
set supply_rows {}
foreach {name use} $supplies {
    if {![dict exists $supply_pins $name]} {
        fail "no supply pin $name"
        continue
    }
    lassign [dict get $supply_pins $name] type boxes
    set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
    set top_shapes [llength [lsearch -all -exact [lmap box $boxes { [$box getTechLayer] getName }] $supply_layer]]
    lappend supply_rows [list $name $type $layers [llength $boxes] $top_shapes]
    if {$type ne $use} { fail "supply pin $name has USE $type, not $use" }
    if {$top_shapes == 0} { fail "supply pin $name has no shape on $supply_layer" }
}
foreach name [dict keys $supply_pins] {
    if {$name ni [dict keys $supplies]} { fail "supply pin $name is not one of [dict keys $supplies]" }
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
# A layer is closed when one rectangle covers the whole outline. The share
# of a layer is the sum of its rectangles over the outline, an upper bound.
set obstructions [dict create]
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] $box
}
set obstruction_rows {}
dict for {layer boxes} $obstructions {
    set closed 0
    set area 0.0
    foreach box $boxes {
        set area [expr {$area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
        if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} { set closed 1 }
    }
    lappend obstruction_rows [list $layer [llength $boxes] [expr {100.0 * $area / (double($width) * $height)}] $closed]
    if {$layer in $open_layers && $closed} { fail "$layer is closed over the whole outline, where the top must reach the supply pins" }
}
foreach layer $closed_layers {
    set row [lsearch -inline -index 0 $obstruction_rows $layer]
    if {$row eq "" || ![lindex $row 3]} { fail "$layer is not obstructed over the whole outline" }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set lines {}
lappend lines "LEF $::env(LEF), macro trf, class [$master getType], size [microns $width] x [microns $height] um"
lappend lines ""
lappend lines [format "%-12s %-10s %-10s %6s" "Pin edge" "Layer" "Direction" "Pins"]
dict for {key count} $pin_count {
    lassign $key edges layers direction
    lappend lines [format "%-12s %-10s %-10s %6d" [join $edges ,] [join $layers ,] $direction $count]
}
lappend lines [format "%-34s %6d" "signal pins" [llength $lef_pins]]
lappend lines [format "%-34s %6d" "netlist ports" [dict size $ports]]
lappend lines ""
lappend lines [format "%-8s %-8s %-14s %8s %12s" "Supply" "Use" "Layers" "Shapes" "on $supply_layer"]
foreach row $supply_rows {
    lassign $row name type layers shapes top_shapes
    lappend lines [format "%-8s %-8s %-14s %8d %12d" $name $type [join $layers ,] $shapes $top_shapes]
}
lappend lines ""
lappend lines [format "%-8s %12s %12s %8s" "Layer" "Rectangles" "Share %" "Closed"]
foreach row [lsort -index 0 -dictionary $obstruction_rows] {
    lassign $row layer count share closed
    lappend lines [format "%-8s %12d %12.1f %8s" $layer $count $share [expr {$closed ? "yes" : "no"}]]
}
set file [open $::env(REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

if {[llength $failures] > 0} {
    puts "FAIL LEF $::env(LEF): [llength $failures] rules broken"
    exit 1
}
puts "pass LEF $::env(LEF): [llength $lef_pins] pins on the $pin_edge edge, [dict size $supply_pins] supply pins on $supply_layer, $closed_layers closed"
