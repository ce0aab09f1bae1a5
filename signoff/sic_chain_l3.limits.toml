# sic_chain_l3: the three-lane canceller partition (LANES = 3, 15 taps per
# pair), placed four times in melfi_sic_l3. Limits of the specification. The
# partition's port budgets are derived by the project and stand in
# signoff/sic_chain_l3.toml.

kind = "block"
kit = "asap7"
cells = 81000                        # twice the planned 40,500 cells at LANES = 3: the 27,000
                                     # planned at LANES = 2 with every unit scaled by 1.5

[[corner]]
name = "SS"                          # 0.63 V, 100 C: setup and hold
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"                          # hold
role = "fast"

[[macro]]
name = "fakeram_256x64"              # history and tap memories

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.8138                   # 1.2288 GHz sample clock; BIST runs at speed
uncertainty_ns = [0.008, 0.025]      # hold, setup

[[timing.clock]]
name = "clk"
modes = ["scan"]
period_ns = 10.0                     # 100 MHz shift
uncertainty_ns = [0.008, 0.025]

[limits]
ir_drop_pct = 1.0                    # the partition's share of 3%; the top has 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 2.0 }

# Outline fixed at the derivative's RTL freeze: the first routed partition's
# 10,571 um2 at 54% utilization in a 140.562 x 139.32 um core with a 1.08 um
# margin, 142.722 x 141.48 um. It never grows.
[[goal]]
figure = "die_area_um2"
max = 20193
