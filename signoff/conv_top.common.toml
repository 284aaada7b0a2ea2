# ============================================================================
# conv_top.common.toml : top-level settings shared by both revisions
# ============================================================================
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
lib  = { slow = "build/conv_cluster/views/conv_cluster_slow.lib", typical = "build/conv_cluster/views/conv_cluster_typical.lib", fast = "build/conv_cluster/views/conv_cluster_fast.lib" }

[[macro]]
name = "conv_tail"
lef  = "build/conv_tail/views/conv_tail.lef"
gds  = "build/conv_tail/views/conv_tail.gds"
lib  = { slow = "build/conv_tail/views/conv_tail_slow.lib", typical = "build/conv_tail/views/conv_tail_typical.lib", fast = "build/conv_tail/views/conv_tail_fast.lib" }

[[macro]]
name  = "fakeram_256x128"
lef   = "build/conv_cluster/macros/fakeram_256x128.lef"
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

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# No level may draw more than in release 1.2 (147.09 mW). The parts of the
# figure are goals without a bound, so that the record holds them too.
[[goal]]
figure = "power_release_mw"
value  = "power_mw"
max    = 147.09

# The engine's target: 10% below release 1.2's 147.09 mW on the same workload
[[goal]]
figure = "power_target_mw"
value  = "power_mw"
max    = 132.4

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
