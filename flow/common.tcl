# ============================================================================
# common.tcl                       Procedures shared by the layout stages
# ============================================================================

proc block {} { ord::get_db_block }
proc dbu {microns} { expr {round($microns * [[block] getDefUnits])} }
proc um {units} { expr {double($units) / [[block] getDefUnits]} }

# ----------------------------------------------------------------------------
# Views, stages and constraints
# ----------------------------------------------------------------------------
proc read_libraries {} {
    global liberty_files
    foreach file $liberty_files { read_liberty $file }
}

proc read_physical_views {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach file [concat $cell_lefs $macro_lefs] { read_lef $file }
}

# A query of the SDC that finds nothing is an error here, not a warning, so
# that a renamed instance stops the flow instead of dropping a constraint.
proc read_checked_sdc {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    foreach query $queries {
        rename ::$query ::unchecked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::unchecked_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args && "-of_objects" ni $args} {
                lappend ::sdc_misses "QUERY $args"
            }
            return $found
        }]
    }
    set ::sdc_misses {}
    sta::redirect_string_begin
    set failed [catch {read_sdc $file} message]
    set log [sta::redirect_string_end]
    foreach query $queries {
        rename ::$query {}
        rename ::unchecked_$query ::$query
    }
    puts -nonewline $log
    if {$failed} { error "reading $file: $message" }
    foreach line [split $log \n] {
        if {[string match "*not found*" $line]} { lappend ::sdc_misses $line }
    }
    if {[llength $::sdc_misses] > 0} {
        error "$file names objects that do not exist:\n[join $::sdc_misses \n]"
    }
}

proc check_timing_setup {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {[string match *Warning* $log]} { error "check_setup found unconstrained or unclocked endpoints, loops or lost generated clocks" }
}

proc open_stage {name} {
    global layout_dir refine_sdc rc_script signal_layers clock_layers dont_use_cells thread_count
    set_thread_count $thread_count
    read_libraries
    read_db $layout_dir/$name.odb
    read_checked_sdc $refine_sdc
    source $rc_script
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_dont_use $dont_use_cells
}

proc save_stage {name} {
    global layout_dir
    file mkdir $layout_dir
    write_db $layout_dir/$name.odb
}

# ----------------------------------------------------------------------------
# Power domain
# ----------------------------------------------------------------------------
proc domain_group {} {
    global domain_name
    set group [[block] findGroup $domain_name]
    if {$group eq "NULL"} { error "no group $domain_name in the database" }
    return $group
}

proc strip_group {} {
    global strip_name
    set group [[block] findGroup $strip_name]
    if {$group eq "NULL"} { error "no group $strip_name in the database" }
    return $group
}

proc domain_box {} {
    set boxes [[[domain_group] getRegion] getBoundaries]
    if {[llength $boxes] != 1} { error "the domain region must be one box" }
    return [lindex $boxes 0]
}

# Boundary channel: from the top of the strip's region to the fence, across
# the core. In a derivative whose channel has rows, a hard placement blockage
# covers it.
proc channel_box {} {
    set strips [[[strip_group] getRegion] getBoundaries]
    if {[llength $strips] != 1} { error "the strip region must be one box" }
    set strip [lindex $strips 0]
    set fence [domain_box]
    set core [[block] getCoreArea]
    if {[$strip yMax] > [$fence yMin]} { error "the strip region reaches into the fence" }
    list [$core xMin] [$strip yMax] [$core xMax] [$fence yMin]
}

# Source block: the four source banks and the channel between them. Their
# pin faces take more of the tracks than the global router counts, so a
# derivative may give the block less capacity on the layers that carry the
# banks' pins and escapes.
proc adjust_source_routing {} {
    if {$::source_route_adjustment <= 0} return
    set box {}
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match *u_source.* [$inst getName]]} continue
        set b [$inst getBBox]
        if {$box eq {}} {
            set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [$b xMin])}] [expr {min($y0, [$b yMin])}] \
                          [expr {max($x1, [$b xMax])}] [expr {max($y1, [$b yMax])}]]
        }
    }
    if {$box eq {}} { error "no source bank found" }
    lassign $box x0 y0 x1 y1
    set halo [dbu $::macro_halo]
    set region [lmap v [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]] { um $v }]
    foreach layer {M4 M5 M6} {
        set_global_routing_region_adjustment $region -layer $layer -adjustment $::source_route_adjustment
    }
    puts "Source block [lmap v $region { format %.2f $v }]: M4 to M6 capacity less $::source_route_adjustment"
}

# No cell may stand in the channel. Taps and fill that a step put there are
# removed and counted; any other cell stops the step with its name, since
# removing it would change the design.
proc clear_channel {step} {
    lassign [channel_box] x0 y0 x1 y1
    set removable {}
    set others {}
    foreach inst [[block] getInsts] {
        set box [$inst getBBox]
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
            lappend removable $inst
        } else {
            lappend others "[$inst getName] ([[$inst getMaster] getName])"
        }
    }
    if {[llength $others] > 0} {
        error "$step left [llength $others] cells other than taps and fill in the boundary channel: [join $others {, }]"
    }
    set counts [dict create CORE_WELLTAP 0 CORE_SPACER 0]
    foreach inst $removable {
        dict incr counts [[$inst getMaster] getType]
        odb::dbInst_destroy $inst
    }
    puts "Boundary channel after $step: [dict get $counts CORE_WELLTAP] taps and [dict get $counts CORE_SPACER] fillers removed"
    return $counts
}

