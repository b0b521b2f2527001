# ============================================================================
# synth.tcl                        gatesyn script for the trf netlist
# ============================================================================

# Words: files LIST sdc FILE out FOLDER, with lanes N and threads N optional
set options [dict merge {lanes "" threads 8} $argv]
set out     [dict get $options out]
set kit     $::env(FLOW_HOME)/platforms/asap7
file mkdir $out
set_thread_count [dict get $options threads]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner in LVT and RVT. The memories come last, since the first library
# sets the units (ps and fF).
set cell_libraries {}
foreach vt {LVT RVT} {
    foreach name {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                  AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz
                  SEQ_%s_SS_nldm_220123.lib} {
        lappend cell_libraries $kit/lib/NLDM/asap7sc7p5t_[format $name $vt]
    }
}
set memories          {fakeram_256x128 fakeram7_64x256 fakeram7_256x32}
set memory_libraries  [lmap memory $memories { string cat $kit/lib/NLDM/$memory.lib }]
read_liberty {*}$cell_libraries
read_liberty {*}$memory_libraries

read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef {*}[lmap memory $memories { string cat $kit/lef/$memory.lef }]
flow_source $kit/setRC.tcl

# The platform's bar on weak cells stays. Flip-flops and latches without a
# scan twin are barred too, but for DFFASRHQNx1, which only the reset
# synchronizers use and which no chain takes.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set list  [open [dict get $options files]]
set files [split [string trim [read $list]] \n]
close $list

set defines {}
if {[dict get $options lanes] ne ""} {
    lappend defines -define TRF_LANES=[dict get $options lanes]
}
read_rtl -top trf {*}$defines {*}$files

# Registers keep their names, count and polarity, so that the netlist pairs
# with the RTL register by register in the sign-off equivalence check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The VDD_CA domain stays a module of its own, so its cells carry the u_ca
# prefix in the flat netlist and no logic moves across the clamps.
set_keep_hierarchy trf_ca

read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Port budgets count from the clock at the registers once the tree is built.
# An ideal clock keeps synthesis from moving the tree's depth into them.
set_clock_latency 0 [all_clocks]

# The clamp gates and the domain clock gate are kit cells of the RTL and stay
# as placed. Each clamp must remain one gate a bit at the domain's edge.
set kit_cells [get_cells -hierarchical -filter {ref_name =~ OR2x2_ASAP7_75t_* || ref_name =~ AND2x2_ASAP7_75t_* || ref_name =~ ICGx1_ASAP7_75t_*}]
if {![llength $kit_cells]} { error "no clamp or clock gate cell found in the RTL" }
set_dont_touch $kit_cells

synthesize -stages $out/stages

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results                 > $out/trf.results.txt
report_cell_usage -flat        > $out/trf.cells.txt
report_checks -path_count 50   > $out/trf.timing.txt
report_estimate -path_count 4  > $out/trf.estimate.txt

# Logic cells leave out buffers and ties, as the specification's size does.
set counts [dict create cells 0 macros 0 registers 0 buffers 0 ties 0 logic 0 LVT 0 RVT 0 SLVT 0]
set areas  [dict create cell_area 0.0 macro_area 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts cells
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        dict set areas macro_area [expr {[dict get $areas macro_area] + [get_property $cell area]}]
        continue
    }
    dict set areas cell_area [expr {[dict get $areas cell_area] + [get_property $cell area]}]
    switch -glob $master {
        DFF* - SDF* - DHL* - DLL* { dict incr counts registers }
    }
    if {[string match TIE* $master]} {
        dict incr counts ties
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } else {
        dict incr counts logic
    }
    switch -glob $master {
        *_ASAP7_75t_L  { dict incr counts LVT }
        *_ASAP7_75t_R  { dict incr counts RVT }
        *_ASAP7_75t_SL { dict incr counts SLVT }
    }
}
set summary [open $out/trf.counts.txt w]
dict for {name value} $counts { puts $summary [format "%-12s %10d" $name $value] }
dict for {name value} $areas  { puts $summary [format "%-12s %10.1f" $name $value] }
close $summary

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

write_netlist -flat -paths $out/trf.v

set listing [open $out/libraries.txt w]
puts $listing [join [concat $cell_libraries $memory_libraries] \n]
close $listing
