#!/usr/bin/env tclsh
# ============================================================================
# check_top_floorplan.tcl  Top floorplan targets on its placed DEF
# ============================================================================

# Usage: tclsh scripts/check_top_floorplan.tcl PLACED_DEF SLICE_LEF [routed]
# Run from the project's root. Exit 1 on any miss, 2 on a missing input.
# With routed, PLACED_DEF is the routed one and must hold signal wiring.

source flow/common/stage.tcl
set settings_file flow/snoop_filter/settings.tcl

proc stop {message} {
    puts stderr "check_top_floorplan: $message"
    exit 2
}

if {[llength $argv] ni {2 3} || [lindex $argv 2] ni {"" routed}} {
    stop "usage: check_top_floorplan.tcl PLACED_DEF SLICE_LEF \[routed\]"
}
lassign $argv placed_def slice_lef_file routed
foreach path [list $settings_file $placed_def $slice_lef_file] {
    if {![file readable $path]} {
        stop "missing input $path"
    }
}
source $settings_file

set failures 0
proc judge {ok what detail} {
    global failures
    if {$ok} {
        puts [format "pass  %-30s %s" $what $detail]
    } else {
        puts [format "FAIL  %-30s %s" $what $detail]
        incr failures
    }
}

# Targets of the specification
set channel_limit 12.0
set top_signal_layer 7
set pin_sides {
    north {mesh_* reg_* scan_* clk_mesh clk_reg rst_mesh_n rst_reg_n}
    south {bi_*}
    west  {pt_in_data*}
    east  {pt_out_data*}
}
set north_row {u_slice_0 u_slice_1 u_slice_2 u_slice_3}
set south_row {u_slice_4 u_slice_5 u_slice_6 u_slice_7}

# ============================================================================
# Slice abstract: outline and signal pin centres
# ============================================================================

set channel [open $slice_lef_file]
set lef_master ""
set slice_pins {}
set pin_name ""
set supply 0
set layer ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> lef_master]} {
    } elseif {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> slice_width slice_height]} {
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin_name]} {
        set supply 0
        set placed 0
    } elseif {[regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
        set supply 1
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$pin_name ne "" && !$supply && !$placed
            && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
        lappend slice_pins [list $pin_name $layer [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
        set placed 1
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin_name} {
        set pin_name ""
    }
}
close $channel
if {$lef_master ne $slice_master} {
    stop "$slice_lef_file holds no MACRO $slice_master"
}
if {[llength $slice_pins] == 0} {
    stop "$slice_lef_file has no signal pins on $slice_master"
}

# ============================================================================
# DEF
# ============================================================================

set channel [open $placed_def]
set def_text [read $channel]
close $channel

proc section {text name} {
    set start [string first "\n$name " $text]
    set end [string first "\nEND $name" $text $start]
    if {$start < 0 || $end < 0} {
        stop "the DEF has no $name section"
    }
    set body [string range $text [string first ";" $text $start]+1 $end]
    return [split $body ";"]
}

regexp {UNITS DISTANCE MICRONS (\d+)} $def_text -> dbu
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $def_text -> die_lx die_ly die_ux die_uy]} {
    stop "the DEF has no DIEAREA"
}

set rows {}
foreach {all x y count step} [regexp -all -inline {\nROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)} $def_text] {
    lappend rows [list $x $y [expr {$x + $count * $step}] [expr {$y + round($row_height * $dbu)}]]
}

array set tracks {}
foreach {all axis start count step layer} [regexp -all -inline {\nTRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)} $def_text] {
    set tracks($layer,$axis) [list $start $step]
}

