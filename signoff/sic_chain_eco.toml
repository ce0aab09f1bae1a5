# ----------------------------------------------------------------------------
# sic_chain_eco.toml  Sign-off configuration of the release 1.1 partition
# ----------------------------------------------------------------------------
include = ["signoff/sic_chain.limits.toml", "signoff/sic_chain_common.toml"]
design  = "designs/sic_chain_eco.json"

# The patched RTL, synthesized again, is the reference of equivalence
[files]
synth = "build/eco/sic_chain/results/asap7/sic_chain/base/1_2_yosys.v"
odb   = "build/eco/sic_chain/results/asap7/sic_chain/flags/6_final.odb"
gds   = "build/eco/sic_chain/results/asap7/sic_chain/flags/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen start
# ----------------------------------------------------------------------------
[frozen]
start  = "build/sic_chain/results/asap7/sic_chain/eco/6_final.odb"
keep   = ["pins", "pin_order", "outline", "placement"]
reason = "release 1.1 adds the saturation flags to release 1.0's routed partition in free sites, so every start cell, pin and the outline stay where they are"

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------
# The two flag flops, the 223 cells of the mapped flag logic and at most 55
# tap and repair buffers. The nets are the new cells' own, the start nets
# that they tap or that feed the read data register's bits 9 and 10, and
# those that the router moves around them.
[[goal]]
figure = "cells_added"
max = 280

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 480
