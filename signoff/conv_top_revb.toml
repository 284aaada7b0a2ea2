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
  "_12681_", "_12682_", "_12683_", "_12684_", "_12685_", "_12686_",
  "_12687_", "_12688_", "_12689_", "_12691_", "_12692_", "_12693_",
  "_12694_", "_12695_", "_12696_", "_12697_", "_12698_", "_12699_",
  "_12700_", "_12701_", "_12702_", "_12703_", "_12704_", "_12705_",
  "_12706_", "_12707_", "_12708_", "_12709_", "_12710_", "_12711_",
  "_12712_", "_12713_", "_12714_", "_12715_", "_12716_", "_12717_",
  "_12718_", "_12719_", "_12720_", "_12721_", "_12722_", "_12723_",
  "_12725_", "_12726_"
]
reason = "revision B puts the guard and sticky registers on two spare flops under their own names and removes the saturate gates of revision A that its rounding replaces"
