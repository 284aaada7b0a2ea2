# ============================================================================
# conv_tail.toml : sign-off configuration of the tail
# ============================================================================
include = "signoff/conv_tail.limits.toml"
design  = "designs/conv_tail.json"

[files]
synth = "build/conv_tail/synth/conv_tail.v"
def   = "build/conv_tail/final.def"
gds   = "build/conv_tail/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/conv_tail_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/conv_tail_shift.sdc"]

# ----------------------------------------------------------------------------
# Partition port budgets
# ----------------------------------------------------------------------------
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
# The layout is made with a corrected copy of the register file's LEF, whose
# supply bars stand too close to the pin column in the kit's view
[[macro]]
name  = "fakeregfile_128x64"
lef   = "build/conv_tail/macros/fakeregfile_128x64.lef"
model = ["macros/fakeregfile_128x64.v"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The top's bench also holds the clusters' SRAMs
[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]
