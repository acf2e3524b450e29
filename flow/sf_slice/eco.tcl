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
# The stage that the repair reads and the one it writes: the routed stage
# in the layout, the patched stage in a functional ECO
set eco_input [env_or ECO_INPUT 9_route]
set eco_output [env_or ECO_OUTPUT 10_eco]
load_modes $eco_input $signoff_modes libraries
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

set rc_rules [file join $kit_platform rcx_patterns.rules]
extract_parasitics -for_timing -ext_model_file $rc_rules
set before [timing_record]
file mkdir $reports_dir
report_check_types -violators -max_delay -min_delay -max_slew -max_capacitance -max_fanout \
    -digits 1 > [file join $reports_dir ${eco_output}_before.txt]

# ============================================================================
# Repair rounds
# ============================================================================

# A round repairs what violates, places and routes the changed cells, and
# times the result. Ends that meet by a hair after repair can miss again
# once their wires are drawn, so a further round takes on what is left.
set eco_rounds 3
set cells_before [cell_record]
set unwired_before [unwired_nets]
set rerouted_nets [dict create]
set returned 0
set markers -
set record $before
set rounds 0
set saved 0

# Hold is repaired to 1 ps, not to 0. On release 1.0 (R24) the router's
# hold figure at FF was 0.3 ps above sign-off's in the slice (9.2 against
# 8.9 ps) and 0.4 ps above it at the top (10.2 against 9.8 ps), so an end
# that the router reads at 0 can miss at sign-off. The target covers that gap
# more than twice.
set hold_target 1.0
while {$rounds < $eco_rounds && ([violation_total $record] > 0 || [hold_short $record $hold_target])} {
    incr rounds
    set cells_round [cell_record]

    # Each repair runs only on a class that violates, against the limits
    # and slack that sign-off takes, and hold also where it is short of
    # its target.
    global_route -start_incremental
    if {[dict get $record "slew violations"] + [dict get $record "capacitance violations"]
        + [dict get $record "fanout violations"] > 0} {
        repair_design
    }
    if {[sta::endpoint_violation_count max] > 0} {
        repair_timing -setup
    }
    if {[hold_short $record $hold_target]} {
        repair_timing -hold -hold_margin $hold_target
    }

    # Only the cells that this round added or resized may move. Repair can
    # shift a neighbour to make room, so every other cell goes back to its
    # place and stays locked while legalization fits in the changed ones.
    set changed {}
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_round $name]
            || [lindex [dict get $cells_round $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
            continue
        }
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set origin [lindex [dict get $cells_round $name] 1]
        if {[$inst getLocation] ne $origin} {
            $inst setLocation {*}$origin
            incr returned
        }
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    if {[llength $changed] > 0} {
        detailed_placement
        check_placement -verbose
    }
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    # The nets of the changed cells are routed anew, with those whose wires
    # repair took off
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    set unwired {}
    foreach name [unwired_nets] {
        if {$name ni $unwired_before} {
            lappend unwired $name
            dict set rerouted_nets $name 1
        }
    }
    global_route -end_incremental
    if {[llength $unwired] == 0} {
        break
    }

    global_connect
    detailed_route -output_drc [file join $reports_dir ${eco_output}_drc.rpt] -verbose 1
    set markers [drt::detailed_route_num_drvs]

    # The database and DEF are written ahead of extraction, which drops the
    # router's patches.
    save_stage $eco_output
    set saved 1
    extract_parasitics -for_timing -ext_model_file $rc_rules
    set record [timing_record]
    puts "eco: round $rounds left [violation_total $record] violations"
    if {$markers > 0} {
        break
    }
}
if {!$saved} {
    save_stage $eco_output
}

# ============================================================================
# Report
# ============================================================================

set after $record
report_check_types -violators -max_delay -min_delay -max_slew -max_capacitance -max_fanout \
    -digits 1 > [file join $reports_dir ${eco_output}_after.txt]

# Changes against the routed database
set added {}
set resized {}
set moved 0
set removed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend added $inst
        continue
    }
    lassign [dict get $cells_before $name] master origin
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized [list $name $master [[$inst getMaster] getName]]
        if {$origin ne [$inst getLocation]} {
            incr moved
        }
    }
}
dict for {name cell} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}

set report_file [file join $reports_dir $eco_output.txt]
stage_figures $eco_output - $markers
write_eco_report $report_file $eco_input $before $after [dict create \
    "repair rounds"                $rounds \
    "cells added"                  [llength $added] \
    "cells resized"                [llength $resized] \
    "cells removed"                $removed \
    "resized cells moved"          $moved \
    "other cells put back"         $returned \
    "nets routed anew"             [dict size $rerouted_nets] \
    "router markers"               $markers]

set cell_list [open [file join $reports_dir ${eco_output}_cells.txt] w]
foreach inst $added {
    puts $cell_list "added    [$inst getName] [[$inst getMaster] getName]"
}
foreach cell $resized {
    puts $cell_list "resized  [join $cell]"
}
close $cell_list

if {[violation_total $before] == 0 && ![hold_short $before $hold_target]} {
    set verdict "no violations in any mode, the routed database is unchanged"
} elseif {[dict size $rerouted_nets] == 0} {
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
