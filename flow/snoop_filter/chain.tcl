# ============================================================================
# chain.tcl  Trace of the top's scan chains
# ============================================================================

# A chain runs from scan_in[k] to scan_out[k] through scan registers (SI to
# QN), lockup latches (D to Q) and slices (scan_in to scan_out). Repair may
# put buffers or inverter pairs into a hop, so the trace passes buffers and
# inverters and checks that each hop keeps its polarity.

proc chain_successors {net {inverted 0} {depth 0}} {
    set found {}
    if {$depth > 24} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp $::scan_flop_pattern $master_name] && $pin eq "SI"} {
            lappend found [list register $inst $inverted]
        } elseif {$master_name eq $::lockup_master && $pin eq "D"} {
            lappend found [list latch $inst $inverted]
        } elseif {[$master isBlock] && $pin eq $::scan_in_port} {
            lappend found [list slice $inst $inverted]
        } elseif {[regexp {^(BUF|HB|INV)} $master_name]} {
            set flip [expr {[string match INV* $master_name] ? !$inverted : $inverted}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[chain_successors [$output getNet] $flip [expr {$depth + 1}]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
            lappend found [list port $bterm $inverted]
        }
    }
    return $found
}

# Elements of chain k in order, each {kind instance}; errors on a break, a
# branch, a hop of the wrong polarity or the wrong output port
proc trace_top_chain {index} {
    set block [ord::get_db_block]
    set start [$block findBTerm "$::scan_in_port\[$index\]"]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
        error "chain $index: $::scan_in_port\[$index\] is not connected"
    }
    set order {}
    set net [$start getNet]
    while {1} {
        set next [chain_successors $net]
        if {[llength $next] != 1} {
            error "chain $index: [llength $next] successors after [llength $order] elements, on net [$net getName]"
        }
        lassign [lindex $next 0] kind object inverted
        if {$inverted} {
            error "chain $index: a hop after [llength $order] elements inverts once more, on net [$net getName]"
        }
        if {$kind eq "port"} {
            if {[$object getName] ne "$::scan_out_port\[$index\]"} {
                error "chain $index: ends on [$object getName]"
            }
            break
        }
        lappend order [list $kind $object]
        if {[llength $order] > 10000} {
            error "chain $index: loop"
        }
        switch -- $kind {
            register { set net [[$object findITerm QN] getNet] }
            latch    { set net [[$object findITerm Q] getNet] }
            slice    { set net [[$object findITerm $::scan_out_port] getNet] }
        }
        if {$net eq "NULL"} {
            error "chain $index: the output of [$object getName] is open"
        }
    }
    return $order
}

# Every top register on chain 8 or 9, once; every chain traced whole
proc trace_top_chains {} {
    set block [ord::get_db_block]
    set chains {}
    set on_chain 0
    for {set index 0} {$index <= $::east_chain} {incr index} {
        set order [trace_top_chain $index]
        dict set chains $index $order
        foreach element $order {
            if {[lindex $element 0] eq "register"} {
                incr on_chain
            }
        }
    }
    set total 0
    foreach inst [$block getInsts] {
        if {[regexp $::scan_flop_pattern [[$inst getMaster] getName]]} {
            incr total
        }
    }
    if {$on_chain != $total} {
        error "chains: $on_chain of $total scan registers are on a chain"
    }
    return $chains
}

# Buffers and inverters of the scan enable tree, and the pins that it reaches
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

# Chain report: length, latches and slices of each chain, and the order of
# the top's own chains
proc write_chain_report {file_name chains} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set out [open $file_name w]
    dict for {index order} $chains {
        array set count {register 0 latch 0 slice 0}
        foreach element $order {
            incr count([lindex $element 0])
        }
        puts $out [format "chain %d: %s\[%d\] to %s\[%d\], %d registers, %d lockup latches, %d slices" \
            $index $::scan_in_port $index $::scan_out_port $index $count(register) $count(latch) $count(slice)]
    }
    dict for {index order} $chains {
        if {$index < $::slice_chains} {
            continue
        }
        puts $out "\nchain $index"
        set position 0
        foreach element $order {
            lassign $element kind inst
            lassign [$inst getLocation] x y
            set clock [[[$inst findITerm CLK] getNet] getName]
            puts $out [format "%5d %-8s %10.3f %10.3f %-10s %s" $position $kind \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $clock [$inst getName]]
            incr position
        }
    }
    close $out
}
