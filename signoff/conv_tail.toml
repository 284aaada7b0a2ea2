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
# Scan ports carry no functional data; shift mode holds them to 1.0 ns
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.05]
output_ns = [0.0, 0.05]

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

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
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

[[allow]]
what   = "unread_input"
names  = ["fft_rsp_last", "cfg_dram_base[0]", "cfg_dram_base[1]", "cfg_dram_base[2]", "cfg_dram_base[3]",
          "cfg_dram_base[4]", "cfg_dram_base[5]", "cfg_dram_base[6]", "cfg_dram_base[7]",
          "cfg_dram_base[8]", "cfg_dram_base[9]", "cfg_dram_base[10]", "cfg_dram_base[11]",
          "cfg_dram_base[12]", "cfg_dram_base[13]", "cfg_dram_base[14]", "cfg_dram_base[15]",
          "cfg_dram_base[16]", "cfg_dram_base[17]", "cfg_dram_base[18]", "cfg_dram_base[19]",
          "cfg_dram_base[20]", "cfg_dram_base[21]", "cfg_dram_base[22]", "cfg_dram_base[23]",
          "cfg_dram_base[24]", "cfg_dram_base[25]"]
reason = "the DRAM window is 64 MB aligned, and the tail counts the 1,024 response beats of a job rather than reading the last flag"

# ----------------------------------------------------------------------------
# Committed abstracts
# ----------------------------------------------------------------------------
# Integration builds the chip from these, so they must equal a fresh build
[[rebuilt]]
committed = "views/conv_tail/conv_tail.lef"
built     = "build/conv_tail/views/conv_tail.lef"

[[rebuilt]]
committed = "views/conv_tail/*.lib"
built     = "build/conv_tail/views/*.lib"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# No level may draw more than in release 1.2 (50.96 mW). The parts of the
# figure are goals without a bound, so that the record holds them too.
[[goal]]
figure = "power_release_mw"
value  = "power_mw"
max    = 50.96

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
