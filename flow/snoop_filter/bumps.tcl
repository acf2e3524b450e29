# ============================================================================
# bumps.tcl  Supply bump feed points on the top's M9 straps
# ============================================================================

source flow/common/stage.tcl
source flow/snoop_filter/settings.tcl
source flow/common/kit.tcl
source flow/snoop_filter/views.tcl

set bump_file [env_or BUMP_FILE [file join $results_dir bumps.toml]]
set ::clock_tree_built 1
load_stage final

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# M9 straps of each rail, as {x_min y_min x_max y_max} in um
proc straps {net_name} {
    set found {}
    foreach swire [[$::block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend found [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                {expr {double($value) / $::dbu}}]
        }
    }
    return $found
}
set rail_straps(0) [straps $power_net]
set rail_straps(1) [straps $ground_net]
set rail_name(0) $power_net
set rail_name(1) $ground_net

# Bump sites inside the die, a pad's half width from its edges
lassign $bump_origin x_from y_from
set half [expr {$bump_pad / 2}]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]
array set points {0 {} 1 {}}
array set bumps {0 0 1 0}
for {set column 0} {$x_from + $column * $bump_pitch + $half <= $die_ux} {incr column} {
    for {set row 0} {$y_from + $row * $bump_pitch + $half <= $die_uy} {incr row} {
        set x [expr {$x_from + $column * $bump_pitch}]
        set y [expr {$y_from + $row * $bump_pitch}]
        set rail [expr {($column + $row) % 2}]
        set covered 0
        foreach strap $rail_straps($rail) {
            lassign $strap sx0 sy0 sx1 sy1
            set sx [expr {($sx0 + $sx1) / 2}]
            if {$sx < $x - $half || $sx > $x + $half} {
                continue
            }
            for {set py [expr {$y - $half + $bump_point_step / 2}]} {$py < $y + $half} {set py [expr {$py + $bump_point_step}]} {
                if {$py >= $sy0 && $py <= $sy1} {
                    lappend points($rail) [format {["M9", %.3f, %.3f]} $sx $py]
                    incr covered
                }
            }
        }
        if {$covered == 0} {
            error [format "bumps: the %s bump at %.1f %.1f covers no strap" $rail_name($rail) $x $y]
        }
        incr bumps($rail)
    }
}

# The [power] table's sources, one line a rail
set out [open $bump_file w]
puts $out "\[power\]"
foreach rail {0 1} {
    puts $out "sources.$rail_name($rail) = \[[join $points($rail) {, }]\]"
    puts [format "bumps: %s %d bumps, %d feed points" $rail_name($rail) $bumps($rail) [llength $points($rail)]]
}
close $out
