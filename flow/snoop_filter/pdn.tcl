# ============================================================================
# pdn.tcl  Top power grid, spine rails to M9 mesh
# ============================================================================

source flow/common/stage.tcl
source flow/snoop_filter/settings.tcl
source flow/common/kit.tcl
source flow/snoop_filter/views.tcl

load_stage 2_scan

# ============================================================================
# Supply connections
# ============================================================================

add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ============================================================================
# Core grid
# ============================================================================

# The M9 straps are the top's supply pins, where the bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer width spacing pitch offset} $straps {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch(M6,M7)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch(M8,M9)

# ============================================================================
# Slice grids
# ============================================================================

# The slices' supply pins are M5 straps under the top's M6 straps. Only
# vias are added on M5, so the slice keeps M5 to itself. Extra M7 straps
# carry each slice's current from M6 up to M8. Each VDD strap is centred
# over a VDD pin, every slice_strap_step pins, so that the current climbs
# from M5 to M7 in one stack of vias and does not run along M6 first.
set slice_master_db [[ord::get_db] findMaster $slice_master]
set pin_centres {}
foreach mpin [[$slice_master_db findMTerm $power_net] getMPins] {
    foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $slice_pin_layer} {
            lappend pin_centres [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}
set pin_centres [lsort -integer $pin_centres]

# The pitch is the commonest gap between neighbouring pins, and the first
# pin is the first of a run at that pitch, which leaves out the ring.
array set gaps {}
foreach left [lrange $pin_centres 0 end-1] right [lrange $pin_centres 1 end] {
    incr gaps([expr {$right - $left}])
}
set pin_pitch 0
foreach gap [array names gaps] {
    if {$pin_pitch == 0 || $gaps($gap) > $gaps($pin_pitch)} {
        set pin_pitch $gap
    }
}
set first_pin ""
foreach centre $pin_centres {
    if {[lsearch -exact -integer $pin_centres [expr {$centre + $pin_pitch}]] >= 0} {
        set first_pin $centre
        break
    }
}
if {$pin_pitch == 0 || $first_pin eq ""} {
    error "pdn: no regular $power_net pins on $slice_pin_layer in $slice_master"
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set strap_pitch [expr {double($pin_pitch) * $slice_strap_step / $dbu}]

# The grid starts with the ground strap, so the first VDD strap lies one
# width and spacing beyond the offset.
lassign $slice_straps layer width spacing
set strap_offset [expr {double($first_pin) / $dbu - $width - $spacing}]
puts [format "pdn: slice %s pins every %.3f um from %.3f um, %s straps every %.3f um from %.3f um" \
    $power_net [expr {double($pin_pitch) / $dbu}] [expr {double($first_pin) / $dbu}] \
    $layer $strap_pitch $strap_offset]

define_pdn_grid -name slices -macro -cells [list $slice_master] \
    -voltage_domains CORE -halo [list $slice_grid_halo $slice_grid_halo]
add_pdn_connect -grid slices -layers {M5 M6}
add_pdn_stripe -grid slices -layer $layer -width $width -spacing $spacing \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $cut_pitch(M6,M7)
add_pdn_connect -grid slices -layers {M7 M8}

pdngen

# ============================================================================
# Slice straps cut to the middle rows
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($slice_strap_band * $dbu)}]
set slice_areas {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} {
        continue
    }
    set area [$inst getBBox]
    set middle [expr {([$area yMin] + [$area yMax]) / 2}]
    lappend slice_areas [list [$area xMin] [$area yMin] [$area xMax] [$area yMax] \
        [expr {$middle - $band}] [expr {$middle + $band}]]
}

proc slice_area_at {areas x y} {
    foreach area $areas {
        lassign $area x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return $area
        }
    }
    return {}
}

set m7 [[ord::get_db_tech] findLayer M7]
set trimmed 0
set removed_vias 0
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    set kept {}
    foreach swire [$net getSWires] {
        set straps {}
        set vias {}
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                lappend vias $shape
            } elseif {[$shape getTechLayer] eq $m7} {
                lappend straps $shape
            }
        }
        foreach shape $straps {
            set area [slice_area_at $slice_areas [$shape xCenter] [$shape yCenter]]
            if {$area eq {} || [$shape yMin] < [lindex $area 1] || [$shape yMax] > [lindex $area 3]} {
                lappend kept [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                continue
            }
            lassign $area x0 y0 x1 y1 low high
            set x_min [$shape xMin]
            set x_max [$shape xMax]
            set type [$shape getWireShapeType]
            odb::dbSBox_destroy $shape
            odb::dbSBox_create $swire $m7 $x_min $low $x_max $high $type
            lappend kept [list $x_min $low $x_max $high]
            incr trimmed
        }
        foreach via $vias {
            set via_def [$via getBlockVia]
            if {$via_def eq "NULL"} {
                continue
            }
            set layers "[[$via_def getBottomLayer] getName]-[[$via_def getTopLayer] getName]"
            if {$layers ni {M6-M7 M7-M8}} {
                continue
            }
            lassign [$via getViaXY] x y
            if {[slice_area_at $slice_areas $x $y] eq {}} {
                continue
            }
            set covered 0
            foreach box $kept {
                lassign $box bx0 by0 bx1 by1
                if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                odb::dbSBox_destroy $via
                incr removed_vias
            }
        }
    }
}
puts "pdn: $trimmed slice straps cut to the middle rows, $removed_vias vias removed"

# Every slice supply pin on the grid
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            error "pdn: [$iterm getName] of [$inst getName] has no supply net"
        }
    }
}
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}

save_stage 3_pdn
