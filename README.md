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

FIGURES_TABLE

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
