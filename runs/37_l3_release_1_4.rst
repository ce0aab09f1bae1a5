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
