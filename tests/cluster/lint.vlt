// ============================================================================
// lint.vlt : lint waivers of the cluster
// ============================================================================
`verilator_config

// The flow stitches the scan chains, so scan_in has no load in the RTL
lint_off -rule UNUSEDSIGNAL -file "*/rtl/conv_cluster.sv" -match "*scan_in*"

// The package serves every level
lint_off -rule UNUSEDPARAM -file "*/rtl/conv_pkg.sv"
