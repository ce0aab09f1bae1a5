# ----------------------------------------------------------------------------
# sic_chain.toml  Sign-off configuration of the partition
# ----------------------------------------------------------------------------
include = "signoff/sic_chain.limits.toml"
design  = "designs/sic_chain.json"

[files]
synth = "build/sic_chain/results/asap7/sic_chain/base/1_2_yosys.v"
odb   = "build/sic_chain/results/asap7/sic_chain/base/6_final.odb"
gds   = "build/sic_chain/results/asap7/sic_chain/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sic_chain/func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/sic_chain/scan.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/sic_chain/bist.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every partition port is registered at both ends, so the top-to-pin wire
# and the pin-to-register path get half a period each, from the mean clock
# arrival (Melfi-SIC Specification, section 9).
[[timing.port]]
name      = ["*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 0.4069]
output_ns = [0.0, 0.4069]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Shift at 100 MHz: half of the 10 ns period.
[[timing.port]]
name      = ["*"]
modes     = ["scan"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0
