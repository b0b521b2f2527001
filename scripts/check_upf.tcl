# ============================================================================
# check_upf.tcl                    Read-back of the flat power intent
# ============================================================================
# NETLIST names a delivered netlist, DEF the final layout, UPF the power
# intent and REPORT the file for the summary. Each broken rule prints a FAIL
# line, and the script ends with status 1 on any of them.
set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir common.tcl]

foreach name {NETLIST DEF UPF REPORT} {
    if {![info exists ::env($name)]} { error "give $name" }
    if {$name ne "REPORT" && ![file readable $::env($name)]} { error "$name $::env($name) is not readable" }
}

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

# A rule broken by many names gives their count and the first few.
proc fail_names {text names} {
    if {[llength $names] == 0} return
    set shown [lrange [lsort $names] 0 4]
    if {[llength $names] > 5} { lappend shown ... }
    fail "[llength $names] $text: [join $shown {, }]"
}

# The database and DEF escape the brackets of flat names, and the UPF and
# Verilog do not. Names are compared without the escapes.
proc plain {name} {
    regsub -all {\\(.)} $name {\1}
}

# Names that a dictionary lacks
proc missing {names found} {
    lmap name $names { if {[dict exists $found $name]} continue; set name }
}

set physical_types {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_physical_views
read_verilog $::env(NETLIST)
link_design trf

set instances [dict create]
foreach inst [[block] getInsts] { dict set instances [plain [$inst getName]] $inst }

# ----------------------------------------------------------------------------
# Supplies of the layout
# ----------------------------------------------------------------------------
# Every component that the DEF connects to VDD_CA by a power pin. The DEF
# writer gives the connection as "( * pin )" where every instance has it,
# which this check does not expand.
set file [open $::env(DEF)]
set section ""
set statement ""
set masters [dict create]
set layout_on_ca [dict create]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(COMPONENTS|SPECIALNETS)\s+\d+\s*;} $line -> section]} continue
    if {[regexp {^\s*END\s+(COMPONENTS|SPECIALNETS)} $line]} {
        set section ""
        continue
    }
    if {$section eq "COMPONENTS" && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
        dict set masters [plain $name] $master
    } elseif {$section eq "SPECIALNETS"} {
        if {[regexp {^\s*-\s+(\S+)} $line -> net]} { set statement [expr {$net eq $domain_name ? "open" : ""}] }
        if {$statement ne "open"} continue
        set connections [lindex [split [string map {" + " \x01 ";" \x01} " $line"] \x01] 0]
        foreach {- name pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $connections] {
            if {$name eq "PIN"} continue
            if {$name eq "*"} { error "$::env(DEF) connects every instance to $domain_name" }
            dict set layout_on_ca [plain $name] $pin
        }
        if {[string first " + " " $line"] >= 0 || [string first ";" $line] >= 0} { set statement done }
    }
}
close $file
if {[dict size $masters] == 0} { error "no COMPONENTS in $::env(DEF)" }
if {[dict size $layout_on_ca] == 0} { error "$::env(DEF) connects no component to $domain_name" }

# Taps and fill are left out of the power intent, since only the physical
# netlist holds them.
set expected [dict create]
set physical_on_ca 0
dict for {name pin} $layout_on_ca {
    if {![dict exists $masters $name]} { error "$::env(DEF) connects $name to $domain_name but has no such component" }
    set master [[ord::get_db] findMaster [dict get $masters $name]]
    if {$master eq "NULL"} { error "no cell [dict get $masters $name] in the libraries" }
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL" || [$mterm getSigType] ne "POWER"} {
        fail "$name connects its pin $pin, which is no power pin, to $domain_name"
    }
    if {[$master getType] in $physical_types} {
        incr physical_on_ca
    } else {
        dict set expected $name 1
    }
}

# A netlist with supply pins must power the same cells from VDD_CA.
set netlist_supplies 0
set netlist_on_ca [dict create]
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "POWER" || [$iterm getNet] eq "NULL"} continue
        set netlist_supplies 1
        if {[[$iterm getNet] getName] eq $domain_name} { dict set netlist_on_ca [plain [$inst getName]] 1 }
    }
}
if {$netlist_supplies} {
    fail_names "cells on $domain_name in the DEF are not on it in the netlist" \
        [missing [dict keys $layout_on_ca] $netlist_on_ca]
    fail_names "cells on $domain_name in the netlist are not on it in the DEF" \
        [missing [dict keys $netlist_on_ca] $layout_on_ca]
}
fail_names "cells on $domain_name in the DEF are not in the netlist" \
    [missing [dict keys $expected] $instances]

