#!/usr/bin/env tclsh
# ============================================================================
# check_floorplan.tcl  Slice floorplan and scan targets on its DEF
# ============================================================================

# Usage: tclsh scripts/check_floorplan.tcl FLOORPLAN_DEF PLACED_DEF [routed]
# Run from the project's root. Exit 1 on any miss, 2 on a missing input.
# With routed, PLACED_DEF is the routed one and its signal wiring is checked.

source flow/common/stage.tcl
set settings_file flow/sf_slice/settings.tcl
set limits_file signoff/sf_slice.limits.toml

# Targets of the specification
set target_utilization  0.54
set utilization_margin  0.02
set target_aspect       2.0
set aspect_margin       0.1
array set spare_share_range {low 1.2 high 2.0}

proc stop {message} {
    puts stderr "check_floorplan: $message"
    exit 2
}

if {[llength $argv] ni {2 3} || [lindex $argv 2] ni {"" routed}} {
    stop "usage: check_floorplan.tcl FLOORPLAN_DEF PLACED_DEF \[routed\]"
}
lassign $argv floorplan_def placed_def routed
foreach path [list $settings_file $limits_file $floorplan_def $placed_def] {
    if {![file readable $path]} {
        stop "missing input $path"
    }
}
source $settings_file

# Highest routing layer from the locked limits
set channel [open $limits_file]
set limits [read $channel]
close $channel
if {![regexp {\ntop_layer\s*=\s*"M(\d+)"} $limits -> top_limit]} {
    stop "$limits_file gives no top_layer"
}
if {![file readable [file join $kit_dir kit.tcl]]} {
    stop "missing input [file join $kit_dir kit.tcl] (kit lists)"
}
source [file join $kit_dir kit.tcl]

# A miss listed in signoff/pending under the item's key stays open and does
# not fail the check
set pending_keys {}
if {[file readable signoff/pending]} {
    set channel [open signoff/pending]
    foreach line [split [read $channel] "\n"] {
        lappend pending_keys [lindex [split [string trim $line]] 0]
    }
    close $channel
}

set failures 0
set open_items 0
proc judge {ok what detail {key ""}} {
    global failures open_items pending_keys
    if {$ok} {
        puts [format "pass  %-34s %s" $what $detail]
    } elseif {$key ne "" && [lsearch -exact $pending_keys $key] >= 0} {
        puts [format "open  %-34s %s (signoff/pending: %s)" $what $detail $key]
        incr open_items
    } else {
        puts [format "FAIL  %-34s %s" $what $detail]
        incr failures
    }
}

# ============================================================================
# LEF: cell sizes and macro signal pins
# ============================================================================

array set master_size {}
array set master_pins {}
array set site_size {}
foreach lef [concat $kit_cell_lef $kit_macro_lef] {
    set channel [open $lef]
    set master ""
    set lef_site ""
    set pin ""
    set signal 1
    set layer ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> master]} {
            set master_pins($master) {}
        } elseif {[regexp {^SITE\s+(\S+)} $line -> lef_site]} {
        } elseif {$lef_site ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
            set site_size($lef_site) [list $width $height]
            set lef_site ""
        } elseif {$master ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
            set master_size($master) [list $width $height]
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            set signal 1
        } elseif {[regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
            set signal 0
        } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        } elseif {$pin ne "" && $signal && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
            lappend master_pins($master) [list $layer [expr {($y1 + $y2) / 2.0}]]
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        }
    }
    close $channel
}

# ============================================================================
# DEF
# ============================================================================

