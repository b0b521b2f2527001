# ============================================================================
# channel_clear.tcl                The channel clearing step on a placed DEF
# ============================================================================
# Runs the flow's clear_channel twice on a placed layout. First a tap and a
# filler are put into the boundary channel, which the step must remove and
# count. Then a logic cell of the strip is moved into the channel, which the
# step must refuse with the cell's name, removing nothing. The script prints
# one line for each outcome and exits with 0 only when both are as stated.
set flow_dir [file join [file dirname [info script]] .. .. flow]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir common.tcl]

read_physical_views
read_def $::env(DEF)

lassign [channel_box] x0 y0 x1 y1
set failures 0

# ----------------------------------------------------------------------------
# Taps and fill are removed and counted
# ----------------------------------------------------------------------------
set tap [odb::dbInst_create [block] [find_master $tap_master] CHANNEL_CASE_TAP]
$tap setLocation [expr {$x0 + 10 * [[find_master $tap_master] getWidth]}] $y0
$tap setPlacementStatus PLACED
set filler [odb::dbInst_create [block] [find_master FILLER_ASAP7_75t_R] CHANNEL_CASE_FILLER]
$filler setLocation [expr {$x0 + 20 * [[find_master $tap_master] getWidth]}] $y0
$filler setPlacementStatus PLACED
if {[catch {clear_channel case} counts]} {
    puts "FAIL removal: the step stopped on a tap and a filler: $counts"
    incr failures
} elseif {[dict get $counts CORE_WELLTAP] != 1 || [dict get $counts CORE_SPACER] != 1 || \
          [[block] findInst CHANNEL_CASE_TAP] ne "NULL" || [[block] findInst CHANNEL_CASE_FILLER] ne "NULL"} {
    puts "FAIL removal: counted $counts, and the cells are [expr {[[block] findInst CHANNEL_CASE_TAP] eq "NULL" ? "gone" : "still there"}]"
    incr failures
} else {
    puts "pass removal: one tap and one filler removed and counted"
}

# ----------------------------------------------------------------------------
# A logic cell stops the step with its name
# ----------------------------------------------------------------------------
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && ![in_domain $inst] && ![$inst isFixed]} break
}
set name [$inst getName]
$inst setLocation [lindex [$inst getLocation] 0] $y0
set filler [odb::dbInst_create [block] [find_master FILLER_ASAP7_75t_R] CHANNEL_CASE_FILLER]
$filler setLocation [expr {$x0 + 20 * [[find_master $tap_master] getWidth]}] $y0
$filler setPlacementStatus PLACED
if {![catch {clear_channel case} message]} {
    puts "FAIL stop: the step removed or passed a logic cell in the channel: $message"
    incr failures
} elseif {[string first $name $message] < 0} {
    puts "FAIL stop: the step stopped without naming $name: $message"
    incr failures
} elseif {[[block] findInst $name] eq "NULL" || [[block] findInst CHANNEL_CASE_FILLER] eq "NULL"} {
    puts "FAIL stop: the step stopped but removed cells first"
    incr failures
} else {
    puts "pass stop: $message"
}

exit [expr {$failures > 0}]
