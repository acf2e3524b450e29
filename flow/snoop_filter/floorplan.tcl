# ============================================================================
# floorplan.tcl  Top outline, slice array, spine rows and regions
# ============================================================================

source flow/common/stage.tcl
source flow/snoop_filter/settings.tcl
source flow/common/kit.tcl
source flow/snoop_filter/views.tcl

need_file $netlist "synthesized netlist"
need_file $sdc_file constraints

kit_read_lefs
read_lef $slice_lef
read_verilog $netlist
link_design $design
kit_finish
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# Slices in name order, u_slice_0 first
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        lappend slices [list [$inst getName] $inst]
    }
}
set slices [lmap pair [lsort -dictionary -index 0 $slices] {lindex $pair 1}]
if {[llength $slices] != 2 * $slice_columns} {
    error "floorplan: expected [expr {2 * $slice_columns}] $slice_master, found [llength $slices]"
}

# ============================================================================
# Outline
# ============================================================================

set slice_master_db [[lindex $slices 0] getMaster]
set slice_width [microns [$slice_master_db getWidth]]
set slice_height [microns [$slice_master_db getHeight]]

# The spine's first row must start on the row grid of the core, so the
# slice and its gap span whole rows.
set slice_span [expr {ceil(($slice_height + $slice_gap) / $row_height - 1e-6) * $row_height}]
set spine_height [expr {$spine_rows * $row_height}]
set core_width [expr {$slice_columns * $slice_width + ($slice_columns - 1) * $channel_width}]
set core_height [expr {2 * $slice_span + $spine_height}]

set core_lx $die_margin
set core_ly $die_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $die_margin}]
set die_uy [expr {$core_uy + $die_margin}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source [file join $kit_platform openRoad make_tracks.tcl]

set spine_ly [expr {$core_ly + $slice_span}]
set spine_uy [expr {$spine_ly + $spine_height}]
puts [format "floorplan: slice %.3f x %.3f um, die %.3f x %.3f um, spine %.3f to %.3f um" \
    $slice_width $slice_height $die_ux $die_uy $spine_ly $spine_uy]

# ============================================================================
# Slices
# ============================================================================

# Each slice moves to the nearest place towards the die's middle where its
# signal pins lie on the top's tracks of their layer. The outer columns then
# stay inside the core.
proc place_on_track {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            lassign [lindex [$iterm getGeometries] 0] pin_layer pin_box
            break
        }
    }
    set grid [$::block findTrackGrid $pin_layer]
    if {[$pin_layer getDirection] eq "VERTICAL"} {
        set center [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set tracks [$grid getGridX]
    } else {
        set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set tracks [$grid getGridY]
    }
    set below [lindex $tracks 0]
    set above [lindex $tracks end]
    foreach track $tracks {
        if {$track > $center} {
            set above $track
            break
        }
        set below $track
    }
    set box [$inst getBBox]
    set die [$::block getDieArea]
    if {[$pin_layer getDirection] eq "VERTICAL"} {
        if {[$box xMin] + [$box xMax] < [$die xMin] + [$die xMax]} {
            set x [expr {$x + [microns [expr {$above - $center}]]}]
        } else {
            set x [expr {$x - [microns [expr {$center - $below}]]}]
        }
    } else {
        if {[$box yMin] + [$box yMax] < [$die yMin] + [$die yMax]} {
            set y [expr {$y + [microns [expr {$above - $center}]]}]
        } else {
            set y [expr {$y - [microns [expr {$center - $below}]]}]
        }
    }
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

set north_y [expr {$core_uy - $slice_height}]
set south_y $core_ly
set index 0
foreach inst $slices {
    set column [expr {$index % $slice_columns}]
    set x [expr {$core_lx + $column * ($slice_width + $channel_width)}]
    if {$index < $slice_columns} {
        place_on_track $inst $x $north_y $slice_orient(north)
    } else {
        place_on_track $inst $x $south_y $slice_orient(south)
    }
    incr index
}

# Every slice on the manufacturing grid and inside the core
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
foreach inst $slices {
    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "floorplan: [$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: [$inst getName] leaves the core"
    }
    puts [format "floorplan: %-10s %-4s at %.3f %.3f" [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]]]
}

# ============================================================================
# Spine rows and taps
# ============================================================================

# Rows stay only in the spine, so the channels and the space over the
# slices hold no cells.
set spine_ly_dbu [expr {round($spine_ly * $dbu)}]
set spine_uy_dbu [expr {round($spine_uy * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $spine_ly_dbu || [$box yMax] > $spine_uy_dbu} {
        odb::dbRow_destroy $row
    }
}
puts "floorplan: [llength [$block getRows]] spine rows"

# The spine rows already keep slice_gap from the slices, so tapcell cuts
# no more of them.
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x 0 \
    -halo_width_y 0

# ============================================================================
# Regions
# ============================================================================

# Instances whose names match a pattern join a region of the spine. The
# region is marked inclusive, yet global placement keeps all other cells out
# of it, so the settings size each region for its own cells.
proc spine_region {name patterns from_x to_x} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($from_x * $::dbu)}] $::spine_ly_dbu \
        [expr {round($to_x * $::dbu)}] $::spine_uy_dbu
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$::block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {$members == 0} {
        error "floorplan: region $name matches no instance"
    }
    puts [format "floorplan: region %-10s %5d instances, %.2f to %.2f um" $name $members $from_x $to_x]
}

set spine_middle [expr {($core_lx + $core_ux) / 2}]
spine_region pass_west $pass_stage(west) $core_lx [expr {$core_lx + $pass_width}]
spine_region pass_east $pass_stage(east) [expr {$core_ux - $pass_width}] $core_ux
spine_region register [list $register_pattern] \
    [expr {$spine_middle - $register_width / 2}] [expr {$spine_middle + $register_width / 2}]

save_stage 1_floorplan
