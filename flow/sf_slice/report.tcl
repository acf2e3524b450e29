# ============================================================================
# report.tcl  Placed slice timing, area and cell mix
# ============================================================================

source flow/common/stage.tcl
source flow/sf_slice/settings.tcl
source flow/common/kit.tcl

load_stage 5_place
estimate_parasitics -placement
file mkdir $reports_dir

# ============================================================================
# Timing at the slow corner
# ============================================================================

set timing [file join $reports_dir 5_place_timing.txt]
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 1 > $timing
report_checks -corner slow -path_delay max -group_path_count 40 -format end >> $timing
report_check_types -corner slow -max_slew -max_capacitance -max_fanout -violators >> $timing

set worst [worst_slack -max -corner slow]
set total [total_negative_slack -max -corner slow]

# Hold with ideal clocks, before the tree and its repair
set hold [worst_slack -min -corner fast]

# ============================================================================
# Area and cell mix
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

array set area {macro 0.0 tap 0.0 cell 0.0 spare 0.0}
array set count {macro 0 tap 0 cell 0 spare 0 flop 0 scan 0 L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set kind tap
    } elseif {[string match spare_* [$inst getName]]} {
        set kind spare
    } else {
        set kind cell
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
            incr count($flavour)
        }
        if {[string match DFF* $name]} {
            incr count(flop)
        } elseif {[string match SDF* $name]} {
            incr count(scan)
        }
    }
    set area($kind) [expr {$area($kind) + $size}]
    incr count($kind)
}

set summary [open [file join $reports_dir 5_place_summary.txt] w]
puts $summary [format "%-34s %12.1f ps" "worst setup slack, slow" $worst]
puts $summary [format "%-34s %12.1f ps" "total negative slack, slow" $total]
puts $summary [format "%-34s %12.1f ps" "worst hold slack, fast, ideal" $hold]
puts $summary [format "%-34s %12.1f um2" "core area" $core_area]
puts $summary [format "%-34s %12.1f um2" "standard cells" $area(cell)]
puts $summary [format "%-34s %12.1f um2" "taps" $area(tap)]
puts $summary [format "%-34s %12.1f um2" "macros" $area(macro)]
puts $summary [format "%-34s %12.1f um2" "spare and tie cells" $area(spare)]
puts $summary [format "%-34s %12.1f %%" "utilization" \
    [expr {100.0 * ($area(cell) + $area(tap) + $area(macro) + $area(spare)) / $core_area}]]
puts $summary [format "%-34s %12.1f %%" "utilization without spares" \
    [expr {100.0 * ($area(cell) + $area(tap) + $area(macro)) / $core_area}]]
puts $summary [format "%-34s %12d" "standard cells" $count(cell)]
puts $summary [format "%-34s %12d" "taps" $count(tap)]
puts $summary [format "%-34s %12d" "macros" $count(macro)]
puts $summary [format "%-34s %12d" "scan flops" $count(scan)]
puts $summary [format "%-34s %12d" "plain flops" $count(flop)]
foreach flavour {L R SL} {
    puts $summary [format "%-34s %12.1f %%" "${flavour}VT share of cells" \
        [expr {100.0 * $count($flavour) / max(1, $count(cell))}]]
}
close $summary
puts [read [open [file join $reports_dir 5_place_summary.txt]]]
