# ----------------------------------------------------------------------------
# sic_chain_1_2.toml  Sign-off configuration of the release 1.2 partition
# ----------------------------------------------------------------------------
include = ["signoff/sic_chain.limits.toml", "signoff/sic_chain_common.toml"]

# The partition's function is release 1.1's, so its design, bench and
# equivalence reference are release 1.1's.
design  = "designs/sic_chain_eco.json"

[files]
synth = "build/eco/sic_chain/results/asap7/sic_chain/base/1_2_yosys.v"
odb   = "build/release_1_2/sic_chain/results/asap7/sic_chain/spares/6_final.odb"
gds   = "build/release_1_2/sic_chain/results/asap7/sic_chain/spares/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen start
# ----------------------------------------------------------------------------
[frozen]
start  = "build/eco/sic_chain/results/asap7/sic_chain/flags/6_final.odb"
keep   = ["logic", "placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_*"]
reason = "release 1.2 adds seven spare clusters to release 1.1's routed partition in free sites, with every start cell, pin, clock tree cell and the outline kept. The spares (spare_CLUSTER_KIND) are gates and one flip-flop a cluster with every input on the cluster's tie cell, which logic would count as added logic and clock_tree as an added flop, so both items leave them out by name. cells_added still counts them."

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------
# Seven clusters of twelve cells. The nets are the seven tie nets and those
# that the router moves around the new cells, 75 in the first build (run 28).
[[goal]]
figure = "cells_added"
max = 84

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 90
