# ============================================================================
# cts.tcl  Clock tree, timing and hold repair
# ============================================================================

source flow/common/stage.tcl
source flow/sf_slice/settings.tcl
source flow/common/kit.tcl
source flow/sf_slice/figures.tcl

set sdc_file $flow_sdc_file
load_stage 6_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# ============================================================================
# Macro clock pins off the tree
# ============================================================================

# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off clk_mesh here and
# hung on the register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin_name $macro_clock_pins {
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend macro_clocks $iterm
            $iterm disconnect
        }
    }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# ============================================================================
# Tree
# ============================================================================

clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew \
    -buf_list $clock_buffers -root_buf $clock_root_buffer

# ============================================================================
# Macro clock pins onto the register tree
# ============================================================================

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A leaf is fit for a macro when no clock gate stands between it and the
# clock port.
proc ungated {inst} {
    while {1} {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 0
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
                break
            }
        }
        if {$input eq ""} {
            return 0
        }
        if {[llength [$input getBTerms]] > 0} {
            return 1
        }
        set driver [driver_of $input]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
    }
}

# Leaf nets: those at register clock pins, driven by an ungated buffer
array set leaf_place {}
foreach inst [$block getInsts] {
    if {![regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    set name [$net getName]
    if {[info exists leaf_place($name)] || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![ungated [$driver getInst]]} {
        continue
    }
    set leaf_place($name) [list $net {*}[[$driver getInst] getLocation]]
}

# Each macro gets a leaf buffer of its own beside its clock pins, driven
# by the same net as the nearest register leaf. It then sits at the depth
# of the register leaves, with a short sharp edge, and adds no load to them.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
array set macro_pins {}
foreach iterm $macro_clocks {
    lappend macro_pins([[$iterm getInst] getName]) $iterm
}
foreach macro_name [lsort [array names macro_pins]] {
    set pins $macro_pins($macro_name)
    lassign [[lindex $pins 0] getAvgXY] found x y
    set best ""
    foreach name [array names leaf_place] {
        lassign $leaf_place($name) net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no ungated leaf net for $macro_name"
    }
    set leaf_driver [[driver_of $best] getInst]
    set parent [[$leaf_driver findITerm A] getNet]

    set label [regsub -all {[^A-Za-z0-9]+} $macro_name _]
    set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] clkbuf_macro_$label]
    set net [odb::dbNet_create $block clknet_macro_$label]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clocked by its own leaf under %s, %.1f um from the nearest register leaf" \
        $macro_name [$parent getName] [expr {double($best_distance) / $dbu}]]
}
detailed_placement
set_dont_touch [get_cells clkbuf_macro_*]

# ============================================================================
# Port budgets after the tree
# ============================================================================

# The budgets count from the mean clock arrival at the registers, which
# only the built tree gives.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

file mkdir $reports_dir
report_clock_skew -digits 1 > [file join $reports_dir 7_cts_skew.txt]
report_clock_min_period >> [file join $reports_dir 7_cts_skew.txt]
stage_figures 7_cts_tree

# ============================================================================
# Setup and hold repair
# ============================================================================

# Setup is repaired at the slow corner and hold at both. The margins cover
# the detailed routes to come and the few ps that a block loses in the
# flat timing of the top.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_clock_skew -digits 1 >> [file join $reports_dir 7_cts_skew.txt]
report_checks -corner slow -path_delay max -path_group $clock_port \
    -format full_clock_expanded -digits 1 > [file join $reports_dir 7_cts_timing.txt]
report_checks -corner fast -path_delay min -path_group $clock_port \
    -format full_clock_expanded -digits 1 >> [file join $reports_dir 7_cts_timing.txt]

save_stage 7_cts
stage_figures 7_cts
