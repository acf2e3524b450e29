# ============================================================================
# stitch.tcl  Scan chain stitched by placement
# ============================================================================

source flow/common/stage.tcl
source flow/sf_slice/settings.tcl
source flow/common/kit.tcl
source flow/sf_slice/chain.tcl
source flow/sf_slice/figures.tcl

set sdc_file $flow_sdc_file
load_stage 5_place
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Registers by column
# ============================================================================

# Columns split the span of the registers, so that none is empty
set scan_flops {}
foreach inst [$block getInsts] {
    if {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}
set x_values [lsort -integer [lmap inst $scan_flops {lindex [$inst getLocation] 0}]]
set x_from [lindex $x_values 0]
set column_width [expr {double([lindex $x_values end] - $x_from + 1) / $scan_columns}]
for {set column 0} {$column < $scan_columns} {incr column} {
    set members($column) {}
}

set registers 0
set synchronizers {}
foreach inst $scan_flops {
    lassign [$inst getLocation] x y
    set column [expr {min($scan_columns - 1, int(($x - $x_from) / $column_width))}]
    lappend members($column) [list $x $y $inst]
    incr registers
    if {[string match $sync_first_stage [$inst getName]]} {
        lappend synchronizers [$inst getName]
    }
}

# Even columns run down from the pin edge, odd ones up
set order {}
for {set column 0} {$column < $scan_columns} {incr column} {
    set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
    foreach member [lsort -real $direction -index 1 [lsort -real -index 0 $members($column)]] {
        lappend order [lindex $member 2]
    }
}

# A chain must not end on a synchronizer's first stage, where the scan
# output would sample an asynchronous input. Such a register trades places
# with the one before it.
set last [expr {[llength $order] - 1}]
while {$last > 0 && [string match $sync_first_stage [[lindex $order end] getName]]} {
    set order [lreplace $order $last-1 $last [lindex $order $last] [lindex $order $last-1]]
    incr last -1
}
puts "scan: $registers registers in $scan_columns columns, [llength $synchronizers] synchronizer first stages"

# ============================================================================
# Stitch
# ============================================================================

# SDFH has QN alone, so every hop inverts: the chain takes QN into the next
# SI, and scan_out gives the last register's QN.
set scan_in_term [$block findBTerm $scan_in_port]
set scan_in_net [$scan_in_term getNet]
if {$scan_in_net eq "NULL"} {
    set scan_in_net [odb::dbNet_create $block $scan_in_port]
    $scan_in_term connect $scan_in_net
}

set previous_net $scan_in_net
foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
}

# scan_out is tied low in the RTL: the tie and its buffer go, and the port
# takes the last register's QN
set scan_out_term [$block findBTerm $scan_out_port]
set tie_net [$scan_out_term getNet]
if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            odb::dbInst_destroy $driver
        }
    }
    $scan_out_term disconnect
    if {[llength [$tie_net getITerms]] == 0} {
        odb::dbNet_destroy $tie_net
    }
}
$scan_out_term connect $previous_net

# ============================================================================
# Port buffers, hops, scan enable tree and legal places
# ============================================================================

# Every port that switches meets a buffer of its own, the scan ports
# included, so that the top sees one known cell at each pin.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

set chain [trace_chain]
file mkdir $reports_dir
set report [open [file join $reports_dir 6_stitch_chain.txt] w]
puts $report "chain 0: $scan_in_port to $scan_out_port, [llength $chain] registers, every hop inverts"
puts $report "scan_out after [llength $chain] shifts: [expr {[llength $chain] % 2 ? "inverse of" : "equal to"}] scan_in"
puts $report "synchronizer first stages: [llength $synchronizers]"
set index 0
foreach inst $chain {
    lassign [$inst getLocation] x y
    puts $report [format "%5d %10.3f %10.3f %s" $index [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getName]]
    incr index
}
close $report

lassign [enable_tree [[$block findBTerm $scan_enable_port] getNet]] tree_cells tree_pins tree_levels
set report [open [file join $reports_dir 6_stitch_chain.txt] a]
puts $report "scan_en tree: $tree_cells buffers and inverters in $tree_levels levels, $tree_pins pins"
close $report
puts "scan: [llength $chain] registers on the chain, scan_en tree of $tree_cells cells\
    in $tree_levels levels to $tree_pins pins"

save_stage 6_stitch
stage_figures 6_stitch

# Netlist for the equivalence check, with scan_en held at 0 and the scan
# output taken off both sides
write_verilog [file join $results_dir 6_stitch.v]
