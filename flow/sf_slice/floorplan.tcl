# ============================================================================
# floorplan.tcl  Slice outline, macros and taps
# ============================================================================

source flow/common/stage.tcl
source flow/sf_slice/settings.tcl
source flow/common/kit.tcl

need_file $netlist "synthesized netlist"
need_file $sdc_file constraints

kit_read_lefs
read_verilog $netlist
link_design $design
kit_finish
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# Instances of one master, in name order
proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set ordered {}
    foreach pair [lsort -dictionary -index 0 $found] {
        lappend ordered [lindex $pair 1]
    }
    return $ordered
}

set tag_macros [instances_of $tag_master]
set retry_macros [instances_of $retry_master]
if {[llength $tag_macros] != 4 || [llength $retry_macros] != 1} {
    error "floorplan: expected 4 $tag_master and 1 $retry_master,\
        found [llength $tag_macros] and [llength $retry_macros]"
}

# ============================================================================
# Outline
# ============================================================================

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

if {$core_width eq "" || $core_height eq ""} {
    set needed [expr {($cell_area + $macro_area) / $start_utilization}]
    set width [expr {sqrt($needed / $aspect_ratio)}]
    set core_width [expr {round($width / $width_step) * $width_step}]
    set core_height [expr {round($aspect_ratio * $width / $height_step) * $height_step}]
    puts [format "floorplan: core %.3f um2 needed, %.3f by %.3f um derived" \
        $needed $core_width $core_height]
}
set start_share [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100.0 * $start_share}]]

lassign $die_margin margin_bottom margin_top margin_left margin_right
set core_lx $margin_left
set core_ly $margin_bottom
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $margin_right}]
set die_uy [expr {$core_uy + $margin_top}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source [file join $kit_platform openRoad make_tracks.tcl]

# ============================================================================
# Macros
# ============================================================================

set tag_width [microns [[[lindex $tag_macros 0] getMaster] getWidth]]
set tag_height [microns [[[lindex $tag_macros 0] getMaster] getHeight]]
set retry_height [microns [[[lindex $retry_macros 0] getMaster] getHeight]]
set site_width [microns [[lindex [$block getRows] 0] getSpacing]]

# Columns flush with the core's sides and top, so that no short row is left
# outside them.
set left_x $core_lx
set right_x [expr {$core_lx + floor(($core_width - $tag_width) / $site_width) * $site_width}]
set upper_y [expr {$core_uy - $tag_height}]
set lower_y [expr {$upper_y - $macro_gap - $tag_height}]
set retry_y [expr {$lower_y - $macro_gap - $retry_height}]
if {$retry_y < $core_ly} {
    error "floorplan: the core is [format %.2f $core_height] um high, too low for\
        two tag macros and the retry macro in one column"
}

set slots [list \
    [list $left_x $upper_y $tag_orient(left,upper)] \
    [list $left_x $lower_y $tag_orient(left,lower)] \
    [list $right_x $upper_y $tag_orient(right,upper)] \
    [list $right_x $lower_y $tag_orient(right,lower)]]

# Each macro goes down to the nearest place where its signal pins lie on
# their tracks.
proc place_on_track {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            lassign [lindex [$iterm getGeometries] 0] pin_layer pin_box
            break
        }
    }
    set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set tracks [[$::block findTrackGrid $pin_layer] getGridY]
    set below [lindex $tracks 0]
    foreach track $tracks {
        if {$track > $center} {
            break
        }
        set below $track
    }
    set shifted [expr {$y - [microns [expr {$center - $below}]]}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $shifted] -orientation $orient -exact
}

foreach inst $tag_macros slot $slots {
    place_on_track $inst {*}$slot
}
place_on_track [lindex $retry_macros 0] $left_x $retry_y $retry_orient

# Every macro on the manufacturing grid, inside the core, clear of the
# others, and with its signal pins on tracks
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [concat $tag_macros $retry_macros]
foreach inst $macros {
    set box [$inst getBBox]
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "floorplan: [$inst getName] overlaps [$other getName]"
        }
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "floorplan: [$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: [$inst getName] leaves the core"
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        foreach geometry [$iterm getGeometries] {
            lassign $geometry pin_layer pin_box
            set tracks [[$block findTrackGrid $pin_layer] getGridY]
            set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            if {[lsearch -exact -integer $tracks $center] < 0} {
                error "floorplan: pin [$iterm getName] of [$inst getName] is off its track"
            }
        }
    }
}

# ============================================================================
# Rows and taps
# ============================================================================

# The halo is the macros' keep-out: rows stop that far short of them. Row
# pieces too short to get a tap are dropped.
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

save_stage 1_floorplan
