# ----------------------------------------------------------------------------
# sic_chain_1_4.toml  Sign-off configuration of the release 1.4 partition
# ----------------------------------------------------------------------------
include = ["signoff/sic_chain.limits.toml", "signoff/sic_chain_common.toml"]
design  = "designs/sic_chain_1_4.json"

# The release 1.4 RTL, synthesized again, is the reference of equivalence
[files]
synth = "build/release_1_4/sic_chain/results/asap7/sic_chain/base/1_2_yosys.v"
odb   = "build/release_1_4/sic_chain/results/asap7/sic_chain/sampled/6_final.odb"
gds   = "build/release_1_4/sic_chain/results/asap7/sic_chain/sampled/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen start
# ----------------------------------------------------------------------------
[frozen]
start  = "build/release_1_2/sic_chain/results/asap7/sic_chain/spares/6_final.odb"
keep   = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_*"]
reason = "release 1.4 changes connections and wires only. The spare flip-flops and inverters of two clusters register CTRL.enable and CTRL.adapt for the sweep and the update, and five gate pins move to them. Every cell of release 1.2's partition, fill included, keeps its master and place. The used spare flip-flops join a leaf net of the clock tree, which clock_tree would count as added sinks, so it leaves out spare_* by name."

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------
# Sign-off counts a cell as added or removed when it gains or loses its
# last signal connection, so the used spares, already on their tie nets,
# count as neither. The nets are those whose connections change, as the
# ECO's own list gives them.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 16
