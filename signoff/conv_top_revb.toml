# ============================================================================
# conv_top_revb.toml : sign-off configuration of the top, revision B
# ============================================================================
include = ["signoff/conv_top.limits.toml", "signoff/conv_top.common.toml"]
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
# and the registers come new, on the spares' clock leaves. The listed gates
# are revision A's saturate logic that the new logic replaces, as the ECO's
# changes report gives them. The names follow the base layout, so the list
# is written again after each run on a new base.
[frozen]
start  = "build/conv_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "u_output_stage.shift_guard*",
  "u_output_stage.shift_sticky*",
  "spare_flop_0",
  "spare_flop_1",
  "_12654_", "_12655_", "_12656_", "_12657_", "_12658_", "_12659_",
  "_12660_", "_12661_", "_12662_", "_12664_", "_12665_", "_12666_",
  "_12667_", "_12668_", "_12669_", "_12670_", "_12671_", "_12672_",
  "_12673_", "_12674_", "_12675_", "_12676_", "_12677_", "_12678_",
  "_12679_", "_12680_", "_12681_", "_12682_", "_12683_", "_12684_",
  "_12685_", "_12686_", "_12687_", "_12688_", "_12689_", "_12690_",
  "_12691_", "_12692_", "_12693_", "_12694_", "_12695_", "_12696_",
  "_12698_", "_12699_"
]
reason = "revision B puts the guard and sticky registers on two spare flops under their own names and removes the saturate gates of revision A that its rounding replaces"
