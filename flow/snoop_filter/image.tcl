# ============================================================================
# image.tcl  Picture of the placed top from its DEF
# ============================================================================

# Run by OpenROAD with IMAGE_DEF, IMAGE_FILE, KIT_DIR and SLICE_LEF set. The
# slice's abstract is read beside the kit's views, which the common picture
# script does not do.

source flow/common/stage.tcl
source flow/snoop_filter/settings.tcl
set def_file [env_or IMAGE_DEF ""]
set image_file [env_or IMAGE_FILE ""]
need_file [file join $kit_dir kit.tcl] "kit lists"
need_file $slice_lef "abstract of $slice_master"
need_file $def_file "DEF to draw"

source [file join $kit_dir kit.tcl]
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lef $kit_macro_lef [list $slice_lef]] {
    read_lef $lef
}
read_def $def_file

# Display controls work only in the GUI, so the supply grid is dropped from
# this session's copy of the design to leave slices, cells and pins in view.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
save_image -resolution 0.2 $image_file
