# ============================================================================
# eco_split.tcl                    Split-rate ECO on the released database
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] extract.tcl]

set patch_file  $::env(ECO_PATCH)
set eco_build   $::env(ECO_BUILD)
set release_dir $build_dir/final
set report_dir  $eco_build/layout/reports
file mkdir $eco_build/layout $eco_build/final $report_dir
source $patch_file

# ----------------------------------------------------------------------------
# Released design with its extracted parasitics
# ----------------------------------------------------------------------------
proc read_parasitics {} {
    global modes corners release_dir
    foreach mode $modes {
        foreach corner $corners { read_spef -corner ${mode}_$corner $release_dir/trf_$corner.spef }
    }
}

open_corners eco
read_parasitics
load_tree_constraints
report_slack_by_scene eco_timing_before.txt

proc cell_places {} {
    set places [dict create]
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc net_pins {} {
    set pins [dict create]
    foreach net [[block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    }
    return $pins
}

set places_before [cell_places]
set pins_before [net_pins]
set known [instance_names]

# ============================================================================
# Netlist patch
# ============================================================================
proc find_inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} { error "the patch names $name, which the database lacks" }
    return $inst
}

proc inst_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    return $iterm
}

# A reference of the patch: a new net, or the net on a pin of the release.
proc patch_net {reference} {
    lassign $reference kind first second
    switch $kind {
        new {
            set net [[block] findNet $first]
            if {$net eq "NULL"} { set net [odb::dbNet_create [block] $first] }
            return $net
        }
        pin {
            set net [[inst_pin [find_inst $first] $second] getNet]
            if {$net eq "NULL"} { error "$first/$second has no net" }
            return $net
        }
        default { error "the patch holds a reference of kind $kind" }
    }
}

# New registers are the scan twins of the synthesized ones. Each takes the
# clock of the register of the release that the patch names beside it, until
# it is placed and given the nearest leaf of that clock's tree.
# Register names keep their brackets escaped, as the netlist reader of the
# release stored them, so that the DEF, the netlist and the parasitics name
# the new registers alike.
set new_registers {}
foreach entry $eco_registers {
    lassign $entry name master reference data output
    set twin [scan_twin $master]
    if {$twin eq ""} { error "$name is a $master, which has no scan twin" }
    set model [find_inst $reference]
    set flop [odb::dbInst_create [block] [find_master $twin] [string map {[ \\[ ] \\]} $name]]
    [inst_pin $flop CLK] connect [[inst_pin $model CLK] getNet]
    [inst_pin $flop SE] connect [[inst_pin $model SE] getNet]
    [inst_pin $flop QN] connect [patch_net [list new $output]]
    lappend new_registers [list $flop $model $data]
}

foreach entry $eco_cells {
    lassign $entry name master pins
    set cell [odb::dbInst_create [block] [find_master $master] $name]
    foreach pin $pins {
        lassign $pin pin_name reference
        [inst_pin $cell $pin_name] connect [patch_net $reference]
    }
}

foreach entry $new_registers {
    lassign $entry flop model data
    [inst_pin $flop D] connect [patch_net $data]
}

# Changed pins of the release move to the new logic. What drove them alone
# is taken out, back to the registers and the nets that still have loads.
set freed {}
foreach entry $eco_pins {
    lassign $entry name pin reference
    set iterm [inst_pin [find_inst $name] $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net $reference]
    if {$old ne "NULL"} { lappend freed [$old getName] }
}

proc has_loads {net} {
    if {[llength [$net getBTerms]] > 0} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

set removed {}
while {[llength $freed] > 0} {
    set net [[block] findNet [lindex $freed 0]]
    set freed [lrange $freed 1 end]
    if {$net eq "NULL" || [has_loads $net]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set cell [$driver getInst]
        set master [$cell getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
            error "[$cell getName] would be left without loads"
        }
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend freed [[$iterm getNet] getName] }
        }
        lappend removed [$cell getName]
        odb::dbInst_destroy $cell
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}
puts "ECO patch: [llength $eco_registers] registers and [llength $eco_cells] cells added, [llength $removed] cells removed"
write_report eco_removed.txt [join [lsort $removed] \n]\n

# ============================================================================
# Placement of the new cells
# ============================================================================
# Each new cell starts at the centre of the placed cells that it connects to
# by nets of few pins, new cells that reach only new cells in later rounds.
# A cell that has only nets of many pins takes those in the last rounds.
# The legalizer then moves new cells alone.
set new_cells [lmap entry $eco_cells { find_inst [lindex $entry 0] }]
set new_cells [concat $new_cells [lmap entry $new_registers { lindex $entry 0 }]]

proc neighbour_centre {inst most_pins} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $most_pins} continue
        if {[[$iterm getMTerm] getName] in {CLK SE}} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
            lassign [$cell getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} { return {} }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

