# ============================================================================
# floorplan_faults.tcl             Placed DEF with one floorplan fault
# ============================================================================
set flow_dir [file join [file dirname [info script]] .. .. flow]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir common.tcl]

read_physical_views
read_def $::env(DEF)

switch $::env(FAULT) {
    macro {
        # First window macro turned back to R0, so its pins face away from
        # its channel and its clock pin is at the north end.
        foreach inst [[block] getInsts] {
            if {[[$inst getMaster] getName] eq $window_master} break
        }
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
    }
    pin {
        # First decision pin moved to the west end of the south edge
        set port [[block] findBTerm dec_data\[0\]]
        foreach bpin [$port getBPins] {
            set box [lindex [$bpin getBoxes] 0]
            set layer [[$box getTechLayer] getName]
            set size [list [um [$box getDX]] [um [$box getDY]]]
        }
        place_pin -pin_name dec_data\[0\] -layer $layer -location {1.0 0} -pin_size $size -force_to_die_boundary
    }
    chain {
        # Scan inputs of one VDD flop and one VDD_CA flop swapped, so that
        # two chains cross the domain boundary.
        set flops {}
        foreach inst [[block] getInsts] {
            if {![string match SDF* [[$inst getMaster] getName]]} continue
            set inside [in_domain $inst]
            if {![dict exists $flops $inside]} { dict set flops $inside $inst }
        }
        set always_on [[dict get $flops 0] findITerm SI]
        set switched [[dict get $flops 1] findITerm SI]
        set always_on_net [$always_on getNet]
        set switched_net [$switched getNet]
        $always_on disconnect
        $switched disconnect
        $always_on connect $switched_net
        $switched connect $always_on_net
    }
    channel {
        # One logic cell of the strip moved into the boundary channel's
        # lowest row, which the channel rule must find
        foreach inst [[block] getInsts] {
            if {[[$inst getMaster] getType] eq "CORE" && ![in_domain $inst] && ![$inst isFixed]} break
        }
        lassign [channel_box] x0 y0 x1 y1
        $inst setLocation [lindex [$inst getLocation] 0] $y0
        puts "moved [$inst getName] into the boundary channel"
    }
    default {
        error "FAULT must be macro, pin, chain or channel"
    }
}
write_def $::env(OUT)
