..
   ----------------------------------------------------------------------------
   29_release_1_2.rst  Release 1.2 built and signed off from clean clones
   ----------------------------------------------------------------------------

================================================
Run 29: Release 1.2 from Clean Clones
================================================

1. Run
======

Two fresh clones were made. Each took a copy of the build folder of runs
25 and 27 (releases 1.0 and 1.1, built from committed files), whose file
times were then set after the clone's, in their old order, so that make
took the copied levels as built.

- Clone A, commit 727db99: ``make release-1.2 THREADS=8`` built release 1.2
  on release 1.1's databases and ran both release 1.2 configurations with
  and without the release bars, the checks, the endpoint comparison, the
  hand-off and the own simulations.
- Clone B, commit 27ea681, with release 1.1's folder ``build/eco`` and its
  sign-off folders removed: ``make eco THREADS=6`` rebuilt release 1.1 from
  its patched sources, after release 1.2's patches had landed. Then
  ``make signoff THREADS=6`` ran release 1.0 again.

The first start of clone A set the copied files' times within 12 s of the
clone's, and some source files came out newer than the build. make began to
patch and synthesize release 1.1's sources again, and was stopped within a
minute. The build folder was copied again, the times were set 20 s after the
clone, and make then rebuilt nothing of releases 1.0 and 1.1.

The commits after 727db99 change documents, run records, the picture
script and the picture target, and add release 1.1's partition views as
order-only prerequisites of release 1.1's top GDS (in ``eco/eco.mk``) and
of the endpoint comparison, where clones A and B already had them. In the
development tree ``make -q`` then still found release 1.1's top GDS and
release 1.2's top database up to date. Later review commits make the
endpoint comparison fail on a missing list and simplify the endpoint
comparison and spare report scripts, whose outputs on run 28's databases
came out the same. Those after 27ea681 change no file that
releases 1.0 and 1.1 build from, and ``runs/signoff.csv`` only gained the
rows of the release 1.2 configurations.

2. Release 1.2 (clone A)
========================

``make release-1.2`` took 1 hour 39 minutes, two steps at a time, the runs
under the release bars on 4 threads each:

::

   pass r12-sic_chain 1276 s
   pass r12-sic_chain-checks 6 s
   pass r12-bad-inputs 5 s
   pass r12-sic_chain-signoff 915 s
   pass r12-melfi_sic 696 s
   pass r12-sic_chain-release 1775 s
   pass r12-melfi_sic-signoff 1085 s
   pass r12-endpoints 145 s
   pass r12-melfi_sic-checks 981 s
   pass r12-handoff 0 s
   pass r12-own-simulations 10 s
   pass r12-melfi_sic-release 1988 s
   12 passed, 0 open, 0 failed

   SIGNOFF PASS sic_chain_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS melfi_sic_1_2: 31 passed; not applicable: antenna, rebuilt, faults

Both configurations gave the same verdicts under the release bars
(``r12-sic_chain-release``, ``r12-melfi_sic-release``).

Both final databases have the same SHA-256 as those of the development
run 28 (partition 40002a0b860d4552..., top bc1389c57d9124bf...), and the
record check held both configurations' main figures to run 28's. Every
figure of run 28 (sections 2 to 6 of its record) came out the same: the
spare checks, the floorplan check, scan shift through all 16 chains in
1,455 cycles, flat timing, the budgets, the channels, the SLVT share and
the endpoint comparison, whose summary lines equal run 28's.

::

   PASS distance     largest 41.3 um from 49199 standard cells (_47621_), limit 42 um
   PASS distance     largest 22.6 um from 7151 standard cells (input205), limit 25 um
   SCAN-SHIFT PASS 16 chains shifted 1455 cycles
   FLAT TIMING PASS
   BUDGETS PASS
   SLVT PASS 11.8% of 204403 cells (limit 25%)

3. Release 1.1 Rebuilt (clone B)
================================

``make eco THREADS=6`` rebuilt release 1.1 in 1 hour 41 minutes with 8
passed, 0 open, 0 failed, and both release 1.1 configurations gave SIGNOFF
PASS with the record check held to run 27's figures.

::

   pass eco-sic_chain 1319 s
   pass eco-sic_chain-signoff 1491 s
   pass eco-sic_chain-checks 3 s
   pass eco-melfi_sic 129 s
   pass eco-melfi_sic-signoff 1401 s
   pass eco-melfi_sic-checks 1017 s
   pass eco-handoff 1 s
   pass eco-own-simulations 8 s
   8 passed, 0 open, 0 failed

The rebuilt partition database and netlist, and the partition's abstract
and timing views, have the same SHA-256 as run 27's (database
5fe6bc273478378a...). The GDS files of both levels differ only in their
time stamps (KLayout's layout comparison finds them equal), and the hand-off
parasitics only in their ``*DATE`` line.

4. Release 1.0 Again (clone B)
==============================

``make signoff THREADS=6`` rebuilt no level (sic_chain-final 11 s,
melfi_sic-final 19 s) and ran both release 1.0 configurations, the checks,
the hand-off and the own simulations again, in 58 minutes.

::

   pass sic_chain-final 11 s
   pass sic_chain-signoff 1094 s
   pass sic_chain-checks 6 s
   pass melfi_sic-final 19 s
   pass melfi_sic-signoff 1641 s
   pass melfi_sic-checks 722 s
   pass handoff 0 s
   pass own-simulations 2 s
   8 passed, 0 open, 0 failed

   SIGNOFF PASS sic_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS melfi_sic: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing and the budgets, with their hold budgets, passed on release
1.0 as in run 27, and all 16 chains shifted.

5. CI
=====

A dry run of ``.ci/run`` on a clean clone of b4623fc, with an empty HOME,
gave 12 passed in 969 s while the ``make signoff`` of section 4 ran beside
it, the release 1.2 function checks included (``function-melfi_sic_1_2``
458 s). A second dry run on a clean clone of 26265f5, with the machine
otherwise idle, gave 12 passed in 813 s (``function-melfi_sic_1_2`` 375 s,
``sic_chain-flow`` 813 s).

6. Added Cells at the Top
=========================

Sign-off counted 170 cells added at the top where the ECO made 178. The
difference was traced later (run 30, section 2) in the netlists that
sign-off's ``frozen`` check wrote for ``melfi_sic_1_2``. Of the 533 new
instance names there, 170 have a signal connection. The other 363 are the
355 fill and decap cells that went back around the new cells and the open
tie of each revision pair: ``revision_bit0_high``, ``revision_bit1_low``
and ``revision_bitN_high`` for bits 2 to 7. Sign-off counts a cell as
added only once it has a signal connection, so the eight open ties are the
difference. The goal of 178 held either way.