set waiting $new_cells
for {set round 1} {$round <= 20 && [llength $waiting] > 0} {incr round} {
    set placed_now {}
    set still {}
    foreach inst $waiting {
        set centre [neighbour_centre $inst [expr {$round <= 16 ? 24 : 100000}]]
        if {$centre eq ""} { lappend still $inst; continue }
        lappend placed_now $inst $centre
    }
    foreach {inst centre} $placed_now {
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    set waiting $still
}
if {[llength $waiting] > 0} { error "[llength $waiting] new cells have no placed neighbour" }
adopt_new_cells $known

# ----------------------------------------------------------------------------
# Clock leaves of the new registers
# ----------------------------------------------------------------------------
# The port or clock gate that a clock pin is reached from, through buffers
proc clock_root {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} { return [$cell getName] }
        set inputs {}
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

set scan_flops {}
foreach inst [[block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [dict exists $known [$inst getName]]} { lappend scan_flops $inst }
}

proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# Each new register takes the clock leaf and the scan enable net of the
# nearest register of the release on the same clock, outside the fence.
set root_of [dict create]
foreach entry $new_registers {
    lassign $entry flop model
    set root [clock_root [[inst_pin $model CLK] getNet]]
    if {$root eq ""} { error "no clock root for [$model getName]" }
    set best ""
    set best_distance 0
    foreach other $scan_flops {
        if {[in_domain $other]} continue
        set d [distance $flop $other]
        if {$best ne "" && $d >= $best_distance} continue
        set leaf [[inst_pin $other CLK] getNet]
        if {![dict exists $root_of [$leaf getName]]} { dict set root_of [$leaf getName] [clock_root $leaf] }
        if {[dict get $root_of [$leaf getName]] ne $root} continue
        set best $other
        set best_distance $d
    }
    foreach pin {CLK SE} {
        set iterm [inst_pin $flop $pin]
        $iterm disconnect
        $iterm connect [[inst_pin $best $pin] getNet]
    }
}

# ============================================================================
# Scan chains
# ============================================================================
# The chains are traced from their scan inputs. New registers join the VDD
# chains so that the chains stay within one flop of each other, each after
# the nearest flop of its chain, never after the last one.
# The next scan input or lockup latch behind a net, through the port and
# hold buffers on the way: the first pin on the net and the pin reached.
proc scan_path {net} {
    set queue [lmap iterm [$net getITerms] { list $iterm $iterm }]
    for {set step 0} {$step < 400 && [llength $queue] > 0} {incr step} {
        lassign [lindex $queue 0] iterm first
        set queue [lrange $queue 1 end]
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]} { return [list $first $iterm] }
        if {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} { return [list $first $iterm] }
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        set inputs 0
        set output ""
        foreach other [$inst getITerms] {
            if {[$other isInputSignal]} { incr inputs }
            if {[$other isOutputSignal]} { set output [$other getNet] }
        }
        if {$inputs != 1 || $output eq "" || $output eq "NULL"} continue
        foreach next [$output getITerms] { lappend queue [list $next $first] }
    }
    return {}
}

proc scan_successor {net} {
    set path [scan_path $net]
    expr {[llength $path] ? [lindex $path 1] : ""}
}

set chain_report [open $build_dir/layout/reports/scan_chains.txt]
set report_lines [split [string trim [read $chain_report]] \n]
close $chain_report
set chains [dict create]
foreach line [lrange $report_lines 1 end] {
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields index domain input clk_count reg_count
    if {$domain ne "vdd"} {
        dict set chains $index [dict create domain $domain line $line]
        continue
    }
    set net [[[block] findBTerm $input] getNet]
    set main {}
    set tail {}
    set part main
    while {[set next [scan_successor $net]] ne ""} {
        set inst [$next getInst]
        if {[string match scan_lockup_* [$inst getName]]} {
            set part tail
            set net [[inst_pin $inst Q] getNet]
            continue
        }
        if {$part eq "main"} { lappend main $inst } else { lappend tail $inst }
        set net [[inst_pin $inst QN] getNet]
    }
    if {[llength $main] != $clk_count || [llength $tail] != $reg_count} {
        error "chain $index traces to [llength $main] and [llength $tail] flops, the report gives $clk_count and $reg_count"
    }
    dict set chains $index [dict create domain $domain main $main tail $tail fields $fields]
}