# ----------------------------------------------------------------------------
# Power intent
# ----------------------------------------------------------------------------
# read_upf keeps each element as a string and finds no instance by it, so a
# name that the netlist lacks passes without a message, and the database
# keeps no elements of an isolation strategy. The UPF is therefore also run
# in an interpreter of its own whose commands record their arguments, and
# every name is looked up here. A command that it does not know, and an
# option that would change the elements in a way not followed here, stop
# that reading with a FAIL line.
set upf_commands {
    upf_version create_supply_port create_supply_net connect_supply_net create_supply_set
    create_power_domain set_isolation add_power_state
}
set refused {-exclude_elements -scope -source -sink -no_isolation -diff_supply_only}
set listed [dict create domain {} isolation {}]
proc record {command args} {
    foreach option $::refused {
        if {$option in $args} { error "$command $option is not followed by this check" }
    }
    set kind [dict get {create_power_domain domain set_isolation isolation} $command]
    set name ""
    set elements {}
    for {set k 0} {$k < [llength $args]} {incr k} {
        set word [lindex $args $k]
        if {$word in {-include_scope -update -force_isolation}} continue
        if {[string match -* $word]} {
            if {$word eq "-elements"} { set elements [lindex $args $k+1] }
            incr k
        } elseif {$name eq ""} {
            set name $word
        } else {
            error "$command takes one name, not $name and $word"
        }
    }
    dict update ::listed $kind entries { dict lappend entries $name {*}$elements }
}
set reader [interp create -safe]
foreach command $upf_commands {
    if {$command in {create_power_domain set_isolation}} {
        $reader alias $command record $command
    } else {
        $reader alias $command list
    }
}
set file [open $::env(UPF)]
set text [read $file]
close $file
if {[catch {$reader eval $text} message]} { fail "$::env(UPF) does not read as UPF here: $message" }
interp delete $reader

if {[catch {read_upf -file $::env(UPF)} message]} { fail "the router stopped reading $::env(UPF): $message" }

set domains [dict create]
foreach domain [[block] getPowerDomains] { dict set domains [$domain getName] [$domain getElements] }
if {[lsort [dict keys $domains]] ne {PD_CA PD_TOP}} {
    fail "the UPF gives the power domains {[dict keys $domains]}, not PD_TOP and PD_CA"
}
if {[dict exists $domains PD_TOP] && [dict get $domains PD_TOP] ne "."} {
    fail "PD_TOP must hold the scope alone, not {[lrange [dict get $domains PD_TOP] 0 4]}"
}

# Both readings must give PD_CA the same elements and the same strategies.
set recorded [expr {[dict exists $listed domain PD_CA] ? [dict get $listed domain PD_CA] : {}}]
if {[dict exists $domains PD_CA] && [dict get $domains PD_CA] ne $recorded} {
    fail "the router kept [llength [dict get $domains PD_CA]] elements of PD_CA, and the UPF lists [llength $recorded]"
}
set kept [lsort [lmap isolation [[block] getIsolations] { $isolation getName }]]
if {$kept ne [lsort [dict keys [dict get $listed isolation]]]} {
    fail "the router kept the strategies {$kept}, and the UPF gives {[lsort [dict keys [dict get $listed isolation]]]}"
}

# Domain members
set members [dict create]
set unknown {}
set repeated {}
if {[dict exists $domains PD_CA]} {
    foreach element [dict get $domains PD_CA] {
        set inst [[block] findInst $element]
        if {$inst eq "NULL"} {
            lappend unknown $element
            continue
        }
        set name [plain [$inst getName]]
        if {[dict exists $members $name]} { lappend repeated $name }
        dict set members $name $inst
    }
}
fail_names "elements of PD_CA are no instances of the netlist" $unknown
fail_names "cells are named twice in PD_CA" $repeated
fail_names "cells on $domain_name are not in PD_CA" \
    [missing [dict keys $expected] $members]
fail_names "members of PD_CA are not on $domain_name" \
    [missing [dict keys $members] $expected]

proc member {inst} { dict exists $::members [plain [$inst getName]] }

