..
   ----------------------------------------------------------------------------
   37_l3_release_1_4.rst  Three-lane derivative on release 1.4's sources
   ----------------------------------------------------------------------------

==========================================================
Run 37: Three-Lane Derivative on Release 1.4's Sources
==========================================================

1. Run
======

The derivative's sources now take release 1.4's, whose sweep and update
read CTRL from copies registered in the input register cycle (Melfi-SIC
Specification, section 14). Both levels were built again from the RTL on
the frozen outline, in an empty development build folder with
``THREADS=8``: ``make sic_chain_l3-routed-views``, ``make
melfi_sic_l3-full-final`` and ``make melfi_sic_l3-eco``, at 18fbfdb for
the partition. The partition's routed repair held outputs to 45 ps and
inputs to 16 ps more hold than its sign-off constraints, for the
partition budgets (Specification, section 13.10). Then ``signoff run`` on
the partition with ``--record`` and ``--release``, ``make
l3-routed-checks``, and the top again after a mend of its scan stitch
(section 3).

2. Partition
============

The partition holds 6,043 scan flops, two more than in run 35, which is
the most that the block's 16 chains of 1,600 flops allow beside the top's
1,426. Placement filled 52.2% of the frozen core (10,221 um2, against
about 10,124 um2 in run 35), the tree stage took it to 53.3% and its
repair to 54.45% with 389 buffers and 1,318 hold cells (run 35: 1,155).
Detailed routing ended with no violation in 45 minutes::

   [INFO DRT-0199]   Number of violations = 0.

The threshold swaps and the routed repair::

   ECO: 209 cells swapped, setup -8.18 to 15.08 ps, hold 3.42 to 3.35 ps
   ECO func: 81 cells added or resized, 5.90 um2 added
   ECO scan: 2 cells added or resized, 0.15 um2 added
   ECO bist: 0 cells added or resized, 0.00 um2 added

``signoff run signoff/sic_chain_l3.toml --record`` gave::

   SIGNOFF PASS sic_chain_l3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and with ``--release``, into its own folder::

   SIGNOFF PASS sic_chain_l3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==================================  ===================  ===================
Figure                              Run 35               Run 37
==================================  ===================  ===================
Setup at SS                         +9.8 ps              +15.0 ps
Hold at SS / FF                     +20.5 / +7.9 ps      +21.8 / +8.1 ps
Slew, worst                         296.5 ps             293.1 ps
IR drop                             0.33%                0.41%
Power at TT (estimate)              34.5 mW              34.8 mW
Utilization, routed                 53.4%                54.5%
==================================  ===================  ===================

The floorplan check on the routed partition fails on utilization::

   FAIL utilization      54.5% of 19583 um2 (target 54%)

This is a miss of the 54% target by 88 um2, and it stands in
``signoff/pending``. The synthesis of the new sources placed about 97 um2
more than run 35's, and the repair after the tree about 100 um2 more. No
attempt to recover it was made in this run.

3. Top
======

The first top of this run placed its scan segments on the partition chain
lengths of run 35 (1,384, 1,552, 1,552 and 1,553), which the top's setup
file states, while the partition's stitch now gives 1,384, 1,553, 1,553
and 1,553. The stitch planned 48 top flops ahead of two chains, and the
scan shift on the routed netlists found chains 13 and 14 at 1,601 flops::

   13      48       1553    1601  inverted       129  pass
   14      48       1553    1601  inverted       129  pass

The shift passed, because it checks the shift and not the length, so the
length was read from its table. The lengths in the setup file were mended
(8ef75c2) and the top was placed again from global placement. The stitch
then planned 1,599 or 1,600 flops on every chain.

The top's ECO then trimmed the clock by one delay buffer::

   ECO clock: column registers 417.4 ps, copies' flops 442.2 ps, 26.6 ps a delay buffer, +1 buffers

