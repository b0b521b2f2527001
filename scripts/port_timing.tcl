# ============================================================================
# port_timing.tcl                  Setup and clock-to-output at sample ports
# ============================================================================
# VIEW is block or model. The block is the hand-off netlist with the SPEF
# and the Liberty of CORNER, and the model is the timing model MODEL in a
# one-instance wrapper. TABLE receives one line for each sample port.
set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir settings.tcl]

foreach name {VIEW MODE CORNER NETLIST SDC TABLE} {
    if {![info exists ::env($name)]} { error "give $name" }
}
set view $::env(VIEW)
if {$view ni {block model}} { error "VIEW must be block or model, not $view" }
foreach name [expr {$view eq "block" ? {NETLIST SDC SPEF} : {NETLIST SDC MODEL}}] {
    if {![file readable $::env($name)]} { error "$name $::env($name) is not readable" }
}

# Sample ports
set samples {
    fill_valid      fill      clk
    fill_kind[1]    fill      clk
    fill_data[0]    fill      clk
    fill_data[255]  fill      clk
    fill_ready      fill      clk
    dec_ready       decision  clk
    dec_valid       decision  clk
    dec_data[0]     decision  clk
    dec_data[127]   decision  clk
    reg_req         register  reg_clk
    reg_addr[11]    register  reg_clk
    reg_wdata[0]    register  reg_clk
    reg_wdata[31]   register  reg_clk
    reg_ack         register  reg_clk
    reg_rdata[0]    register  reg_clk
    ca_clamp        clamp     clk
}

# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------
if {$view eq "block"} {
    foreach file $liberty_files {
        read_liberty [string map [list _SS_ _[string toupper $::env(CORNER)]_] $file]
    }
    read_verilog $::env(NETLIST)
    link_design trf
    read_spef $::env(SPEF)
    report_parasitic_annotation

    # The SDC is read from a copy without the sample ports' delays, so that
    # none is unset. OpenSTA reads an input delay freed by unset_input_delay
    # in its next full search, and the session aborted or crashed whenever
    # that memory had been reused, which the process environment decides.
    set sample_clocks [dict create]
    foreach {port interface clock} $samples { dict set sample_clocks $port $clock }
    set removed {}
    set source [open $::env(SDC)]
    set constraints [file rootname $::env(TABLE)].sdc
    set copy [open $constraints w]
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*set_(?:input|output)_delay\s.*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]\s*$} \
                $line -> clock port] && [dict exists $sample_clocks $port] && [dict get $sample_clocks $port] eq $clock} {
            lappend removed $port
            continue
        }
        puts $copy $line
    }
    close $source
    close $copy
    dict for {port clock} $sample_clocks {
        if {$port ni $removed} { error "no delay of port $port against $clock in $::env(SDC)" }
    }
    read_sdc $constraints
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Model in a one-instance wrapper
# ----------------------------------------------------------------------------
# The wrapper takes the port declarations of the netlist and connects each
# port of trf to the port of the same name.
if {$view eq "model"} {
    read_liberty $::env(MODEL)
    set names {}
    set declarations {}
    set file [open $::env(NETLIST)]
    while {[gets $file line] >= 0} {
        if {![regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;\s]+)\s*;} $line -> direction range name]} continue
        lappend names $name
        lappend declarations "  $direction $range $name;"
    }
    close $file
    if {[llength $names] == 0} { error "no port found in $::env(NETLIST)" }
    set wrapper $::env(WRAPPER)
    set file [open $wrapper w]
    puts $file "module trf_wrapper ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file "  trf u_trf ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design trf_wrapper

    # Clocks, loads and derates of the mode, as a top takes them. The model
    # leaves the derates out of its output arcs, to which a top applies them
    # as cell delays, and holds them in its checks, which a top leaves as
    # they are. Derates of the memory cells have no instance here.
    set file [open $::env(SDC)]
    set derates 0
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(create_clock|set_load)\s} $line]} { eval $line }
        if {[regexp {^\s*set_timing_derate\s[^\[]*$} $line]} {
            eval $line
            incr derates
        }
    }
    close $file
    if {[llength [all_clocks]] == 0} { error "no clock in $::env(SDC)" }
    if {$derates == 0} { error "no derate in $::env(SDC)" }
    set_propagated_clock [all_clocks]

    foreach clock {clk reg_clk} {
        puts "\nArcs of the model from $clock"
        report_edges -from [get_pins u_trf/$clock]
    }
}

# ----------------------------------------------------------------------------
# Sample ports at zero delay
# ----------------------------------------------------------------------------
# Uncertainty is taken off, so that the figures hold the arcs alone.
set_clock_uncertainty 0 [all_clocks]
foreach {port interface clock} $samples {
    set object [get_ports $port]
    if {[llength $object] != 1} { error "no port $port" }
    if {[get_property $object direction] eq "input"} {
        set_input_delay 0 -clock [get_clocks $clock] $object
    } else {
        set_output_delay 0 -clock [get_clocks $clock] $object
    }
}

# Setup is the arrival at the worst late check against the port's clock,
# less the clock's arrival there, plus the check's own time. Hold is the
# clock's early arrival at the worst early check, plus the check's time,
# less the data's arrival. Clock-to-output is the latest and the earliest
# arrival at the port. A figure rests on the memories' typical view when a
# pin of its path is on a memory.
set lines {}
foreach {port interface clock} $samples {
    set object [get_ports $port]
    set input [expr {[get_property $object direction] eq "input"}]
    foreach side {max min} {
        set arc [dict get {1 {max setup min hold} 0 {max {max clock-to-output} min {min clock-to-output}}} $input $side]
        set ends [expr {$input ? [find_timing_paths -from $object -path_delay $side -group_path_count 200 -endpoint_path_count 1]
                               : [find_timing_paths -to $object -path_delay $side -group_path_count 200 -endpoint_path_count 1]}]
        set worst ""
        foreach end $ends {
            set target [$end target_clk]
            if {$target eq "NULL" || [get_name $target] ne $clock} continue
            if {$input && ![$end is_check]} continue
            if {!$input && ![$end is_output_delay]} continue
            set arrival [$end data_arrival_time]
            switch $arc {
                setup   { set seconds [expr {$arrival - [$end target_clk_delay] + [$end margin]}] }
                hold    { set seconds [expr {[$end target_clk_delay] + [$end margin] - $arrival}] }
                default { set seconds $arrival }
            }
            set value [sta::time_sta_ui $seconds]
            set rank [expr {$arc eq "min clock-to-output" ? -$value : $value}]
            if {$worst ne "" && $rank <= [lindex $worst 0]} continue
            set memory 0
            foreach pin [[$end path] pins] {
                set instance [$pin instance]
                if {$instance ne "NULL" && [string match fakeram* [get_property $instance ref_name]]} { set memory 1 }
            }
            set worst [list $rank $value $memory [get_full_name [$end pin]]]
        }
        if {$worst eq ""} {
            lappend lines [join [list $port $interface $clock $arc none 0 -] \t]
            continue
        }
        lassign $worst rank value memory pin
        lappend lines [join [list $port $interface $clock $arc [format %.1f $value] $memory $pin] \t]
    }
}

set file [open $::env(TABLE) w]
puts $file [join [list port interface clock arc ps memory endpoint] \t]
puts $file [join $lines \n]
close $file
puts "\n[join $lines \n]"
puts "timed $view, $::env(MODE) at $::env(CORNER): [llength $lines] arcs"
