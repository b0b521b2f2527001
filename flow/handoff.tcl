# ============================================================================
# handoff.tcl                      Hand-off views of the final database
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] extract.tcl]

set step $::env(HANDOFF_STEP)
if {$step ni {views model}} { error "HANDOFF_STEP must be views or model, not $step" }
set handoff_dir $::env(HANDOFF_DIR)
set corners     {ss tt ff}
file mkdir $handoff_dir

# ============================================================================
# Netlists, abstract and parasitics
# ============================================================================
if {$step eq "views"} {
    read_db $layout_dir/eco.odb

    # Netlists
    set physical_cells {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
                lappend physical_cells [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_cells $handoff_dir/trf.v
    write_verilog -include_pwr_gnd $handoff_dir/trf_physical.v

    # Abstract
    # The routing layers up to M7 are closed over the whole outline, so that
    # the top routes nothing across the block. Blocking every occupied layer
    # instead would also close M8 and M9 over the supply pins. The implants
    # are closed likewise, which keeps them at one shape a layer.
    set die [[block] getDieArea]
    foreach layer [[ord::get_db_tech] getLayers] {
        set closed [expr {[$layer getType] eq "IMPLANT" || ([$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7)}]
        if {!$closed} continue
        odb::dbObstruction_create [block] $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    write_abstract_lef -bloat_factor 0 $handoff_dir/trf.lef

    # Parasitics
    # The kit has one set of extraction rules, so every corner's file holds
    # the same parasitics. An open or short stops the extraction here.
    extract_with_cuts
    foreach corner $corners { write_spef $handoff_dir/trf_$corner.spef }
}

# ============================================================================
# Timing model of one mode at one corner
# ============================================================================
# One corner is loaded alone, since a session that holds several gives the
# fast model the slow clock-to-output times. The constraints are copies
# without set_driving_cell, which would be counted into every arc.
if {$step eq "model"} {
    set mode   $::env(MODE)
    set corner $::env(CORNER)
    if {$corner ni $corners} { error "CORNER must be one of $corners, not $corner" }

    # Each slow Liberty file of the kit has a typical and a fast twin of the
    # same name. The memories have one typical view for every corner.
    foreach file $liberty_files {
        read_liberty [string map [list _SS_ _[string toupper $corner]_] $file]
    }
    read_db $layout_dir/eco.odb
    read_spef $handoff_dir/trf_$corner.spef

    set ::clock_tree_built 1
    read_checked_sdc $::env(MODEL_SDC)
    set_propagated_clock [all_clocks]
    write_timing_model -library_name trf_${mode}_$corner -cell_name trf $handoff_dir/trf_${mode}_$corner.lib
    if {$corner eq "ss"} { write_sdc $handoff_dir/trf_$mode.sdc }
}
