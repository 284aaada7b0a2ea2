# ============================================================================
# conv_top.toml : sign-off configuration of the engine top level
# ============================================================================
include = ["signoff/conv_top.limits.toml", "signoff/conv_top.common.toml"]
design  = "designs/conv_top.json"
patience = 3

[files]
synth = "build/conv_top/synth/conv_top.v"
def   = "build/conv_top/final.def"
gds   = "build/conv_top/final.gds"

# ----------------------------------------------------------------------------
# Committed abstracts
# ----------------------------------------------------------------------------
# Integration builds the chip from these, so they must equal a fresh build
[[rebuilt]]
committed = "views/conv_top/conv_top.lef"
built     = "build/conv_top/views/conv_top.lef"

[[rebuilt]]
committed = "views/conv_top/*.lib"
built     = "build/conv_top/views/*.lib"
