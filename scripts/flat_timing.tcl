# ============================================================================
# flat_timing.tcl  Flat timing of the top with its eight slices
# ============================================================================

# Usage: sta -exit scripts/flat_timing.tcl, with the FLAT_* variables that
# tools/checks.mk sets. Exit 1 on any miss, 2 on a missing input.

proc stop {message} {
    puts stderr "flat_timing: $message"
    exit 2
}

foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF LIBS SDC MODE CORNER ROLE OUT} {
    if {![info exists ::env(FLAT_$name)] || [string trim $::env(FLAT_$name)] eq ""} {
        stop "FLAT_$name is not set"
    }
    set [string tolower $name] [string trim $::env(FLAT_$name)]
}
foreach path [concat $top_netlist $slice_netlist $top_spef $slice_spef $libs $sdc] {
    if {![file readable $path] || [file size $path] == 0} {
        stop "missing or empty input $path"
    }
}
file mkdir $out
set report [open [file join $out report.txt] w]
set failures {}

proc note {text} {
    puts $::report $text
    puts $text
}

proc elapsed {what} {
    puts [format "%5d s  %s" [expr {[clock seconds] - $::started}] $what]
}
set started [clock seconds]

proc miss {text} {
    lappend ::failures $text
    note "FAIL  $text"
}

# ============================================================================
# Design
# ============================================================================

# Liberty's output-pin timing groups are harmless here
suppress_msg 1212
foreach lib $libs {
    read_liberty $lib
}
elapsed "Liberty read"
read_verilog $slice_netlist
read_verilog $top_netlist

# A cell without a view stops the link, where it would otherwise become an
# empty black box that times nothing.
if {[catch {link_design -no_black_boxes snoop_filter} linked] || $linked != 1} {
    miss "link: an instance has no Liberty view or module, see the log"
    close $report
    exit 1
}

set slices [lsort [lmap cell [get_cells -quiet -filter "ref_name == sf_slice" *] {get_full_name $cell}]]
if {[llength $slices] != 8} {
    miss "[llength $slices] instances of sf_slice, 8 expected"
}

# ============================================================================
# Parasitics
# ============================================================================

proc read_parasitics {} {
    global top_spef slice_spef slices
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $top_spef] 1]
    read_spef $top_spef
    foreach slice $slices {
        read_spef -path $slice $slice_spef
    }
    sta::set_path_divider /
}
read_parasitics
elapsed "design linked and parasitics read"

# A driver without parasitics counts only when its net has a load: dangling
# outputs and unread inputs have no wire to extract.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set checked 0
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (?:partially )?unannotated drivers} $line -> count]} {
        incr checked
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        miss "parasitics: unparsed line '$line'"
        continue
    }
    # An output pin left unconnected has no net, which the query gives as NULL
    if {$net eq "NULL"} {
        continue
    }
    if {$net eq "" || [llength [sta::net_load_pins $net]] > 0} {
        lappend unannotated $name
    }
}
if {$checked != 2} {
    miss "parasitics: report_parasitic_annotation gave no counts"
} elseif {[llength $unannotated]} {
    miss "parasitics: [llength $unannotated] loaded drivers lack parasitics, such as [lrange $unannotated 0 4]"
} else {
    note "pass  parasitics: every loaded driver annotated"
}

# ============================================================================
# Constraints
# ============================================================================

# The top's own SDC as sign-off reads it, with the tree built
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
}
set ::clock_tree_built 1

# Sign-off's top run sees each slice as a block and takes the mean clock
# arrival, from which the port budgets count, over the top's own registers.
# Flat, the slices' 32,700 registers would outweigh them, so they are hidden
# while the SDC is read.
rename ::sta::all_registers ::sta::flat_all_registers
proc ::sta::all_registers {args} {
    set found {}
    foreach object [::sta::flat_all_registers {*}$args] {
        if {[lindex [split [get_full_name $object] /] 0] ni $::slices} {
            lappend found $object
        }
    }
    return $found
}
foreach file $sdc {
    if {[catch {uplevel #0 [list source $file]} message]} {
        miss "constraints: $file: $message"
        close $report
        exit 1
    }
}
rename ::sta::all_registers {}
rename ::sta::flat_all_registers ::sta::all_registers

foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

elapsed "constraints read"

# Port budgets count from these registers' clock pins
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    note "note  port budgets on $clock count from $pin"
}

# Loads set by the SDC reach the nets' reduced models only through a new read
read_parasitics
elapsed "parasitics read again"

# ============================================================================
# Unclocked registers and unconstrained endpoints
# ============================================================================

check_setup -verbose -no_clock -unconstrained_endpoints -generated_clocks -loops > [file join $out unconstrained.txt]
set channel [open [file join $out unconstrained.txt]]
set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*$}]
close $channel
elapsed "endpoints checked"

