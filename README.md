# Melfi-SIC

Melfi-SIC is the monostatic self-interference canceller of an ISAC radio
unit's front-end ASIC. It removes transmit leakage from the four receive
chains of one sensing subarray before the sensing FFT, using one adaptive
complex FIR per transmit-receive pair with a joint LMS update and tap banks
for 16 beam states. The block is built in ASAP7 at 1.2288 GHz as four copies
of the hardened partition `sic_chain` and the top level `melfi_sic`, with
memory BIST and scan.

![Routed top level, run 20 at e83bb6e](doc/images/melfi_sic_routed.png)

## Status

The design is not signed off. `make signoff` ran from a clean checkout
(run 21, commit 030f015). The partition `sic_chain` gives SIGNOFF PASS and
the top `melfi_sic` SIGNOFF OPEN: 26 checks pass, and power and ir stay
open because they stop on the locked memory power entry, a memory that sits
inside the hardened partition. Those two stand in `signoff/pending` with
rows starting with 'tool:', and the project's own check `make ir-drop-top`
stands in for the top's IR drop. Every own check of the run and the
hand-off passed. The RTL is frozen at commit b52c85e. The table gives the
targets against what was measured, with the run in `runs/runs.rst` or the
commit whose bench printed each figure. Runs 19 and 20 gave the same
figures as run 21. Memory paths rest on the memory's typical-only timing
view and are estimates.

| Target (specification) | Measured | Run and commit, state |
|---|---|---|
| Sample clock 1.2288 GHz, setup at SS | partition +5.5 ps; top +109.7 ps; flat +7.3 ps | Run 21 (make signoff at 030f015); runs 19 (2c51bd6, ECO e83bb6e) and 20 (e83bb6e, flat timing at 030f015) gave the same; met |
| Hold at SS and FF, every mode | partition +5.8 ps at FF; top +1.3 ps (scan, SS); flat +1.3 ps (scan, SS), +2.6 ps at FF | Run 21 at 030f015, runs 19 and 20 the same; met |
| SRAM paths keep 40 ps on flat timing | 45.6 ps into the tap memories, 66.1 ps into the history memories, 55.0 ps out | Flat timing in run 21 at 030f015, and on runs 19 and 20 at 030f015; met (estimate) |
| BIST closes at the sample clock on flat timing | bist setup +7.3 ps, hold as func | Flat timing in run 21 at 030f015; met |
| Throughput, one sample in 10 cycles | 10.00 cycles | Bench in sign-off of run 21 at 030f015; met |
| Latency at most 24 cycles, equal on all chains | 23 cycles, all chains | Bench in sign-off of run 21 at 030f015; met |
| BIST under 4,000 cycles, pass or fail per memory | 3,596 cycles; one stuck bit per memory and a two-bit short detected | Bench in sign-off and make bist-fault in run 21 at 030f015, and in CI; met in simulation |
| Partition utilization 54% | 53.7% routed | Run 21 at 030f015 (run 19 the same); met |
| Channel between partitions at most 12 um | 10.812 um | Run 21 at 030f015; met |
| 16 scan chains of at most 1,600 flops | 1,191 to 1,327, all 16 shift on the routed netlists | make scan-shift in run 21 at 030f015; met |
| SLVT at most 25% of cells | 11.9% of the partition's cells | Run 21 at 030f015 (run 19 the same); met |
| Static IR drop 3% (2% top, 1% partition) | partition 0.40%; top 1.46% VDD, 0.95% VSS (own check) | Partition sign-off in run 21 at 030f015; top make ir-drop-top on run 20's database at 1e8f8d4 (run 21 read 1.47% at 030f015, with the partition's power then typed in as 28.2 mW); met, top by the own check only (tool row) |
| Coverage 90% of lines and branches | 100% and 100% at both levels | Run 21 at 030f015; met |
| Sign-off, both levels | sic_chain SIGNOFF PASS; melfi_sic SIGNOFF OPEN, 26 passed, open power and ir (tool) | Run 21, make signoff at 030f015 |

LANES is 2. The partition has 48,930 cells placed (7,709 um2 with its two
memories, run 21 at 030f015) in an outline of 122.58 x 122.04 um, and the
top's own logic 3,758 cells after synthesis and 7,071 placed (run 21) in a die of
258.228 x 266.49 um (Melfi-SIC Specification, section 8.1). The plan
counted 27,000 and 12,000 cells. The top holds little beyond its pipeline
registers, ring node, register file, BIST controller and sequencer, and it
was not padded. The memories keep their drawn orientation, with their pins
facing the partition's logic, because the router cannot reach their pins
when they are turned to face the spine (run 01, on the work tree of
e3e620b).

The partition's flow gives the memories' clock pins 40 ps of setup
uncertainty beyond sign-off's, so that repair works to the specification's
memory margin. `make signoff`, with the hand-off, takes about two hours
with 8 threads (run 21).

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | Function, pipeline, memories, BIST, clocking, floorplan, budgets |
| `doc/interface.rst` | Ports, ring frame, register map, outcome of every conflict |
| `doc/integration.rst` | Notes for chip integration |
| `doc/design_review.rst` | Review findings with their fixes and tests |
| `runs/runs.rst` | Table of flow and sign-off runs, with a record of each decisive run |

## Tools

The project needs the installed sign-off command `signoff`, which alone
decides whether a level is signed off, and OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), Yosys, OpenROAD, Verilator, Icarus Verilog,
KLayout and Tcl 8.6.

## Test

The test command is `bash .ci/run`, which installs what is missing and runs
`make ci`. The main targets are:

| Target | What it does |
|---|---|
| `make ci` | Everything that CI runs |
| `make bench` | The twelve testbench runs on the RTL, with Verilator |
| `make bist-fault` | BIST against a stuck bit in each memory and a short between two data bits |
| `make reset-x` | Four-state reset check in Icarus, which must fail on the kit's memory model |
| `make cases` | Regenerates the test vectors from the reference model |
| `make sic_chain-place` | Partition from RTL through detailed placement |
| `make sic_chain-final` | Partition to GDS, with its threshold-swap ECO |
| `make melfi_sic-final` | Top level to GDS, on the routed partition's views |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode and corner of both levels, the partition's budgets and the flat timing reports |
| `make signoff` | Rebuilds both levels, runs `signoff` on each and the project's own checks |
| `make scan-shift` | Shift through all 16 chains on both routed netlists |
| `make flat-timing` | Flat timing of both levels in every mode at SS, TT and FF, with the memory-path slack, on the top's hand-off SDC |
| `make flat-budgets` | Each partition copy's boundary paths against the partition's budgets |
| `make ir-drop-top` | Static IR drop of the top, fed at the bump sites, with each partition at its measured power |
