# ============================================================================
# conv_top_revb.toml : sign-off configuration of the top, revision B
# ============================================================================
include = ["signoff/conv_top.limits.toml", "signoff/conv_top.common.toml", "signoff/conv_top_revb.frozen.toml"]
design  = "designs/conv_top_revb.json"
patience = 3

[files]
synth = "build/eco/synth/conv_top.v"
def   = "build/eco/conv_top_revb.def"
gds   = "build/eco/conv_top_revb.gds"

# ----------------------------------------------------------------------------
# Frozen against revision A
# ----------------------------------------------------------------------------
# The rounding goes into the routed top of revision A, mostly on the spare
# gates beside the output stage, which keep their names and places; new
# cells (eco_*) are no change to what is kept here. The guard and sticky
# registers take two spare flops and their names, so those spares leave
# and the registers come new, on the spares' clock leaves. The removed
# gates are revision A's saturate logic that the new logic replaces. The
# except list names cells of the base layout, so make writes it into the
# included conv_top_revb.frozen.toml from the ECO's changes report.
[frozen]
start  = "build/conv_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "revision B puts the guard and sticky registers on two spare flops under their own names and removes the saturate gates of revision A that its rounding replaces"

# ----------------------------------------------------------------------------
# Committed abstracts
# ----------------------------------------------------------------------------
# Integration builds the chip from these, so they must equal a fresh build
[[rebuilt]]
committed = "views/conv_top_revb/conv_top_revb.lef"
built     = "build/eco/views/conv_top_revb.lef"

[[rebuilt]]
committed = "views/conv_top_revb/*.lib"
built     = "build/eco/views/*.lib"
