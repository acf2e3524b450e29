# ============================================================================
# spares.tcl  Spare cell groups for metal-only ECOs
# ============================================================================

# Expects spare_masters, spare_tie, spare_columns, spare_rows and spare_halo
# from the level's settings. The groups are FIRM and dont_touch before any
# logic is placed, so that neither the placer nor repair moves or resizes
# them, and each has its own tie cell, so that an ECO frees one group's
# inputs without touching another's.

# Occupied spans of one row, in database units: placed cells, hard
# placement blockages, and macros and regions with the halo. A region keeps
# the placer's other cells out and is packed to its own edge, so a group
# next to it crowds the routes at that edge.
proc spare_row_spans {row} {
    set block [ord::get_db_block]
    set row_box [$row getBBox]
    set halo [expr {round($::spare_halo * [$block getDbUnitsPerMicron])}]
    set spans {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
        if {[$box yMin] - $grow < [$row_box yMax] && [$box yMax] + $grow > [$row_box yMin]} {
            lappend spans [list [expr {[$box xMin] - $grow}] [expr {[$box xMax] + $grow}]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
            lappend spans [list [$box xMin] [$box xMax]]
        }
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {[$box yMin] - $halo < [$row_box yMax] && [$box yMax] + $halo > [$row_box yMin]} {
                lappend spans [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
            }
        }
    }
    return $spans
}

proc spare_span_free {spans from to} {
    foreach span $spans {
        lassign $span low high
        if {$from < $high && $to > $low} {
            return 0
        }
    }
    return 1
}

# First free site of the row for a group WIDTH wide, searched outward from
# TARGET_X no further than REACH, or "" for none
proc spare_find_x {row width target_x reach} {
    set box [$row getBBox]
    set site_width [$row getSpacing]
    set spans [spare_row_spans $row]
    set centre [expr {[$box xMin] + (($target_x - $width / 2 - [$box xMin]) / $site_width) * $site_width}]
    for {set step 0} {$step * $site_width <= $reach} {incr step} {
        foreach x [list [expr {$centre - $step * $site_width}] [expr {$centre + $step * $site_width}]] {
            if {$x >= [$box xMin] && $x + $width <= [$box xMax]
                && [spare_span_free $spans $x [expr {$x + $width}]]} {
                return $x
            }
        }
    }
    return ""
}

proc place_spares {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set rows [$block getRows]
    if {[llength $rows] == 0} {
        error "spares: the design has no rows"
    }

    # Group masters and width
    set masters {}
    set width 0
    foreach name [concat [list $::spare_tie] $::spare_masters] {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no master $name"
        }
        lappend masters $master
        incr width [$master getWidth]
    }

    # Placeable area: the rows' bounding box
    set first [[lindex $rows 0] getBBox]
    set lx [$first xMin]
    set ly [$first yMin]
    set ux [$first xMax]
    set uy [$first yMax]
    foreach row $rows {
        set box [$row getBBox]
        set lx [expr {min($lx, [$box xMin])}]
        set ly [expr {min($ly, [$box yMin])}]
        set ux [expr {max($ux, [$box xMax])}]
        set uy [expr {max($uy, [$box yMax])}]
    }
    set field_x [expr {($ux - $lx) / $::spare_columns}]
    set field_y [expr {($uy - $ly) / $::spare_rows}]

    # One group per field
    set group 0
    for {set grid_row 0} {$grid_row < $::spare_rows} {incr grid_row} {
        for {set grid_column 0} {$grid_column < $::spare_columns} {incr grid_column} {
            set target_x [expr {$lx + $field_x * $grid_column + $field_x / 2}]
            set target_y [expr {$ly + $field_y * $grid_row + $field_y / 2}]

            # The free place nearest to the field's centre, on the rows
            # within one field of it. A field over a macro gets the place
            # next to the macro's halo.
            set found ""
            foreach row $rows {
                set box [$row getBBox]
                set distance_y [expr {abs(([$box yMin] + [$box yMax]) / 2 - $target_y)}]
                if {$distance_y > $field_y} {
                    continue
                }
                set x [spare_find_x $row $width $target_x $field_x]
                if {$x eq ""} {
                    continue
                }
                set distance [expr {$distance_y + abs($x + $width / 2 - $target_x)}]
                if {$found eq "" || $distance < [lindex $found 2]} {
                    set found [list $row $x $distance]
                }
            }
            if {$found eq ""} {
                error "spares: no free place near the field of group $group"
            }
            lassign $found row x

            # Cells abutted on the row, the tie cell first
            set y [[$row getBBox] yMin]
            set tie_net [odb::dbNet_create $block spare_${group}_tie]
            set tie_output ""
            foreach master $masters {
                set kind [regsub {_ASAP7_75t_\w+$} [$master getName] ""]
                set inst [odb::dbInst_create $block $master spare_${group}_$kind]
                $inst setOrient [$row getOrient]
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                incr x [$master getWidth]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND}} {
                        continue
                    }
                    if {$master eq [lindex $masters 0]} {
                        if {[$mterm getIoType] eq "OUTPUT"} {
                            $iterm connect $tie_net
                            set tie_output $iterm
                        }
                    } elseif {[$mterm getIoType] eq "INPUT"} {
                        $iterm connect $tie_net
                    }
                }
            }
            if {$tie_output eq ""} {
                error "spares: $::spare_tie has no output"
            }
            incr group
        }
    }

    global_connect
    set_dont_touch [get_cells spare_*]
    set_dont_touch [get_nets spare_*]
    set cells [expr {$group * [llength $::spare_masters]}]
    puts "spares: $group groups, $cells spare cells and $group tie cells,\
        [format %.2f [expr {double($width) / [$block getDbUnitsPerMicron]}]] um each group"
    return $group
}
