# ============================================================================
# scan.tcl                         Scan flop swap and chain stitching
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

set step $::env(SCAN_STEP)
if {$step ni {swap stitch}} { error "SCAN_STEP must be swap or stitch, not $step" }

proc port_net {name} {
    set port [[block] findBTerm $name]
    if {$port eq "NULL"} { error "no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $port connect $net
    }
    return $net
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

proc driver_of {net} {
    $net getFirstOutput
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    return $inputs
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Clock root of a clock pin: the port reached back through buffers and
# clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] { return [$port getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} return
        set cell [$driver getInst]
        set clock_input [$cell findITerm CLK]
        if {$clock_input eq "NULL"} {
            set inputs [signal_inputs $cell]
            if {[llength $inputs] != 1} return
            set clock_input [lindex $inputs 0]
        }
        set net [$clock_input getNet]
    }
}

# A synchronizer's first stage samples another clock domain, a flop of the
# other root or a port of the other interface.
proc samples_other_domain {inst root} {
    global register_prefix
    set data [sta::db_to_sta_pin [$inst findITerm D]]
    foreach start [get_fanin -to $data -startpoints_only -flat] {
        set name [get_full_name $start]
        if {[get_property $start is_port]} {
            if {$name in {clk reg_clk}} continue
            set port_root [expr {[string match $register_prefix* $name] ? "reg_clk" : "clk"}]
            if {$port_root ne $root} { return 1 }
        } else {
            if {[clock_root [sta::sta_to_db_pin $start]] ne $root} { return 1 }
        }
    }
    return 0
}

# Serpentine order in bands of band_height, from the south
proc serpentine {insts} {
    global band_height
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int([um $y] / $band_height)}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Slices by x of the given sizes, west to east
proc slices {insts sizes} {
    set sorted [lmap item [lsort -integer -index 0 [lmap inst $insts { list [lindex [$inst getLocation] 0] $inst }]] { lindex $item 1 }]
    set result {}
    set start 0
    foreach size $sizes {
        lappend result [lrange $sorted $start [expr {$start + $size - 1}]]
        incr start $size
    }
    return $result
}

# Chain lengths that differ by one at most
proc shares {total count} {
    set sizes {}
    for {set k 0} {$k < $count} {incr k} {
        lappend sizes [expr {$total / $count + ($k < $total % $count)}]
    }
    return $sizes
}

