# ============================================================================
# patch.tcl  Functional ECO on the routed slice
# ============================================================================

source flow/common/stage.tcl
source flow/sf_slice/settings.tcl
source flow/common/kit.tcl
source flow/sf_slice/figures.tcl
source flow/common/eco.tcl

set ::clock_tree_built 1
set new_netlist [env_or ECO_NETLIST ""]
need_file $new_netlist "synthesis of the changed RTL"
set equiv_command [env_or ECO_EQUIV ""]
if {$equiv_command eq ""} {
    error "patch: ECO_EQUIV, the command of the equivalence checker, is not set"
}
set work_dir [file join $results_dir patch]
file mkdir $work_dir $reports_dir

# The base is the routed slice of the release, copied in as 10_base. Both
# sign-off modes are timed at both corners before and after the patch.
set signoff_modes {
    func   constraints/sf_slice.func.sdc
    shift  constraints/sf_slice.shift.sdc
}
set libraries(slow) [concat $kit_cell_lib(ss) $kit_macro_lib(ss)]
set libraries(fast) [concat $kit_cell_lib(ff) $kit_macro_lib(ff)]
load_modes 10_base $signoff_modes libraries
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set rc_rules [file join $kit_platform rcx_patterns.rules]
extract_parasitics -for_timing -ext_model_file $rc_rules
set before [timing_record]
set cells_before [cell_record]

# Extracted wires do not follow netlist edits: timing goes back to estimates
# until the patch is routed and extracted again.
estimate_parasitics -placement

# ============================================================================
# Patch
# ============================================================================

# Connectivity of the routed database for the patch script
set dump [open [file join $work_dir database.txt] w]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        puts $dump "master [$master getName] [$master getType]"
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                puts $dump "mterm [$master getName] [$mterm getName] [$mterm getIoType]"
            }
        }
    }
}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $dump "inst [$inst getName] [[$inst getMaster] getName] $x $y [$inst getPlacementStatus]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            puts $dump "pin [[$iterm getMTerm] getName] [$net getName]"
        }
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ni {POWER GROUND}} {
        puts $dump "port [$bterm getName] [$net getName] [$bterm getIoType]"
    }
}
close $dump

# The cones that changed, copied from the new synthesis, with a proof of the
# patched netlist against it by the equivalence checker
set combinational_libs {}
foreach lib $kit_cell_lib(ss) {
    if {![string match *SEQ* [file tail $lib]]} {
        lappend combinational_libs $lib
    }
}
exec python3 scripts/eco_patch.py --new $new_netlist --dump [file join $work_dir database.txt] \
    --liberty {*}$combinational_libs --equiv $equiv_command --work $work_dir \
    --tcl [file join $work_dir edits.tcl] --record [file join $reports_dir 11_patch_cells.txt] \
    >@ stdout 2>@ stderr

# Every released cell stays where it is: the new cells are legalized into
# free sites next to the place that the patch script gave them.
global_route -start_incremental
source [file join $work_dir edits.tcl]
set held {}
foreach inst [$block getInsts] {
    if {[$inst getName] in $patch_cells} {
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
check_placement -verbose
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# The nets whose pins changed are routed anew
foreach name $patch_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set rerouted [unwired_nets]
global_route -end_incremental
global_connect

# No path through the patch may come within 15 ps of the release's worst
# setup slack, so that the patch never holds the block's worst path. The
# router's slack ran 10.7 ps under sign-off's on release 1.0 (44.0 against
# 54.7 ps), which the margin covers. A patch cell on a slower path takes the
# next faster flavour of its cell, which keeps its footprint and pins.
estimate_parasitics -global_routing
set patch_floor [expr {[dict get $before "func setup WNS, slow"] + 15.0}]
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set swapped {}
for {set round 0} {$round < 3} {incr round} {
    set changed 0
    foreach name $patch_cells {
        set master [[[$block findInst $name] getMaster] getName]
        set slack 1e9
        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
            set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
        if {$slack >= $patch_floor} {
            continue
        }
        foreach {from to} $faster {
            if {[string match *$from $master]} {
                set swap [string range $master 0 end-[string length $from]]$to
                if {[[ord::get_db] findMaster $swap] ne "NULL"} {
                    replace_cell $name $swap
                    lappend swapped "$name $master $swap [format %.1f $slack]"
                    incr changed
                }
                break
            }
        }
    }
    if {$changed == 0} {
        break
    }
}
detailed_route -output_drc [file join $reports_dir 11_patch_drc.rpt] -verbose 1
set markers [drt::detailed_route_num_drvs]
save_stage 11_patch

# ============================================================================
# Report
# ============================================================================

extract_parasitics -for_timing -ext_model_file $rc_rules
set after [timing_record]

set added 0
set resized 0
set moved 0
set removed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr added
        continue
    }
    lassign [dict get $cells_before $name] master origin
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$origin ne [$inst getLocation]} {
        incr moved
    }
}
dict for {name cell} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}

# The stage's figures start the report, and the patch's record follows them
set report_file [file join $reports_dir 11_patch.txt]
stage_figures 11_patch - $markers
set out [open $report_file a]
puts $out ""
puts $out "Functional ECO on the routed slice: new cells on free sites, routed on all layers"
set record [open [file join $reports_dir 11_patch_cells.txt]]
foreach line [split [read $record] "\n"] {
    if {$line eq ""} {
        break
    }
    puts $out $line
}
close $record
close $out
write_eco_report $report_file 10_base $before $after [dict create \
    "cells added"                  $added \
    "cells removed"                $removed \
    "cells resized"                $resized \
    "cells moved"                  $moved \
    "patch cells made faster"      [llength $swapped] \
    "nets routed anew"             [llength $rerouted] \
    "router markers"               $markers]
set out [open $report_file a]
foreach line $swapped {
    puts $out "faster   $line ps"
}
close $out
puts "patch: $added cells added, $removed removed, $moved moved, [llength $rerouted] nets routed anew"
if {$moved > 0} {
    error "patch: $moved released cells moved"
}
if {$markers > 0} {
    error "patch: $markers router markers after the incremental route"
}
