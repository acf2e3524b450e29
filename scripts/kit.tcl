#!/usr/bin/env tclsh
# ============================================================================
# kit.tcl  Macro and cell lists of the installed kit
# ============================================================================

# Usage: tclsh scripts/kit.tcl OUTPUT_DIR [PLATFORM_DIR]

# The lists name the plain Liberty copies under OUTPUT_DIR as it is given.
# Make gives build/kit, so a build folder carried into another checkout
# reads its own copies there.
set out_dir [lindex $argv 0]
if {$out_dir eq ""} {
    puts stderr "usage: kit.tcl OUTPUT_DIR \[PLATFORM_DIR\]"
    exit 2
}
if {[llength $argv] > 1} {
    set platform [file normalize [lindex $argv 1]]
} elseif {[info exists env(FLOW_HOME)]} {
    set platform [file join $env(FLOW_HOME) platforms asap7]
} else {
    puts stderr "kit.tcl: FLOW_HOME is not set and no platform folder was given"
    exit 2
}

set lef_dir [file join $platform lef]
set lib_dir [file join $platform lib NLDM]
set gds_dir [file join $platform gds]
foreach dir [list $lef_dir $lib_dir $gds_dir] {
    if {![file isdirectory $dir]} {
        puts stderr "kit.tcl: missing $dir"
        exit 1
    }
}

# ============================================================================
# Withdrawn macros
# ============================================================================

# The SRAM release withdraws the 256x128 single-port shape. Leaving it out of
# every list makes any instance of it fail to link.
set withdrawn {fakeram_256x128}

set corners {SS TT FF}
set flavours {LVT RVT SLVT}
set cell_groups {AO INVBUF OA SEQ SIMPLE}

file mkdir $out_dir [file join $out_dir lib]

proc fail {message} {
    puts stderr "kit.tcl: $message"
    exit 1
}

# Plain copy of a gzipped Liberty file, for tools that read only plain text
proc plain_liberty {path} {
    global out_dir
    if {[file extension $path] ne ".gz"} {
        return $path
    }
    set target [file join $out_dir lib [file rootname [file tail $path]]]
    if {[file exists $target] && [file mtime $target] >= [file mtime $path]} {
        return $target
    }
    set in [open $path rb]
    zlib push gunzip $in
    set out [open $target.part wb]
    fcopy $in $out
    close $in
    close $out
    file rename -force $target.part $target
    return $target
}

# ============================================================================
# Technology and standard cells
# ============================================================================

set tech_lef [glob -nocomplain [file join $lef_dir asap7_tech_1x_*.lef]]
if {[llength $tech_lef] != 1} {
    fail "expected one technology LEF in $lef_dir, found [llength $tech_lef]"
}

array set tag {LVT L RVT R SLVT SL}
set cell_lef {}
set cell_gds {}
foreach flavour $flavours {
    set lef [glob -nocomplain [file join $lef_dir asap7sc7p5t_28_$tag($flavour)_1x_*.lef]]
    set gds [glob -nocomplain [file join $gds_dir asap7sc7p5t_28_$tag($flavour)_*.gds]]
    if {[llength $lef] != 1 || [llength $gds] != 1} {
        fail "expected one LEF and one GDS of the $flavour cells"
    }
    lappend cell_lef [lindex $lef 0]
    lappend cell_gds [lindex $gds 0]
}

# Behavioural cell models, typical RVT only, for simulating the kit cells
# that the RTL instantiates (the clock gate)
set cell_verilog [lsort [glob -nocomplain \
    [file join $platform verilog stdcell asap7sc7p5t_*.v]]]
if {[llength $cell_verilog] == 0} {
    fail "no cell models in [file join $platform verilog stdcell]"
}

# The kit ships two dates of some files; the oldest date is the set that the
# other groups of the same corner come from.
foreach corner $corners {
    set cell_lib($corner) {}
    foreach flavour $flavours {
        set cell_lib($corner,$flavour) {}
        foreach group $cell_groups {
            set found [lsort [glob -nocomplain \
                [file join $lib_dir asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]]]
            if {[llength $found] == 0} {
                fail "no $group $flavour Liberty at $corner"
            }
            set plain [plain_liberty [lindex $found 0]]
            lappend cell_lib($corner,$flavour) $plain
            lappend cell_lib($corner) $plain
        }
    }
}

