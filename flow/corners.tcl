# ============================================================================
# corners.tcl                      Modes, corners, clock reports and fill
# ============================================================================

# ----------------------------------------------------------------------------
# Settings of the stages after placement
# ----------------------------------------------------------------------------
set modes              {refine reuse shift}
set corners            {ss ff}
set trunk_layers       M6-M7
set clock_max_slew     55
set clock_max_skew     30
set insertion_limit    350
set hold_margin        10
set memory_hold_margin 20
set hold_cell          BUFx2_ASAP7_75t_R
set hold_setup_reserve 60
set halo_clearance     3.0
set fill_cells         {}
foreach vt {R L SL} { lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# Every Liberty file of the slow list has a fast twin of the same name. The
# memories have one typical view, which serves both corners. Each mode is
# timed at both corners, so that repair sees the shift paths as well.
proc read_corner_libraries {} {
    global liberty_files corner_files
    set corner_files [dict create ss {} ff {}]
    foreach file $liberty_files {
        set fast [string map {_SS_ _FF_} $file]
        read_liberty $file
        if {$fast ne $file} { read_liberty $fast }
        dict lappend corner_files ss $file
        dict lappend corner_files ff $fast
    }
}

proc mode_sdc {mode} {
    global refine_sdc
    file join [file dirname $refine_sdc] [string map [list refine $mode] [file tail $refine_sdc]]
}

# The shift constraints add a second port delay on the scan ports, so the
# delays of an earlier reading are taken off first. Else the delays set
# before the tree, against the bare clock edge, stay and rule hold.
proc read_mode_constraints {} {
    global modes
    foreach mode $modes {
        set_mode $mode
        sta::redirect_string_begin
        foreach clock [all_clocks] {
            unset_input_delay -clock $clock [all_inputs]
            unset_output_delay -clock $clock [all_outputs]
        }
        sta::redirect_string_end
        read_checked_sdc [mode_sdc $mode]
        if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
    }
    set_mode [lindex $modes 0]
}

# Trunk nets, which reach no register or macro clock pin, keep to the
# trunk layers.
proc open_corners {name} {
    global layout_dir rc_script signal_layers trunk_layers dont_use_cells thread_count modes corners corner_files
    set_thread_count $thread_count
    read_corner_libraries
    read_db $layout_dir/$name.odb
    source $rc_script
    set_routing_layers -signal $signal_layers -clock $trunk_layers
    set_dont_use $dont_use_cells
    set ::clock_tree_built [expr {$name ne "place"}]
    read_mode_constraints
    foreach mode $modes {
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_files $corner]
        }
    }
}

# The scan enable is under case analysis in every mode, so the timer leaves
# its tree without slews and repair_design passes over it, while sign-off
# holds those slews to the limits: at the routed layout a buffer driving 26
# loads of the tree had 388 ps against 320. Its case values are lifted for
# the repair and the constraints read again after it.
proc repair_design_with_scan_tree {} {
    global modes scan_enable
    foreach mode $modes {
        set_mode $mode
        unset_case_analysis [get_ports $scan_enable]
    }
    set_mode [lindex $modes 0]
    repair_design
    read_mode_constraints
}

# Slew, capacitance and fanout, the scan enable's tree included
proc report_limits {file} {
    global modes scan_enable
    foreach mode $modes {
        set_mode $mode
        unset_case_analysis [get_ports $scan_enable]
    }
    set_mode [lindex $modes 0]
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout }
    write_report $file $limits
    read_mode_constraints
}

# Port budgets count from the mean register clock arrival once the tree
# exists, so the constraints are read again whenever the tree or its wires
# change.
proc load_tree_constraints {} {
    set ::clock_tree_built 1
    read_mode_constraints
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
proc domain_clock_gate {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[string match u_ca_ctrl.* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { error "expected one clock gate in u_ca_ctrl, found [llength $found]" }
    return [lindex $found 0]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

# Nets of the tree below a net, through buffers and inverters
proc tree_nets {root} {
    set nets [list $root]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_repeater $inst]} continue
            set next [output_net $inst]
            if {$next ne "NULL" && $next ni $nets} { lappend nets $next }
        }
    }
    return $nets
}

proc tree_repeaters {root} {
    set found {}
    foreach net [lrange [tree_nets $root] 1 end] { lappend found [[$net getFirstOutput] getInst] }
    return $found
}