# Components: name, master, x, y, orientation
array set component {}
array set placement {}
foreach statement [section $def_text COMPONENTS] {
    if {[regexp -- {-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
            $statement -> name master status x y orient]} {
        set component($name) [list $master $x $y $orient]
        set placement($name) $status
    } elseif {[regexp -- {-\s+(\S+)\s+(\S+)} $statement -> name master]} {
        set component($name) [list $master "" "" ""]
        set placement($name) UNPLACED
    }
}

# Pins: name, layers and the placed point
array set pin {}
foreach statement [section $def_text PINS] {
    if {![regexp -- {-\s+(\S+)} $statement -> name]} {
        continue
    }
    set layers [regexp -all -inline {LAYER\s+(\S+)} $statement]
    set layers [lmap {all layer} $layers {set layer}]
    set shape {}
    if {[regexp {LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} \
            $statement -> x1 y1 x2 y2]
            && [regexp {(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> x y]} {
        set shape [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
    set pin($name) [list $layers $shape]
}

# Layers of each special and regular net's wiring
proc wiring_layers {statement} {
    set layers {}
    foreach {all layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW)\s+(M\d+)} $statement] {
        if {[lsearch -exact $layers $layer] < 0} {
            lappend layers $layer
        }
    }
    return $layers
}

proc layer_number {layer} {
    if {[regexp {^M(\d+)$} $layer -> number]} {
        return $number
    }
    return 0
}

# ============================================================================
# Slices: rows, orientation, pin edge, tracks
# ============================================================================

array set box {}
set missing {}
foreach name [concat $north_row $south_row] {
    if {![info exists component($name)] || [lindex $component($name) 1] eq ""} {
        lappend missing $name
        continue
    }
    lassign $component($name) master x y orient
    set box($name) [list $x $y [expr {$x + round($slice_width * $dbu)}] [expr {$y + round($slice_height * $dbu)}]]
}
judge [expr {[llength $missing] == 0}] "slices placed" \
    [expr {[llength $missing] ? "missing or unplaced: $missing" : "8 of $slice_master"}]
if {[llength $missing]} {
    puts "check_top_floorplan: [expr {$failures}] target(s) missed"
    exit 1
}

foreach row [list $north_row $south_row] want {FS N} label {north south} {
    set wrong {}
    foreach name $row {
        if {[lindex $component($name) 3] ne $want} {
            lappend wrong "$name [lindex $component($name) 3]"
        }
    }
    judge [expr {[llength $wrong] == 0}] "$label row orientation" \
        [expr {[llength $wrong] ? "want $want, found $wrong" : "all $want"}]
}

# Each row shares one y, and the north row lies above the south row
set north_y [lsort -unique [lmap name $north_row {lindex $box($name) 1}]]
set south_y [lsort -unique [lmap name $south_row {lindex $box($name) 1}]]
set north_bottom [lindex $box([lindex $north_row 0]) 1]
set south_top [lindex $box([lindex $south_row 0]) 3]
judge [expr {[llength $north_y] == 1 && [llength $south_y] == 1 && $north_bottom > $south_top}] \
    "two rows about the spine" \
    [format "south row top %.3f um, north row bottom %.3f um" \
        [expr {double($south_top) / $dbu}] [expr {double($north_bottom) / $dbu}]]
set spine_middle [expr {($north_bottom + $south_top) / 2.0}]

# The slice's signal pins lie on one edge in its own frame. Placed, that edge
# must be the one nearer the spine.
set pin_ys [lsort -real -unique [lmap entry $slice_pins {lindex $entry 3}]]
set own_edge [expr {[lindex $pin_ys 0] > $slice_height / 2 ? "top" : "bottom"}]
set one_edge [expr {[lindex $pin_ys end] - [lindex $pin_ys 0] < 1.0}]
judge $one_edge "slice pins on one edge" "$own_edge edge in the abstract"
foreach name [concat $north_row $south_row] {
    lassign $box($name) lx ly ux uy
    set orient [lindex $component($name) 3]
    set flipped [expr {$orient in {FS S}}]
    set placed_edge [expr {($own_edge eq "top") != $flipped ? $uy : $ly}]
    set far_edge [expr {$placed_edge == $uy ? $ly : $uy}]
    set faces [expr {abs($placed_edge - $spine_middle) < abs($far_edge - $spine_middle)}]
    judge $faces "pin edge of $name" [format "at y %.3f um" [expr {double($placed_edge) / $dbu}]]
}

# Signal pins on the top's tracks of their layer
set off_track {}
foreach name [concat $north_row $south_row] {
    lassign $box($name) lx ly ux uy
    set orient [lindex $component($name) 3]
    foreach entry $slice_pins {
        lassign $entry pin_name layer px py
        set x [expr {$orient in {FN S} ? $ux - round($px * $dbu) : $lx + round($px * $dbu)}]
        if {![info exists tracks($layer,X)]} {
            lappend off_track "$name/$pin_name (no $layer tracks)"
            break
        }
        lassign $tracks($layer,X) start step
        if {($x - $start) % $step != 0} {
            lappend off_track "$name/$pin_name"
        }
    }
}
judge [expr {[llength $off_track] == 0}] "slice pins on track" \
    [expr {[llength $off_track] ? "[llength $off_track] off, such as [lrange $off_track 0 2]" : "all"}]

# ============================================================================
# Channels
# ============================================================================

# A channel is the gap between neighbours in a row, over the row's height.
# Plain means no row and no cell in it.
set channels {}
foreach row [list $north_row $south_row] {
    set ordered [lsort -integer -index 1 [lmap name $row {list $name [lindex $box($name) 0]}]]
    foreach left [lrange $ordered 0 end-1] right [lrange $ordered 1 end] {
        lassign $box([lindex $left 0]) l_lx l_ly l_ux l_uy
        lassign $box([lindex $right 0]) r_lx r_ly r_ux r_uy
        lappend channels [list "[lindex $left 0]-[lindex $right 0]" $l_ux $l_ly $r_lx $l_uy]
    }
}
foreach channel $channels {
    lassign $channel label cx1 cy1 cx2 cy2
    set width [expr {double($cx2 - $cx1) / $dbu}]
    judge [expr {$width > 0 && $width <= $channel_limit}] "channel $label" [format "%.3f um" $width]
    set inside {}
    foreach row $rows {
        lassign $row rx1 ry1 rx2 ry2
        if {$rx1 < $cx2 && $cx1 < $rx2 && $ry1 < $cy2 && $cy1 < $ry2} {
            lappend inside "row at [expr {double($ry1) / $dbu}]"
        }
    }
    foreach name [array names component] {
        lassign $component($name) master x y orient
        if {$x eq "" || $master eq $slice_master} {
            continue
        }
        if {$x >= $cx1 && $x < $cx2 && $y >= $cy1 && $y < $cy2} {
            lappend inside $name
        }
    }
    judge [expr {[llength $inside] == 0}] "channel $label plain" \
        [expr {[llength $inside] ? "[llength $inside] objects, such as [lrange $inside 0 2]" : "no rows or cells"}]
}

# Rows only in the spine
set stray_rows 0
foreach row $rows {
    lassign $row rx1 ry1 rx2 ry2
    if {$ry1 < $south_top || $ry2 > $north_bottom} {
        incr stray_rows
    }
}
judge [expr {[llength $rows] > 0 && $stray_rows == 0}] "rows in the spine only" \
    "[llength $rows] rows, $stray_rows outside"

# ============================================================================
# Spare cells and spine utilization
# ============================================================================

# Cell sizes from the kit's LEF
if {![file readable [file join $kit_dir kit.tcl]]} {
    stop "missing input [file join $kit_dir kit.tcl] (kit lists)"
}
source [file join $kit_dir kit.tcl]
array set master_area {}
foreach lef $kit_cell_lef {
    set channel [open $lef]
    set master ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> master]} {
        } elseif {$master ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
            set master_area($master) [expr {$width * $height}]
            set master ""
        }
    }
    close $channel
}

