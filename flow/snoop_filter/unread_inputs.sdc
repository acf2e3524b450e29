# ============================================================================
# unread_inputs.sdc  Plain budgets on the reserved input bits
# ============================================================================

# The reserved input bits reach no cell. Once their delay names a reference
# pin on the built tree, the router's check counts each such port as an
# untimed end, so they keep a plain clock edge. Their budget is never used.
foreach port [all_inputs] {
    set net [get_nets -quiet -of_objects $port]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] == 0} {
        set clock [expr {[string match reg_* [get_name $port]] ? "clk_reg" : "clk_mesh"}]
        set_input_delay -clock $clock 0 $port
    }
}
