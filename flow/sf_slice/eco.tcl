# ============================================================================
# eco.tcl  Repair of the routed slice in the sign-off modes
# ============================================================================

source flow/common/stage.tcl
source flow/sf_slice/settings.tcl
source flow/common/kit.tcl
source flow/sf_slice/figures.tcl
source flow/common/eco.tcl

set ::clock_tree_built 1

# Both sign-off modes, each on its own constraints. The first takes the
# kit's scenes.
set signoff_modes {
    func   constraints/sf_slice.func.sdc
    shift  constraints/sf_slice.shift.sdc
}
set libraries(slow) [concat $kit_cell_lib(ss) $kit_macro_lib(ss)]
set libraries(fast) [concat $kit_cell_lib(ff) $kit_macro_lib(ff)]
load_modes 9_route $signoff_modes libraries
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

set rc_rules [file join $kit_platform rcx_patterns.rules]
extract_parasitics -for_timing -ext_model_file $rc_rules
set before [timing_record]
file mkdir $reports_dir
report_check_types -violators -max_delay -min_delay -max_slew -max_capacitance -max_fanout \
    -digits 1 > [file join $reports_dir 10_eco_before.txt]

# ============================================================================
# Repair
# ============================================================================

# Every placed cell is locked first, so that repair and legalization move
# only the cells that repair adds or resizes.
set cells_before [cell_record]
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held [$inst getName]
    }
}
set unwired_before [unwired_nets]

# Each repair runs only on a class that violates, against the limits and
# slack that sign-off takes, without margin.
global_route -start_incremental
if {[dict get $before "slew violations"] + [dict get $before "capacitance violations"]
    + [dict get $before "fanout violations"] > 0} {
    repair_design
}
if {[sta::endpoint_violation_count max] > 0} {
    repair_timing -setup
}
if {[sta::endpoint_violation_count min] > 0} {
    repair_timing -hold
}

set added {}
set resized {}
set removed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend added $inst
    } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $inst
        $inst setPlacementStatus PLACED
    }
}
dict for {name cell} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
set changed [expr {[llength $added] + [llength $resized] + $removed > 0}]

# ============================================================================
# Placement and route of the changed cells
# ============================================================================

set moved {}
set strayed 0
if {$changed} {
    detailed_placement
    check_placement -verbose
}
foreach name $held {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    $inst setPlacementStatus PLACED
    if {[lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} {
        lappend moved $inst
        if {$inst ni $resized} {
            incr strayed
        }
    }
}

# Cells that were added, resized or moved have their nets routed anew
set rerouted 0
set markers -
if {$changed} {
    global_connect
    foreach inst [concat $added $resized $moved] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    foreach name [unwired_nets] {
        if {$name ni $unwired_before} {
            incr rerouted
        }
    }
}
global_route -end_incremental

if {$changed} {
    detailed_route -output_drc [file join $reports_dir 10_eco_drc.rpt] -verbose 1
    set markers [drt::detailed_route_num_drvs]
}

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 10_eco

# ============================================================================
# Report
# ============================================================================

if {$changed} {
    extract_parasitics -for_timing -ext_model_file $rc_rules
}
set after [timing_record]
report_check_types -violators -max_delay -min_delay -max_slew -max_capacitance -max_fanout \
    -digits 1 > [file join $reports_dir 10_eco_after.txt]

set report_file [file join $reports_dir 10_eco.txt]
stage_figures 10_eco - $markers
write_eco_report $report_file 9_route $before $after [dict create \
    "cells added"      [llength $added] \
    "cells resized"    [llength $resized] \
    "cells removed"    $removed \
    "cells moved"      [llength $moved] \
    "unchanged cells moved" $strayed \
    "nets routed anew" $rerouted \
    "router markers"   $markers]

set cell_list [open [file join $reports_dir 10_eco_cells.txt] w]
foreach inst $added {
    puts $cell_list "added    [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $resized {
    puts $cell_list "resized  [$inst getName] [lindex [dict get $cells_before [$inst getName]] 0] [[$inst getMaster] getName]"
}
close $cell_list

if {[violation_total $before] == 0} {
    set verdict "no violations in any mode, the routed database is unchanged"
} elseif {!$changed} {
    set verdict "[violation_total $before] violations, which repair left unchanged"
} else {
    set verdict "[violation_total $before] violations before, [violation_total $after] after"
}
set out [open $report_file a]
puts $out "\n$verdict"
close $out
puts "eco: $verdict"
if {$markers ne "-" && $markers > 0} {
    error "eco: $markers router markers after the incremental route"
}