and its timing on the routed parasitics missed setup at SS on one port::

   func  SS  setup     -13.1 hold    15.4 slew  314.4 of  320.0
   scan  FF  setup     422.2 hold     5.7 slew  253.9 of  320.0
   ECO timing fails: func  SS  setup     -13.1 hold    15.4 slew  314.4 of  320.0
   ECO timing fails: bist  SS  setup     -13.1 hold    15.4 slew  314.4 of  320.0

   scan_out[10] (output)                 812.92  826.02  -13.10 (VIOLATED)
   scan_out[11] (output)                 812.92  763.75   49.17 (MET)

The path leaves ``u_chain2`` at ``scan_out[2]`` 433 ps after the
partition's clock pin, passes three spine buffers at their largest SLVT
sizes and then the 145 um channel wire to the port on the south edge,
70.9 ps of wire alone. A setup repair in ``func`` on the routed top, tried
as a step of the top's ECO (``flow/melfi_sic_l3/setup_repair.tcl`` at
5ca6c90), found the port 5.8 ps short of its 10 ps margin and changed no
cell. The step was removed again, since it cannot reach a path whose
delay lies in the partition and the channel, and the top's ECO without it
gave the same database and netlist (SHA-256 83f4dafff3b46fd9... and
286151468eda196e...). The
first top of this run, placed on the stale chain lengths, had met setup
with +11.9 ps least, so the miss follows the new placement of the scan
segments and of the partition's chain 2.

``signoff run signoff/melfi_sic_l3.toml --record`` failed its slack check
on the same port, and every other group passed, IR drop at 1.17% and power
at 143.0 mW at TT (estimates)::

   FAIL  slack        43 of 45 items passed, 47 s
   SIGNOFF FAIL melfi_sic_l3 (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

The record in ``runs/signoff.csv`` now holds this run's figures of both
levels.

4. Checks and Flat Timing
=========================

``make l3-routed-checks`` on the final databases::

   SLVT PASS 10.3% of 294388 cells (limit 25%)
   CHANNEL PASS u_chain0 u_chain2 west-east 10.782 um, limit 12 um
   PASS distance     largest 22.2 um from 71804 standard cells (output182), limit 25 um
   PASS distance     largest 21.2 um from 5684 standard cells (u_column_far/_411_), limit 25 um
   SCAN-SHIFT PASS 16 chains shifted 1728 cycles
   FAIL utilization      54.5% of 19583 um2 (target 54%)
   PASS scan_chains      lengths 1384 1553 1553 1553 (at most 1384 1600 1600 1600)

The 16 chains hold 1,599 flops (two of them) or 1,600 flops (fourteen).
``make l3-flat-timing`` and ``make l3-flat-budgets``::

     mode  corner    setup_wns      setup_tns  failing     hold_wns
     func  SS            -21.9          -21.9        1         15.4
     scan  SS            160.8            0.0        0          7.7
     func  TT             65.0            0.0        0         12.7
     func  FF            113.0            0.0        0          6.8
     scan  FF            422.2            0.0        0          5.7
   FAIL u_chain0/u_history.u_ram: func_out slack 37.9 ps, under 40 ps
   FLAT TIMING FAIL
   BUDGETS PASS

The setup miss is the same port. The history memories' output paths read
37.9 ps against the 40 ps margin in every copy (run 35: 45.8 ps); the
cause was not read in this run. Every partition budget is met, the least
at FF being 9.6 ps of margin on the top's part (``reg_rdata`` of
``u_chain1``, -5.4 ps against -15 ps) and 7.8 ps on the partition's part
(register outputs of ``u_chain2``, 22.8 ps against 15 ps). The pin hold
margins of the partition's repair closed the budget row that run 35 left
open.

5. Open and Not Run
===================

Open, in ``signoff/pending``: the top's setup on ``scan_out[10]``, the
history memories' output margin on flat timing and the partition's
utilization. The top's run with ``--release``, ``make melfi_sic_l3-clocks``
and a ``make -q`` of releases 1.0 to 1.3 were not run. ``make l3-routed-images`` drew
both levels of this run (``doc/images/sic_chain_l3_routed.png`` and
``melfi_sic_l3_routed.png``).
