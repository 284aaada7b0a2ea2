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
input_ns  = [0.0, 0.05]
output_ns = [0.0, 0.05]

# ----------------------------------------------------------------------------
# Hardened partitions and macros
# ----------------------------------------------------------------------------
[[macro]]
name = "conv_cluster"
lef  = "build/conv_cluster/views/conv_cluster.lef"
gds  = "build/conv_cluster/views/conv_cluster.gds"
lib  = { slow = "build/conv_cluster/views/conv_cluster_slow.lib", fast = "build/conv_cluster/views/conv_cluster_fast.lib", typical = "build/conv_cluster/views/conv_cluster_typical.lib" }

[[macro]]
name = "conv_tail"
lef  = "build/conv_tail/views/conv_tail.lef"
gds  = "build/conv_tail/views/conv_tail.gds"
lib  = { slow = "build/conv_tail/views/conv_tail_slow.lib", fast = "build/conv_tail/views/conv_tail_fast.lib", typical = "build/conv_tail/views/conv_tail_typical.lib" }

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

[[crossing]]
scheme = "synchroniser"
from   = ["u_bus_crossing_hclk.request", "u_bus_crossing_core.acknowledge", "u_bus_crossing_core.ready",
          "hclk_reset_n", "reset_east_n"]
reason = "four-phase request and acknowledge, the core half's idle flag, and each side's reset state, each through conv_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_bus_crossing_hclk.held_address", "u_bus_crossing_hclk.held_write",
          "u_bus_crossing_hclk.held_write_data", "u_bus_crossing_core.held_read_data"]
reason = "held handshake data, stable while the request or acknowledge that enables its capture is high"

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Structure and constant fields
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]",
          "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_htrans[0]"]
reason = "word accesses only; bursts are served beat by beat and protection is not checked; a transfer is taken on htrans[1], so BUSY is answered like IDLE"

[[allow]]
what   = "constant_output"
names  = ["m_axi_wlast", "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]",
          "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]",
          "m_axi_arburst[0]", "m_axi_arburst[1]", "m_axi_awburst[0]", "m_axi_awburst[1]",
          "m_axi_arsize[0]", "m_axi_arsize[1]", "m_axi_arsize[2]",
          "m_axi_awsize[0]", "m_axi_awsize[1]", "m_axi_awsize[2]",
          "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
          "m_axi_awlen[0]", "m_axi_awlen[1]", "m_axi_awlen[2]", "m_axi_awlen[3]",
          "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]"]
reason = "every transfer is a 16-byte aligned INCR burst of at most 16 beats, and every write a single beat"
