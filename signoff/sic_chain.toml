# ----------------------------------------------------------------------------
# sic_chain.toml  Sign-off configuration of the partition
# ----------------------------------------------------------------------------
include = ["signoff/sic_chain.limits.toml", "signoff/sic_chain_common.toml"]
design  = "designs/sic_chain.json"

[files]
synth = "build/sic_chain/results/asap7/sic_chain/base/1_2_yosys.v"
odb   = "build/sic_chain/results/asap7/sic_chain/eco/6_final.odb"
gds   = "build/sic_chain/results/asap7/sic_chain/eco/6_final.gds"

