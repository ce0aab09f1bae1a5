# melfi_sic_l3: the top level of the three-lane derivative, with its spine and
# four sic_chain_l3 partitions. Limits of the specification. Scan-mode port
# budgets and the partition's views stand in signoff/melfi_sic_l3.toml.

kind = "block"
kit = "asap7"
cells = 24000                        # twice the planned 12,000 cells of the top's own logic,
                                     # which the lane count does not change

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
name = "fakeram_256x64"              # inside each partition

[timing]
max_delay_ns = 0.8138                # ring crossings and asynchronous resets: one sample period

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

[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 10.0                     # 100 MHz register ring, asynchronous to clk
uncertainty_ns = [0.008, 0.025]

# West edge: converter interface
[[timing.port]]
name = ["in_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"

# East edge: sensing FFT
[[timing.port]]
name = ["out_*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.410]
load_ff = 4.0

# North edge: register ring
[[timing.port]]
name = ["ring_in_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["ring_out_*"]
modes = ["func", "bist"]
output_ns = [0.0, 4.5]
load_ff = 4.0

[limits]
ir_drop_pct = 2.0                    # the top's share of 3%; each partition has 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# No [power] table here: each sic_chain_l3 copy counts with the power of its own
# sign-off run, which already takes 2 mW for each of its two memories.

# Throughput, latency and BIST length, from the top testbench's FIGURE lines
[[goal]]
figure = "bench_cycles_per_sample"   # sample-clock cycles per residual, worst chain, sustained workload
max = 10.0

[[goal]]
figure = "bench_max_latency_cycles"  # in_strobe at the west pins to out_strobe at the east pins
max = 24

[[goal]]
figure = "bench_max_bist_cycles"     # ring command accepted to BIST done, all eight memories
max = 3999

# Outline fixed at the derivative's RTL freeze: two partition outlines of
# 142.722 x 141.48 um side by side across the 10.8 um channel and stacked on
# the 20.25 um spine, in a 1.08 um core margin, with 0.108 um of width to put
# the copies' pins on the top's tracks: 298.512 x 305.37 um. It never grows.
[[goal]]
figure = "die_area_um2"
max = 91157
