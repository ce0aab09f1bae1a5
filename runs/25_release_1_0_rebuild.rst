..
   ----------------------------------------------------------------------------
   25_release_1_0_rebuild.rst  Clean rebuild of release 1.0 before the ECO
   ----------------------------------------------------------------------------

================================================
Run 25: Clean Rebuild of Release 1.0
================================================

1. Run
======

``make signoff THREADS=8`` ran from a fresh clone of commit 23220d3, the
last commit of release 1.0, with an empty build folder, in 2 hours 9
minutes (7,745 s). Its databases are the start of the release 1.1 ECO
(run 27), which ran later in the same clone.

::

   pass sic_chain-final 3298 s
   pass sic_chain-signoff 1023 s
   pass sic_chain-checks 4 s
   pass melfi_sic-final 1238 s
   pass melfi_sic-signoff 1109 s
   pass melfi_sic-checks 1022 s
   pass handoff 39 s
   pass own-simulations 12 s
   8 passed, 0 open, 0 failed

2. Result
=========

Both levels gave SIGNOFF PASS, and the record check held every main figure
to run 23's (``PASS record 20 of 20 items`` at the partition and 19 of 19
at the top). The final databases of both levels have the same SHA-256 as
those of runs 23 and 24 (partition a5d90cc4d0cc99bd..., top
038cba019b7b51af...), so the release 1.0 figures in the README and in the
record of run 24 stand for this run too.

::

   SIGNOFF PASS sic_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS melfi_sic: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SLVT PASS 11.8% of 202813 cells (limit 25%)

The GDS files were not compared byte for byte, since the GDS writer
stamps them with the date.

3. Not checked here
===================

The own checks of this commit judge the partition budgets for setup only,
because the hold budgets came later. ``make release`` was not run again on
this build.
