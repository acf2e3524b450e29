#!/usr/bin/env tclsh
# ============================================================================
# eq_job.tcl  Equivalence job of a netlist against the RTL
# ============================================================================

# Settings, as name=value words after the script name. top, rtl (a file
# listing the sources), netlist, dir and clocks are required. Lists are
# separated by commas, and constants and resets are given as name:value.
array set setting {
    stages      ""
    kit         build/kit
    corner      ss
    constants   ""
    remove      ""
    blackbox    ""
    mode        replace
    reset       ""
    reset_ticks ""
    registers   ""
    clock_gates ""
    search      ""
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

proc pairs {text} {
    set items {}
    foreach pair [split_commas $text] {
        lassign [split $pair ":"] name value
        lappend items "$name: $value"
    }
    return "{[join $items {, }]}"
}

set clocks [split_commas $setting(clocks)]
set keys {}
lappend keys mode $setting(mode)
if {$setting(reset) ne ""} {
    lappend keys reset [pairs $setting(reset)]
    lappend keys reset_cycles $setting(reset_ticks)
}
if {$setting(registers) ne ""} {
    lappend keys registers $setting(registers)
}
if {$setting(clock_gates) ne ""} {
    lappend keys clock_gates $setting(clock_gates)
}
if {$setting(search) ne ""} {
    lappend keys search $setting(search)
}
lappend keys golden_x $golden_x
lappend keys coarse_cells true
lappend keys clock [quoted $clocks]
if {[llength $clocks] > 1} {
    lappend keys control_rule off
}
if {$setting(constants) ne ""} {
    lappend keys constants [pairs $setting(constants)]
}
if {[llength $hints] > 0} {
    lappend keys hints [quoted $hints]
}

# Keys that the checker marks as letting something off, with the values that
# do. The job names them in its first line, and the pass line repeats them.
array set weakening {
    mode         *
    reset_cycles *
    registers    free
    clock_gates  as_enables
    golden_x     dont_care
    coarse_cells {true words print gates gates_two_state}
    control_rule off
    constants    *
}
set relied {}
foreach {key value} $keys {
    if {[info exists weakening($key)] &&
        ($weakening($key) eq "*" || $value in $weakening($key))} {
        lappend relied $key
    }
}

set job {}
lappend job "# relied on: [join $relied {, }]"
lappend job "input_paths:"
lappend job {  - ['in/ref.v', 'in/ref.v.boxes']}
lappend job {  - ['in/net.v', 'in/ref.v.boxes']}
lappend job "verilog_design1_top: '$top'"
lappend job "verilog_design2_top: '$top'"
lappend job "liberty_files: [quoted $libraries]"
foreach {key value} $keys {
    lappend job "$key: $value"
}
lappend job "report_json: 'report.json'"
lappend job "log_file: 'eqcheck.log'"
lappend job "budget_wall_s: $setting(budget)"
lappend job "threads: $setting(threads)"
write_text [file join $job_dir job.yaml] "[join $job \n]\n"
puts "eq_job: $job_dir/job.yaml"
