..
   ----------------------------------------------------------------------------
   23_signoff_view_eco.rst  ECOs on sign-off's view, top power and IR drop
   ----------------------------------------------------------------------------

======================================================
Run 23: ECOs on Sign-off's View, Top Power and IR Drop
======================================================

1. Run
======

The locked limits changed before this run. The top's limits no longer
name the memory's power, since each partition copy counts at the power of
its own sign-off run, which already takes 2 mW for each memory. Both
levels now carry the outline frozen at RTL freeze as a die-area goal.

First, ``signoff run signoff/melfi_sic.toml --only power,ir,levels`` ran
on run 21's top database. Then the partition's ECO, its views, the top
from synthesis with its new ECO, and both sign-off runs with ``--record``
ran on the work tree of commits 8535059 to 0d55c66, with 8 threads for the
flows (the ECO timing sessions 2 threads each) and 6 or 8 for sign-off.
A first pass judged the partition's swaps on the plain sign-off
constraints. Flat timing then left the tap memories' inputs at 34.1 ps, so
the swaps were given the memories' 40 ps margin again (commit 0d55c66) and
the partition, its views and the top were rebuilt.

2. Top Power and IR Drop
========================

With the new limits, sign-off measured the top's power and drop on run
21's database::

   PASS  power        4 of 4 items passed, 74 s
           note: each sic_chain counts with the 28.1 mW of its own run
   OPEN  ir           0 of 2 items passed, 108 s
           fail drop/VDD: 3.0983 % (at most 2), 21.7 mV at u_chain2 (195.786, 204.747)
           fail drop/VSS: 2.5813 % (at most 2), 18.1 mV at u_chain3 (195.786, 62.127)

The worst points are the partitions' own terminals, at the middle of each
partition's width. The solver draws a hard macro's current at the centre
of each of its supply pin shapes, and the partition's supply pins were
whole M6 straps across its width, so all of a partition's 40 mA entered
the top's grid at the middle of its straps. The project's own check had
split those straps into pieces in memory, which is why it read 1.46%. An
own trial of that check with whole straps read 2.95% and 2.44%, close to
sign-off, while the layer resistances of sign-off changed its figure by
less than 0.01 mV.

The partition's abstract now gives each M6 supply strap as pieces of one
M5 pitch (5.4 um, 1,058 pieces), with the metal unchanged, so the current
enters along the straps, as it does through the partition's M5 to M6 vias.
The bump sites and the mesh were left as they are. Sign-off then gave:

=============  ===================  =====================  =================
Rail           Run 21's database    Run 23, sign-off        Own check, run 23
=============  ===================  =====================  =================
VDD            3.10%                1.46% (10.2 mV)        1.46%
VSS            2.58%                0.93% (6.5 mV)         0.96%
=============  ===================  =====================  =================

The top draws 116.1 mW, 112.4 mW of it in the four partitions. The own
check, ``make ir-drop-top``, repeated what sign-off now measures and is
retired. Its last figures, on the same database, are in the last column.
It reads 0.03 points more on ``VSS``, because it draws the top's own cells
at a flat input activity of 0.1 and sign-off at the workload's activity.

3. Flow Against Sign-off
========================

Before this run, the partition's ECO swapped cells against the flow's
constraints, and the top had no ECO. The flow's final report times the
flow's constraints (test pins free, the memories' extra 40 ps, and at the
top a 25 ps hold margin on ``scan_in``) with both corners in one session.
Its figures are given against sign-off's below, in ps.

===========  ========================  ==========================  ======================
Level        Flow's final report       Sign-off, run 21            Difference
===========  ========================  ==========================  ======================
sic_chain    setup +5.5, hold +5.8,    setup +5.5 (func, SS),      none
             slew 303.6                hold +5.8 (FF), slew 303.6
melfi_sic    setup +116.9, hold        setup +109.7 (func, SS),    setup 7.2, hold 17.9
             -16.6, slew 318.4         hold +1.3 (scan, SS),
                                       slew 318.4
===========  ========================  ==========================  ======================

The partition's figures agreed, because its parasitics are the same
extraction and its worst paths are functional paths. At the top the two
did not agree, for two causes:

- Port budgets count from the register nearest the mean clock arrival. The
  flow took that register when it read its constraints after the tree, and
  sign-off takes it on the routed database, one corner a session. The
  registers differ (at SS in scan, sign-off's reference is
  ``u_column_near/pair_in_tx[50]`` at 422.6 ps, while the first flop of
  chain 14 is clocked at 474.2 ps), so the flow's hold repair on
  ``scan_in`` missed by up to 35 ps, and the 25 ps margin stood in for it.
- The flow's constraints differ from the modes' (``scan_en`` free, the
  25 ps margin), and the kit's clock gates pass no clock edge in OpenSTA
  with their test enable held high, which sign-off corrects in its copy of
  the sequential libraries.

Both ECOs now read the routed parasitics, each mode's sign-off constraints
and run-time copies of the kit's sequential libraries without the clock
gates' ``when`` condition on the clock arcs. Their final figures are timed
one mode and corner a session, as sign-off times them, and written to
``reports/.../eco/eco_timing.rpt``. The flow's own constraints are timed
the same way beside them (``flow_timing.rpt``). Before the change, the same
sessions on run 21's databases equalled sign-off to 0.1 ps in every mode
and corner. After it:

=========  =====  ======  =============================  =============================
Level      Mode   Corner  ECO: setup / hold / slew       Sign-off: setup / hold / slew
=========  =====  ======  =============================  =============================
sic_chain  func   SS      +15.2 / +22.2 / 303.6          +15.2 / +22.2 / 303.6
sic_chain  func   FF      +258.0 / +5.8 / 299.3          +258.0 / +5.8 / 299.3
sic_chain  scan   SS      +4,751.3 / +22.2 / 303.6       +4,751.3 / +22.2 / 303.6
sic_chain  scan   FF      +4,851.2 / +5.8 / 299.3        +4,851.2 / +5.8 / 299.3
sic_chain  bist   SS      +15.2 / +22.2 / 303.6          +15.2 / +22.2 / 303.6
sic_chain  bist   FF      +258.0 / +5.8 / 299.3          +258.0 / +5.8 / 299.3
melfi_sic  func   SS      +102.9 / +8.2 / 274.9          +102.9 / +8.2 / 274.9
melfi_sic  func   FF      +205.9 / +5.0 / 218.0          +205.9 / +5.0 / 218.0
melfi_sic  scan   SS      +293.3 / +5.6 / 274.9          +293.3 / +5.6 / 274.9
melfi_sic  scan   FF      +512.8 / +5.0 / 218.0          +512.8 / +5.0 / 218.0
melfi_sic  bist   SS      +102.9 / +8.2 / 274.9          +102.9 / +8.2 / 274.9
melfi_sic  bist   FF      +205.9 / +5.0 / 218.0          +205.9 / +5.0 / 218.0
=========  =====  ======  =============================  =============================

The flow's constraints, timed the same way, now read +102.9 and +205.9
setup and +1.9 and -3.5 hold at the top, because ``scan_en`` is free
there and the flow's constraints hold no mode. They steer placement and
repair, and are not a sign-off figure.

The top's flow no longer gives ``scan_in`` a hold margin of its own. The
top's ECO repairs hold to 5 ps and slew to 10% under the limit, once for
each mode with both corners loaded, and routes the changed nets once::

   ECO scan: 0 cells added or resized
   [INFO RSZ-0038] Inserted 4 buffers in 3 nets.
   [INFO RSZ-0032] Inserted 20 hold buffers.
   ECO func: 24 cells added or resized
   ECO bist: 0 cells added or resized
   [INFO DRT-0199]   Number of violations = 0.

The route took 5.6 minutes. The only margin that still steers repair is
the partition's 65 ps at the memories' clock pins, which is the
specification's 40 ps memory margin on flat timing, given its reason in
the specification, section 9.

4. Thin Margins
===============

Each thin margin of run 21 was read on its path and raised at its cause.

=====================  ============  ============  ==========================================
Margin                 Run 21        Run 23        Cause and fix
=====================  ============  ============  ==========================================
Top hold, scan, SS     +1.3 ps       +5.6 ps       ``scan_in[14]`` to the first flop of its
                                                   chain, with only the input buffer between.
                                                   The flop is clocked 52 ps after the
                                                   reference register. The ECO repairs hold to
                                                   5 ps against sign-off's references
Top worst slew, SS     318.4 ps      274.9 ps      ``u_column_near/_311_``: the spine register
                                                   ``residual_north[7]``, an SDFHx1, drives an
                                                   86 um net east. The ECO buffers it to 10%
                                                   under the 320 ps limit
Partition setup, SS    +5.5 ps       +15.2 ps      ``u_bank_ctrl.swap`` reaches the select of
                                                   every staging tap through four buffers of
                                                   about 110 ps each. The threshold swaps now
                                                   stop at 15 ps instead of 5 ps (83 cells, 39
                                                   before)
Flat setup, SS         +7.3 ps       +15.6 ps      The same swap path inside each copy
=====================  ============  ============  ==========================================

Hold at FF stays at +5.0 ps at the top and +5.8 ps in the partition, the
ECO's margin and the partition's own repair. The swap broadcast stays
the partition's worst path. Registering the swap next to its loads would
remove it, but that is an RTL change that no report calls for, and the
RTL stays frozen.

5. Sign-off and Flat Timing
===========================

Both levels gave SIGNOFF PASS, the partition with 28 checks passed and
the top with 29, each written to ``runs/signoff.csv`` with ``--record``.
``make melfi_sic-routed-checks`` then passed on the outputs: every chain
shifted, flat timing passed in every mode at SS, TT and FF, the budgets
held, the channels are 10.812 um and the block's SLVT share is 11.8% of
202,813 cells.

===============================  =====================  =====================
Figure                           Run 21                 Run 23
===============================  =====================  =====================
Flat setup, SS (ps)              +7.3                   +15.6
Flat hold, scan SS / FF (ps)     +1.3 / +2.6            +5.6 / +5.0
Memory paths, flat, SS (ps)      45.6 into taps, 66.1   56.4 into taps, 66.1
                                 into history, 55.0     into history, 55.0
                                 out                    out
Top power (mW)                   not measured           116.1
===============================  =====================  =====================

The memory paths rest on the memory's typical-only view and are estimates.

6. Not Checked
==============

The ECO's timing sessions and sign-off read the same extraction, so the
correlation above says nothing about the extraction itself. The
partition's swaps judge hold with both corners in one session, which
differs from sign-off by up to 0.4 ps.