# Core rows across the channel, made once the grid is drawn, so that the
# grid and the taps stay as they are without them: rows 184 and 200 keep an
# edge row's tap pattern, the channel gets no tap, and its rows get no rails,
# since no cell stands there. Rows alternate in orientation, and the fence's
# first row must continue the pattern. A hard placement blockage keeps every
# cell out of the channel.
proc add_channel_rows {} {
    lassign [channel_box] x0 y0 x1 y1
    set row_height [[[lindex [[block] getRows] 0] getBBox] dy]
    set below NULL
    set above NULL
    foreach row [[block] getRows] {
        set y [[$row getBBox] yMin]
        if {$y == $y0 - $row_height} { set below $row }
        if {$y == $y1} { set above $row }
        if {$y >= $y0 && $y < $y1} { error "row [$row getName] already lies in the boundary channel" }
    }
    if {$below eq "NULL" || $above eq "NULL"} { error "no row below or above the boundary channel" }
    if {($y1 - $y0) % $row_height != 0} { error "the boundary channel is not a whole number of rows" }
    set count [expr {($y1 - $y0) / $row_height}]
    set flip [dict create R0 MX MX R0]
    set orient [$below getOrient]
    set box [$below getBBox]
    for {set k 0} {$k < $count} {incr k} {
        set orient [dict get $flip $orient]
        odb::dbRow_create [block] ROW_CHANNEL_$k [$below getSite] [$box xMin] [expr {$y0 + $k * $row_height}] \
            $orient HORIZONTAL [$below getSiteCount] [$below getSpacing]
    }
    if {[dict get $flip $orient] ne [$above getOrient]} {
        error "the channel's top row ($orient) and the fence's bottom row ([$above getOrient]) do not alternate"
    }
    set blockage [odb::dbBlockage_create [block] $x0 $y0 $x1 $y1]
    if {[$blockage isSoft]} { error "the boundary channel's blockage is not hard" }
    puts "Boundary channel: $count rows from [format %.3f [um [expr {$y0 - [[[block] getCoreArea] yMin]}]]] um, under a hard placement blockage"
    clear_channel rows
}

proc in_domain {inst} {
    set group [$inst getGroup]
    expr {$group ne "NULL" && [$group getName] eq $::domain_name}
}

proc instance_names {} {
    set names [dict create]
    foreach inst [[block] getInsts] { dict set names [$inst getName] 1 }
    return $names
}

# Cells that a step adds join no group, and the two groups leave no rows for
# them. One driven from the domain joins the fence, since it must be off with
# its driver. One that only drives the domain joins the region it stands in,
# and every other one the strip.
proc adopt_new_cells {known} {
    set group [domain_group]
    set strip [strip_group]
    set fence_bottom [[domain_box] yMin]
    set adopted 0
    set stripped 0
    foreach inst [[block] getInsts] {
        if {[dict exists $known [$inst getName]] || [$inst getGroup] ne "NULL" || [$inst isFixed]} continue
        set driver_inside 0
        set loads 0
        set loads_inside 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[$iterm isInputSignal]} {
                set driver [$net getFirstOutput]
                if {$driver ne "NULL"} { set driver_inside [in_domain [$driver getInst]] }
                continue
            }
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    incr loads
                    incr loads_inside [in_domain [$other getInst]]
                }
            }
        }
        set standing_inside [expr {[lindex [$inst getLocation] 1] >= $fence_bottom}]
        if {$driver_inside || ($loads > 0 && $loads == $loads_inside && $standing_inside)} {
            $group addInst $inst
            incr adopted
        } else {
            $strip addInst $inst
            incr stripped
        }
    }
    puts "New cells: $adopted joined $::domain_name, $stripped joined $::strip_name"
}

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
proc supply_net {name type} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create [block] $name] }
    $net setSpecial
    $net setSigType $type
    return $net
}

# Region rules of global_connect leave a region's cells on the first rule's
# supply without an error, so every supply pin is joined here by membership.
proc connect_supplies {} {
    global domain_name
    set power [supply_net VDD POWER]
    set switched [supply_net $domain_name POWER]
    set ground [supply_net VSS GROUND]
    set count [dict create]
    set open {}
    foreach inst [[block] getInsts] {
        set rail [expr {[in_domain $inst] ? $switched : $power}]
        set master [$inst getMaster]
        set kind [expr {[$master isBlock] ? "macros" : [$master getType] eq "CORE_WELLTAP" ? "taps" : "cells"}]
        foreach iterm [$inst getITerms] {
            switch [[$iterm getMTerm] getSigType] {
                POWER   { set net $rail }
                GROUND  { set net $ground }
                default { continue }
            }
            if {[$iterm getNet] ne $net} {
                if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
                $iterm connect $net
            }
            $iterm setSpecial
            dict incr count "[$net getName] $kind"
        }
    }
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    puts [format "%-8s %10s %8s %8s" "Supply" cells taps macros]
    foreach net [list VDD $domain_name VSS] {
        set figures [lmap kind {cells taps macros} {
            expr {[dict exists $count "$net $kind"] ? [dict get $count "$net $kind"] : 0}
        }]
        puts [format "%-8s %10d %8d %8d" $net {*}$figures]
    }
    if {[llength $open] > 0} { error "unconnected supply pins: [lrange $open 0 20]" }
    return $count
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc write_report {name text} {
    global report_dir
    file mkdir $report_dir
    set channel [open $report_dir/$name w]
    puts -nonewline $channel $text
    close $channel
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Each plain flop of the kit has a scan twin of the same drive and threshold.
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
        return SDF${edge}x${drive}_ASAP7_75t_$vt
    }
    return ""
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "no cell $name in the libraries" }
    return $master
}
