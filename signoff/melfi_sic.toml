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
