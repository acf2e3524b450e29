# ============================================================================
# report.tcl  Placed top timing, area and region use
# ============================================================================

source flow/common/stage.tcl
source flow/snoop_filter/settings.tcl
source flow/common/kit.tcl
source flow/snoop_filter/views.tcl

load_stage 5_place
set_routing_layers -signal $signal_layers -clock $clock_layers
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
set hold [worst_slack -min -corner fast]

# ============================================================================
# Area
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]

# The spine is the area of the rows
set spine_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set spine_area [expr {$spine_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

array set area {slice 0.0 tap 0.0 cell 0.0 spare 0.0}
array set count {slice 0 tap 0 cell 0 spare 0 flop 0 scan 0 L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set kind slice
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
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

# ============================================================================
# Regions
# ============================================================================

# Members of each region, and how many lie outside its boxes
set region_lines {}
foreach region [$block getRegions] {
    set boxes [$region getBoundaries]
    set members 0
    set outside 0
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            incr members
            set box [$inst getBBox]
            set inside 0
            foreach fence $boxes {
                if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax]
                    && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
                    set inside 1
                }
            }
            if {!$inside} {
                incr outside
            }
        }
    }
    lappend region_lines [format "%-34s %12s" "region [$region getName]" "$members, $outside outside"]
}

# ============================================================================
# Summary
# ============================================================================

set summary [open [file join $reports_dir 5_place_summary.txt] w]
puts $summary [format "%-34s %12.1f ps" "worst setup slack, slow" $worst]
puts $summary [format "%-34s %12.1f ps" "total negative slack, slow" $total]
puts $summary [format "%-34s %12.1f ps" "worst hold slack, fast, ideal" $hold]
puts $summary [format "%-34s %12.1f um2" "die area" $die_area]
puts $summary [format "%-34s %12.1f um2" "spine rows" $spine_area]
puts $summary [format "%-34s %12.1f um2" "slices" $area(slice)]
puts $summary [format "%-34s %12.1f um2" "standard cells" $area(cell)]
puts $summary [format "%-34s %12.1f um2" "taps and end caps" $area(tap)]
puts $summary [format "%-34s %12.1f um2" "spare and tie cells" $area(spare)]
puts $summary [format "%-34s %12.1f %%" "spine utilization" \
    [expr {100.0 * ($area(cell) + $area(tap) + $area(spare)) / $spine_area}]]
puts $summary [format "%-34s %12.1f %%" "spine utilization without spares" \
    [expr {100.0 * ($area(cell) + $area(tap)) / $spine_area}]]
puts $summary [format "%-34s %12.1f %%" "die utilization" \
    [expr {100.0 * ($area(cell) + $area(tap) + $area(slice) + $area(spare)) / $die_area}]]
puts $summary [format "%-34s %12d" "standard cells" $count(cell)]
puts $summary [format "%-34s %12d" "taps and end caps" $count(tap)]
puts $summary [format "%-34s %12d" "slices" $count(slice)]
puts $summary [format "%-34s %12d" "scan flops" $count(scan)]
puts $summary [format "%-34s %12d" "plain flops" $count(flop)]
foreach flavour {L R SL} {
    puts $summary [format "%-34s %12.1f %%" "${flavour}VT share of cells" \
        [expr {100.0 * $count($flavour) / max(1, $count(cell))}]]
}
foreach line $region_lines {
    puts $summary $line
}
close $summary
puts [read [open [file join $reports_dir 5_place_summary.txt]]]
