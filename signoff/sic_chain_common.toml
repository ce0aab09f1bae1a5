# ----------------------------------------------------------------------------
# sic_chain_common.toml  Partition settings shared by both releases
# ----------------------------------------------------------------------------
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

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------
# Each entry names an arm that no input at the block's pins reaches.
[[coverage.exclude]]
module = "sic_chain_regs"
text   = ["response_status = ready ? status : BUSY"]
reason = "busy arm for a request that meets a chain that is not ready. The register file issues a chain access only while that chain's chain_ready is high and no BIST runs. The chain's ready falls only at a reset, which clears the request register in the same cycle, or at a BIST start, which the register file makes only after every chain access has been answered."

[[coverage.exclude]]
module = "sic_chain_regs"
text   = ["response_status = open_abort ? BUSY : DONE"]
reason = "busy arm for an open tap write or bank command aborted by a fall of ready. A reset closes the open access in the same cycle as it clears ready, and the register file starts BIST only after the chain has answered its access, so ready never falls while an access is open."

[[coverage.exclude]]
module = "sic_sram_256x64"
text   = ["check_valid && (rdata != expect_pattern)"]
reason = "fail flag of the BIST comparator, set only when a memory returns a word other than the one BIST wrote. The bench's memory model has no faults and no port can change a memory while BIST owns it. make bist-fault drives this arm with a stuck bit in each of the eight memories and with a short between two data bits."