set vdd_chains_found {}
dict for {index chain} $chains {
    if {[dict get $chain domain] eq "vdd"} { lappend vdd_chains_found $index }
}
set total [llength $new_registers]
foreach index $vdd_chains_found {
    set chain [dict get $chains $index]
    incr total [expr {[llength [dict get $chain main]] + [llength [dict get $chain tail]]}]
}
set quota [dict create]
set share [expr {$total / [llength $vdd_chains_found]}]
set extra [expr {$total % [llength $vdd_chains_found]}]
foreach index $vdd_chains_found {
    set chain [dict get $chains $index]
    set length [expr {[llength [dict get $chain main]] + [llength [dict get $chain tail]]}]
    dict set quota $index [expr {$share - $length}]
}
# The chains that are longest now keep the remainder, so no chain is cut.
foreach index [lsort -integer $vdd_chains_found] {
    if {$extra == 0} break
    set chain [dict get $chains $index]
    if {[llength [dict get $chain main]] + [llength [dict get $chain tail]] > $share} {
        dict incr quota $index
        incr extra -1
    }
}
foreach index [lsort -integer $vdd_chains_found] {
    if {$extra == 0} break
    dict incr quota $index
    incr extra -1
}
dict for {index count} $quota {
    if {$count < 0} { error "chain $index is longer than the balanced length" }
}

# Nearest flop of each chain for each new register, then the closest pairs
# first while the chains have room.
set pairs {}
foreach entry $new_registers {
    set flop [lindex $entry 0]
    if {[in_domain $flop]} { error "[$flop getName] stands in the fence" }
    foreach index $vdd_chains_found {
        set main [lrange [dict get $chains $index main] 0 end-1]
        set best ""
        set best_distance 0
        foreach other $main {
            set d [distance $flop $other]
            if {$best eq "" || $d < $best_distance} { set best $other; set best_distance $d }
        }
        lappend pairs [list $best_distance $index [$flop getName] [$best getName]]
    }
}
set joined [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair d index name after
    if {[dict exists $joined $name] || [dict get $quota $index] == 0} continue
    dict set joined $name [list $index $after]
    dict incr quota $index -1
}
if {[dict size $joined] != [llength $new_registers]} { error "not every new register found a chain" }

# The new flop takes the scan input of the flop behind it, with the buffers
# on the way left in place, since they may also drive functional loads.
dict for {name place} $joined {
    lassign $place index after
    set flop [find_inst $name]
    set previous [[inst_pin [find_inst $after] QN] getNet]
    set next [lindex [scan_path $previous] 1]
    set source [$next getNet]
    $next disconnect
    $next connect [[inst_pin $flop QN] getNet]
    [inst_pin $flop SI] connect $source
    set chain [dict get $chains $index]
    set main [dict get $chain main]
    set position [lsearch -exact [lmap inst $main { $inst getName }] $after]
    dict set chains $index main [linsert $main [expr {$position + 1}] $flop]
}

set lines [list [lindex $report_lines 0]]
dict for {index chain} $chains {
    if {[dict get $chain domain] ne "vdd"} {
        lappend lines [dict get $chain line]
        continue
    }
    set fields [dict get $chain fields]
    lappend lines [format "%-6s %-6s %-12s %7d %7d  %-40s %s" {*}[lrange $fields 0 2] \
        [llength [dict get $chain main]] [llength [dict get $chain tail]] {*}[lrange $fields 5 end]]
}
write_report scan_chains.txt [join $lines \n]\n
puts [join $lines \n]

# ============================================================================
# Legalization, repair and routing
# ============================================================================
# Fillers are taken out only where new cells land, and every cell of the
# release is locked while the legalizer places the new ones.
set fill_step [dbu 2.0]
set fill_index [dict create]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    dict lappend fill_index [list $y [expr {$x / $fill_step}]] [$inst getName]
}
set row_ys [lsort -integer -unique [lmap row [[block] getRows] { [$row getBBox] yMin }]]
set first_row [[lindex [[block] getRows] 0] getBBox]
set row_height [expr {[$first_row yMax] - [$first_row yMin]}]

# A cell of the release keeps its place, whatever threshold repair gives it.
proc release_cell {inst} {
    global places_before
    set name [$inst getName]
    expr {[dict exists $places_before $name] &&
          [lrange [dict get $places_before $name] 1 end] eq [list {*}[$inst getLocation] [$inst getOrient]]}
}

proc legalize_new_cells {} {
    global fill_index fill_step row_ys row_height
    set changed {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER" || [release_cell $inst]} continue
        lappend changed $inst
    }
    set cleared 0
    foreach inst $changed {
        set box [$inst getBBox]
        set low [expr {[$box xMin] - 2 * $fill_step}]
        set high [expr {[$box xMax] + 2 * $fill_step}]
        foreach y $row_ys {
            if {$y < [$box yMin] - 2 * $row_height || $y > [$box yMax] + $row_height} continue
            for {set bucket [expr {$low / $fill_step - 1}]} {$bucket <= $high / $fill_step} {incr bucket} {
                set key [list $y $bucket]
                if {![dict exists $fill_index $key]} continue
                foreach name [dict get $fill_index $key] {
                    set filler [[block] findInst $name]
                    if {$filler eq "NULL"} continue
                    set filler_box [$filler getBBox]
                    if {[$filler_box xMax] > $low && [$filler_box xMin] < $high} {
                        odb::dbInst_destroy $filler
                        incr cleared
                    }
                }
            }
        }
    }
    set held {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![release_cell $inst]} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    puts "ECO legalization: [llength $changed] cells, $cleared fillers taken out"
}

