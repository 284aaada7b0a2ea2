// ============================================================================
// lint.vlt : lint waivers of the top level's own logic
// ============================================================================
`verilator_config

// The slave ignores haddr[1:0], htrans[0], hburst and hprot
lint_off -rule UNUSEDSIGNAL -file "*rtl/conv_top.sv" -match "*ahb_haddr*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/conv_top.sv" -match "*ahb_htrans*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/conv_top.sv" -match "*ahb_hburst*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/conv_top.sv" -match "*ahb_hprot*"

// Chains 20 to 23 belong to the top and are stitched by the flow
lint_off -rule UNUSEDSIGNAL -file "*rtl/conv_top.sv" -match "*scan_in*"

// C3's sample chain output and the pass flags of C1 to C3 are not used
lint_off -rule UNUSEDSIGNAL -file "*rtl/conv_top.sv" -match "*last_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/conv_top.sv" -match "*pass_active*"

// The package serves every level
lint_off -rule UNUSEDPARAM -file "*rtl/conv_pkg.sv"

// The top drives the AXI4 fields that never change as constants, so the
// tail's copies of them are left unread
lint_off -rule UNUSEDSIGNAL -file "*rtl/conv_top.sv" -match "*tail_aw*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/conv_top.sv" -match "*tail_ar*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/conv_top.sv" -match "*tail_wlast*"
