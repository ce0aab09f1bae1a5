..
   ----------------------------------------------------------------------------
   31_release_1_3.rst  Release 1.3 from a clean clone, release 1.2 rebuilt
   ----------------------------------------------------------------------------

===================================================
Run 31: Release 1.3 from a Clean Clone
===================================================

1. Run
======

Clone A is a clean clone of commit 394bf90 whose build folder is a copy of
run 29's clone A (releases 1.0 to 1.2, built from clean checkouts in runs 25
to 29), with the file times set after the clone's. ``make -q`` found
release 1.1's and release 1.2's sources and databases up to date before the
run. ``make release-1.3 THREADS=8`` ran from 19:10 to 20:16, two steps at a
time.

::

   pass r13-melfi_sic 361 s
   pass r13-wires 10 s
   pass r13-gds-layers 138 s
   pass r13-endpoints 37 s
   pass r13-bad-inputs 660 s
   pass r13-melfi_sic-signoff 1035 s
   pass r13-own-simulations 2093 s
   pass r13-melfi_sic-release 1810 s
   pass r13-melfi_sic-checks 738 s
   pass r13-handoff 0 s
   10 passed, 0 open, 0 failed

   SIGNOFF PASS melfi_sic_1_3: 31 passed; not applicable: antenna, rebuilt, faults

The line is the same with and without ``--release``. The final database
and netlist are byte-identical to those of the development run 30
(``6_final.odb`` 2a866a29..., ``6_final.v`` 626166ad...), and so are the ECO's
log lines, its two routing rounds and the endpoint comparison. After the
run the ECO script's header comments changed (commit 0953d34), and the
wire shape walk, the changed-net list and the library reading became procs
shared within release 1.3's scripts, as did the spare report's distance
loop (commit 20fdcbe). After each, ``make r13-melfi_sic`` in the
development tree gave the same database and netlist again, and after the
second ``make r13-wires`` and both spare reports printed the same as
before.

2. Checks
=========

::

   WIRES 36 of 7629 nets changed, 0 clock nets among them
   GDS PASS: no base layer differs
   PASS used         15 spares as mapped, 0 problems
   PASS distance     largest 22.6 um from 7151 standard cells (input205), limit 25 um
   SCAN-SHIFT PASS 16 chains shifted 1455 cycles
   FLAT TIMING PASS
   BUDGETS PASS
   CHANNEL PASS u_chain0 u_chain2 west-east 10.812 um, limit 12 um
   SLVT PASS 11.8% of 204403 cells (limit 25%)
   r13-mutants: 16 of 16 caught

Flat timing, in ps, against release 1.2 (run 29):

=======  ==============  ==============  ==============  ==============
Corner   Setup 1.2       Setup 1.3       Hold 1.2        Hold 1.3
=======  ==============  ==============  ==============  ==============
SS       +15.0           +15.0           +5.6 (scan)     +6.0 (scan)
TT       +159.3          +160.1          +7.5 (scan)     +6.9 (scan)
FF       +199.8          +200.0          +5.1            +5.1
=======  ==============  ==============  ==============  ==============

The memory paths keep 56.7, 65.7 and 54.5 ps, as in release 1.2 (an
estimate on the typical-only memory view). The budgets pass, and the top's
least output hold part moved from -9.5 to -10.3 ps, on
``reg_rdata[1]`` of ``u_chain3``, against -15 ps.

3. Release 1.2 Again
====================

Clone B is a clean clone of the same commit, whose build folder is run 29's
clone A with release 1.2's folder moved aside, so that ``make release-1.2
THREADS=6`` rebuilt release 1.2 from release 1.1's databases. ``make -q``
found release 1.0's and release 1.1's databases up to date first. The
rebuilt partition and top are byte-identical to run 29's:

::

   5e530a4fad4e0f4b5b8f5e93d8c07c62  release_1_2/sic_chain/.../spares/6_final.odb
   5eb852fe5fe24b710375ed419dc32488  release_1_2/melfi_sic/.../revision/6_final.odb
   1d7abf54ce533b4bd66caad696be4ce1  release_1_2/melfi_sic/.../revision/6_final.v
   8852d800332796f704d86dcb71149d81  release_1_2/sic_chain/.../spares/6_final.v

Both release 1.2 configurations gave SIGNOFF PASS again in that run
(``r12-sic_chain-signoff`` 1,120 s, ``r12-melfi_sic-signoff`` 1,236 s). The
run's remaining steps are in section 4.

``make eco`` and ``make signoff`` were not run again. Their databases were
found up to date by ``make -q``, and ``make bist-fault`` without the new
switch passed 10 of 10 runs on the release 1.0 RTL.

4. Release 1.2's Other Steps
============================

Clone B's ``make release-1.2`` ended from 19:11 to 21:08, beside clone A's
run and the CI dry run of section 5:

::

   pass r12-sic_chain 1247 s
   pass r12-sic_chain-signoff 1120 s
   pass r12-sic_chain-checks 11 s
   pass r12-bad-inputs 17 s
   pass r12-melfi_sic 667 s
   pass r12-melfi_sic-signoff 1236 s
   pass r12-endpoints 315 s
   pass r12-sic_chain-release 2184 s
   pass r12-melfi_sic-checks 1053 s
   pass r12-melfi_sic-release 2416 s
   pass r12-handoff 0 s
   pass r12-own-simulations 8 s
   12 passed, 0 open, 0 failed

   SIGNOFF PASS sic_chain_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS melfi_sic_1_2: 31 passed; not applicable: antenna, rebuilt, faults

The lines are the same with and without ``--release``. The endpoint
comparisons with release 1.1 came out byte for byte equal to run 29's, and
the checks ran the new spare report on release 1.2's top (SPARES PASS).

5. CI
=====

A dry run of ``.ci/run`` on a clean clone of 79c2a1d, with an empty HOME,
gave 14 passed in 894 s, with clone B's ``make release-1.2`` running beside
it. ``function-melfi_sic_1_3`` took 310 s after ``function-melfi_sic_1_2``
(388 s), and ``sic_chain-flow`` (894 s) was the longest step, so release
1.2's top checks stay in CI.
