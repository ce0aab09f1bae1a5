# Melfi-SIC

Melfi-SIC is the monostatic self-interference canceller of an ISAC radio
unit's front-end ASIC. It removes transmit leakage from the four receive
chains of one sensing subarray before the sensing FFT, using one adaptive
complex FIR per transmit-receive pair with a joint LMS update and tap banks
for 16 beam states. The block is built in ASAP7 at 1.2288 GHz as four copies
of the hardened partition `sic_chain` and the top level `melfi_sic`, with
memory BIST and scan.

![Placed top level](doc/images/melfi_sic_placed.png)

## Status

The design is not signed off. The trial netlist runs through placement at
both levels, and the table gives the targets against what has been
measured. Each figure names the run in `runs/runs.rst` or the commit whose
bench printed it. Every open item stands in `signoff/pending` with its
figure.

| Target (specification) | Measured | Run and commit, state |
|---|---|---|
| Sample clock 1.2288 GHz, setup at SS | sic_chain -13.7 ps placed, +0.5 ps after its tree; melfi_sic +179.2 ps placed | Runs 07 (b83e12a), 08 (48c8ce0) and 12 (cba1c8b), flow constraints and ideal or estimated clocks; open, not routed or signed off |
| Throughput, one sample in 10 cycles | 10.00 cycles | Bench, d764109; met |
| Latency at most 24 cycles, equal on all chains | 23 cycles, all chains | Bench, d764109; met |
| BIST under 4,000 cycles, pass or fail per memory | 3,596 cycles; one stuck bit per memory and a two-bit short detected | Bench and make bist-fault, d764109; met in simulation |
| Partition utilization 54% | 48.3% placed | Run 07 (b83e12a); placed only, the outline is fixed at RTL freeze |
| Channel between partitions at most 12 um | 10.8 um | Run 12 (cba1c8b); placed only |
| 16 scan chains of at most 1,600 flops | 1,182 to 1,317 at the top, 1,103 to 1,104 in the partition | Runs 07 (b83e12a) and 12 (cba1c8b); stitched, no shift simulation yet |
| SLVT at most 25% of cells | 13.7% of the partition's cells | Run 07 (b83e12a); placed only |
| Static IR drop 3% (2% top, 1% partition) | not measured | open |
| SRAM paths keep 40 ps on flat timing | not measured | open, needs flat timing |
| Hold at SS and FF | +10.0 ps after the tree, flow constraints; setup +0.5 ps there | Run 08 (48c8ce0); open, not routed or signed off |
| Sign-off, both levels | not run whole | open, see signoff/pending |

LANES is 2. The partition synthesizes to 48,082 cells (7,115 um2 with its two
memories, run 07, b83e12a) and the top's own logic to 3,762 cells (run 12, cba1c8b), against the plan's 27,000
and 12,000. The top holds little beyond its pipeline registers, ring node,
register file, BIST controller and sequencer, and it was not padded. The
memories keep their drawn orientation, with their pins facing the
partition's logic, because the router cannot reach their pins when they are
turned to face the spine (run 01, on the work tree of e3e620b).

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
| `make melfi_sic-place` | Top level through placement, on the partition's views |
