# ============================================================================
# sf_slice.budget.tcl  Port budget of the slice partition
# ============================================================================

# Each group gives the arrival at its inputs and the required time at its
# outputs in percent of the clk_mesh period, counted from the mean clock
# arrival at the slice registers, and the load on each output in fF.

# Lookup in, lookup credit out
dict set slice_budget lkp_ {
    arrival  60
    required 40
    load     8
    inputs   {lkp_valid lkp_opcode lkp_agent lkp_txn lkp_tag lkp_set lkp_stamp}
    outputs  {lkp_credit}
}

# Response out, response credit in
dict set slice_budget rsp_ {
    arrival  60
    required 40
    load     8
    inputs   {rsp_credit}
    outputs  {rsp_valid rsp_data}
}

# Back-invalidation out
dict set slice_budget binv_ {
    arrival  60
    required 40
    load     8
    inputs   {}
    outputs  {binv_valid binv_addr binv_agents binv_entry}
}

# Back-invalidation response in
dict set slice_budget bresp_ {
    arrival  60
    required 40
    load     8
    inputs   {bresp_valid bresp_entry}
    outputs  {}
}

# Link credit ask, return and grant
dict set slice_budget crd_ {
    arrival  60
    required 40
    load     8
    inputs   {crd_grant crd_recall}
    outputs  {crd_req crd_stamp crd_return}
}

# Control from the register block
dict set slice_budget cfg_ {
    arrival  60
    required 40
    load     8
    inputs   {cfg_inject}
    outputs  {}
}

# Event pulses to the register block
dict set slice_budget evt_ {
    arrival  60
    required 40
    load     8
    inputs   {}
    outputs  {evt_ready evt_lookup evt_binv evt_retry evt_error evt_error_tag
              evt_error_set evt_error_way evt_injected}
}

# The top registers the mesh reset once more beside each slice, so it arrives
# early and leaves the slice most of the cycle for its own reset tree.
dict set slice_budget rst_ {
    arrival  30
    required 40
    load     8
    inputs   {rst_mesh}
    outputs  {}
}

# Scan chain through the slice
dict set slice_budget scan_ {
    arrival  60
    required 40
    load     8
    inputs   {scan_in}
    outputs  {scan_out}
}
