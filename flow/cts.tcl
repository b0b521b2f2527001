# ============================================================================
# cts.tcl                          Clock trees, timing repair after them
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

open_corners place
set known [instance_names]

# ----------------------------------------------------------------------------
# Domain clock gate
# ----------------------------------------------------------------------------
# The gate stands in the top row of the strip, straight north of the clk
# pin, so that the VDD_CA branch enters the fence at the middle of its south
# edge and the path from the pin to the gate is one short trunk. The
# wrapper's ICGx1 is sized up to drive the branch's first buffer.
set gate_master ICGx3_ASAP7_75t_R
set gate [domain_clock_gate]
set gate_net [output_net $gate]
set clock_port [[block] findBTerm clk]
set pin_x [expr {([[$clock_port getBBox] xMin] + [[$clock_port getBBox] xMax]) / 2}]
# The top row is the highest one below the strip region's top edge, never a
# row of the boundary channel.
set strip_limit [lindex [channel_box] 1]
set strip_top 0
foreach row [[block] getRows] {
    set y [[$row getBBox] yMin]
    if {$y < $strip_limit && $y > $strip_top} { set strip_top $y; set top_row $row }
}
$gate swapMaster [find_master $gate_master]
$gate setOrient [$top_row getOrient]
$gate setLocation [expr {$pin_x - [[$gate getMaster] getWidth] / 2}] $strip_top
$gate setPlacementStatus PLACED
detailed_placement
$gate setPlacementStatus FIRM
puts "Clock gate [$gate getName] at [lmap v [$gate getLocation] { um $v }]"

# ----------------------------------------------------------------------------
# Memory clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, clocked far from the
# registers. Their clock pins are taken off before the tree is built and
# hung on the register tree after it.
set memories {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend memories $inst
    [clock_pin_of $inst] disconnect
}
puts "Memories off the tree: [llength $memories]"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The platform prices clock wires at 51 ohm/um, four times the trunk
# layers' own, which would overbuild the tree.
set_wire_rc -clock -layers {M6 M7}

set clock_buffers [list BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L]
set root_buffer   BUFx12f_ASAP7_75t_L
clock_tree_synthesis -buf_list $clock_buffers -root_buf $root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -no_gate_clones

# The builder puts the root beside the clock gate at the top of the strip,
# and the port's driver then drives the 50 um wire to it. The root is moved
# to the pin, which takes the same time off every branch and keeps the tree
# balanced.
foreach iterm [[[[block] findBTerm clk] getNet] getITerms] {
    set root [$iterm getInst]
    if {![is_repeater $root]} { error "clk drives [$root getName], not the root of its tree" }
    $root setLocation [expr {$pin_x - [[$root getMaster] getWidth] / 2}] [[[block] getCoreArea] yMin]
    puts "Root [$root getName] moved to the clk pin"
}
detailed_placement

# The builder may leave a clock of ten registers or fewer without a tree.
# Such a clock gets one buffer beside its pin, so that it has a tree at all.
foreach port_name {clk reg_clk} {
    set net [[[block] findBTerm $port_name] getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} { incr sinks }
    }
    if {$sinks == 0} continue
    set port_box [[[block] findBTerm $port_name] getBBox]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [get_nets [$net getName]] \
        -location [list [um [$port_box xMin]] [um [[[block] getCoreArea] yMin]]] \
        -buffer_name ${port_name}_root -net_name ${port_name}_root]]
    [strip_group] addInst $buffer
    puts "Clock $port_name: $sinks registers on the pin, one buffer added"
}
file mkdir $report_dir
report_cts -out_file $report_dir/cts_builder.txt

# ----------------------------------------------------------------------------
# Memories onto the register tree
# ----------------------------------------------------------------------------
# Each memory gets a buffer of its own beside its clock pin, a sibling of
# the nearest leaf buffer of its branch, so that its clock arrives with
# that leaf's registers.
proc leaf_buffers {root} {
    set leaves {}
    foreach net [lrange [tree_nets $root] 1 end] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
                lappend leaves [[$net getFirstOutput] getInst]
                break
            }
        }
    }
    return $leaves
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

set domain_leaves [leaf_buffers $gate_net]
set strip_leaves  [leaf_buffers [[block] findNet clk]]
set hung 0
foreach inst $memories {
    set iterm [clock_pin_of $inst]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set leaves [expr {[in_domain $inst] ? $domain_leaves : $strip_leaves}]
    set nearest ""
    set best 1e30
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} { set best $distance; set nearest $leaf }
    }
    set buffer [odb::dbInst_create [block] [$nearest getMaster] memory_clock_[incr hung]]
    set net [odb::dbNet_create [block] memory_clock_net_$hung]
    $net setSigType CLOCK
    foreach buffer_pin [$buffer getITerms] {
        set type [[$buffer_pin getMTerm] getSigType]
        if {$type in {POWER GROUND}} continue
        if {[$buffer_pin isInputSignal]} { $buffer_pin connect [input_net $nearest] } else { $buffer_pin connect $net }
    }
    $iterm connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [expr {[in_domain $inst] ? [domain_group] : [strip_group]}] addInst $buffer
    puts [format "%-56s on %-28s %6.1f um from it" [$inst getName] [$nearest getName] [um $best]]
}

# ----------------------------------------------------------------------------
# Region membership of the tree
# ----------------------------------------------------------------------------
# Every repeater below the clock gate is on VDD_CA and joins the fence, and
# no other new cell may stand in it.
set domain_repeaters 0
foreach inst [tree_repeaters $gate_net] {
    if {[in_domain $inst]} continue
    if {[$inst getGroup] ne "NULL"} { [$inst getGroup] removeInst $inst }
    [domain_group] addInst $inst
    incr domain_repeaters
}
puts "Clock repeaters of VDD_CA: $domain_repeaters"
adopt_new_cells $known
detailed_placement

check_regions

# ----------------------------------------------------------------------------
# Timing with the built tree
# ----------------------------------------------------------------------------
load_tree_constraints
estimate_parasitics -placement
report_clock_tree cts_clock_unrepaired.txt
report_slack_by_scene cts_timing_unrepaired.txt

# Hold cells find room only in legal rows, so the cells that setup repair
# moved are legalized first.
set known [instance_names]
repair_timing -setup
adopt_new_cells $known
detailed_placement
set known [instance_names]
repair_timing -hold -hold_margin $hold_margin
adopt_new_cells $known
detailed_placement
mend_hold -placement

# ----------------------------------------------------------------------------
# Legal placement and checks
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose
check_regions
connect_supplies

estimate_parasitics -placement
set insertion [report_clock_tree cts_clock.txt]
report_slack_by_scene cts_timing.txt
report_design_area

save_stage cts
if {$insertion > $insertion_limit} { error "clock insertion delay of [format %.1f $insertion] ps is over $insertion_limit ps" }
