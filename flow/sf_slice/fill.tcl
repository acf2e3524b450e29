# ============================================================================
# fill.tcl  Filler cells and the final database
# ============================================================================

source flow/common/stage.tcl
source flow/sf_slice/settings.tcl
source flow/common/kit.tcl
source flow/sf_slice/chain.tcl
source flow/sf_slice/figures.tcl

set sdc_file $flow_sdc_file
set ::clock_tree_built 1
set fill_input [env_or FILL_INPUT 10_eco]
set fill_output [env_or FILL_OUTPUT 11_fill]
load_stage $fill_input

# Every gap in the rows is filled, taps stay where they are
filler_placement $filler_masters
check_placement -verbose
global_connect

# Rows covered in full: cells, taps and fillers together take every site
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
    set site [$row getSite]
    set row_area [expr {$row_area + double([$row getSiteCount]) * [$site getWidth] * [$site getHeight]}]
}
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
if {abs($row_area - $placed_area) > 0.5 * $row_area / [llength [$block getRows]] / 1000} {
    error [format "fill: rows hold %.1f um2 of sites, cells and fillers %.1f um2" \
        [expr {$row_area / 1e6}] [expr {$placed_area / 1e6}]]
}
puts [format "fill: every row site taken, %.1f um2" [expr {$row_area / 1e6}]]

# Chain still whole after the hold buffers of the repairs
set chain [trace_chain]
lassign [enable_tree [[[ord::get_db_block] findBTerm $scan_enable_port] getNet]] tree_cells tree_pins tree_levels
file mkdir $reports_dir
set report [open [file join $reports_dir ${fill_output}_chain.txt] w]
puts $report "chain 0: [llength $chain] registers from $scan_in_port to $scan_out_port"
puts $report "scan_en tree: $tree_cells buffers and inverters in $tree_levels levels, $tree_pins pins"
close $report

# Router markers after the fill, decap metal included
detailed_route -check_only -output_drc [file join $reports_dir ${fill_output}_drc.rpt]
set markers [drt::detailed_route_num_drvs]

save_stage $fill_output
write_db [file join $results_dir final.odb]
write_def [file join $results_dir final.def]
write_verilog [file join $results_dir final.v]

extract_parasitics -for_timing -ext_model_file [file join $kit_platform rcx_patterns.rules]
report_checks -corner slow -path_delay max -path_group $clock_port \
    -format full_clock_expanded -digits 1 > [file join $reports_dir ${fill_output}_timing.txt]
report_checks -corner fast -path_delay min -path_group $clock_port \
    -format full_clock_expanded -digits 1 >> [file join $reports_dir ${fill_output}_timing.txt]
stage_figures $fill_output - $markers
