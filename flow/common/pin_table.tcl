# ============================================================================
# pin_table.tcl  Pins placed from a committed pin table
# ============================================================================

# Places every signal port of the design that the table lists, fixed, with
# the table's layer, centre and size. Returns the ports that it does not
# list. A listed port that the design lacks stops the stage, because the
# table is the interface that chip integration holds.
proc place_table_pins {table_file} {
    need_file $table_file "pin table"
    set channel [open $table_file]
    set lines [split [read $channel] "\n"]
    close $channel

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set columns {}
    set placed {}
    foreach line $lines {
        if {$line eq "" || [string match "#*" $line]} {
            continue
        }
        set fields [split $line ","]
        if {$columns eq ""} {
            set columns $fields
            continue
        }
        set row [dict create]
        foreach column $columns value $fields {
            dict set row $column $value
        }
        if {[dict get $row use] ne "SIGNAL"} {
            continue
        }
        set name [dict get $row pin]
        if {[$block findBTerm $name] eq "NULL"} {
            error "pins: $name of $table_file is no port of the design"
        }
        set layer [[ord::get_db_tech] findLayer [dict get $row layer]]
        if {$layer eq "NULL"} {
            error "pins: $name of $table_file is on an unknown layer [dict get $row layer]"
        }
        foreach axis {x y} size {width height} {
            set centre [dict get $row $axis]
            set half [expr {[dict get $row $size] / 2.0}]
            set low($axis) [expr {round(($centre - $half) * $dbu)}]
            set high($axis) [expr {round(($centre + $half) * $dbu)}]
        }

        # The shape is drawn from the table's edges, which are whole database
        # units, so that a centre half a unit off the grid does not push a
        # pin past the die.
        set bterm [$block findBTerm $name]
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $low(x) $low(y) $high(x) $high(y)
        $bpin setPlacementStatus FIRM
        lappend placed $name
    }
    if {[llength $placed] == 0} {
        error "pins: $table_file lists no signal pin"
    }

    set rest {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] ni $placed && [$bterm getSigType] ni {POWER GROUND}} {
            lappend rest [$bterm getName]
        }
    }
    puts "pins: [llength $placed] pins placed from $table_file, [llength $rest] left"
    return $rest
}
