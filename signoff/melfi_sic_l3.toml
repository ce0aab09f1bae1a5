# ----------------------------------------------------------------------------
# melfi_sic_l3.toml  Sign-off configuration of the three-lane top level
# ----------------------------------------------------------------------------
include = ["signoff/melfi_sic_l3.limits.toml", "signoff/melfi_sic_common.toml", "signoff/melfi_sic_l3_power.toml"]
design  = "designs/melfi_sic_l3.json"
patience = 4

[files]
synth = "build/l3/melfi_sic_l3/results/asap7/melfi_sic_l3/full/1_2_yosys.v"
odb   = "build/l3/melfi_sic_l3/results/asap7/melfi_sic_l3/full_eco/6_final.odb"
gds   = "build/l3/melfi_sic_l3/results/asap7/melfi_sic_l3/full_eco/6_final.gds"

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# Views of the routed partition
[[macro]]
name = "sic_chain_l3"
lef  = "build/l3/views_routed/sic_chain_l3/sic_chain_l3.lef"
gds  = "build/l3/sic_chain_l3/results/asap7/sic_chain_l3/eco_repair/6_final.gds"
lib  = { slow = "build/l3/views_routed/sic_chain_l3/sic_chain_l3_SS.lib", typical = "build/l3/views_routed/sic_chain_l3/sic_chain_l3_TT.lib", fast = "build/l3/views_routed/sic_chain_l3/sic_chain_l3_FF.lib" }
report = "build/l3/signoff/sic_chain_l3/report.json"