# ----------------------------------------------------------------------------
# Isolation
# ----------------------------------------------------------------------------
# Each element is the data pin of an existing clamp gate outside the domain,
# driven from inside it. Its gate takes the strategy's signal at another
# input, and an OR gate clamps to 1 while the signal is high, an AND gate to
# 0 while it is low. The signal must come from outside the domain.
set isolated [dict create]
set strategies 0
set rule [dict create high 1 low 0]
foreach isolation [[block] getIsolations] {
    incr strategies
    set strategy [$isolation getName]
    if {[[$isolation getPowerDomain] getName] ne "PD_CA"} { fail "$strategy is not a strategy of PD_CA" }
    if {[$isolation getLocation] ne "parent"} { fail "$strategy places its clamps at [$isolation getLocation], not parent" }
    if {[$isolation getAppliesTo] ne "outputs"} { fail "$strategy applies to [$isolation getAppliesTo], not outputs" }

    set signal [$isolation getIsolationSignal]
    set control [[block] findNet $signal]
    if {$control eq "NULL"} {
        set port [[block] findBTerm $signal]
        if {$port ne "NULL"} { set control [$port getNet] }
    }
    if {$control eq "NULL"} {
        fail "$strategy takes its signal from $signal, which is no net or port of the netlist"
    } elseif {[$control getFirstOutput] ne "NULL" && [member [[$control getFirstOutput] getInst]]} {
        fail "$strategy takes its signal $signal from a cell of PD_CA"
    }
    set sense [$isolation getIsolationSense]
    set clamp [$isolation getClampValue]

    set elements [expr {[dict exists $listed isolation $strategy] ? [dict get $listed isolation $strategy] : {}}]
    if {[llength $elements] == 0} { fail "$strategy names no element" }
    set bad_pins {}
    set bad_gates {}
    set unclamped {}
    foreach element $elements {
        set split [string last / $element]
        set inst [[block] findInst [string range $element 0 $split-1]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $element $split+1 end]]}]
        if {$split < 0 || $iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            lappend bad_pins $element
            continue
        }
        dict set isolated [plain $element] $strategy
        set driver [[$iterm getNet] getFirstOutput]
        if {[member $inst] || $driver eq "NULL" || ![member [$driver getInst]]} {
            lappend unclamped $element
        }
        set function [lindex [regexp -inline {^(OR|AND)} [[$inst getMaster] getName]] 0]
        set enabled 0
        foreach other [$inst getITerms] {
            if {$other ne $iterm && [$other isInputSignal] && $control ne "NULL" && [$other getNet] eq $control} { set enabled 1 }
        }
        if {!$enabled || $function eq "" || [dict get {OR 1 AND 0} $function] ne $clamp
            || ![dict exists $rule $sense] || [dict get $rule $sense] ne $clamp} {
            lappend bad_gates "$element ([[$inst getMaster] getName])"
        }
    }
    fail_names "elements of $strategy are no connected input pins of the netlist" $bad_pins
    fail_names "elements of $strategy are not driven from PD_CA into a gate outside it" $unclamped
    fail_names "gates of $strategy do not clamp to $clamp with $signal $sense" $bad_gates
}
if {$strategies == 0} { fail "the UPF gives no isolation strategy" }

# Every net from a domain cell to a cell or port outside the domain must end
# at isolation elements alone.
set crossings 0
set bare {}
foreach net [[block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![member [$driver getInst]]} continue
    set leaves 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [member [$iterm getInst]]} continue
        set leaves 1
        set pin [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
        if {![dict exists $isolated $pin]} { lappend bare $pin }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} {
            set leaves 1
            lappend bare [$port getName]
        }
    }
    incr crossings $leaves
}
fail_names "pins and ports outside PD_CA take a net of PD_CA without isolation" $bare

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set lines {}
lappend lines "UPF $::env(UPF) on $::env(NETLIST)"
lappend lines [format "%-44s %10d" "cells on $domain_name in the DEF" [dict size $layout_on_ca]]
lappend lines [format "%-44s %10d" "  taps and fill" $physical_on_ca]
lappend lines [format "%-44s %10d" "  cells for PD_CA" [dict size $expected]]
lappend lines [format "%-44s %10d" "members of PD_CA found in the netlist" [dict size $members]]
lappend lines [format "%-44s %10d" "  without the prefix $domain_prefix" \
    [llength [lsearch -all -not [dict keys $members] $domain_prefix.*]]]
lappend lines [format "%-44s %10s" "supply pins of the netlist compared" [expr {$netlist_supplies ? "yes" : "none"}]]
lappend lines [format "%-44s %10d" "isolation strategies" $strategies]
lappend lines [format "%-44s %10d" "isolation elements" [dict size $isolated]]
lappend lines [format "%-44s %10d" "nets leaving PD_CA" $crossings]
set file [open $::env(REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

if {[llength $failures] > 0} {
    puts "FAIL UPF $::env(UPF): [llength $failures] rules broken"
    exit 1
}
puts "pass UPF $::env(UPF) on $::env(NETLIST): PD_CA holds exactly the [dict size $members] cells on $domain_name\
      less $physical_on_ca taps and fill, and [dict size $isolated] clamp pins isolate the $crossings nets that leave it"
