# ============================================================================
# chain.tcl  Trace of the slice scan chain
# ============================================================================

# Follows the chain from the scan input port through SI and QN to the scan
# output port. Repair may put buffers into a hop, or move SI behind a pair
# of inverters that it built for the functional loads of the same QN, so
# the trace passes buffers and inverters and counts the inversions. Returns
# the registers in chain order, and errors on a break, a branch, a hop of
# the wrong polarity or a register left out.

proc chain_next_net {net {inverted 0} {depth 0}} {
    set found {}
    if {$depth > 8} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp $::scan_flop_pattern $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list register $inst $inverted]
        } elseif {[regexp {^(BUF|HB|INV)} $master_name]} {
            set flip [expr {[string match INV* $master_name] ? !$inverted : $inverted}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[chain_next_net [$output getNet] $flip [expr {$depth + 1}]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $::scan_out_port} {
            lappend found [list port $bterm $inverted]
        }
    }
    return $found
}

proc trace_chain {} {
    set block [ord::get_db_block]
    set start [$block findBTerm $::scan_in_port]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
        error "chain: $::scan_in_port is not connected"
    }
    set total 0
    foreach inst [$block getInsts] {
        if {[regexp $::scan_flop_pattern [[$inst getMaster] getName]]} {
            incr total
        }
    }

    set order {}
    set net [$start getNet]
    while {1} {
        set next [chain_next_net $net]
        if {[llength $next] != 1} {
            error "chain: [llength $next] successors after [llength $order] registers, on net [$net getName]"
        }
        lassign [lindex $next 0] kind object inverted
        if {$inverted} {
            error "chain: a hop after [llength $order] registers inverts once more, on net [$net getName]"
        }
        if {$kind eq "port"} {
            break
        }
        lappend order $object
        if {[llength $order] > $total} {
            error "chain: loop after $total registers"
        }
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "chain: QN of [$object getName] is open"
        }
    }
    if {[llength $order] != $total} {
        error "chain: [llength $order] of $total scan registers are on the chain"
    }
    return $order
}

# Cells of the scan enable tree and the register pins that it reaches
proc enable_tree {net {depth 0}} {
    set cells 0
    set pins 0
    set levels $depth
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            incr cells
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lassign [enable_tree [$output getNet] [expr {$depth + 1}]] more reached deepest
                    incr cells $more
                    incr pins $reached
                    set levels [expr {max($levels, $deepest)}]
                }
            }
        } else {
            incr pins
        }
    }
    return [list $cells $pins $levels]
}
