# ============================================================================
# synth.tcl  Synthesis of one level with gatesyn
# ============================================================================

# Settings, as name=value words after the script name. top, rtl (a file
# listing the sources) and out are required. Lists are separated by commas.
array set setting {
    kit         build/kit
    sdc         ""
    sdc_dir     ""
    resets      ""
    corner      ss
    blackbox    ""
    box_libs    ""
    dont_use    ""
    slvt        allow
    leak_price  ""
    effort      medium
    hierarchy   flat
    threads     8
}
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> name value]} {
        error "synth.tcl: expected name=value, got '$word'"
    }
    set setting($name) $value
}
foreach name {top rtl out} {
    if {![info exists setting($name)] || $setting($name) eq ""} {
        error "synth.tcl: $name is not given"
    }
}
proc split_commas {text} {
    set items {}
    foreach item [split $text ","] {
        if {[string trim $item] ne ""} {
            lappend items [string trim $item]
        }
    }
    return $items
}

set top $setting(top)
set out $setting(out)
file mkdir $out
source [file join $setting(kit) kit.tcl]
set_thread_count $setting(threads)

# ============================================================================
# Libraries
# ============================================================================

# The first library sets the units (ps, fF), so the cells go ahead of the
# macros, whose files are in ns and pF.
read_liberty $kit_cell_lib($setting(corner))
read_liberty $kit_macro_lib($setting(corner))
foreach box_lib [split_commas $setting(box_libs)] {
    read_liberty $box_lib
}
read_lef [concat [list $kit_tech_lef] $kit_cell_lef $kit_macro_lef]
flow_source [file join $kit_platform setRC.tcl]

# DFFHQx4 has no scan twin, and the layout swaps every flop for one.
# Scan flops come in only at scan insertion. The smallest drive strengths
# stay barred, as in the platform's own settings for the router.
set dont_use {
    DFFHQx4_ASAP7_75t_*
    DFFLQx4_ASAP7_75t_*
    SDF*_ASAP7_75t_*
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
}
if {$setting(slvt) eq "deny"} {
    lappend dont_use *_ASAP7_75t_SL
}
set dont_use [concat $dont_use [split_commas $setting(dont_use)]]
set_dont_use $dont_use

# ============================================================================
# Design
# ============================================================================

set sources {}
set list_file [open $setting(rtl) r]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend sources $line
    }
}
close $list_file

# Modules are kept apart only for the area report by module. A level's
# netlist is built flat.
if {$setting(hierarchy) eq "apart"} {
    set_keep_hierarchy -all
}

set read_options [list -top $top]
foreach box [split_commas $setting(blackbox)] {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources
set resets [split_commas $setting(resets)]
if {[llength $resets] > 0} {
    set_reset_inputs $resets
}

# Registers as written, never inverted, so that the sign-off structure check
# and the equivalence check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Clock gates come only from the RTL's own wrapper.
set_clock_gating -off

# ============================================================================
# Constraints and build
# ============================================================================

if {$setting(sdc) ne ""} {
    if {$setting(sdc_dir) ne ""} {
        read_sdc -read_dir $setting(sdc_dir) $setting(sdc)
    } else {
        read_sdc $setting(sdc)
    }
}

# Instantiated clock gates stay even where their enable is constant.
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[string match {*$_*} [get_full_name $cell]]} {
        continue
    }
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend gates $cell
    }
}
if {[llength $gates] > 0} {
    set_dont_touch $gates
}

# A higher leakage price moves cells from SLVT to LVT and RVT where timing
# allows.
if {$setting(leak_price) ne ""} {
    set_layout_estimate -figures [list leak_price $setting(leak_price)]
}

synthesize -effort $setting(effort) -stages [file join $out stages] \
    -removed [file join $out removed.txt]

# ============================================================================
# Reports and netlist
# ============================================================================

report_results > [file join $out results.txt]
report_cell_usage > [file join $out cells.txt]
report_estimate > [file join $out estimate.txt]
report_checks -path_count 20 > [file join $out checks.txt]
report_check_types -violators > [file join $out design_rules.txt]
write_register_record [file join $out registers.tsv]
write_netlist [file join $out $top.v]

# Threshold voltage shares of the standard cells
array set flavour_count {L 0 R 0 SL 0}
set cell_total 0
set flop_total 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
        incr flavour_count($flavour)
        incr cell_total
        if {[regexp {^(DFF|SDF)} $master]} {
            incr flop_total
        }
    }
}
set report [open [file join $out vt.txt] w]
puts $report [format "%-8s %8s %8s" flavour cells share]
foreach flavour {L R SL} {
    set share [expr {$cell_total ? 100.0 * $flavour_count($flavour) / $cell_total : 0.0}]
    puts $report [format "%-8s %8d %7.1f%%" ${flavour}VT $flavour_count($flavour) $share]
}
puts $report [format "%-8s %8d" cells $cell_total]
puts $report [format "%-8s %8d" flops $flop_total]
close $report
