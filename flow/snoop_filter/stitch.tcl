# ============================================================================
# stitch.tcl  Top scan chains stitched by placement
# ============================================================================

source flow/common/stage.tcl
source flow/snoop_filter/settings.tcl
source flow/common/kit.tcl
source flow/snoop_filter/views.tcl
source flow/snoop_filter/chain.tcl
source flow/snoop_filter/figures.tcl

set sdc_file $flow_sdc_file
load_stage 5_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# Router settings that OpenROAD's commands do not cover
set tool_settings [env_or TOOL_SETTINGS ""]
if {$tool_settings ne ""} {
    source $tool_settings
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Registers by clock
# ============================================================================

set register_clock_net [[$block findBTerm $register_clock_port] getNet]
set mesh_clock_net [[$block findBTerm $mesh_clock_port] getNet]
set mesh_members {}
set register_members {}
set synchronizers 0
foreach inst [$block getInsts] {
    if {![regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set member [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    if {[[$inst findITerm CLK] getNet] eq $register_clock_net} {
        lappend register_members $member
    } else {
        lappend mesh_members $member
    }
    if {[string match $sync_first_stage [$inst getName]]} {
        incr synchronizers
    }
}
set registers [expr {[llength $mesh_members] + [llength $register_members]}]

# Chain 8 takes every clk_reg register and the westmost clk_mesh registers,
# half the total. Chain 9 takes the rest.
set west_count [expr {($registers + 1) / 2 - [llength $register_members]}]
set mesh_members [lsort -integer -index 0 $mesh_members]
set west_members [lrange $mesh_members 0 $west_count-1]
set east_members [lrange $mesh_members $west_count end]

# Spine middle, between the first and last rows
set spine_ly [[$block getDieArea] yMax]
set spine_uy 0
foreach row [$block getRows] {
    set spine_ly [expr {min($spine_ly, [[$row getBBox] yMin])}]
    set spine_uy [expr {max($spine_uy, [[$row getBBox] yMax])}]
}
set spine_middle [expr {($spine_ly + $spine_uy) / 2}]

# ============================================================================
# Order
# ============================================================================

# Columns of the snake follow each other west to east, or east to west with
# -decreasing. The first column runs from the north, the next from the south.
proc snake {members direction} {
    set width [expr {round($::scan_column_width * $::dbu)}]
    set columns [dict create]
    foreach member $members {
        dict lappend columns [expr {[lindex $member 0] / $width}] $member
    }
    set order {}
    set turn 0
    foreach column [lsort -integer $direction [dict keys $columns]] {
        set y_order [expr {$turn % 2 ? "-increasing" : "-decreasing"}]
        foreach member [lsort -integer $y_order -index 1 [dict get $columns $column]] {
            lappend order [lindex $member 2]
        }
        incr turn
    }
    return $order
}

# A chain must not end on a synchronizer's first stage, where the scan output
# would sample an asynchronous input. Such a register trades places with the
# one before it.
proc off_synchronizer {order} {
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match $::sync_first_stage [[lindex $order $last] getName]]} {
        set order [lreplace $order $last-1 $last [lindex $order $last] [lindex $order $last-1]]
        incr last -1
    }
    return $order
}

# Both chains start and end at the middle of the spine, where their ports
# are: out along the north half and back along the south half.
proc out_and_back {members middle direction} {
    set north {}
    set south {}
    foreach member $members {
        if {[lindex $member 1] >= $middle} {
            lappend north $member
        } else {
            lappend south $member
        }
    }
    set back [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
    return [concat [snake $north $direction] [snake $south $back]]
}

# A synchronizer's first stage may feed only its own second stage, so the
# second stage follows it in the chain, taken from the other chain if the
# split put it there.
proc pair_synchronizers {first_list second_list} {
    upvar 1 $first_list order
    upvar 1 $second_list other
    set seconds {}
    foreach inst $order {
        set name [$inst getName]
        if {[string match $::sync_first_stage $name]} {
            lappend seconds $::instance_of([string map {stage_1 stage_2} $name])
        }
    }

    set result {}
    foreach inst $order {
        if {[lsearch -exact $seconds $inst] >= 0} {
            continue
        }
        lappend result $inst
        set name [$inst getName]
        if {[string match $::sync_first_stage $name]} {
            lappend result $::instance_of([string map {stage_1 stage_2} $name])
        }
    }
    set order $result

    set kept {}
    foreach inst $other {
        if {[lsearch -exact $seconds $inst] < 0} {
            lappend kept $inst
        }
    }
    set other $kept
}

foreach inst [$block getInsts] {
    set ::instance_of([$inst getName]) $inst
}

set register_order [snake $register_members -increasing]
set west_order [out_and_back $west_members $spine_middle -decreasing]
set east_order [out_and_back $east_members $spine_middle -increasing]
set no_other {}
pair_synchronizers register_order no_other
pair_synchronizers west_order east_order
pair_synchronizers east_order west_order
set west_order [off_synchronizer $west_order]
set east_order [off_synchronizer $east_order]

# ============================================================================
# Lockup latch
# ============================================================================

# In shift both clocks run at 10 ns from one edge, and chain 8 crosses once,
# from the clk_reg registers at its start to the clk_mesh registers. The
# clk_reg tree is the shorter, so a latch open while clk_reg is low holds the
# last clk_reg register's bit for half a period, and the hop meets hold
# whatever the two trees' latencies. The chain then ends on clk_mesh, the
# clock of its output port's budget.
set lockup [odb::dbInst_create $block [$db findMaster $lockup_master] scan_lockup_$west_chain]
set lockup_net [odb::dbNet_create $block scan_lockup_${west_chain}_q]
[$lockup findITerm CLK] connect $register_clock_net
[$lockup findITerm Q] connect $lockup_net
lassign [[lindex $register_order end] getLocation] x y
$lockup setLocation $x $y
$lockup setPlacementStatus PLACED

# ============================================================================
# Stitch
# ============================================================================

# scan_out[8] and [9] are tied low in the RTL through a buffer. Tie and
# buffer go, and the port takes the last register's QN.
proc free_output_port {bterm} {
    set net [$bterm getNet]
    set consumer ""
    set doomed {}
    while {$net ne "NULL"} {
        set driver ""
        set others 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm getInst] ne $consumer} {
                incr others
            }
        }
        if {$driver eq "" || $others > 0} {
            break
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|TIE)} $master_name]} {
            break
        }
        lappend doomed $inst
        if {[string match TIE* $master_name]} {
            break
        }
        set consumer $inst
        set net "NULL"
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set net [$input getNet]
            }
        }
    }
    if {[llength $doomed] == 0} {
        error "stitch: [$bterm getName] is not tied low through buffers"
    }
    set nets {}
    foreach inst $doomed {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    $bterm disconnect
    foreach net [lsort -unique $nets] {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    return [llength $doomed]
}

proc stitch_chain {index elements} {
    set block [ord::get_db_block]
    set in_term [$block findBTerm "$::scan_in_port\[$index\]"]
    set previous_net [$in_term getNet]
    if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "$::scan_in_port\[$index\]"]
        $in_term connect $previous_net
    }
    foreach inst $elements {
        if {[[$inst getMaster] getName] eq $::lockup_master} {
            [$inst findITerm D] connect $previous_net
            set previous_net [[$inst findITerm Q] getNet]
            continue
        }
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous_net
        set previous_net [[$inst findITerm QN] getNet]
    }
    set out_term [$block findBTerm "$::scan_out_port\[$index\]"]
    set removed [free_output_port $out_term]
    $out_term connect $previous_net
    puts "stitch: chain $index of [llength $elements] elements, $removed tie and buffer cells taken off its output"
}

