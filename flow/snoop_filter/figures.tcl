# ============================================================================
# figures.tcl  Figures of one top stage
# ============================================================================

# Writes reports/NAME.txt once the stage has set its parasitics. Overflow
# and router markers are given by the stages that know them, or "-".
proc stage_figures {name {overflow -} {markers -}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
    set spine_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set spine_area [expr {$spine_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }

    array set area {cell 0.0 tap 0.0 fill 0.0 slice 0.0 spare 0.0}
    array set count {cell 0 tap 0 fill 0 slice 0 spare 0 buffer 0 clock 0 L 0 R 0 SL 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set kind slice
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set kind tap
        } elseif {[$master isFiller]} {
            set kind fill
        } elseif {[string match spare_* [$inst getName]]} {
            set kind spare
        } else {
            set kind cell
            if {[string match {*BUF*} [$master getName]]} {
                incr count(buffer)
            }
            if {[string match clkbuf* [$inst getName]]} {
                incr count(clock)
            }
            if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
                incr count($flavour)
            }
        }
        set area($kind) [expr {$area($kind) + $size}]
        incr count($kind)
    }

    file mkdir $::reports_dir
    set out [open [file join $::reports_dir $name.txt] w]
    puts $out [format "%-36s %12s" stage $name]
    puts $out [format "%-36s %12.1f ps" "setup WNS, slow" [worst_slack -max -corner slow]]
    puts $out [format "%-36s %12.1f ps" "setup TNS, slow" [total_negative_slack -max -corner slow]]
    puts $out [format "%-36s %12.1f ps" "hold WNS, fast" [worst_slack -min -corner fast]]
    puts $out [format "%-36s %12.1f ps" "hold WNS, slow" [worst_slack -min -corner slow]]
    puts $out [format "%-36s %12d" "max slew violations" [sta::max_slew_violation_count]]
    puts $out [format "%-36s %12d" "max capacitance violations" [sta::max_capacitance_violation_count]]
    puts $out [format "%-36s %12s" "global route overflow" $overflow]
    puts $out [format "%-36s %12s" "router markers" $markers]
    puts $out [format "%-36s %12d" "standard cells" $count(cell)]
    puts $out [format "%-36s %12d" "buffers" $count(buffer)]
    puts $out [format "%-36s %12d" "clock tree cells" $count(clock)]
    puts $out [format "%-36s %12d" "taps" $count(tap)]
    puts $out [format "%-36s %12d" "fillers" $count(fill)]
    puts $out [format "%-36s %12d" "slices" $count(slice)]
    puts $out [format "%-36s %12.1f um2" "standard cell area" $area(cell)]
    puts $out [format "%-36s %12d" "spare and tie cells" $count(spare)]
    puts $out [format "%-36s %12.1f %%" "spine utilization, cells and taps" \
        [expr {100.0 * ($area(cell) + $area(tap) + $area(spare)) / $spine_area}]]
    puts $out [format "%-36s %12.1f %%" "spine utilization without spares" \
        [expr {100.0 * ($area(cell) + $area(tap)) / $spine_area}]]
    puts $out [format "%-36s %12.1f %%" "die utilization, with slices" \
        [expr {100.0 * ($area(cell) + $area(tap) + $area(slice) + $area(spare)) / $die_area}]]
    foreach flavour {L R SL} {
        puts $out [format "%-36s %12.1f %%" "${flavour}VT share of cells" \
            [expr {100.0 * $count($flavour) / max(1, $count(cell))}]]
    }
    puts $out [format "%-36s %12.1f s" "run time" [elapsed_run_time]]
    close $out

    set in [open [file join $::reports_dir $name.txt]]
    puts [read $in]
    close $in
}
