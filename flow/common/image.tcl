# ============================================================================
# image.tcl  Picture of a design from its DEF
# ============================================================================

# Run by OpenROAD with IMAGE_DEF, IMAGE_FILE and KIT_DIR set.

source flow/common/stage.tcl
set kit_dir [env_or KIT_DIR build/kit]
set def_file [env_or IMAGE_DEF ""]
set image_file [env_or IMAGE_FILE ""]
need_file [file join $kit_dir kit.tcl] "kit lists"
need_file $def_file "DEF to draw"

source [file join $kit_dir kit.tcl]
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lef $kit_macro_lef] {
    read_lef $lef
}
read_def $def_file

# Cells, macros and pins, without the supply wiring
save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    $image_file
