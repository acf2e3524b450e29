# ============================================================================
# figures.tcl  Figures of one slice stage
# ============================================================================

# Writes reports/NAME.txt once the stage has set its parasitics. Overflow
# and router markers are given by the stages that know them, or "-".
proc stage_figures {name {overflow -} {markers -}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    array set area {cell 0.0 tap 0.0 fill 0.0 macro 0.0 spare 0.0}
    array set count {cell 0 tap 0 fill 0 macro 0 spare 0 buffer 0 L 0 R 0 SL 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set kind macro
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
    puts $out [format "%-36s %12s" "global route overflow" $overflow]
    puts $out [format "%-36s %12s" "router markers" $markers]
    puts $out [format "%-36s %12d" "standard cells" $count(cell)]
    puts $out [format "%-36s %12d" "buffers" $count(buffer)]
    puts $out [format "%-36s %12d" "taps" $count(tap)]
    puts $out [format "%-36s %12d" "fillers" $count(fill)]
    puts $out [format "%-36s %12d" "macros" $count(macro)]
    puts $out [format "%-36s %12.1f um2" "standard cell area" $area(cell)]
    puts $out [format "%-36s %12d" "spare and tie cells" $count(spare)]
    puts $out [format "%-36s %12.1f %%" "utilization, cells taps macros" \
        [expr {100.0 * ($area(cell) + $area(tap) + $area(macro) + $area(spare)) / $core_area}]]
    puts $out [format "%-36s %12.1f %%" "utilization without spares" \
        [expr {100.0 * ($area(cell) + $area(tap) + $area(macro)) / $core_area}]]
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
