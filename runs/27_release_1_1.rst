..
   ----------------------------------------------------------------------------
   27_release_1_1.rst  Release 1.1 built and signed off from a clean clone
   ----------------------------------------------------------------------------

================================================
Run 27: Release 1.1 from a Clean Clone
================================================

1. Run
======

Run 25 built release 1.0 in a fresh clone of 23220d3. The same clone was
then brought to commit 3a029de, where ``make -q`` found release 1.0's final
databases, views and hand-off constraints up to date, and
``make eco THREADS=8`` built release 1.1 on them in 1 hour 15 minutes
(4,517 s). ``make eco-release THREADS=8`` then judged both ECO
configurations with the release bars, side by side on 4 threads each.

::

   pass eco-sic_chain 1100 s
   pass eco-sic_chain-signoff 954 s
   pass eco-sic_chain-checks 3 s
   pass eco-melfi_sic 132 s
   pass eco-melfi_sic-signoff 1077 s
   pass eco-melfi_sic-checks 1110 s
   pass eco-handoff 1 s
   pass eco-own-simulations 9 s
   8 passed, 0 open, 0 failed

2. Result
=========

The ECO partition's final database has the same SHA-256 as that of the
development run 26 (5fe6bc273478378a...), although run 26 routed on 6
threads and this run on 8. Both configurations passed, and the record
check held their main figures to run 26's.

::

   SIGNOFF PASS sic_chain_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS melfi_sic_eco: 31 passed; not applicable: antenna, rebuilt, faults

``make eco-release`` took 37 minutes (2,244 s) and gave SIGNOFF PASS for
both configurations under the release bars, while ``make signoff`` of
release 1.0 ran beside it (section 3):

::

   pass sic_chain_eco 1995 s
   pass melfi_sic_eco 2244 s
   2 passed, 0 open, 0 failed

The frozen figures were 269 cells added, none removed, resized or moved,
and 443 nets rerouted at the partition, and nothing at the top.

The table compares release 1.0 (runs 24 and 25) with release 1.1 in ps.
Flat timing is the worst of the three modes at each corner.

=========================================  ===============  ===============
Figure                                     Release 1.0      Release 1.1
=========================================  ===============  ===============
Partition setup, func at SS                +15.2            +13.5
Partition hold at SS / FF                  +22.2 / +5.8     +22.0 / +5.6
Top setup, func at SS                      +102.9           +103.2
Top hold, func at SS / FF                  +8.2 / +5.0      +8.2 / +5.0
Top hold, scan at SS                       +5.6             +5.6
Flat setup at SS / TT / FF                 +15.6 / +162.2   +15.3 / +162.4
                                           / +202.4         / +202.7
Flat hold at SS / TT / FF                  +5.6 / +7.7      +5.6 / +7.7
                                           / +5.0           / +5.0
Memory paths, tap in / history in / out    56.4 / 66.1 /    57.0 / 65.8 /
                                           55.0             54.4
Partition budgets, least top part of an    -12.4            -12.2
output at FF (budget -15)
Partition budgets, least partition part    17.1             16.9
of an output at FF (budget 15)
=========================================  ===============  ===============

The own checks passed on the release 1.1 netlists and parasitics:

::

   SCAN-SHIFT PASS 16 chains shifted 1455 cycles
   FLAT TIMING PASS
   BUDGETS PASS
   CHANNEL PASS u_chain0 u_chain2 west-east 10.812 um, limit 12 um
   SLVT PASS 11.9% of 203889 cells (limit 25%)

3. Release 1.0 after the change
===============================

``make signoff THREADS=8`` then ran again in the same clone at 3a029de,
beside ``make eco-release``, in 50 minutes (2,986 s). It rebuilt no level,
since the frozen RTL, constraints and flow scripts are as in run 25, and it
judged release 1.0 with this commit's configurations, own checks and
hand-off, among them the partition's hold budgets.

::

   pass sic_chain-final 12 s
   pass sic_chain-signoff 1039 s
   pass sic_chain-checks 3 s
   pass melfi_sic-final 20 s
   pass melfi_sic-signoff 1115 s
   pass melfi_sic-checks 794 s
   pass handoff 0 s
   pass own-simulations 3 s
   8 passed, 0 open, 0 failed
   SIGNOFF PASS sic_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS melfi_sic: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FLAT TIMING PASS
   BUDGETS PASS

4. Not checked here
===================

The memories have a typical-only view, so the memory-path figures are
estimates. The GDS files were not compared with run 26's, since the GDS
writer stamps each with its date. The flat timing excerpts of this run are
in ``runs/flat_timing_excerpts_1_1.txt``.
