# ============================================================================
# conv_top_revb.toml : sign-off configuration of the top, revision B
# ============================================================================
include = ["signoff/conv_top.limits.toml", "signoff/conv_top.common.toml", "signoff/conv_top_revb.idle.toml"]
design  = "designs/conv_top_revb.json"
patience = 3

[files]
synth = "build/idle-revb/synth/conv_top.v"
def   = "build/idle-revb-top/conv_top_revb.def"
gds   = "build/idle-revb-top/conv_top_revb.gds"

# ----------------------------------------------------------------------------
# Frozen against revision B's base
# ----------------------------------------------------------------------------
# Revision B is made on revision A's base by its own ECO, which holds it to
# the late-change limits (conv_top_revb.frozen.toml lists what it changes).
# The idle status then goes onto revision B's spares with metal and vias
# alone, and this sign-off freezes it against revision B's routed database.
[frozen]
start  = "build/eco/conv_top_revb.def"
keep   = ["ports", "base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the idle status only connects spare gates of revision B"

# ----------------------------------------------------------------------------
# Committed abstracts
# ----------------------------------------------------------------------------
# Integration builds the chip from these, so they must equal a fresh build
[[rebuilt]]
committed = "views/conv_top_revb/conv_top_revb.lef"
built     = "build/idle-revb-top/views/conv_top_revb.lef"

[[rebuilt]]
committed = "views/conv_top_revb/*.lib"
built     = "build/idle-revb-top/views/*.lib"