stitch_chain $west_chain [concat $register_order [list $lockup] $west_order]
stitch_chain $east_chain $east_order

# ============================================================================
# Scan enable tree
# ============================================================================

# Placement's repair strung scan_en along the spine as a chain of buffers,
# nine deep. It is taken out, and a tree of three levels is built by
# location: one leaf buffer for each bin of the spine, one branch buffer for
# each group of bins, and one root at the middle.
proc enable_sinks {net parity sinks_name cells_name} {
    upvar 1 $sinks_name sinks $cells_name cells
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master_name]} {
            lappend cells $inst
            set flip [expr {[string match INV* $master_name] ? !$parity : $parity}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    enable_sinks [$output getNet] $flip sinks cells
                }
            }
        } elseif {$parity} {
            error "stitch: [$inst getName] takes scan_en inverted"
        } else {
            lappend sinks $iterm
        }
    }
}

set enable_net [[$block findBTerm scan_en] getNet]
set enable_sinks {}
set enable_cells {}
enable_sinks $enable_net 0 enable_sinks enable_cells
foreach iterm $enable_sinks {
    $iterm disconnect
}
foreach inst $enable_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ne $enable_net} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}
foreach iterm $enable_sinks {
    $iterm connect $enable_net
}
puts "stitch: [llength $enable_cells] cells of the placed scan_en net taken out, [llength $enable_sinks] sinks"

