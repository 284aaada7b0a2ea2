# ============================================================================
# conv_top_revb.toml : sign-off configuration of the top, revision B
# ============================================================================
include = "signoff/conv_top.limits.toml"
design  = "designs/conv_top_revb.json"
patience = 3

[files]
synth = "build/eco/synth/conv_top.v"
def   = "build/eco/conv_top_revb.def"
gds   = "build/eco/conv_top_revb.gds"

# ----------------------------------------------------------------------------
# Frozen against revision A
# ----------------------------------------------------------------------------
# The rounding is copied into the routed top of revision A. Its gates, the
# guard and sticky flops and the fill around them are new; the flops join
# existing clock leaves and scan chains.
[frozen]
start  = "build/conv_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "eco_*",
  "u_output_stage.shift_guard*",
  "u_output_stage.shift_sticky*",
  "FILLER*",
]
reason = "revision B adds the rounding gates (eco_*) and the guard and sticky flops on existing clock leaves, and the fill is placed again around them"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/conv_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/conv_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Scan ports carry no functional data; shift mode holds them to 1.0 ns
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]

# ----------------------------------------------------------------------------
# Hardened partitions and macros
# ----------------------------------------------------------------------------
[[macro]]
name = "conv_cluster"
lef  = "build/conv_cluster/views/conv_cluster.lef"
gds  = "build/conv_cluster/views/conv_cluster.gds"
lib  = { slow = "build/conv_cluster/views/conv_cluster_slow.lib", fast = "build/conv_cluster/views/conv_cluster_fast.lib" }

[[macro]]
name = "conv_tail"
lef  = "build/conv_tail/views/conv_tail.lef"
gds  = "build/conv_tail/views/conv_tail.gds"
lib  = { slow = "build/conv_tail/views/conv_tail_slow.lib", fast = "build/conv_tail/views/conv_tail_fast.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
lef   = "build/conv_tail/macros/fakeregfile_128x64.lef"
model = ["macros/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "both resets assert asynchronously and are released through two-flop synchronizers"

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