# Moves a synchronizer's first stage away from the end of a chain
proc safe_tail {chain root} {
    for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
        if {![samples_other_domain [lindex $chain $i] $root]} {
            set last [lindex $chain $i]
            return [concat [lreplace $chain $i $i] [list $last]]
        }
    }
    error "every flop of a chain samples another domain"
}

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------
proc place_near {inst other} {
    lassign [$other getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# The tie cell, and the buffers behind it, that held an unstitched scan
# output go once they drive nothing.
proc drop_if_unused {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set cell [$driver getInst]
    set inputs [signal_inputs $cell]
    if {[llength $inputs] > 1} return
    set upstream [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    if {$upstream ne "NULL"} { drop_if_unused $upstream }
}

# A net held constant by a tie cell, possibly behind buffers
proc is_tie {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return [expr {[llength [$net getBTerms]] == 0}] }
        set inputs [signal_inputs [$driver getInst]]
        if {[llength $inputs] == 0} { return 1 }
        if {[llength $inputs] > 1} { return 0 }
        set net [[lindex $inputs 0] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

# A VDD chain drives its scan_out port through a buffer.
proc drive_port {port_name source_net near} {
    global buffer
    set net [port_net $port_name]
    set driver [driver_of $net]
    if {$driver ne "NULL" && [llength [signal_inputs [$driver getInst]]] == 1} {
        set input [lindex [signal_inputs [$driver getInst]] 0]
        set old [$input getNet]
        $input disconnect
        $input connect $source_net
        if {$old ne "NULL"} { drop_if_unused $old }
        return
    }
    if {$driver ne "NULL"} {
        set tie [$driver getInst]
        if {[llength [signal_inputs $tie]] > 0} { error "$port_name is driven by logic, [$tie getName]" }
        $driver disconnect
        odb::dbInst_destroy $tie
    }
    set cell [odb::dbInst_create [block] $buffer scan_out_buffer_$port_name]
    [$cell findITerm A] connect $source_net
    [$cell findITerm Y] connect $net
    place_near $cell $near
}

# A chain in the domain ends on the data input of its scan output clamp, the
# input that the netlist tied low.
proc drive_clamp {port_name source_net} {
    set net [port_net $port_name]
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { error "$port_name has no clamp driving it" }
        set inputs [signal_inputs [$driver getInst]]
        if {[llength $inputs] == 2} break
        set net [[lindex $inputs 0] getNet]
    }
    set gate [$driver getInst]
    set tied {}
    foreach input $inputs {
        if {[$input getNet] eq "NULL" || [is_tie [$input getNet]]} { lappend tied $input }
    }
    if {[llength $tied] != 1} { error "[$gate getName] has no single tied data input for $port_name" }
    set input [lindex $tied 0]
    set old [$input getNet]
    if {$old ne "NULL"} { $input disconnect }
    $input connect $source_net
    if {$old ne "NULL"} { drop_if_unused $old }
    return [$gate getName]
}

# ============================================================================
# Swap, after the floorplan
# ============================================================================
proc swap_flops {} {
    global scan_enable
    set enable [port_net $scan_enable]
    set swapped [dict create]
    set kept {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {![string match DFF* [$master getName]]} continue
        set twin [scan_twin [$master getName]]
        if {$twin eq ""} {
            lappend kept "[$inst getName] [$master getName]"
            continue
        }
        set name [$inst getName]
        set group [$inst getGroup]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create [block] [find_master $twin] $name]
        foreach {pin net} $pins {
            if {[[[$flop findITerm $pin] getMTerm] getSigType] in {POWER GROUND}} continue
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $enable
        if {$group ne "NULL"} { $group addInst $flop }
        dict incr swapped $twin
    }

    # Flops without a scan twin stay out of the chains. Only the reset
    # synchronizers, whose flops have an asynchronous clear, may be left.
    set lines {}
    dict for {master count} $swapped { lappend lines [format "%-28s %6d" $master $count] }
    lappend lines "" "Flops left out of the chains:"
    foreach line $kept {
        lappend lines "  $line"
        if {![string match *DFFASRHQN* $line]} { error "flop without a scan twin: $line" }
    }
    write_report scan_swap.txt [join $lines \n]\n
    puts [join $lines \n]
}

# ============================================================================
# Stitching, after the first global placement
# ============================================================================
proc stitch_chains {} {
    global vdd_chains domain_chains domain_name lockup_master scan_buffer buffer
    set known [instance_names]
    set scan_flops {}
    foreach inst [[block] getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
    }
    set vdd_clk {}
    set vdd_reg {}
    set domain_flops {}
    foreach inst $scan_flops {
        set root [clock_root [$inst findITerm CLK]]
        if {$root ni {clk reg_clk}} { error "[$inst getName] is clocked from '$root', not from clk or reg_clk" }
        if {[in_domain $inst]} {
            if {$root ne "clk"} { error "[$inst getName] in $domain_name is clocked by $root" }
            lappend domain_flops $inst
        } elseif {$root eq "clk"} {
            lappend vdd_clk $inst
        } else {
            lappend vdd_reg $inst
        }
    }

    # VDD chains: the reg_clk flops close the chain whose slice holds their
    # centre, behind a lockup latch, and that chain takes fewer clk flops.
    set lengths [shares [expr {[llength $vdd_clk] + [llength $vdd_reg]}] $vdd_chains]
    set register_chain 0
    if {[llength $vdd_reg] > 0} {
        set centre 0
        foreach inst $vdd_reg { set centre [expr {$centre + [lindex [$inst getLocation] 0]}] }
        set centre [expr {$centre / [llength $vdd_reg]}]
        set k 0
        foreach slice [slices $vdd_clk $lengths] {
            if {[llength $slice] > 0 && [lindex [[lindex $slice end] getLocation] 0] >= $centre} break
            incr k
        }
        set register_chain [expr {min($k, $vdd_chains - 1)}]
    }
    set clk_sizes $lengths
    lset clk_sizes $register_chain [expr {[lindex $lengths $register_chain] - [llength $vdd_reg]}]
    set chains {}
    set k 0
    foreach slice [slices $vdd_clk $clk_sizes] {
        set chain [serpentine $slice]
        if {$k == $register_chain && [llength $vdd_reg] > 0} {
            lappend chains [list vdd $k $chain [safe_tail [serpentine $vdd_reg] reg_clk]]
        } else {
            lappend chains [list vdd $k [safe_tail $chain clk] {}]
        }
        incr k
    }
    set k 0
    foreach slice [slices $domain_flops [shares [llength $domain_flops] $domain_chains]] {
        lappend chains [list domain $k [safe_tail [serpentine $slice] clk] {}]
        incr k
    }

    set lockup [find_master $lockup_master]
    set buffer [find_master $scan_buffer]

    set lines {}
    lappend lines [format "%-6s %-6s %-12s %7s %7s  %-40s %s" chain domain in clk reg_clk last drives]
    foreach entry $chains {
        lassign $entry domain k main tail
        set index [expr {$domain eq "vdd" ? $k : $k + $vdd_chains}]
        set previous [port_net scan_in\[$index\]]
        set last ""
        foreach inst $main {
            [$inst findITerm SI] connect $previous
            set previous [pin_net $inst QN]
            set last $inst
        }
        if {[llength $tail] > 0} {
            set latch [odb::dbInst_create [block] $lockup scan_lockup_$index]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
            place_near $latch $last
            set previous [pin_net $latch Q]
            foreach inst $tail {
                [$inst findITerm SI] connect $previous
                set previous [pin_net $inst QN]
                set last $inst
            }
        }
        if {$domain eq "vdd"} {
            drive_port scan_out\[$index\] $previous $last
            set end scan_out\[$index\]
        } else {
            set end [drive_clamp scan_out\[$index\] $previous]
        }
        lappend lines [format "%-6d %-6s %-12s %7d %7d  %-40s %s" $index $domain scan_in\[$index\] \
            [llength $main] [llength $tail] [$last getName] $end]
    }
    adopt_new_cells $known
    connect_supplies
    write_report scan_chains.txt [join $lines \n]\n
    puts [join $lines \n]
}

if {$step eq "swap"} {
    open_stage floorplan
    swap_flops
    save_stage scan
} else {
    open_stage global
    stitch_chains
    save_stage stitch
}
