# ============================================================================
# scan_swap.tcl  Top flops swapped for scan flops
# ============================================================================

source flow/common/stage.tcl
source flow/snoop_filter/settings.tcl
source flow/common/kit.tcl
source flow/snoop_filter/views.tcl

load_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set enable_term [$block findBTerm $scan_enable_port]
if {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL"} {
    error "scan: port $scan_enable_port is missing or unconnected"
}
set enable_net [$enable_term getNet]

# Scan twin of a master, or "" for none
proc scan_twin {master_name} {
    foreach {pattern replacement} $::scan_map {
        if {[regexp $pattern $master_name]} {
            return [regsub $pattern $master_name $replacement]
        }
    }
    return ""
}

# ============================================================================
# Swap
# ============================================================================

# A scan flop takes over each flop's name, nets and region, so that
# equivalence checking still pairs registers by name. SI takes the flop's own
# output until the chains are stitched.
array set swapped {}
set missing {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name] || [string match spare_* [$inst getName]]} {
        continue
    }
    set twin_name [scan_twin $master_name]
    set twin [$db findMaster $twin_name]
    if {$twin_name eq "" || $twin eq "NULL"} {
        lappend missing "[$inst getName] ($master_name)"
        continue
    }

    set name [$inst getName]
    set group [$inst getGroup]
    set scan_inst [odb::dbInst_create $block $twin ${name}_scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set scan_iterm [$scan_inst findITerm [[$iterm getMTerm] getName]]
        if {$net ne "NULL" && $scan_iterm ne "NULL"} {
            $scan_iterm connect $net
        }
    }
    set output_net [[$scan_inst findITerm QN] getNet]
    if {$output_net eq "NULL"} {
        set output_net [odb::dbNet_create $block ${name}_QN]
        [$scan_inst findITerm QN] connect $output_net
    }
    [$scan_inst findITerm SE] connect $enable_net
    [$scan_inst findITerm SI] connect $output_net

    odb::dbInst_destroy $inst
    $scan_inst rename $name
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    incr swapped($master_name)
}

if {[llength $missing] > 0} {
    error "scan: [llength $missing] flops have no scan twin: [lrange $missing 0 9]"
}

# ============================================================================
# Report
# ============================================================================

file mkdir $reports_dir
set report [open [file join $reports_dir 2_scan.txt] w]
puts $report [format "%-28s %-28s %8s" "flop" "scan flop" count]
set total 0
foreach master_name [lsort [array names swapped]] {
    puts $report [format "%-28s %-28s %8d" $master_name [scan_twin $master_name] $swapped($master_name)]
    incr total $swapped($master_name)
}
puts $report [format "%-57s %8d" total $total]
close $report
puts "scan: $total flops swapped, SE on $scan_enable_port, chains not stitched"

save_stage 2_scan
