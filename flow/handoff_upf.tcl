# ============================================================================
# handoff_upf.tcl                  Power intent of the final database
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set template    $::env(UPF_TEMPLATE)
file mkdir $handoff_dir
read_db $layout_dir/eco.odb

# The database keeps the brackets of flat names escaped, and the netlists
# that write_verilog gives name each cell without the escapes, as the UPF
# does. Each name stands in a braced list, which a brace, quote, backslash
# or blank in it would break.
proc netlist_name {object} {
    regsub -all {\\(.)} [$object getName] {\1} name
    if {[regexp {[\s{}"\\]} $name]} { error "the name $name cannot stand in a braced list" }
    return $name
}

# ----------------------------------------------------------------------------
# Domain members
# ----------------------------------------------------------------------------
set physical_types {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
set members {}
set physical 0
foreach inst [[domain_group] getInsts] {
    if {[[$inst getMaster] getType] in $physical_types} {
        incr physical
        continue
    }
    lappend members [netlist_name $inst]
}
set members [lsort $members]
set prefixed [llength [lsearch -all $members $domain_prefix.*]]

# ----------------------------------------------------------------------------
# Clamps
# ----------------------------------------------------------------------------
# Cost clamps are OR gates that force ones while clamp_enable is high, scan
# clamps AND gates that force zeros while clamp_enable_n is low. Pin A takes
# the data and pin B the enable, as in trf_clamp.
set kinds {
    cost {high 1}
    scan {low  0}
}
set strategies [dict create]
foreach inst [[block] getInsts] {
    set name [netlist_name $inst]
    if {![regexp {(^|\.)u_clamp_(cost|scan)[0-9]*\.g_bit\[[0-9]+\]\.g_(or|and)\.u_gate$} $name -> - kind]} continue
    if {[in_domain $inst]} { error "clamp gate $name stands in the fence" }
    set data   [$inst findITerm A]
    set enable [$inst findITerm B]
    if {$data eq "NULL" || $enable eq "NULL" || [$data getNet] eq "NULL" || [$enable getNet] eq "NULL"} {
        error "clamp gate $name has no connected A or B pin"
    }
    dict lappend strategies [list $kind [netlist_name [$enable getNet]]] $name/A
}
foreach kind [dict keys $kinds] {
    if {[lsearch -index 0 [dict keys $strategies] $kind] < 0} { error "no $kind clamp gate in the database" }
}

set isolation {}
foreach kind [dict keys $kinds] {
    lassign [dict get $kinds $kind] sense clamp
    set keys [lsort -index 1 [lsearch -all -inline -index 0 [dict keys $strategies] $kind]]
    set index 0
    foreach key $keys {
        set strategy iso_$kind
        if {[llength $keys] > 1} { append strategy _[incr index] }
        set pins [lsort -dictionary [dict get $strategies $key]]
        lappend isolation "set_isolation $strategy -domain PD_CA \\"
        lappend isolation "    -applies_to         outputs \\"
        lappend isolation "    -location           parent \\"
        lappend isolation "    -isolation_supply   SS_TOP \\"
        lappend isolation "    -isolation_signal   [lindex $key 1] \\"
        lappend isolation "    -isolation_sense    $sense \\"
        lappend isolation "    -clamp_value        $clamp \\"
        lappend isolation "    -elements {"
        foreach pin $pins { lappend isolation "        $pin" }
        lappend isolation "    }"
        lappend isolation ""
        puts [format "%-10s %4d pins, enable %s" $strategy [llength $pins] [lindex $key 1]]
    }
}

# ----------------------------------------------------------------------------
# UPF
# ----------------------------------------------------------------------------
# The template's own banner and notes, up to the first blank line, give way
# to the banner of the hand-off file.
set file [open $template]
set lines [split [read -nonewline $file] \n]
close $file
set body [lrange $lines [expr {[lsearch -exact $lines ""] + 1}] end]
set rule "# [string repeat = 76]"
set text [list $rule [format "# %-32s %s" trf.upf "Supplies, domains and clamps of trf"] $rule ""]
set marks [dict create @PD_CA_ELEMENTS@ 0 @ISOLATION@ 0]
foreach line $body {
    switch -- $line {
        @PD_CA_ELEMENTS@ {
            foreach name $members { lappend text "    $name" }
            dict incr marks $line
        }
        @ISOLATION@ {
            lappend text {*}[lrange $isolation 0 end-1]
            dict incr marks $line
        }
        default { lappend text $line }
    }
}
dict for {mark count} $marks {
    if {$count != 1} { error "$template holds $mark $count times, not once" }
}

set file [open $handoff_dir/trf.upf w]
puts $file [join $text \n]
close $file
puts "PD_CA: [llength $members] cells of group $domain_name, [expr {[llength $members] - $prefixed}] of them\
      without the prefix $domain_prefix, and $physical taps and fill left out"