# Fills the array named by result with units, die, rows, tracks, components,
# pins and the layers of special and of signal wiring.
proc read_def {path result} {
    upvar $result def
    set def(rows) {}
    set def(components) {}
    set def(pins) {}
    set def(special_layers) {}
    set def(net_layers) {}
    set section ""
    set pin {}
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def(units)]} {
        } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
            set def(die) [list $x1 $y1 $x2 $y2]
        } elseif {[regexp {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)} $line \
                -> x y columns lines step_x step_y]} {
            lappend def(rows) [list $x $y $columns $step_x]
        } elseif {[regexp {^TRACKS Y (-?\d+) DO \d+ STEP (\d+) LAYER (\S+)} $line -> start step layer]} {
            set def(tracks,$layer) [list $start $step]
        } elseif {[regexp {^(COMPONENTS|PINS|SPECIALNETS|NETS) } $line -> section]} {
        } elseif {[regexp {^END (COMPONENTS|PINS|SPECIALNETS|NETS)} $line]} {
            set section ""
        } elseif {$section eq "COMPONENTS" && [regexp {^\s*- (\S+) (\S+)} $line -> name master]} {
            if {![regexp {\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $line \
                    -> status x y orient]} {
                lassign {UNPLACED 0 0 N} status x y orient
            }
            lappend def(components) [list $name $master $status $x $y $orient]
        } elseif {$section eq "PINS"} {
            if {[regexp {^\s*- (\S+) .*\+ USE (\S+)} $line -> name use]} {
                set pin [list $name $use]
            } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line \
                    -> layer x1 y1 x2 y2] && [llength $pin] == 2} {
                lappend pin $layer $x1 $y1 $x2 $y2
            } elseif {[regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient]} {
                lappend def(pins) [concat $pin [list $x $y $orient]]
                set pin {}
            }
        } elseif {$section eq "SPECIALNETS" && [regexp {(?:ROUTED|NEW) (\S+) \d+} $line -> layer]} {
            if {$layer ni $def(special_layers)} {
                lappend def(special_layers) $layer
            }
        } elseif {$section eq "NETS" && [regexp {(?:ROUTED|NEW) (M\d+)\s} $line -> layer]} {
            if {$layer ni $def(net_layers)} {
                lappend def(net_layers) $layer
            }
        }
    }
    close $channel
    foreach key {units die} {
        if {![info exists def($key)]} {
            stop "$path has no $key"
        }
    }
}

read_def $floorplan_def floorplan
read_def $placed_def placed
set units $placed(units)
if {![info exists site_size($site)]} {
    stop "no LEF size for site $site"
}
set row_height [expr {round([lindex $site_size($site) 1] * $units)}]

proc um {value} {
    return [expr {double($value) / $::units}]
}

# Core as the bounding box of the rows
proc core_box {rows} {
    set box {}
    foreach row $rows {
        lassign $row x y columns step
        set x2 [expr {$x + $columns * $step}]
        set y2 [expr {$y + $::row_height}]
        if {$box eq ""} {
            set box [list $x $y $x2 $y2]
        } else {
            lassign $box a b c d
            set box [list [expr {min($a, $x)}] [expr {min($b, $y)}] [expr {max($c, $x2)}] [expr {max($d, $y2)}]]
        }
    }
    return $box
}

