#!/usr/bin/env tclsh
# ============================================================================
# eq_job.tcl  Equivalence job of a netlist against the RTL
# ============================================================================

# Settings, as name=value words after the script name. top, rtl (a file
# listing the sources), netlist, dir and clocks are required. Lists are
# separated by commas, and constants are given as name:value.
array set setting {
    stages      ""
    kit         build/kit
    corner      ss
    constants   ""
    remove      ""
    blackbox    ""
    budget      1800
    threads     8
}
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> name value]} {
        puts stderr "eq_job.tcl: expected name=value, got '$word'"
        exit 2
    }
    set setting($name) $value
}
foreach name {top rtl netlist dir clocks} {
    if {![info exists setting($name)] || $setting($name) eq ""} {
        puts stderr "eq_job.tcl: $name is not given"
        exit 2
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

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so every path is resolved and the inputs go into in/.
set top $setting(top)
file mkdir $setting(dir)
set job_dir [file normalize [file join [pwd] $setting(dir)]]
set job_dir [exec readlink -f $job_dir]
set input_dir [file join $job_dir in]
file delete -force $input_dir
file mkdir $input_dir

source [file join $setting(kit) kit.tcl]
set libraries [concat $kit_cell_lib($setting(corner)) $kit_macro_lib($setting(corner))]
set libraries [lmap path $libraries {exec readlink -f $path}]

set sources {}
foreach line [split [read_text $setting(rtl)] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend sources [file normalize $line]
    }
}

# ============================================================================
# Reference
# ============================================================================

set reference [file join $input_dir ref.v]
set command [list gatesyn ref --top $top -o $reference --findings $reference.found]
foreach library $libraries {
    lappend command --lib $library
}
foreach box [split_commas $setting(blackbox)] {
    lappend command --blackbox $box
}
foreach port [split_commas $setting(remove)] {
    lappend command --remove-port $port
}
lappend command --threads $setting(threads)
if {[catch {exec {*}$command {*}$sources 2>@stderr} message]} {
    puts stderr "eq_job.tcl: the reference failed: $message"
    exit 1
}
if {![file exists $reference.boxes]} {
    write_text $reference.boxes ""
}

# An x in the reference may take any value only where the RTL leaves it open.
set golden_x free
foreach line [split [read_text $reference.found] "\n"] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        set golden_x dont_care
    }
}

# ============================================================================
# Candidate
# ============================================================================

# Ports that the reference lacks become inner wires of a copy of the netlist.
set netlist [read_text $setting(netlist)]
set removed [split_commas $setting(remove)]
if {[llength $removed] > 0} {
    set pattern "(module\\s+\\\\?$top\\s*\\()(\[^)\]*)(\\)\\s*;)"
    if {![regexp -indices $pattern $netlist -> head ports tail]} {
        puts stderr "eq_job.tcl: no header of module $top in $setting(netlist)"
        exit 1
    }
    set kept {}
    foreach port [split [string range $netlist {*}$ports] ","] {
        if {[string trim $port] ni $removed} {
            lappend kept [string trim $port]
        }
    }
    set netlist [string replace $netlist {*}$ports "[join $kept {, }]"]
    foreach port $removed {
        regsub -all "(^|\\n)(\\s*)output(\\s+(\\\[\[^\]\]*\\\])?\\s*$port\\s*;)" \
            $netlist "\\1\\2wire\\3" netlist
    }
}
set candidate [file join $input_dir net.v]
write_text $candidate $netlist

set hints {}
if {$setting(stages) ne ""} {
    file copy -force [exec readlink -f $setting(stages)] [file join $input_dir stages]
    lappend hints in/stages
}

# ============================================================================
# Job file
# ============================================================================

proc quoted {items} {
    return "\[[join [lmap item $items {format '%s' $item}] {, }]\]"
}

set clocks [split_commas $setting(clocks)]
set job {}
lappend job "input_paths:"
lappend job {  - ['in/ref.v', 'in/ref.v.boxes']}
lappend job {  - ['in/net.v', 'in/ref.v.boxes']}
lappend job "verilog_design1_top: '$top'"
lappend job "verilog_design2_top: '$top'"
lappend job "liberty_files: [quoted $libraries]"
lappend job "mode: replace"
lappend job "golden_x: $golden_x"
lappend job "coarse_cells: true"
lappend job "clock: [quoted $clocks]"
if {[llength $clocks] > 1} {
    lappend job "control_rule: off"
}
set constants {}
foreach pair [split_commas $setting(constants)] {
    lassign [split $pair ":"] name value
    lappend constants "$name: $value"
}
if {[llength $constants] > 0} {
    lappend job "constants: {[join $constants {, }]}"
}
if {[llength $hints] > 0} {
    lappend job "hints: [quoted $hints]"
}
lappend job "report_json: 'report.json'"
lappend job "log_file: 'eqcheck.log'"
lappend job "budget_wall_s: $setting(budget)"
lappend job "threads: $setting(threads)"
write_text [file join $job_dir job.yaml] "[join $job \n]\n"
puts "eq_job: $job_dir/job.yaml"