legalize_new_cells
write_db $eco_build/layout/eco_patched.odb

# The scan enable's tree is repaired with its case values lifted, as in the
# release's stages, and slews keep a tenth of their limit in hand, since the
# routed wires of new cells read worse than their estimates.
proc repair_eco_design {} {
    global modes scan_enable
    foreach mode $modes {
        set_mode $mode
        unset_case_analysis [get_ports $scan_enable]
    }
    set_mode [lindex $modes 0]
    repair_design -slew_margin 10
    read_mode_constraints
}

# First the new cells are sized and buffered, with every cell of the release
# left as it is. Then buffers may also go in front of pins of the release,
# whose cells may change threshold or get smaller but never larger, so that
# none of them has to move.
set release_cells {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || ![dict exists $known [$inst getName]]} continue
    lappend release_cells [sta::db_to_sta_inst $inst]
}
set_dont_touch $release_cells

global_route -start_incremental
estimate_parasitics -placement
read_parasitics
report_slack_by_scene eco_timing_patched.txt
repair_eco_design
repair_timing -setup -skip_cell_moves -skip_buffer_removal -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_buffer_removal -skip_last_gasp
adopt_new_cells $known
legalize_new_cells
read_parasitics

unset_dont_touch $release_cells
set_opt_config -limit_sizing_area 1.0

proc repair_release_pins {} {
    global hold_margin known
    repair_eco_design
    repair_timing -setup -skip_cell_moves -skip_buffer_removal -skip_last_gasp -skip_remap -skip_gate_cloning
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_buffer_removal -skip_last_gasp
    adopt_new_cells $known
    legalize_new_cells
}

repair_release_pins
read_parasitics
report_slack_by_scene eco_timing_repaired.txt

# ----------------------------------------------------------------------------
# Wires of the touched nets
# ----------------------------------------------------------------------------
# A net whose pins changed, or one of whose cells is new or moved, loses its
# wires and is routed again.
proc route_changes {places_before pins_before round} {
    global report_dir
    set places_after [cell_places]
    set moved [dict create]
    dict for {name place} $places_after {
        if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} { dict set moved $name 1 }
    }
    set touched 0
    dict for {name pins} [net_pins] {
        set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
        foreach pin $pins {
            if {[dict exists $moved [lindex $pin 0]]} { set changed 1 }
        }
        if {!$changed} continue
        set wire [[[block] findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr touched
    }
    puts "ECO round $round: [dict size $moved] cells new or changed, $touched nets to route again"
    global_route -end_incremental -congestion_report_file $report_dir/eco_congestion_$round.rpt
    detailed_route -output_drc $report_dir/eco_drc_$round.rpt -verbose 1
    puts "Router markers after round $round: [detailed_route_num_drvs]"
}

route_changes $places_before $pins_before 1

# ----------------------------------------------------------------------------
# Repair on the extracted wires
# ----------------------------------------------------------------------------
# Slews and paths of the new logic are repaired once more from the routed
# wires, and the nets that this changes are routed again.
extract_with_cuts -for_timing
load_tree_constraints
report_slack_by_scene eco_timing_routed.txt
report_limits eco_limits_routed.txt
set places_routed [cell_places]
set pins_routed [net_pins]
global_route -start_incremental
repair_release_pins
route_changes $places_routed $pins_routed 2

set places_after [cell_places]
set moved_release {}
dict for {name place} $places_before {
    if {![dict exists $places_after $name]} continue
    if {[lrange [dict get $places_after $name] 1 end] ne [lrange $place 1 end]} {
        lappend moved_release "$name from $place to [dict get $places_after $name]"
    }
}
if {[llength $moved_release] > 0} { error "cells of the release moved: [join $moved_release {, }]" }

place_fill
check_placement -verbose
check_regions
connect_and_check_supplies

# The extraction below drops the router's patches, so the database and the
# DEF are written before it.
write_db $eco_build/layout/eco.odb
write_def $eco_build/final/trf.def

extract_with_cuts -for_timing
load_tree_constraints
report_clock_tree eco_clock.txt
report_slack_by_scene eco_timing.txt
report_limits eco_limits.txt