# Spares fixed, and about 1.5% of the top's logic cells
set spine_area 0.0
foreach row $rows {
    lassign $row rx1 ry1 rx2 ry2
    set spine_area [expr {$spine_area + double($rx2 - $rx1) * ($ry2 - $ry1) / $dbu / $dbu}]
}
set logic_area 0.0
set spare_area 0.0
set logic_cells 0
set spare_cells 0
set loose {}
foreach name [array names component] {
    set master [lindex $component($name) 0]
    if {$master eq $slice_master || [regexp {^(FILLER|DECAP)} $master]} {
        continue
    }
    if {![info exists master_area($master)]} {
        stop "no LEF size for master $master"
    }
    if {[string match spare_* $name]} {
        set spare_area [expr {$spare_area + $master_area($master)}]
        if {![string match TIE* $master]} {
            incr spare_cells
        }
        if {$placement($name) ne "FIXED"} {
            lappend loose $name
        }
    } else {
        set logic_area [expr {$logic_area + $master_area($master)}]
        if {$master ne $tap_master} {
            incr logic_cells
        }
    }
}
set spare_share [expr {100.0 * $spare_cells / max(1, $logic_cells)}]
judge [expr {[llength $loose] == 0 && $spare_share >= 1.2 && $spare_share <= 2.0}] "spare cells fixed, about 1.5%" \
    [format "%d spare cells, %.2f%% of %d logic cells, %d not fixed %s" \
    $spare_cells $spare_share $logic_cells [llength $loose] [lrange $loose 0 4]]
puts [format "info  %-30s %.1f%% with spare cells, %.1f%% without (%.1f um2 of spares)" "spine utilization" \
    [expr {100 * ($logic_area + $spare_area) / $spine_area}] [expr {100 * $logic_area / $spine_area}] $spare_area]

# ============================================================================
# Pin sides and layers
# ============================================================================

# The edge that a pin's shape touches
proc side_of {shape} {
    global die_lx die_ly die_ux die_uy
    lassign $shape lx ly ux uy
    if {$uy >= $die_uy} {return north}
    if {$ly <= $die_ly} {return south}
    if {$lx <= $die_lx} {return west}
    if {$ux >= $die_ux} {return east}
    return inside
}

