# ============================================================================
# eco.tcl  Sign-off modes and records for the routed-database ECO
# ============================================================================

# ============================================================================
# Modes
# ============================================================================

# Database of STAGE, timed in every sign-off mode at both corners. MODES
# pairs each mode with its constraint files. The first mode keeps the kit's
# scenes slow and fast, each later one gets MODE_slow and MODE_fast on the
# libraries of LIBRARIES(slow) and LIBRARIES(fast). Leaves ::mode_scenes,
# each mode with its slow and fast scene.
proc load_modes {stage modes libraries_name} {
    upvar $libraries_name libraries
    set path [file join $::results_dir $stage.odb]
    need_file $path "database of stage $stage"
    read_db $path
    kit_finish

    set ::mode_scenes {}
    foreach {mode files} $modes {
        set_mode $mode
        if {[llength $::mode_scenes] == 0} {
            dict set ::mode_scenes $mode {slow fast}
        } else {
            foreach corner {slow fast} {
                define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner)
            }
            dict set ::mode_scenes $mode [list ${mode}_slow ${mode}_fast]
        }
        foreach sdc $files {
            need_file $sdc "constraints of mode $mode"
            read_sdc $sdc
        }
    }
    set_mode [lindex $modes 0]
}

# ============================================================================
# Records
# ============================================================================

# Slack of each mode, setup at the slow corner and hold at both, and the
# violations of each class over every scene
proc timing_record {} {
    set record [dict create]
    dict for {mode scenes} $::mode_scenes {
        lassign $scenes slow fast
        dict set record "$mode setup WNS, slow" [worst_slack -max -scene $slow]
        dict set record "$mode setup TNS, slow" [total_negative_slack -max -scene $slow]
        dict set record "$mode hold WNS, fast" [worst_slack -min -scene $fast]
        dict set record "$mode hold TNS, fast" [total_negative_slack -min -scene $fast]
        dict set record "$mode hold WNS, slow" [worst_slack -min -scene $slow]
    }
    dict set record "worst slew slack, of limit" [expr {100.0 * [sta::max_slew_check_slack_limit]}]
    dict set record "worst capacitance slack, of limit" [expr {100.0 * [sta::max_capacitance_check_slack_limit]}]
    dict set record "setup violations" [sta::endpoint_violation_count max]
    dict set record "hold violations" [sta::endpoint_violation_count min]
    dict set record "slew violations" [sta::max_slew_violation_count]
    dict set record "capacitance violations" [sta::max_capacitance_violation_count]
    dict set record "fanout violations" [sta::max_fanout_violation_count]
    return $record
}

# Whether the worst hold slack of any mode and corner lies under TARGET ps
proc hold_short {record target} {
    dict for {figure value} $record {
        if {[string match "* hold WNS, *" $figure] && $value < $target} {
            return 1
        }
    }
    return 0
}

proc violation_total {record} {
    set total 0
    foreach class {setup hold slew capacitance fanout} {
        incr total [dict get $record "$class violations"]
    }
    return $total
}

# Master and origin of every instance
proc cell_record {} {
    set record [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $record
}

# Signal and clock nets with pins on two or more instances or ports, but no
# wire
proc unwired_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            lappend names [$net getName]
        }
    }
    return $names
}

# ============================================================================
# Report
# ============================================================================

# Figures before and after, and the count of each kind of change
proc write_eco_report {file_name stage before after changes} {
    set out [open $file_name a]
    puts $out ""
    puts $out [format "%-36s %12s %12s" "ECO on $stage" before after]
    dict for {figure value} $before {
        switch -glob -- $figure {
            *violations { set format "%12d %12d" }
            *limit      { set format "%12.1f %12.1f %%" }
            default     { set format "%12.1f %12.1f ps" }
        }
        puts $out [format "%-36s $format" $figure $value [dict get $after $figure]]
    }
    puts $out ""
    dict for {change count} $changes {
        puts $out [format "%-36s %12s" $change $count]
    }
    close $out
}
