# ============================================================================
# conv_top.toml : sign-off configuration of the engine top level
# ============================================================================
include = ["signoff/conv_top.limits.toml", "signoff/conv_top.common.toml", "signoff/conv_top.idle.toml"]
design  = "designs/conv_top.json"
patience = 3

[files]
synth = "build/idle/synth/conv_top.v"
def   = "build/idle-top/conv_top.def"
gds   = "build/idle-top/conv_top.gds"

# ----------------------------------------------------------------------------
# Frozen against the base
# ----------------------------------------------------------------------------
# STATUS bit 3 is wired onto the base's spare cells with metal and vias
# alone, to the tail's new pin. The except list comes from the ECO's changes
# report (conv_top.idle.toml).
[frozen]
start  = "build/conv_top/final.def"
keep   = ["ports", "base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the idle status only connects spare gates of the base"

# ----------------------------------------------------------------------------
# Committed abstracts
# ----------------------------------------------------------------------------
# Integration builds the chip from these, so they must equal a fresh build
[[rebuilt]]
committed = "views/conv_top/conv_top.lef"
built     = "build/idle-top/views/conv_top.lef"

[[rebuilt]]
committed = "views/conv_top/*.lib"
built     = "build/idle-top/views/*.lib"