# Leaf bins: columns along the spine, north and south of its middle
set bin_width [expr {round($enable_bin_width * $dbu)}]
set bins [dict create]
foreach iterm $enable_sinks {
    lassign [$iterm getAvgXY] found x y
    set column [expr {$x / $bin_width}]
    set half [expr {$y >= $spine_middle}]
    dict lappend bins [list $column $half] [list $x $y $iterm]
}

proc centre {members} {
    set x 0.0
    set y 0.0
    foreach member $members {
        set x [expr {$x + [lindex $member 0]}]
        set y [expr {$y + [lindex $member 1]}]
    }
    set count [llength $members]
    return [list [expr {$x / $count / $::dbu}] [expr {$y / $count / $::dbu}]]
}

set branches [dict create]
foreach key [lsort -dictionary [dict keys $bins]] {
    set members [dict get $bins $key]
    set place [centre $members]
    set leaf [insert_buffer -buffer_cell $enable_leaf_buffer \
        -load_pins [lmap member $members {sta::find_pin [[lindex $member 2] getName]}] \
        -location $place -buffer_name scan_enable_leaf -net_name scan_enable_leaf]
    set leaf_inst [$block findInst [get_full_name $leaf]]
    lassign [[$leaf_inst findITerm A] getAvgXY] found x y
    dict lappend branches [expr {[lindex $key 0] / $enable_bins_per_branch}] [list $x $y [$leaf_inst findITerm A]]
}
set roots {}
foreach key [lsort -integer [dict keys $branches]] {
    set members [dict get $branches $key]
    set branch [insert_buffer -buffer_cell $enable_branch_buffer \
        -load_pins [lmap member $members {sta::find_pin [[lindex $member 2] getName]}] \
        -location [centre $members] -buffer_name scan_enable_branch -net_name scan_enable_branch]
    set branch_inst [$block findInst [get_full_name $branch]]
    lassign [[$branch_inst findITerm A] getAvgXY] found x y
    lappend roots [list $x $y [$branch_inst findITerm A]]
}
insert_buffer -buffer_cell $enable_root_buffer \
    -load_pins [lmap member $roots {sta::find_pin [[lindex $member 2] getName]}] \
    -location [centre $roots] -buffer_name scan_enable_root -net_name scan_enable_root
puts "stitch: scan_en tree of [dict size $bins] leaves, [llength $roots] branches and a root"

# ============================================================================
# Port buffers, hops and legal places
# ============================================================================

# Every port that switches meets a buffer of its own, the new scan ports
# included, so that the outside sees one known cell at each pin.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

set chains [trace_top_chains]
file mkdir $reports_dir
set chain_report [file join $reports_dir 6_stitch_chains.txt]
write_chain_report $chain_report $chains
lassign [enable_tree [[$block findBTerm scan_en] getNet]] tree_cells tree_pins tree_levels
set report [open $chain_report a]
puts $report "\nsynchronizer first stages among the top's registers: $synchronizers, none at a chain end"
puts $report "scan_en tree: $tree_cells buffers and inverters in $tree_levels levels, $tree_pins pins"
close $report
puts "scan: $registers top registers on chains $west_chain and $east_chain, scan_en tree of\
    $tree_cells cells in $tree_levels levels to $tree_pins pins"

save_stage 6_stitch
estimate_parasitics -placement
stage_figures 6_stitch

# Netlist for the equivalence check, with scan_en held at 0 and the scan
# outputs taken off both sides
write_verilog [file join $results_dir 6_stitch.v]