# ============================================================================
# Macros
# ============================================================================

set macros {}
set removed {}
foreach lef [lsort [glob -nocomplain [file join $lef_dir fake*.lef]]] {
    set name [file rootname [file tail $lef]]
    if {$name in $withdrawn} {
        lappend removed $name
        continue
    }
    if {![file exists [file join $lib_dir $name.lib]]} {
        fail "macro $name has a LEF and no Liberty"
    }
    lappend macros $name
}
foreach name $withdrawn {
    if {$name ni $removed} {
        puts stderr "kit.tcl: note: $name is not in this kit"
    }
}

# Each macro has one Liberty file, characterized at the typical corner only.
# Every corner's list therefore names that same file, and timing through the
# macros at SS and FF is an estimate.
set macro_lef {}
set macro_lib {}
foreach name $macros {
    lappend macro_lef [file join $lef_dir $name.lef]
    lappend macro_lib [file join $lib_dir $name.lib]
}

# ============================================================================
# Output files
# ============================================================================

proc write_file {name text} {
    global out_dir
    set path [file join $out_dir $name]
    set channel [open $path.part w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.part $path
}

proc list_text {items} {
    if {[llength $items] == 0} {
        return ""
    }
    return "[join $items \n]\n"
}

write_file macros.txt [list_text $macros]
write_file removed.txt [list_text $removed]
write_file macro_lef.list [list_text $macro_lef]
write_file tech_lef.list [list_text $tech_lef]
write_file cell_lef.list [list_text $cell_lef]
write_file cell_gds.list [list_text $cell_gds]
write_file cell_verilog.list [list_text $cell_verilog]
foreach corner $corners {
    set lower [string tolower $corner]
    write_file macro_lib_$lower.list [list_text $macro_lib]
    write_file cell_lib_$lower.list [list_text $cell_lib($corner)]
    foreach flavour $flavours {
        write_file cell_lib_${lower}_[string tolower $flavour].list \
            [list_text $cell_lib($corner,$flavour)]
    }
}

# Make variables
set mk {}
lappend mk "# Written by scripts/kit.tcl from $platform"
lappend mk "KIT_PLATFORM := $platform"
lappend mk "KIT_REMOVED := $removed"
lappend mk "KIT_MACROS := $macros"
lappend mk "KIT_TECH_LEF := $tech_lef"
lappend mk "KIT_CELL_LEF := $cell_lef"
lappend mk "KIT_CELL_GDS := $cell_gds"
lappend mk "KIT_CELL_VERILOG := $cell_verilog"
lappend mk "KIT_MACRO_LEF := $macro_lef"
foreach corner $corners {
    lappend mk "KIT_MACRO_LIB_$corner := $macro_lib"
    lappend mk "KIT_CELL_LIB_$corner := $cell_lib($corner)"
    foreach flavour $flavours {
        lappend mk "KIT_CELL_LIB_${corner}_$flavour := $cell_lib($corner,$flavour)"
    }
}
write_file kit.mk "[join $mk \n]\n"

# Tcl variables, for synthesis and layout scripts
set tcl {}
lappend tcl "# Written by scripts/kit.tcl from $platform"
lappend tcl [list set kit_platform $platform]
lappend tcl [list set kit_removed $removed]
lappend tcl [list set kit_macros $macros]
lappend tcl [list set kit_tech_lef [lindex $tech_lef 0]]
lappend tcl [list set kit_cell_lef $cell_lef]
lappend tcl [list set kit_cell_gds $cell_gds]
lappend tcl [list set kit_cell_verilog $cell_verilog]
lappend tcl [list set kit_macro_lef $macro_lef]
foreach corner $corners {
    set lower [string tolower $corner]
    lappend tcl [list set kit_macro_lib($lower) $macro_lib]
    lappend tcl [list set kit_cell_lib($lower) $cell_lib($corner)]
    foreach flavour $flavours {
        lappend tcl [list set kit_cell_lib($lower,[string tolower $flavour]) \
            $cell_lib($corner,$flavour)]
    }
}
write_file kit.tcl "[join $tcl \n]\n"

puts "kit: [llength $macros] macros from $platform, withdrawn: $removed"
