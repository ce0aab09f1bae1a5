..
   ----------------------------------------------------------------------------
   21_clean_rebuild.rst  make signoff from a clean checkout
   ----------------------------------------------------------------------------

==========================================
Run 21: make signoff from a Clean Checkout
==========================================

1. Run
======

``make signoff THREADS=8`` on a fresh clone of commit 030f015, with an empty
build folder, in 2 hours 8 minutes. It rebuilt the partition with its ECO,
signed it off, ran its floorplan and SLVT checks, rebuilt the top on the
partition's new views, signed it off, ran the top's own checks (scan shift,
flat timing, channels, IR drop), the BIST fault and four-state reset
simulations, and wrote the hand-off views of both levels. Each signoff run
recorded its figures, which now stand in ``runs/signoff.csv``. From commit
d987e51 on, ``make signoff`` no longer records but compares its figures
with that file, so a later rebuild is held to this run.

The clone sat outside the project's usual folder, so sign-off found no
locked limits to compare against and reported the lock check as not
applicable. The lock check passes in the project's own checkout.

2. Result
=========

The tally::

   pass sic_chain-final 3387 s
   pass sic_chain-signoff 1004 s
   pass sic_chain-checks 5 s
   pass melfi_sic-final 1100 s
   open melfi_sic-signoff 1231 s
   pass melfi_sic-checks 456 s
   pass own-simulations 14 s
   pass handoff 251 s
   7 passed, 1 open, 0 failed

The partition's verdict was ``SIGNOFF PASS sic_chain: 26 passed``. The
top's was ``SIGNOFF OPEN melfi_sic: 26 passed; open: power, ir``. Both
checks stopped on the memory power entry of the top's limits at the time,
which named a memory that is not a macro of the top's layout. That entry
misstated the design, since each partition copy already counts at its own
sign-off power with 2 mW for each memory, and the limits were later
corrected. The two items stood as rows starting with 'tool:',
which was the wrong reason: the command was right to stop on a limit it
could not apply. The target ends with an error, because the design is not
signed off while an item is open.

The rebuild gave the same figures as runs 19 and 20: the partition's ECO
swapped the same 39 cells, and the top's stitching, hold buffers and slack
were unchanged.

=====================================  ==========================================
Figure                                 Run 21
=====================================  ==========================================
Partition setup/hold WNS (ps)          +5.5 at SS / +5.8 at FF
Top setup/hold WNS (ps)                +109.7 at SS / +1.3 (scan, SS)
Flat setup/hold WNS (ps)               +7.3 at SS / +1.3 (scan, SS), +2.6 at FF
Memory paths, flat (ps)                45.6 into taps, 66.1 into history, 55.0 out
Scan chains                            16 shift, 1,191 to 1,327 flops
Channels                               10.812 um
Top IR drop, own check                 1.47% VDD, 0.95% VSS (28.2 mW a partition)
Partition IR drop, sign-off            0.40%
SLVT share                             11.9%
=====================================  ==========================================

The hand-off folder holds, for each level, the GDS, abstract, Liberty views
at SS, TT and FF, netlist, SPEF and an SDC for each mode at SS and FF. The
memory paths rest on the memory's typical-only view and are estimates.
