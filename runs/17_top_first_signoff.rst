..
   ----------------------------------------------------------------------------
   17_top_first_signoff.rst  Top on the frozen partition, first sign-off
   ----------------------------------------------------------------------------

===================================================
Run 17: Top on the Frozen Partition, First Sign-off
===================================================

1. Run
======

``make melfi_sic-final`` with 8 threads on the views of run 16's ECO
database (commit b914c85), from synthesis to GDS in 27 minutes. Then
``signoff run signoff/melfi_sic.toml -j 10 --record`` ran whole in 16
minutes, and twice more after the crossings and rewired pins were listed. The last run ended SIGNOFF OPEN: 23 passed, open equiv, rtl, power, ir, slack and electrical.

2. Result
=========

The partition trunk and the delayed register tree balanced the spine to
the partitions, and routing ended clean::

   Clock: partition pins at 207.4 ps, registers inside them at 446.9 ps, spine registers at 444.6 ps after 9 delay buffers
   [INFO RSZ-0032] Inserted 1704 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 131.68

DRC (0 markers beyond those of stock blocks), LVS, levels (the partition's
SIGNOFF PASS of run 16), gate-level simulation, routing, grid, clocks,
constraints and the goals (10 cycles a sample, latency 23, BIST 3,596
cycles) passed. The first whole run also failed on crossings, which had no
entries. They are now listed, and the second run passed them. The misses
that remain are below. Each stands in the pending list with its figure.

=========================  =================================================================
Check                      Miss
=========================  =================================================================
slack                      setup -82.8 ps at SS in func and bist, scan_in[3] to the first
                           ring-domain scan flop, timed as a crossing into ring_clk; hold
                           -1.9 ps at FF in scan, scan_in[12] into u_reg_file
electrical                 slew 0.365 ns at SS on test_mode at the ring clock mux (5 pins)
equiv, rtl                 the 16 partition scan_in pins, rewired by layout stitching
power, ir                  the check stops on the locked [power] entry for fakeram_256x64,
                           which is not a macro of the top's layout
=========================  =================================================================

3. Own Checks
=============

The scan shift simulation passed on both routed netlists, 16 chains of
1,191 to 1,327 flops (``make scan-shift``). The channels between the pairs
are 10.812 um wide (``make channel-widths``). Flat timing
(``make flat-timing`` on copies of both levels' sign-off netlists and
parasitics) read setup -7.3 ps at SS in func and bist on the scan_in[3]
path of the top's slack miss and +6.4 ps on every other path, hold -60.1 ps
at SS and -43.8 ps at FF on paths from the scan inputs, and 6.4 ps into the
tap memories against the 40 ps that the specification asks. Its reading of
the top's parasitics left 879 drivers unannotated, because the top's
netlist keeps the spine modules' hierarchy while the SPEF names them flat,
so the check failed on that too. A first flat run read +6.4 ps of setup,
because the mode files briefly carried a false path from scan_in into
ring_clk while it ran. That false path was dropped, and the figures above
are from a second run on the committed constraints (commit 3cd1ec4 and
later).

4. Next
=======

Buffer test_mode to the ring clock mux, count the scan inputs' budgets from
the spine registers in flat timing as well, read the top's parasitics
against a flat netlist, and give the memory input paths the 40 ps margin by
placement of the BIST multiplexers next to the memory pins.