# Spare flops have their clock tied low until an ECO connects them
set spare_pattern {^\s*(\S+/)?spare_[0-9]+_DFFHQNx1/CLK$}
set spare_clocks [llength [lsearch -all -regexp $lines $spare_pattern]]
set lines [lsearch -all -inline -not -regexp $lines $spare_pattern]
if {[llength $lines] == 1 && [regexp {^Warning: There are ([0-9]+) unclocked register/latch pins\.$} [lindex $lines 0] -> count]
        && $count == $spare_clocks} {
    set lines {}
}
note "note  $spare_clocks spare flops left unclocked, as placed"
if {[llength $lines]} {
    miss "constraints: check_setup reports [lindex $lines 0] ([llength $lines] lines in unconstrained.txt)"
} else {
    note "pass  constraints: every register clocked, every endpoint constrained"
}

# ============================================================================
# Slack
# ============================================================================

proc ps {seconds} {
    format %.1f [sta::time_sta_ui $seconds]
}

# Where a path starts or ends: a slice's instance name or top
proc level {pin} {
    set name [lindex [split [get_full_name $pin] /] 0]
    expr {$name in $::slices ? $name : "top"}
}

proc path_line {end} {
    set start [get_property $end startpoint]
    set stop [get_property $end endpoint]
    format "    %9.1f ps  %-22s %s" [get_property $end slack] "[level $start] to [level $stop]" \
        "[get_full_name $start] -> [get_full_name $stop]"
}

# Leaf pins just across each slice boundary: the loads inside the slice on
# its inputs, and the loads in the top on its outputs. Every path over a
# boundary passes one of them and no other path does, so their slack is the
# boundary's. The clock is left out.
array set crossing {}
foreach slice $slices {
    foreach port [get_pins -of_objects [get_cells $slice]] {
        set into [expr {[get_property $port direction] eq "input"}]
        set connected [$port connected_pin_iterator]
        while {[$connected has_next]} {
            set pin [$connected next]
            if {[$pin is_leaf] && [$pin is_load] && ![sta::is_clock $pin] && ([level $pin] eq $slice) == $into} {
                set crossing([get_full_name $pin]) $pin
            }
        }
        $connected finish
    }
}
if {[array size crossing] == 0} {
    miss "boundary: no pin found across a slice boundary"
}
elapsed "[array size crossing] boundary pins found"

# Endpoints in the top: its registers' data pins and its outputs
set top_ends [all_outputs]
foreach pin [all_registers -data_pins] {
    if {[level $pin] eq "top"} {
        lappend top_ends $pin
    }
}

set figures {}
foreach side {max min} check {setup hold} {
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1e-3} {
        miss "$check: no constrained path"
        dict set figures $check {- - -}
        continue
    }
    set total [sta::total_negative_slack_cmd $side]
    elapsed "$check slack"
    if {$worst < 0} {
        miss "$check: worst slack [ps $worst] ps, total negative [ps $total] ps"
    } else {
        note "pass  $check: worst slack [ps $worst] ps"
    }

    # The eight copies of a slice path count once
    note "  worst $check paths:"
    set shown {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
        set key [regsub -all {u_slice_\d+} "[get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]" u_slice]
        if {$key ni $shown && [llength $shown] < 5} {
            lappend shown $key
            note [path_line $end]
        }
    }

    # Paths that end in the top, which the top's own sign-off run also times
    note "  worst $check path ending in the top:"
    foreach end [lrange [find_timing_paths -path_delay $side -to $top_ends -group_path_count 1 -sort_by_slack] 0 0] {
        note [path_line $end]
    }

    # The three worst boundary pins, and the worst path through each
    set ranked {}
    foreach {name pin} [array get crossing] {
        set slack [get_property $pin slack_$side]
        if {[string is double -strict $slack] && $slack < 1e6} {
            lappend ranked [list $slack $pin]
        }
    }
    set ranked [lsort -real -index 0 $ranked]
    set boundary [expr {[llength $ranked] ? [format %.1f [lindex $ranked 0 0]] : "-"}]
    note "  worst $check paths across a slice boundary:"
    foreach entry [lrange $ranked 0 2] {
        foreach end [find_timing_paths -path_delay $side -through [lindex $entry 1] -group_path_count 1] {
            note [path_line $end]
        }
    }
    dict set figures $check [list [ps $worst] [ps $total] $boundary]
    elapsed "$check paths"
}
elapsed "paths reported"

# ============================================================================
# Verdict
# ============================================================================

lassign [dict get $figures setup] setup_worst setup_total setup_boundary
lassign [dict get $figures hold] hold_worst hold_total hold_boundary
set verdict [expr {[llength $failures] ? "FAIL" : "pass"}]
set line [format "%-5s %-2s  setup %7s TNS %8s boundary %7s   hold %7s TNS %8s boundary %7s   %s" \
    $mode $corner $setup_worst $setup_total $setup_boundary $hold_worst $hold_total $hold_boundary $verdict]
set channel [open [file join $out summary.txt] w]
puts $channel $line
close $channel
close $report
puts $line
exit [expr {[llength $failures] ? 1 : 0}]