# Standard cell, tap, macro and spare cell area of a DEF
proc cell_areas {components} {
    set cells 0.0
    set taps 0.0
    set macros 0.0
    set spares 0.0
    foreach component $components {
        lassign $component name master
        if {[regexp {^(FILLER|DECAP)} $master]} {
            continue
        }
        if {![info exists ::master_size($master)]} {
            stop "no LEF size for master $master"
        }
        lassign $::master_size($master) width height
        set area [expr {$width * $height}]
        if {[string match fake* $master]} {
            set macros [expr {$macros + $area}]
        } elseif {$master eq $::tap_master} {
            set taps [expr {$taps + $area}]
        } elseif {[string match spare_* $name]} {
            set spares [expr {$spares + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $taps $macros $spares]
}

# ============================================================================
# Outline and utilization
# ============================================================================

lassign [core_box $floorplan(rows)] core_x1 core_y1 core_x2 core_y2
set core_width_um [um [expr {$core_x2 - $core_x1}]]
set core_height_um [um [expr {$core_y2 - $core_y1}]]
set core_area [expr {$core_width_um * $core_height_um}]
judge [expr {abs($core_width_um - $core_width) < 0.06 && abs($core_height_um - $core_height) < 0.3}] \
    "core size as in the settings" \
    [format "%.3f x %.3f um, settings %.3f x %.3f" $core_width_um $core_height_um $core_width $core_height]

set aspect [expr {$core_height_um / $core_width_um}]
judge [expr {abs($aspect - $target_aspect) <= $aspect_margin && $aspect_ratio == $target_aspect}] \
    "aspect near 1:2" [format "height/width %.3f, settings %.1f" $aspect $aspect_ratio]

lassign [cell_areas $floorplan(components)] cells taps macros
set start_share [expr {($cells + $macros) / $core_area}]
judge [expr {abs($start_share - $target_utilization) <= $utilization_margin
    && $start_utilization == $target_utilization}] "starting utilization near 54%" \
    [format "%.1f%% (synthesized cells %.1f um2, macros %.1f um2, core %.1f um2)" \
    [expr {100 * $start_share}] $cells $macros $core_area] sf_slice_start_utilization

lassign [cell_areas $placed(components)] cells taps macros spares
puts [format "info  %-34s %.1f%% with scan flops, repair, taps and spare cells" "placed utilization" \
    [expr {100 * ($cells + $taps + $macros + $spares) / $core_area}]]
puts [format "info  %-34s %.1f%% without the spare cells (%.1f um2)" "placed utilization" \
    [expr {100 * ($cells + $taps + $macros) / $core_area}] $spares]

# Spare cells fixed, and about 1.5% of the logic cells
set spare_cells 0
set logic_cells 0
set loose {}
foreach component $placed(components) {
    lassign $component name master status
    if {[string match spare_* $name]} {
        if {![string match TIE* $master]} {
            incr spare_cells
        }
        if {$status ne "FIXED"} {
            lappend loose $name
        }
    } elseif {![string match fake* $master] && $master ne $tap_master
              && ![regexp {^(FILLER|DECAP)} $master]} {
        incr logic_cells
    }
}
set spare_share [expr {100.0 * $spare_cells / max(1, $logic_cells)}]
judge [expr {[llength $loose] == 0 && $spare_share >= $spare_share_range(low)
    && $spare_share <= $spare_share_range(high)}] "spare cells fixed, about 1.5%" \
    [format "%d spare cells, %.2f%% of %d logic cells, %d not fixed %s" \
    $spare_cells $spare_share $logic_cells [llength $loose] [lrange $loose 0 4]]

# ============================================================================
# Macros
# ============================================================================

array set def_orient {R0 N R90 W R180 S R270 E MY FN MX FS MXR90 FW MYR90 FE}
lassign $placed(die) die_x1 die_y1 die_x2 die_y2
set die_middle [expr {($die_x1 + $die_x2) / 2.0}]

set tags {}
set retries {}
foreach component $placed(components) {
    switch -- [lindex $component 1] \
        $tag_master {lappend tags $component} \
        $retry_master {lappend retries $component}
}
judge [expr {[llength $tags] == 4 && [llength $retries] == 1}] "tag and retry macros" \
    "[llength $tags] $tag_master, [llength $retries] $retry_master"

# Lower left and upper right corners of a placed macro
proc macro_box {component} {
    lassign $component name master status x y orient
    lassign $::master_size($master) width height
    if {$orient in {W E FW FE}} {
        lassign [list $width $height] height width
    }
    return [list $x $y [expr {$x + round($width * $::units)}] [expr {$y + round($height * $::units)}]]
}

set upper_top [expr {$core_y2 - round($macro_halo * $units)}]
foreach component $tags {
    lassign $component name master status x y orient
    lassign [macro_box $component] x1 y1 x2 y2
    set side [expr {($x1 + $x2) / 2.0 < $die_middle ? "left" : "right"}]
    set level [expr {$y2 >= $upper_top ? "upper" : "lower"}]
    set expected $def_orient($tag_orient($side,$level))

    # The macro's pins lie on its left edge in N, so the left column needs
    # a flip about the y axis for them to face the compare region.
    set facing [expr {$side eq "left" ? $orient in {FN S} : $orient in {N FS}}]
    judge [expr {$orient eq $expected && $facing && $status eq "FIXED"}] "orientation of $name" \
        "$side $level, $orient $status, expected $expected FIXED with pins inward"
}
foreach side {left right} edge [list $core_x1 $core_x2] {
    set column {}
    foreach component $tags {
        lassign [macro_box $component] x1 y1 x2 y2
        if {($side eq "left" && abs($x1 - $edge) < 0.06 * $units)
                || ($side eq "right" && abs($x2 - $edge) < 0.06 * $units)} {
            lappend column $y2
        }
    }
    set top [expr {[llength $column] ? [tcl::mathfunc::max {*}$column] : 0}]
    judge [expr {[llength $column] == 2 && $top >= $upper_top}] "$side tag column at the pin edge" \
        [format "%d macros, top %.3f um, core top %.3f um" [llength $column] [um $top] [um $core_y2]]
}
foreach component $retries {
    lassign $component name master status x y orient
    set expected $def_orient($retry_orient)
    judge [expr {$orient eq $expected && $status eq "FIXED"}] "orientation of $name" \
        "$orient $status, expected $expected FIXED"
}

# Signal pins of every macro on the tracks of their layer
foreach component [concat $tags $retries] {
    lassign $component name master status x y orient
    lassign [macro_box $component] x1 y1 x2 y2
    set off 0
    foreach pin $master_pins($master) {
        lassign $pin layer offset
        if {![info exists placed(tracks,$layer)]} {
            stop "$placed_def has no tracks on $layer"
        }
        lassign $placed(tracks,$layer) start step
        if {$orient in {N FN}} {
            set center [expr {$y1 + round($offset * $units)}]
        } else {
            set center [expr {$y2 - round($offset * $units)}]
        }
        if {($center - $start) % $step} {
            incr off
        }
    }
    judge [expr {$off == 0}] "pins of $name on track" "$off of [llength $master_pins($master)] off track"
}

# ============================================================================
# Keep-outs
# ============================================================================

# No row, and so no cell, within the halo of a macro
set halo [expr {round($macro_halo * $units) - 1}]
set intruders 0
foreach component [concat $tags $retries] {
    lassign [macro_box $component] x1 y1 x2 y2
    set x1 [expr {$x1 - $halo}]
    set y1 [expr {$y1 - $halo}]
    set x2 [expr {$x2 + $halo}]
    set y2 [expr {$y2 + $halo}]
    foreach row $placed(rows) {
        lassign $row x y columns step
        set row_x2 [expr {$x + $columns * $step}]
        set row_y2 [expr {$y + $row_height}]
        if {$x < $x2 && $row_x2 > $x1 && $y < $y2 && $row_y2 > $y1} {
            incr intruders
        }
    }
}
judge [expr {$intruders == 0}] "macro keep-outs free of rows" \
    "$intruders rows within [format %.2f $macro_halo] um of a macro"

# ============================================================================
# Pins
# ============================================================================

set signal_pins 0
set strays {}
foreach pin $placed(pins) {
    lassign $pin name use layer px1 py1 px2 py2 x y orient
    if {$use in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set top [expr {$y + max($py1, $py2)}]
    if {$pin_edge ne "top" || $top != $die_y2 || $layer ne $pin_ver_layer} {
        lappend strays "$name ($layer at [format %.3f [um $x]] [format %.3f [um $y]])"
    }
}
judge [expr {$signal_pins > 0 && [llength $strays] == 0}] "every pin on the $pin_edge edge" \
    "$signal_pins signal pins, [llength $strays] elsewhere [lrange $strays 0 4]"

# ============================================================================
# Routing layers
# ============================================================================

proc layer_number {name} {
    if {![regexp {^M(\d+)$} $name -> number]} {
        return 99
    }
    return $number
}
lassign [split $signal_layers -] signal_bottom signal_top
lassign [split $clock_layers -] clock_bottom clock_top
set grid_top 0
foreach layer $placed(special_layers) {
    set grid_top [expr {max($grid_top, [layer_number $layer])}]
}
judge [expr {[layer_number $signal_top] == $top_limit && [layer_number $signal_bottom] >= 1
    && [layer_number $clock_top] <= $top_limit}] "routing layers within M1 to M$top_limit" \
    "signals $signal_layers, clocks $clock_layers"
judge [expr {$grid_top == $top_limit && [layer_number $strap_layer] == $top_limit}] \
    "grid ends in M$top_limit straps" \
    "special wiring on [lsort $placed(special_layers)]"

# Signal wiring as routed
if {$routed eq "routed"} {
    set wired_top 0
    foreach layer $placed(net_layers) {
        set wired_top [expr {max($wired_top, [layer_number $layer])}]
    }
    judge [expr {[llength $placed(net_layers)] > 0 && $wired_top <= $top_limit}] \
        "signal wiring within M1 to M$top_limit" "routed on [lsort $placed(net_layers)]"
}

# ============================================================================
# Scan
# ============================================================================

# Spare flops stay plain and off the chain
set scan_flops 0
set spare_flops 0
set plain_flops {}
foreach component $placed(components) {
    lassign $component name master
    if {[string match spare_* $name]} {
        if {[string match SDF* $master]} {
            lappend plain_flops "$name ($master)"
        } elseif {[string match DFF* $master]} {
            incr spare_flops
        }
    } elseif {[string match SDF* $master]} {
        incr scan_flops
    } elseif {[string match DFF* $master]} {
        lappend plain_flops "$name ($master)"
    }
}
judge [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] "every flop a scan flop" \
    "$scan_flops scan flops, $spare_flops plain spare flops, [llength $plain_flops] others [lrange $plain_flops 0 4]"
if {$routed ne "routed"} {
    puts "note  chains are not stitched yet and are not checked here"
}

if {$failures} {
    puts "check_floorplan: $failures targets missed"
    exit 1
}
if {$open_items} {
    puts "check_floorplan: all targets met but $open_items listed in signoff/pending"
    exit 0
}
puts "check_floorplan: all targets met"