array set wrong_side {}
set unruled {}
set high_pins {}
set signal_pins 0
foreach name [lsort [array names pin]] {
    lassign $pin($name) layers shape
    if {$name in [list $power_net $ground_net]} {
        continue
    }
    incr signal_pins
    set want ""
    foreach {side patterns} $pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set want $side
            }
        }
    }
    if {$want eq ""} {
        lappend unruled $name
        continue
    }
    set found [expr {$shape eq "" ? "unplaced" : [side_of $shape]}]
    if {$found ne $want} {
        lappend wrong_side($want) "$name ($found)"
    }
    foreach layer $layers {
        if {[layer_number $layer] > $top_signal_layer} {
            lappend high_pins "$name $layer"
        }
    }
}
judge [expr {[llength $unruled] == 0}] "every port has a side" \
    [expr {[llength $unruled] ? "no target for [lrange $unruled 0 4]" : "$signal_pins signal ports"}]
foreach {side patterns} $pin_sides {
    set misses [expr {[info exists wrong_side($side)] ? $wrong_side($side) : {}}]
    judge [expr {[llength $misses] == 0}] "$side pins" \
        [expr {[llength $misses] ? "[llength $misses] elsewhere, such as [lrange $misses 0 2]" : $patterns}]
}
judge [expr {[llength $high_pins] == 0}] "signal pins on M1 to M7" \
    [expr {[llength $high_pins] ? "[llength $high_pins] above, such as [lrange $high_pins 0 2]" : "all"}]

# Special wiring on M8 and M9 belongs to supplies only, and regular nets
# stay at M7 and below
set supply_layers {}
set high_specials {}
foreach statement [section $def_text SPECIALNETS] {
    if {![regexp -- {-\s+(\S+)} $statement -> name]} {
        continue
    }
    set supply [regexp {\+\s+USE\s+(POWER|GROUND)} $statement]
    foreach layer [wiring_layers $statement] {
        if {$supply} {
            if {[lsearch -exact $supply_layers $layer] < 0} {
                lappend supply_layers $layer
            }
        } elseif {[layer_number $layer] > $top_signal_layer} {
            lappend high_specials "$name $layer"
        }
    }
}
set high_nets {}
set net_layers {}
foreach statement [section $def_text NETS] {
    if {![regexp -- {-\s+(\S+)} $statement -> name]} {
        continue
    }
    foreach layer [wiring_layers $statement] {
        if {[lsearch -exact $net_layers $layer] < 0} {
            lappend net_layers $layer
        }
        if {[layer_number $layer] > $top_signal_layer} {
            lappend high_nets "$name $layer"
        }
    }
}
set grid_top [expr {"M8" in $supply_layers && "M9" in $supply_layers}]
judge $grid_top "supply grid on M8 and M9" "supply layers [lsort $supply_layers]"
if {$routed eq "routed"} {
    judge [expr {[llength $net_layers] > 0}] "signal wiring routed" "on [lsort $net_layers]"
}
judge [expr {[llength $high_specials] + [llength $high_nets] == 0}] "M8 and M9 for supplies only" \
    [expr {[llength $high_specials] + [llength $high_nets] ? \
        "[lrange [concat $high_specials $high_nets] 0 2]" : "no signal wiring above M7"}]

foreach {what layers} [list "signal layer setting" $signal_layers "clock layer setting" $clock_layers] {
    set highest [lindex [split $layers -] end]
    judge [expr {[layer_number $highest] <= $top_signal_layer}] $what $layers
}

# ============================================================================
# Pass-through stages
# ============================================================================

# Each stage's flops lie within its region's width of its own die edge
set reach [expr {round(($die_margin + $pass_width) * $dbu)}]
foreach {stage pattern edge} [list 1 $pass_stage(west) west 2 $pass_stage(east) east] {
    set count 0
    set far {}
    foreach name [array names component] {
        if {![string match $pattern $name]} {
            continue
        }
        lassign $component($name) master x y orient
        incr count
        set distance [expr {$edge eq "west" ? $x - $die_lx : $die_ux - $x}]
        if {$x eq "" || $distance > $reach} {
            lappend far $name
        }
    }
    judge [expr {$count > 0 && [llength $far] == 0}] "pass-through stage $stage" \
        [expr {$count == 0 ? "no instance matches $pattern" : \
            "$count flops, [llength $far] beyond [expr {double($reach) / $dbu}] um of the $edge edge"}]
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
    puts "check_top_floorplan: $failures target(s) missed"
    exit 1
}
puts "check_top_floorplan: all targets met"
