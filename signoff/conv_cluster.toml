# ============================================================================
# conv_cluster.toml : sign-off configuration of the FIR cluster
# ============================================================================
include = "signoff/conv_cluster.limits.toml"
design  = "designs/conv_cluster.json"

[files]
synth = "build/conv_cluster/synth/conv_cluster.v"
def   = "build/conv_cluster/final.def"
gds   = "build/conv_cluster/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/conv_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/conv_cluster_shift.sdc"]

# ----------------------------------------------------------------------------
# Partition port budgets
# ----------------------------------------------------------------------------
# Scan ports carry no functional data; shift mode holds them to 1.0 ns
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.05]
output_ns = [0.0, 0.05]

# 35% of the period inside the partition, the rest to the neighbour and the top's wire
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.661]
output_ns = [0.0, 0.661]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2

# ----------------------------------------------------------------------------
# Macros and inserted logic
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
lef   = "build/conv_cluster/macros/fakeram_256x128.lef"
model = ["macros/fakeram_256x128.v"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The top's bench also holds the tail's register files
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Committed abstracts
# ----------------------------------------------------------------------------
# Integration builds the chip from these, so they must equal a fresh build
[[rebuilt]]
committed = "views/conv_cluster/conv_cluster.lef"
built     = "build/conv_cluster/views/conv_cluster.lef"

[[rebuilt]]
committed = "views/conv_cluster/*.lib"
built     = "build/conv_cluster/views/*.lib"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# No level may draw more than in release 1.2 (22.88 mW). The parts of the
# figure are goals without a bound, so that the record holds them too.
[[goal]]
figure = "power_release_mw"
value  = "power_mw"
max    = 22.88

[[goal]]
figure = "power_internal_mw"
value  = "internal_power_mw"

[[goal]]
figure = "power_switching_mw"
value  = "switching_power_mw"

[[goal]]
figure = "power_leakage_mw"
value  = "leakage_power_mw"

[[goal]]
figure = "power_clock_mw"
value  = "clock_power_mw"

[[goal]]
figure = "power_sequential_mw"
value  = "sequential_power_mw"

[[goal]]
figure = "power_combinational_mw"
value  = "combinational_power_mw"

[[goal]]
figure = "power_macro_mw"
value  = "macro_power_mw"
