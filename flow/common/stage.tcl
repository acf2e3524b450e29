# ============================================================================
# stage.tcl  Loading and saving of one flow stage
# ============================================================================

# Value of an environment variable, or a default
proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc need_file {path what} {
    if {![file exists $path]} {
        error "missing $what: $path"
    }
}

# Database of the previous stage, with its constraints
proc load_stage {name} {
    set path [file join $::results_dir $name.odb]
    need_file $path "database of stage $name"
    need_file $::sdc_file constraints
    read_db $path
    kit_finish
    read_sdc $::sdc_file
}

# Database, and a DEF for the open tools and sign-off. STAGE_CHECKS names
# an optional script of the router's own end-of-stage checks.
proc save_stage {name} {
    set check_script [env_or STAGE_CHECKS ""]
    if {$check_script ne ""} {
        set ::stage $name
        source $check_script
    }
    file mkdir $::results_dir
    write_db [file join $::results_dir $name.odb]
    write_def [file join $::results_dir $name.def]
    puts "stage $name saved after [elapsed_run_time] s"
}