# No VDD cell may stand in the fence, and every repeater below the clock
# gate must be a member of it.
proc check_regions {} {
    set fence [domain_box]
    set misplaced {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock] || [in_domain $inst]} continue
        set box [$inst getBBox]
        if {[$box yMax] > [$fence yMin] && [$box yMin] < [$fence yMax] && [$box xMax] > [$fence xMin] && [$box xMin] < [$fence xMax]} {
            lappend misplaced [$inst getName]
        }
    }
    if {[llength $misplaced] > 0} { error "VDD cells inside the VDD_CA fence: [lrange $misplaced 0 20]" }
    foreach inst [tree_repeaters [output_net [domain_clock_gate]]] {
        if {![in_domain $inst]} { lappend misplaced [$inst getName] }
    }
    if {[llength $misplaced] > 0} { error "VDD_CA clock repeaters outside the fence group: [lrange $misplaced 0 20]" }
}

proc clock_pin_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK clk}} { return $iterm }
    }
    return NULL
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Clock arrival at a pin, early and late, in one scene
proc clock_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    set late ""
    foreach line [split $text \n] {
        if {[regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
            return [list $clock $early $late]
        }
    }
    return {}
}

# Insertion delay and skew of every register and macro clock pin, by
# branch and corner. A branch is the VDD tree, the VDD_CA tree below the
# clock gate, or the memories. Insertion is the late arrival, derate
# included, and skew the spread of the late arrivals.
proc clock_sinks {} {
    set domain_nets [dict create]
    foreach net [tree_nets [output_net [domain_clock_gate]]] { dict set domain_nets [$net getName] 1 }
    set sinks [dict create]
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] && ![$master isBlock]} continue
        if {[string match ICG* [$master getName]]} continue
        set iterm [clock_pin_of $inst]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        if {[$master isBlock]} {
            set branch memories
        } elseif {[dict exists $domain_nets [[$iterm getNet] getName]]} {
            set branch VDD_CA
        } else {
            set branch VDD
        }
        dict lappend sinks $branch [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
    return $sinks
}

proc report_clock_tree {file} {
    global corners insertion_limit
    set sinks [clock_sinks]
    set late [dict create]
    set middle [dict create]
    set latest [dict create]
    foreach corner $corners {
        dict for {branch pins} $sinks {
            foreach pin $pins {
                set arrival [clock_arrival $pin refine_$corner]
                if {$arrival eq ""} continue
                lassign $arrival clock early last
                set groups [list $branch]
                if {$branch ne "memories"} { lappend groups registers }
                foreach group $groups {
                    set key [list $clock $group $corner]
                    dict lappend late $key $last
                    dict lappend middle $key [expr {($early + $last) / 2}]
                    if {![dict exists $latest $key] || $last > [lindex [dict get $latest $key] 0]} {
                        dict set latest $key [list $last [get_full_name $pin]]
                    }
                }
            }
        }
    }
    set lines {}
    lappend lines [format "%-8s %-10s %-6s %6s %9s %9s %8s %9s  %s" clock branch corner pins "first ps" "last ps" "skew ps" "mean ps" "last pin"]
    set worst 0.0
    foreach key [lsort [dict keys $late]] {
        set values [lsort -real [dict get $late $key]]
        set first [lindex $values 0]
        set last [lindex $values end]
        set mean [expr {[tcl::mathop::+ {*}[dict get $middle $key]] / [llength $values]}]
        lappend lines [format "%-8s %-10s %-6s %6d %9.1f %9.1f %8.1f %9.1f  %s" {*}$key [llength $values] \
            $first $last [expr {$last - $first}] $mean [lindex [dict get $latest $key] 1]]
        if {[lindex $key 0] eq "clk"} { set worst [expr {max($worst, $last)}] }
    }
    lappend lines ""
    lappend lines [format "%-32s %7.1f ps, limit %d ps" "largest clk insertion delay" $worst $insertion_limit]
    sta::redirect_string_begin
    foreach corner $corners {
        set pin [lindex [dict get $latest [list clk registers $corner]] 1]
        puts "\n==== clock path to the latest register at $corner"
        report_checks -path_delay max -scenes refine_$corner -to [get_cells -of_objects [get_pins $pin]] \
            -format full_clock_expanded -fields {fanout cap slew} -digits 1
    }
    foreach corner $corners {
        puts "\n==== skew between related registers at $corner"
        report_clock_skew -setup -scenes refine_$corner -digits 1
        report_clock_skew -hold -scenes refine_$corner -digits 1
    }
    set skew [sta::redirect_string_end]
    write_report $file "[join $lines \n]\n$skew"
    puts [join $lines \n]
    return $worst
}

