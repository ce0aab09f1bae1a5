..
   ----------------------------------------------------------------------------
   24_release.rst  Clean rebuild, sign-off and release bars
   ----------------------------------------------------------------------------

===================================================
Run 24: Clean Rebuild, Sign-off and Release Bars
===================================================

1. Run
======

``make signoff THREADS=8`` ran from a fresh clone of commit 20997ef, with
an empty build folder, in 2 hours 17 minutes (8,195 s). It rebuilt both levels from the
RTL to GDS with their ECOs, ran ``signoff`` on each level against the
figures of run 23 in ``runs/signoff.csv``, then the project's own checks,
the hand-off and the own simulations. ``make release THREADS=8`` then ran
``signoff --release`` on both levels, side by side with 4 threads each, as
``make signoff`` had built them, in 36 minutes (2,170 s). It started once the top's
sign-off had finished, while the own checks and the hand-off still ran.
Of the commits after 20997ef, 884a1a3 gives the flat timing scripts one
shared file reader. On run 23's build, whose databases equal run 24's, the
budget SDC, budget table, budget report, Liberty comparison and excerpts
that those scripts write came out byte for byte the same, and
``flat-budgets-bad`` was still rejected. That commit was not rebuilt from a
clean checkout. The other commits change only documents and run records.

2. Result
=========

The tally of ``make signoff``::

   pass sic_chain-final 3357 s
   pass sic_chain-signoff 1011 s
   pass sic_chain-checks 5 s
   pass melfi_sic-final 1465 s
   pass melfi_sic-signoff 1229 s
   pass melfi_sic-checks 1085 s
   pass handoff 34 s
   pass own-simulations 9 s
   8 passed, 0 open, 0 failed

The verdicts::

   SIGNOFF PASS sic_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS melfi_sic: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and with the release bars (``report.json`` gives ``"release": true``)::

   pass sic_chain 1773 s
   pass melfi_sic 2170 s
   2 passed, 0 open, 0 failed
   SIGNOFF PASS sic_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS melfi_sic: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both record checks passed against run 23's figures (19 and 20 items).
The top's ECO and final database also equal run 23's.

The rebuild repeated run 23 exactly: the partition's ECO swapped the same
83 cells, both levels' final databases have the same SHA-256 as run 23's,
and both
sign-off runs passed their ``record`` check against run 23's figures.

=====================================  =====================  =====================
Figure                                 Run 21                 Run 24
=====================================  =====================  =====================
Verdict, sic_chain                     SIGNOFF PASS           SIGNOFF PASS
Verdict, melfi_sic                     SIGNOFF OPEN (power,   SIGNOFF PASS
                                       ir)
Partition setup / hold WNS (ps)        +5.5 SS / +5.8 FF      +15.2 SS / +5.8 FF
Top setup / hold WNS (ps)              +109.7 SS / +1.3 SS    +102.9 SS / +5.0 FF
                                       scan
Top worst slew (ps)                    318.4                  274.9
Flat setup / hold WNS (ps)             +7.3 / +1.3 SS scan    +15.6 / +5.0 FF
Memory paths, flat (ps): tap inputs,   45.6 / 66.1 / 55.0     56.4 / 66.1 / 55.0
history inputs, outputs
Top IR drop, VDD / VSS                 own check 1.47% /      1.46% / 0.93%
                                       0.95%
Top power (mW)                         not measured           116.1
Scan chains                            16 shift, 1,191 to     16 shift, 1,191 to
                                       1,327 flops            1,327 flops
Block SLVT share                       not measured           11.8% of 202,813
                                                              cells
=====================================  =====================  =====================

The memory paths rest on the memory's typical-only view and are
estimates.

3. Not Checked
==============

The own checks passed: every chain shifted (1,455 cycles), flat timing
passed in every mode at SS, TT and FF with every unconstrained endpoint in
a class, the budgets held for every copy, the channels are 10.812 um and
the block's SLVT share is 11.8%. The bad-input targets of the own checks
(``flat-timing-bad``, ``flat-budgets-bad``, ``block-slvt-share-bad``,
``channel-widths-bad``, ``scan-shift-bad``) are not part of
``make signoff`` and were not run in this run. The memories have a
typical-only view, so memory-path slack and memory power are estimates.
The scan shift simulation gives its cells no delay and does not cover
hold. BIST fault detection was shown in simulation only.

The clone sat beside the project's own checkout, so the ``lock`` check
compared the locked limits and passed.
