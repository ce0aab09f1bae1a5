# ----------------------------------------------------------------------------
# sic_chain.toml  Sign-off configuration of the partition
# ----------------------------------------------------------------------------
include = "signoff/sic_chain.limits.toml"
design  = "designs/sic_chain.json"

[files]
synth = "build/sic_chain/results/asap7/sic_chain/base/1_synth.v"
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