# Worst and total slack of setup and hold in one scene, from the violators
# that the scene lists alone
proc scene_slack {scene side} {
    with_output_to_variable text { report_check_types -scenes $scene -${side}_delay -violators -format end }
    set worst ""
    set total 0.0
    foreach line [split $text \n] {
        if {[regexp {(-?[0-9.]+) \(VIOLATED\)$} $line -> slack]} {
            set total [expr {$total + $slack}]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    if {$worst eq ""} {
        with_output_to_variable text { report_check_types -scenes $scene -${side}_delay -format slack_only }
        foreach line [split $text \n] {
            if {[regexp {^\S.*\s(-?[0-9]+\.[0-9]+)$} $line -> slack] && ($worst eq "" || $slack < $worst)} { set worst $slack }
        }
    }
    list $worst $total
}

proc report_slack_by_scene {file} {
    global modes corners
    set lines {}
    lappend lines [format "%-7s %-6s %-6s %10s %12s" mode corner check "WNS ps" "TNS ps"]
    set paths ""
    foreach mode $modes {
        foreach corner $corners {
            foreach {check side} {setup max hold min} {
                lassign [scene_slack ${mode}_$corner $side] worst total
                lappend lines [format "%-7s %-6s %-6s %10.1f %12.1f" $mode $corner $check $worst $total]
            }
        }
    }
    sta::redirect_string_begin
    foreach mode $modes {
        foreach corner $corners {
            foreach {check side} {setup max hold min} {
                puts "\n==== $check in $mode at $corner"
                report_checks -path_delay $side -scenes ${mode}_$corner -group_path_count 10 -format end
                report_checks -path_delay $side -scenes ${mode}_$corner -sort_by_slack -fields {fanout cap slew} -digits 1
            }
        }
    }
    set paths [sta::redirect_string_end]
    write_report $file "[join $lines \n]\n$paths"
    puts [join $lines \n]
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fill carries no metal above the rails, so it goes in after routing. Each
# threshold flavour has its own fill, which the placer matches to the
# implant of the neighbours. Each filler joins the region it stands in, so
# that its supply pins follow that region's rails. The placer fills the
# boundary channel's rows too, and those fillers are taken out again.
proc place_fill {} {
    global fill_cells
    set known [instance_names]
    filler_placement -prefix FILLER_ $fill_cells
    if {$::channel_has_rows} { clear_channel fill }
    set fence [domain_box]
    set counts [dict create inside 0 outside 0]
    foreach inst [[block] getInsts] {
        if {[dict exists $known [$inst getName]]} continue
        set y [lindex [$inst getLocation] 1]
        if {$y >= [$fence yMin] && $y < [$fence yMax]} {
            [domain_group] addInst $inst
            dict incr counts inside
        } else {
            [strip_group] addInst $inst
            dict incr counts outside
        }
    }
    puts "Fillers: [dict get $counts inside] in the fence, [dict get $counts outside] outside it"
}

proc connect_and_check_supplies {} {
    global domain_name report_dir
    global_connect
    connect_supplies
    foreach net [list VDD $domain_name VSS] {
        check_power_grid -net $net -error_file $report_dir/grid_$net.rpt
    }
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# Hold repair reports no room for its cells in the fenced rows and leaves
# endpoints short of the margin. Each such endpoint gets a buffer of its own
# in front of its data pin, beside the halo for a memory pin, unless its
# setup slack is under the reserve.
#
# Memory pins keep a wider margin. The memories' one typical view gives them
# a 50 ps hold at every corner, their clock branch arrives about 30 ps after
# the registers that feed them, and sign-off read them 4 ps under this
# timer at FF.
proc short_hold_pins {} {
    global hold_margin memory_hold_margin hold_setup_reserve
    set pins {}
    foreach pin [sta::endpoints] {
        if {[get_property $pin is_port]} continue
        set slack [get_property $pin slack_min]
        if {$slack >= $memory_hold_margin} continue
        if {$slack >= $hold_margin && ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        if {[get_property $pin slack_max] < $hold_setup_reserve} continue
        lappend pins $pin
    }
    return $pins
}

proc mend_hold {{estimate ""} {legalize detailed_placement}} {
    global hold_cell halo_clearance
    for {set round 1} {$round <= 4} {incr round} {
        set pins [short_hold_pins]
        if {[llength $pins] == 0} break
        foreach pin $pins {
            set iterm [sta::sta_to_db_pin $pin]
            lassign [$iterm getAvgXY] found x y
            set load [$iterm getInst]
            if {[[$load getMaster] isBlock]} {
                set box [$load getBBox]
                set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - [dbu $halo_clearance] : [$box xMax] + [dbu $halo_clearance]}]
            }
            set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $hold_cell -load_pins $pin \
                -location [list [um $x] [um $y]] -buffer_name hold_mend -net_name hold_mend]]
            set group [$load getGroup]
            if {$group eq "NULL"} { set group [expr {$y >= [[domain_box] yMin] ? [domain_group] : [strip_group]}] }
            $group addInst $buffer
        }
        puts "Hold round $round: [llength $pins] endpoints under the margin"
        {*}$legalize
        if {$estimate ne ""} { estimate_parasitics $estimate }
    }
}
