..
   ----------------------------------------------------------------------------
   38_release_1_4_development.rst  Release 1.4 on releases 1.0 to 1.3 rebuilt
   ----------------------------------------------------------------------------

====================================================
Run 38: Release 1.4 in the Development Tree
====================================================

1. Releases 1.0 to 1.3 Rebuilt
==============================

The development build folder was empty, so ``make r13-melfi_sic
THREADS=6`` rebuilt releases 1.0 to 1.3 at 18fbfdb, with release 1.3's
metal-change script split into ``eco/metal_eco.tcl`` and its own part
(9993526). The final databases of releases 1.0 to 1.2 have the SHA-256 of
the runs that signed them off:

=======================================  ====================  ===================
Database                                 This run              Signed off in
=======================================  ====================  ===================
Release 1.0 partition, ``eco``           a5d90cc4d0cc99bd...   run 24
Release 1.0 top, ``eco``                 038cba019b7b51af...   run 24
Release 1.1 partition, ``flags``         5fe6bc273478378a...   run 27
Release 1.2 partition, ``spares``        40002a0b860d4552...   run 28
Release 1.2 top, ``revision``            bc1389c57d9124bf...   run 28
Release 1.3 top, ``passed``              ebb525d7d61b8145...   2a866a29... in run 31
=======================================  ====================  ===================

Release 1.3's top differs from run 31's, and its netlist as well
(76c944fd... against 626166ad...). Its ECO needed two rounds for two
corner spacing markers, as in run 30, and its new paths read the same
slacks (passed term +232.2 ps setup and +61.4 ps hold, bit 2 logic +141.2
ps). Release 1.3's script as committed at 1f87ac3, before the split, run
on the same start database with ``THREADS=4``, gave the same SHA-256 as the
split script with ``THREADS=6`` and ``THREADS=8``, so neither the split nor
the thread count is the cause. The cause was not found in this run, and
release 1.3's sign-off was not run again on this database.

2. Release 1.4 Partition
========================

The edit step on release 1.2's routed partition found the four gates that
read a CTRL.enable tap together with a ``sample_shift`` tap, and connected
the spares of ``bottom1`` and ``middle2``::

   ECO: 12 nets change connections
   spare_bottom1_dff      DFFHQNx1_ASAP7_75t_R   CLK=clknet_leaf_145_clk_regs D=_33292_ QN=sampled_enable_n
   spare_bottom1_inv      INVx1_ASAP7_75t_R      A=sampled_enable_n Y=sampled_enable
   spare_middle2_dff      DFFHQNx1_ASAP7_75t_R   CLK=clknet_leaf_118_clk_regs D=_46029_ QN=sampled_adapt_n
   _85426_                OR4x1_ASAP7_75t_SL     D=sampled_enable_n, was _00232_
   _90456_                OR3x1_ASAP7_75t_R      B=sampled_enable_n, was net8459
   _90456_                OR3x1_ASAP7_75t_R      C=sampled_adapt_n, was _00233_
   _90420_                OR5x1_ASAP7_75t_SL     E=sampled_enable_n, was net8459
   _90460_                OA211x2_ASAP7_75t_R    A2=sampled_enable, was _33292_

The route of the changed nets against held wires, as in release 1.3, left
15 corner spacing markers on changed nets after its first round, around the
spare cells of ``bottom1`` and ``middle2`` and the gates, and its second
round, with those corners blocked, stayed at 9 router violations. It was
stopped, and the changed nets were routed by the routed top's ECO route
step over the whole partition instead, which ended with no violation and
no filler placed::

   [INFO DRT-0199]   Number of violations = 117.
   [INFO DRT-0199]   Number of violations = 55.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DPL-0001] Placed 0 filler instances.

Timing after routing missed setup on the update's first tap write, which
the enable copy now starts from the cluster through a 22 um wire::

   ECO out of the sampled copies after routing: setup -20.4 ps (SS), hold 59.4 ps (FF)
   func  SS  setup     -20.4 hold    22.0 slew  303.6 of  320.0
   func  FF  setup     257.9 hold     5.4 slew  299.3 of  320.0

   Startpoint: spare_bottom1_dff (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_tap_sets.g_active[8].value[23]$_DFFE_PP_
                    265.66  265.66   clock network delay (propagated)
        4    6.08   88.21  120.93  386.59 v spare_bottom1_dff/QN (DFFHQNx1_ASAP7_75t_R)
        2    1.81   27.41   54.54  441.13 v _85426_/Y (OR4x1_ASAP7_75t_SL)
                                   -20.39   slack (VIOLATED)

Before routing, on placement estimates for the changed nets, the same path
read +20.3 ps, so the estimate missed about 40 ps of the wire. The
attempts that followed:

======================================================  ==========================  ===========================
Copy's clock and drive                                  Before routing (estimate)   After routing
======================================================  ==========================  ===========================
Nearest functional flop's leaf, QN drives the wire      +20.3 ps                    -20.4 ps
CTRL register's own leaf, QN drives the wire            +21.0 ps                    -30.0 ps
A leaf 30 to 60 ps ahead of the register's              no such leaf near the       not routed
                                                        clusters
Nearest leaf with arrival 27 ps off that window         +109.0 ps, hold -14.8 ps    not routed
                                                        at FF
Register's leaf, the cluster's buffer drives the wire   +2.8 ps                     not routed
======================================================  ==========================  ===========================

The committed script takes the nearest functional flop's leaf, the best
routed figure, and the miss stands in ``signoff/pending``. The top's metal
change, the views of release 1.4 and both release 1.4 sign-off runs were
not run, because the top's sign-off reads the partition's.

3. Function
===========

``signoff run signoff/melfi_sic_1_4.toml --only
lock,design,bench,mutants,coverage`` passed every group on the release 1.4
RTL, with the bench of ``eco/release_1_4/tb.patch`` (bench 303 s, coverage
308 s and mutants 1,004 s, on a machine that was routing at the same time).
``make r14-function-bad-inputs`` failed the release 1.4 bench on release
1.3's RTL in three phases of the CTRL sweep and passed it on release 1.4's
(Melfi-SIC Verification, section 13).

4. CI (run 39)
==============

A clean clone of ab3ae95 ran ``.ci/run`` with an empty HOME while the
derivative's sign-off runs and flat timing used most of the machine. All
19 steps passed in 42 minutes 34 seconds (``19 passed, 0 open, 0 failed``).
The longest was ``sic_chain_l3-flow`` at 2,535 s, against 1,058 s on an idle
machine in run 36. Release 1.4's top function checks took release 1.3's
place (1,086 s).
