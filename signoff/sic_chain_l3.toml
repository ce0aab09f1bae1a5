# ----------------------------------------------------------------------------
# sic_chain_l3.toml  Sign-off configuration of the three-lane partition
# ----------------------------------------------------------------------------
include = ["signoff/sic_chain_l3.limits.toml", "signoff/sic_chain_common.toml"]
design  = "designs/sic_chain_l3.json"

[files]
synth = "build/l3/sic_chain_l3/results/asap7/sic_chain_l3/base/1_2_yosys.v"
odb   = "build/l3/sic_chain_l3/results/asap7/sic_chain_l3/eco_repair/6_final.odb"
gds   = "build/l3/sic_chain_l3/results/asap7/sic_chain_l3/eco_repair/6_final.gds"
