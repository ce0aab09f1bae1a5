# ----------------------------------------------------------------------------
# melfi_sic.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = "signoff/melfi_sic.limits.toml"
design  = "designs/melfi_sic.json"
patience = 4

[files]
synth = "build/melfi_sic/results/asap7/melfi_sic/base/1_synth.v"
odb   = "build/melfi_sic/results/asap7/melfi_sic/base/6_final.odb"
gds   = "build/melfi_sic/results/asap7/melfi_sic/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/melfi_sic/func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/melfi_sic/scan.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/melfi_sic/bist.sdc"]

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
[[macro]]
name = "sic_chain"
lef  = "build/views/sic_chain/sic_chain.lef"
gds  = "build/views/sic_chain/sic_chain.gds"
lib  = { slow = "build/views/sic_chain/sic_chain_SS.lib", typical = "build/views/sic_chain/sic_chain_TT.lib", fast = "build/views/sic_chain/sic_chain_FF.lib" }

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# Clock, reset and test pins come from the chip's own buffers.
[[timing.port]]
name   = ["clk", "ring_clk", "rst_n", "ring_rst_n", "test_mode", "scan_en"]
driver = "BUFx4_ASAP7_75t_R"

# Scan pins sit on the south edge beside the converter and FFT ports, so
# outside shift they carry those ports' budgets.
[[timing.port]]
name     = ["scan_in*"]
modes    = ["func", "bist"]
input_ns = [0.0, 0.330]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func", "bist"]
output_ns = [0.0, 0.410]
load_ff   = 4.0

# Shift at 100 MHz: the tester's budget is under a third of the period.
[[timing.port]]
name     = ["scan_in*"]
modes    = ["scan"]
input_ns = [0.0, 3.0]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["scan_out*"]
modes     = ["scan"]
output_ns = [0.0, 3.0]
load_ff   = 4.0

# In shift the functional ports keep their budgets, counted from clk.
[[timing.port]]
name     = ["in_*"]
modes    = ["scan"]
input_ns = [0.0, 0.330]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["out_*"]
modes     = ["scan"]
output_ns = [0.0, 0.410]
load_ff   = 4.0

[[timing.port]]
name     = ["ring_in_*"]
modes    = ["scan"]
input_ns = [0.0, 4.5]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["ring_out_*"]
modes     = ["scan"]
output_ns = [0.0, 4.5]
load_ff   = 4.0
