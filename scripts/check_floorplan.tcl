# ============================================================================
# check_floorplan.tcl              Floorplan and scan rules on a placed DEF
# ============================================================================
set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir common.tcl]

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------
set target_utilization  0.46
set target_aspect       1.5
set target_strip        50.0
set target_channel      4.0
set top_signal_layer    M7
set target_chains       8
set macro_count         14
set clamp_pattern       *u_clamp_*

# Scan flops, the scan enable tree and repair buffers come after the outline
# is sized, so a placed design may lie up to 3 points above the target.
set utilization_below   0.01
set utilization_above   0.03
set aspect_tolerance    0.01
set clock_pin_reach     0.02

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set failures 0
proc result {name passed figure} {
    global failures
    puts [format "%-6s %-26s %s" [expr {$passed ? "pass" : "FAIL"}] $name $figure]
    if {!$passed} { incr failures }
}

proc check_all {} {
    global failures
    global target_utilization target_aspect target_strip target_channel top_signal_layer target_chains
    global macro_count utilization_below utilization_above aspect_tolerance clock_pin_reach
    global core_utilization core_aspect strip_height channel_height signal_layers vdd_chains domain_chains
    global domain_name domain_prefix strip_name channel_has_rows macro_halo channel_min channel_max window_master source_master record_master
    global scan_enable register_prefix clamp_pattern

    if {![info exists ::env(DEF)] || ![file readable $::env(DEF)]} { error "no readable DEF given in DEF" }
    read_physical_views
    read_def $::env(DEF)
    set block [block]
    set tech [[ord::get_db] getTech]

    # ------------------------------------------------------------------------
    # Flow settings against the targets
    # ------------------------------------------------------------------------
    result "settings: utilization" [expr {$core_utilization == $target_utilization}] $core_utilization
    result "settings: aspect" [expr {$core_aspect == $target_aspect}] $core_aspect
    result "settings: strip" [expr {$strip_height == $target_strip}] "$strip_height um"
    result "settings: channel" [expr {$channel_height == $target_channel}] "$channel_height um"
    set top_layer [lindex [split $signal_layers -] end]
    result "settings: signal layers" [expr {$top_layer eq $top_signal_layer}] $signal_layers
    result "settings: chains" [expr {$vdd_chains + $domain_chains == $target_chains}] "$vdd_chains + $domain_chains"

    # ------------------------------------------------------------------------
    # Outline and utilization
    # ------------------------------------------------------------------------
    set core [$block getCoreArea]
    set width [um [$core dx]]
    set height [um [$core dy]]
    set aspect [expr {$width / $height}]
    result "outline 3:2, long side E-W" [expr {abs($aspect - $target_aspect) <= $aspect_tolerance * $target_aspect}] \
        [format "%.2f x %.2f um, %.3f" $width $height $aspect]

    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set utilization [expr {$area / ($width * $height)}]
    result "utilization" [expr {$utilization >= $target_utilization - $utilization_below && \
        $utilization <= $target_utilization + $utilization_above}] [format "%.1f %%" [expr {100 * $utilization}]]

    # ------------------------------------------------------------------------
    # Strip, boundary channel and fence
    # ------------------------------------------------------------------------
    set group [$block findGroup $domain_name]
    if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
        result "fence" 0 "no group or region $domain_name"
        return
    }
    set region [$group getRegion]
    set fences [$region getBoundaries]
    set fence [lindex $fences 0]
    set region_type [$region getRegionType]
    set fence_full [expr {[llength $fences] == 1 && [$fence xMin] == [$core xMin] && [$fence xMax] == [$core xMax] && [$fence yMax] == [$core yMax]}]
    result "fence over the north" [expr {$fence_full && $region_type eq "EXCLUSIVE"}] \
        [format "%s, y %.2f to %.2f um" $region_type [um [expr {[$fence yMin] - [$core yMin]}]] [um [$core dy]]]

    # The strip ends at the top of its own region. The channel from there to
    # the fence has no rows, or, where the settings give it rows, rows under
    # a hard placement blockage that covers it whole.
    set strip_group [$block findGroup $strip_name]
    if {$strip_group eq "NULL" || [$strip_group getRegion] eq "NULL" || [llength [[$strip_group getRegion] getBoundaries]] != 1} {
        result "strip region" 0 "no group or region $strip_name of one box"
        return
    }
    set strip_top [[lindex [[$strip_group getRegion] getBoundaries] 0] yMax]
    set strip [um [expr {$strip_top - [$core yMin]}]]
    set channel [um [expr {[$fence yMin] - $strip_top}]]
    result "VDD strip" [expr {abs($strip - $target_strip) <= 0.5}] [format "%.2f um" $strip]
    result "boundary channel" [expr {abs($channel - $target_channel) <= 0.5}] [format "%.2f um" $channel]

    set channel_row_count 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < [$fence yMin] && [$box yMax] > $strip_top} { incr channel_row_count }
    }
    set expected_rows [expr {$channel_has_rows ? int(round($channel / [um [[[lindex [$block getRows] 0] getBBox] dy]])) : 0}]
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMin] <= [$core xMin] && [$box xMax] >= [$core xMax] && \
            [$box yMin] <= $strip_top && [$box yMax] >= [$fence yMin]} { set covered 1 }
    }
    result "boundary channel rows" [expr {$channel_row_count == $expected_rows && ($expected_rows == 0 || $covered)}] \
        "$channel_row_count rows, $expected_rows expected, [expr {$covered ? {under a hard blockage} : {no hard blockage over the channel}}]"

    set members 0
    set stray {}
    set outside {}
    set in_channel {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set box [$inst getBBox]
        set member [expr {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq $domain_name}]
        set named [expr {[string match $domain_prefix.* $name] || [string match $domain_prefix/* $name]}]
        set inside [expr {[$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax] && [$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax]}]
        set overlaps [expr {[$box yMax] > [$fence yMin]}]
        incr members $member
        if {$named && !$member} { lappend stray $name }
        if {$member && !$inside} { lappend outside $name }
        if {!$member && $overlaps} { lappend outside $name }
        if {[$box yMax] > $strip_top && [$box yMin] < [$fence yMin]} { lappend in_channel $name }
    }
    result "fence holds all of $domain_prefix" [expr {[llength $stray] == 0}] "$members members, [llength $stray] cells of $domain_prefix outside the group [lrange $stray 0 3]"
    result "fence holds nothing else" [expr {[llength $outside] == 0}] "[llength $outside] misplaced [lrange $outside 0 3]"
    result "no instance in the channel" [expr {[llength $in_channel] == 0}] "[llength $in_channel] instances [lrange $in_channel 0 3]"

    # Nets that leave the domain end on clamps only.
    set leaks {}
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![member [$driver getInst]]} continue
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && ![member $load] && ![string match $clamp_pattern [$load getName]]} {
                lappend leaks "[$net getName] to [$load getName]"
            }
        }
        if {[llength [$net getBTerms]] > 0} { lappend leaks "[$net getName] to a port" }
    }
    result "domain outputs clamped" [expr {[llength $leaks] == 0}] "[llength $leaks] unclamped [lrange $leaks 0 2]"

    # ------------------------------------------------------------------------
    # Macros: keep-outs, orientation, pin edges facing channels
    # ------------------------------------------------------------------------
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    result "macros" [expr {[llength $macros] == $macro_count}] [llength $macros]

    set halo [dbu $macro_halo]
    set keep_out {}
    set no_halo {}
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$macro getHalo] eq "NULL"} { lappend no_halo [$macro getName] }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] ne "CORE"} continue
            set cell [$inst getBBox]
            if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo && \
                [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
                lappend keep_out [$inst getName]
            }
        }
    }
    result "macro halos" [expr {[llength $no_halo] == 0}] "[llength $no_halo] without a halo [lrange $no_halo 0 2]"
    result "macro keep-outs" [expr {[llength $keep_out] == 0}] "[llength $keep_out] cells within $macro_halo um [lrange $keep_out 0 2]"

    # Pin edge and clock end of each macro as placed, from its LEF
    set facing_faults {}
    set orient_faults {}
    foreach macro $macros {
        lassign [lef_pins [$macro getMaster]] edge clock
        set orient [$macro getOrient]
        set flip_x [expr {$orient in {MY R180}}]
        set flip_y [expr {$orient in {MX R180}}]
        set pin_side [expr {$orient ni {R0 MX MY R180} || $edge eq "none" ? "none" : $flip_x ? [opposite $edge] : $edge}]
        set clock_end [expr {$flip_y ? [opposite $clock] : $clock}]
        set master [[$macro getMaster] getName]
        set box [$macro getBBox]
        if {$master in [list $window_master $source_master] && $clock_end ne "south"} {
            lappend orient_faults "[$macro getName] $orient"
        }
        if {$master eq $record_master && ($clock_end ne "north" || [$box yMin] != [$core yMin])} {
            lappend orient_faults "[$macro getName] $orient"
        }
        if {$master eq $window_master && [$box yMax] < [$core yMax] - [dbu 0.1]} {
            lappend orient_faults "[$macro getName] not flush north"
        }
        if {$pin_side eq "none"} {
            lappend facing_faults "[$macro getName] $orient"
            continue
        }

        # Nearest macro across the pin edge at the same height
        set edge [expr {$pin_side eq "west" ? [$box xMin] : [$box xMax]}]
        set nearest ""
        set gap 1e30
        foreach other $macros {
            if {$other eq $macro} continue
            set other_box [$other getBBox]
            if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
            set distance [expr {$pin_side eq "west" ? $edge - [$other_box xMax] : [$other_box xMin] - $edge}]
            if {$distance >= 0 && $distance < $gap} {
                set gap $distance
                set nearest $other
            }
        }
        set wall [expr {$pin_side eq "west" ? $edge - [$core xMin] : [$core xMax] - $edge}]
        if {$nearest eq ""} {
            if {[um $wall] < $channel_min} { lappend facing_faults "[$macro getName] faces the core edge at [um $wall] um" }
            continue
        }
        set other_orient [$nearest getOrient]
        set other_edge [lindex [lef_pins [$nearest getMaster]] 0]
        set other_side [expr {$other_orient in {MY R180} ? [opposite $other_edge] : $other_edge}]
        set facing [expr {$other_side ne $pin_side}]
        set width [um $gap]
        if {!$facing || $width < $channel_min - 0.1 || $width > $channel_max + 0.1} {
            lappend facing_faults "[$macro getName] $orient faces [$nearest getName] $other_orient at [format %.2f $width] um"
        }
    }
    result "macro orientations" [expr {[llength $orient_faults] == 0}] "[llength $orient_faults] [lrange $orient_faults 0 2]"
    result "pin edges face channels" [expr {[llength $facing_faults] == 0}] "[llength $facing_faults] [lrange $facing_faults 0 2]"

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------
    set die [$block getDieArea]
    set off_south {}
    set fill_max -1e30
    set decision_min 1e30
    set other_min 1e30
    set other_max -1e30
    set clock_x ""
    foreach port [$block getBTerms] {
        set name [$port getName]
        if {[$port getSigType] in {POWER GROUND}} continue
        set box [$port getBBox]
        if {[$box yMin] != [$die yMin]} { lappend off_south $name }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[string match fill_* $name]} {
            set fill_max [expr {max($fill_max, $x)}]
        } elseif {[string match dec_* $name]} {
            set decision_min [expr {min($decision_min, $x)}]
        } else {
            set other_min [expr {min($other_min, $x)}]
            set other_max [expr {max($other_max, $x)}]
        }
        if {$name eq "clk"} { set clock_x $x }
    }
    result "pins on the south edge" [expr {[llength $off_south] == 0}] "[llength $off_south] elsewhere [lrange $off_south 0 3]"
    result "fill pins at the west end" [expr {$fill_max < $other_min && $fill_max < $decision_min}] \
        [format "east end %.1f um" [um $fill_max]]
    result "decision pins at east end" [expr {$decision_min > $other_max && $decision_min > $fill_max}] \
        [format "west end %.1f um" [um $decision_min]]
    set centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
    result "clock pin at the centre" [expr {$clock_x ne "" && abs($clock_x - $centre) <= $clock_pin_reach * [$core dx]}] \
        [expr {$clock_x eq "" ? "no clk" : [format "%.1f um from the centre" [um [expr {$clock_x - $centre}]]]}]

    # ------------------------------------------------------------------------
    # Routing layers
    # ------------------------------------------------------------------------
    set top_routing [[$tech findLayer $top_signal_layer] getRoutingLevel]
    set high {}
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} continue
        foreach bpin [$port getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_routing} { lappend high [$port getName] }
            }
        }
    }
    set def [open $::env(DEF)]
    set in_nets 0
    set net_name ""
    while {[gets $def line] >= 0} {
        if {[string match "NETS *" $line]} { set in_nets 1 }
        if {[string match "END NETS*" $line]} break
        if {!$in_nets} continue
        if {[regexp {^\s*- (\S+)} $line -> name]} { set net_name $name }
        foreach layer [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $line] {
            if {[regexp {^(?:ROUTED|NEW)} $layer]} continue
            set tech_layer [$tech findLayer $layer]
            if {$tech_layer ne "NULL" && [$tech_layer getRoutingLevel] > $top_routing} { lappend high $net_name }
        }
    }
    close $def
    result "no signal above $top_signal_layer" [expr {[llength $high] == 0}] "[llength [lsort -unique $high]] [lrange $high 0 3]"

    # ------------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------------
    # Each scan input is followed back through buffers and inverters, which
    # repair may have put in, to the flop, lockup latch or port that feeds it.
    set successors [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            set input [$inst findITerm SI]
        } elseif {[string match DLL* $master]} {
            set input [$inst findITerm D]
        } else {
            continue
        }
        set source [source_of [$input getNet]]
        if {$source ne ""} { dict lappend successors $source $inst }
    }

    set chains {}
    set in_chain [dict create]
    set chain_faults {}
    for {set k 0} {$k < $target_chains} {incr k} {
        set source [list port scan_in\[$k\]]
        set elements {}
        set lockups 0
        set net NULL
        while {[dict exists $successors $source]} {
            set next [dict get $successors $source]
            if {[llength $next] > 1} { lappend chain_faults "chain $k forks after [llength $elements] flops" }
            set inst [lindex $next 0]
            if {[dict exists $in_chain [$inst getName]]} {
                lappend chain_faults "chain $k loops at [$inst getName]"
                break
            }
            dict set in_chain [$inst getName] $k
            if {[string match DLL* [[$inst getMaster] getName]]} {
                incr lockups
                set net [[$inst findITerm Q] getNet]
            } else {
                lappend elements $inst
                set net [[$inst findITerm QN] getNet]
            }
            set source [list inst [$inst getName]]
        }
        lappend chains [list $k $elements $lockups $net]
    }

    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            incr scan_flops
            if {![dict exists $in_chain [$inst getName]]} { lappend chain_faults "[$inst getName] is in no chain" }
        }
    }

    set lengths {}
    foreach chain $chains {
        lassign $chain k elements lockups end_net
        lappend lengths [llength $elements]
        set in_vdd [expr {$k < $vdd_chains}]

        # Ends: VDD chains on their scan_out port, the others on the clamp
        # that drives theirs
        set reached 0
        if {$end_net ne "NULL"} {
            foreach port [ports_through_buffers $end_net] {
                if {$port eq "scan_out\[$k\]"} { set reached 1 }
            }
            foreach iterm [through_buffers $end_net] {
                foreach output [[$iterm getInst] getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                    foreach port [ports_through_buffers [$output getNet]] {
                        if {$port eq "scan_out\[$k\]"} { set reached 1 }
                    }
                }
            }
        }
        if {!$reached} { lappend chain_faults "chain $k does not reach scan_out\[$k\]" }
        foreach inst $elements {
            set member [expr {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq $domain_name}]
            if {$member == $in_vdd} { lappend chain_faults "chain $k crosses the boundary at [$inst getName]" }
        }
    }
    set split [list [lrange $lengths 0 [expr {$vdd_chains - 1}]] [lrange $lengths $vdd_chains end]]
    foreach domain_lengths $split {
        set spread [expr {[tcl::mathfunc::max {*}$domain_lengths] - [tcl::mathfunc::min {*}$domain_lengths]}]
        if {$spread > 1} { lappend chain_faults "chains of one domain differ by $spread: $domain_lengths" }
    }

    # Shift length: no other split of the ports between the domains gives a
    # shorter longest chain.
    lassign [lmap domain_lengths $split { tcl::mathop::+ {*}$domain_lengths }] vdd_flops domain_flops
    set longest [tcl::mathfunc::max {*}$lengths]
    for {set ports 1} {$ports < $target_chains} {incr ports} {
        set other [expr {max(($vdd_flops + $ports - 1) / $ports, \
            ($domain_flops + $target_chains - $ports - 1) / ($target_chains - $ports))}]
        if {$other < $longest} {
            lappend chain_faults "$ports and [expr {$target_chains - $ports}] chains would shift $other flops, not $longest"
        }
    }

    # Clock changes along a chain need a lockup latch between the domains,
    # and no chain may end on a flop that samples the other clock domain.
    foreach chain $chains {
        lassign $chain k elements lockups
        set roots [lsort -unique [lmap inst $elements { clock_port [$inst findITerm CLK] }]]
        if {[llength $roots] > 1 + $lockups} { lappend chain_faults "chain $k mixes $roots with $lockups lockup latches" }
        if {[llength $elements] == 0} continue
        set last [lindex $elements end]
        set root [clock_port [$last findITerm CLK]]
        lassign [source_of [[$last findITerm D] getNet]] kind name
        if {$kind eq "port"} {
            set other [expr {$name ne $scan_enable && ([string match $register_prefix* $name] != ($root eq "reg_clk"))}]
        } elseif {$kind eq "inst"} {
            set source [$block findInst $name]
            set clock [$source findITerm CLK]
            set other [expr {$clock ne "NULL" && [clock_port $clock] ne $root}]
        } else {
            set other 0
        }
        if {$other} { lappend chain_faults "chain $k ends on [$last getName], which samples $name" }
    }
    result "scan chains" [expr {[llength $chain_faults] == 0}] \
        "lengths $lengths, $scan_flops scan flops; [llength $chain_faults] faults [lrange $chain_faults 0 3]"
}

proc member {inst} {
    set group [$inst getGroup]
    expr {$group ne "NULL" && [$group getName] eq $::domain_name}
}

# Buffers and inverters: one signal input, one output, no state
proc is_buffer {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {![info exists ::buffer_masters($name)]} {
        set inputs 0
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT"} { incr inputs }
            if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
        }
        set ::buffer_masters($name) [expr {![$master isSequential] && [$master getType] eq "CORE" && $inputs == 1 && $outputs == 1}]
    }
    return $::buffer_masters($name)
}

# Cell or port that drives a net, behind buffers and inverters
proc source_of {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach port [$net getBTerms] { return [list port [$port getName]] }
            return ""
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} { return [list inst [$inst getName]] }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return ""
}

# Input pins that a net reaches directly or through buffers and inverters
proc through_buffers {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 64 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[is_buffer $inst]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                } else {
                    lappend found $iterm
                }
            }
        }
        set nets $next
    }
    return $found
}

proc ports_through_buffers {net} {
    set ports {}
    set nets [list $net]
    for {set depth 0} {$depth < 64 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach current $nets {
            foreach port [$current getBTerms] { lappend ports [$port getName] }
            foreach iterm [$current getITerms] {
                if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                }
            }
        }
        set nets $next
    }
    return $ports
}

proc opposite {side} {
    dict get {west east east west north south south north} $side
}

# Side edge of a macro's signal pins and end of its clock pin, as drawn
proc lef_pins {master} {
    set edges {}
    set clock north
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend edges [expr {[$box xMin] == 0 ? "west" : [$box xMax] == [$master getWidth] ? "east" : "inside"}]
                if {[string tolower [$mterm getName]] eq "clk"} {
                    set clock [expr {[$box yMin] > [$master getHeight] / 2 ? "north" : "south"}]
                }
            }
        }
    }
    set edges [lsort -unique $edges]
    list [expr {[llength $edges] == 1 ? $edges : "none"}] $clock
}

# Port reached back from a clock pin through buffers and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    set start $net
    if {[info exists ::clock_ports($start)]} { return $::clock_ports($start) }
    set port ""
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            set port [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
            foreach other [$cell getITerms] {
                if {[$other isInputSignal]} { set input $other }
            }
        }
        set net [$input getNet]
    }
    set ::clock_ports($start) $port
    return $port
}

if {[catch check_all message]} {
    puts "FAIL   check could not run: $message"
    exit 2
}
puts [expr {$failures == 0 ? "Floorplan check passed" : "Floorplan check failed: $failures rules"}]
exit [expr {$failures > 0}]
