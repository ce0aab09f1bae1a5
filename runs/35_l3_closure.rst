..
   ----------------------------------------------------------------------------
   35_l3_closure.rst  Three-lane derivative, closure on the frozen outline
   ----------------------------------------------------------------------------

============================================================
Run 35: Three-Lane Derivative, Closure on the Frozen Outline
============================================================

1. Run
======

Both levels of the derivative were built again from their synthesized
netlists on the frozen outline (Specification, section 13.10), in the
development tree with ``THREADS=8``: ``make sic_chain_l3-route``, ``make
sic_chain_l3-routed-views`` (the final database, the swaps of variant
``eco``, the hold and slew repair of variant ``eco_repair`` and the views),
``make melfi_sic_l3-full-final`` and ``make melfi_sic_l3-eco``, then
``signoff run`` on both configurations with ``--record``, and ``make
l3-routed-checks``, ``make melfi_sic_l3-clocks``, ``make l3-flat-timing``
and ``make l3-flat-budgets``. The synthesized partition netlist is
byte-identical to run 34's (md5 1f36d7ff...). The partition's flow settings
are those of 191016c, its repair stage that of fdcd2e9 with the
constraint file's name mended in 4fda97c.

Before the runs, a trial of the tree stage on run 34's placement (three
copies of the stage, side by side) measured the tree's and the hold
repair's area:

==================================  ==========  ==========  ==============  ===========
Tree stage on run 34's placement    Hold cells  Hold um2    Dummies, um2    Total um2
==================================  ==========  ==========  ==============  ===========
As in run 34                        1,892       137.9       607, 74.4       10,537.6
Delay cells for hold                1,265       129.1       607, 74.4       10,528.7
Delay cells, no dummy loads         1,243       126.9       none            10,452.3
==================================  ==========  ==========  ==============  ===========

The skew after the tree was 148.6 ps without the dummy loads and 149.3 ps
with them.

The misses of run 34 by class, before and after:

==============================  ====================================  ======================================  ============================================
Class                           Run 34 (trial outline)                Run 35 (frozen outline)                 Fix
==============================  ====================================  ======================================  ============================================
Hold at FF, partition           -8.1 ps on 4 history memory inputs    +7.9 ps least, in every mode            8 ps pin hold uncertainty in the flow
                                                                                                              constraints; routed repair per mode
Slew, partition                 338.6 ps at FF on one 61-load net     296.5 ps worst at SS                    20% slew margin before routing; routed
                                                                                                              repair
Die area                        20,245 and 91,342 um2                 20,192 and 91,157 um2                   Both levels placed on the frozen outline
Utilization, routed             53.8% of the trial core               53.4% of the frozen core                No dummy loads; delay cells for hold
Flat timing                     -8.0 ps hold at FF on 16 endpoints    setup +11.4 ps, hold +3.5 ps least      The partition's hold fixes
Hold budgets, top's part        down to -51.5 ps against -15 ps       every one met                           Balanced trunk; column registers trimmed on
                                                                                                              the routed parasitics
Hold budgets, partition's part  -0.1 ps on ``u_chain2/in_strobe``     -0.2 ps on ``u_chain2/in_strobe``,      Not yet mended (section 4)
                                                                      13.9 ps against 15 ps on ``reg_ready``
==============================  ====================================  ======================================  ============================================

2. Partition
============

Placement on the frozen core filled 51.7%, and repair before routing, at
20% slew margin, buffered four nets. The tree added 1,155 hold cells
(117.9 um2) and no dummy load, for 53.2% after the tree (10,423.8 um2),
against 53.7% in run 34. Global routing had no overflow, and its repair
reached +0.012 ps on global-route parasitics with 306 buffers and 34 hold
cells. Detailed routing ended with no violation in 33 minutes::

   Total          2444488        550623           22.53%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

The threshold swaps took setup from -0.63 to +15.03 ps and left the slew of
one pin at 324.3 ps at SS::

   ECO: 69 cells swapped, setup -0.63 to 15.03 ps, hold 2.21 to 2.21 ps

The repair stage, on each mode's sign-off constraints with the memories'
pin uncertainties, added 14 hold cells and one buffer in ``func`` and
nothing in ``scan`` and ``bist``, and its route ended with no violation::

   ECO func: 15 cells added or resized, 1.34 um2 added
   ECO scan: 0 cells added or resized, 0.00 um2 added
   ECO bist: 0 cells added or resized, 0.00 um2 added
   func  SS  setup       9.8 hold    20.5 slew  296.5 of  320.0
   func  FF  setup     228.7 hold     7.9 slew  284.7 of  320.0

The routed partition fills 53.4% of the frozen core with every spare, tree
and repair cell, against 54%. The first sign-off run found nothing left
under the pending rows of hold, slew and die area, which were then taken
out. The second run, with ``--record``, signed the partition off::

   PASS  slack        54 of 54 items passed, 204 s
   PASS  electrical   19 of 19 items passed, 203 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS sic_chain_l3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its worst setup path at SS is a lane's update into the active taps
(+9.8 ps), and its worst hold at FF a shift path into the staging taps
(+7.9 ps). Every history memory input now holds at least 8 ps at FF. The
static drop is 0.33% (limit 1%), the power 34.5 mW at TT, DRC finds no
class beyond a stock block's, and the mutants are release 1.0's 28 of 30.
Power and IR drop rest on the memory's typical-only view and are
estimates.

3. Top
======

The top was built four times from its synthesized netlist on the routed
partition's views, each time from the tree stage on. Every pass routed
with no global-route overflow and no violation, and its hold and slew ECO
changed fewer than ten cells. The passes differ in the tree stage's clock
balance and, from the second on, in 20 ps of setup margin before routing.

====  ==================================  ======  ==========  ==========  =================================================
Pass  Tree stage                          Delays  Column -    Column -    Outcome
                                                  flops, SS   flops, FF
====  ==================================  ======  ==========  ==========  =================================================
1     Nearest count, trunk at mid-die     5       not read    not read    ECO timing -7.0 ps at SS on ``scan_out[15]``
2     As 1, 20 ps setup margin            5       -35.3       -33.6       Flat setup -0.9 ps; input hold budget -1.1 ps
3     Trunk between the branches, first   6       +17.7       +6.0        Flat timing passes; output hold budgets down
      count at or past the flops                                          to -27.9 ps at SS against -15 ps
4     As 3, lead of 40 ps                 4       -74.6       -62.7       Sign-off passes; flat setup -6.1 ps, flat hold
                                                                          -5.4 ps at FF on 49 inputs
5     Pass 4, clock trim to 10 ps ahead   4 + 2   -27.3       -34.2       Not signed off: 2 ps inside the FF window
6     Pass 4, clock trim to the flops     4 + 3   -3.9        -20.1       Sign-off passes; flat timing passes; two
                                                                          partition parts of hold budgets open
====  ==================================  ======  ==========  ==========  =================================================

The first pass met every other figure, but its far pair's scan output,
repaired to +1.0 ps on global-route parasitics, read -7.0 ps once routed::

   ECO timing fails: func  SS  setup      -7.0 hold    20.2 slew  305.7 of  320.0

The second pass repaired with 20 ps of setup margin and met the top's own
timing (+8.2 ps), but the routed trunk clocked the east pair 19 ps after
the west pair (pins at 192.7 to 213.3 ps at SS), and the column registers
35 ps ahead of the copies' flops. Flat timing then read -0.9 ps on the same
scan output, and the east copies' input hold fell under the top's budget::

   FAIL func_FF: top's part -0.8 ps under 0.0 ps on u_chain3/in_rx[8] (u_column_far/south_in_rx[8]$_DFF_P_/QN to u_chain3/received[8]$_DFF_P_/D)

Its sign-off also failed on gate-level simulation, size and equivalence,
whose synthesized netlist the configuration named in the base variant, which
the full pass does not build::

   "files.synth: there is no file build/l3/melfi_sic_l3/results/asap7/melfi_sic_l3/base/1_2_yosys.v"

The configuration now names the full pass's own synthesis. The third pass
put the trunk buffer between the branch buffers (pin skew 2.9 ps) and took
the first delay count that reached the copies' flops. Flat timing passed in
every mode and corner, but the column registers were now clocked after the
copies' flops, and 50 output hold budgets failed::

   FAIL func_SS: top's part -27.9 ps under -15.0 ps on u_chain1/reg_status[1] (u_chain1/reg_status[1]$_SDFFE_PN0P_/QN to u_column_near/reg_status_south[1]$_DFF_P_/D)

The third pass bounds the window. Its input hold kept 85 ps at SS and
41 ps at FF, and its output hold missed by up to 12.9 ps at SS and 5.0 ps
at FF, so the column registers may stand from about 67 ps ahead of the
copies' flops to 5 ps behind them at SS, and from 36 ps ahead to 1 ps
behind at FF. The fourth pass aimed 40 ps ahead at SS on the tree stage's estimate::

   Clock: partitions' flops at 439.6 ps (mean insertion 240.8 ps), column registers at 402.8 ps after 4 delay buffers, lead 40.0 ps

Once routed, the column registers stood 74.6 ps ahead at SS. The run from
the root buffer to the trunk buffer, 153 um, routed on M4 and took 55.0 ps
against 37.5 ps on the estimate, while in the third pass the partition pins
came 23 ps earlier than estimated. The trunk's routed delay moves by about
20 ps either way between passes, which no lead on the estimate can take
out. Sign-off passed (29 groups), but flat timing failed setup by 6.1 ps on
the far pair's scan outputs and hold by 5.4 ps at FF on 49 partition
inputs.

The fifth pass therefore sets the column registers on the routed
database. The top's ECO gained a clock step, which reads the routed
parasitics at SS and adds or removes delay buffers at the head of the
delay chain, next to the clock input, where every net is short, until the
column registers stand nearest 10 ps ahead of the copies' flops::

   ECO clock: column registers 384.3 ps, copies' flops 458.4 ps, 26.5 ps a delay buffer, +2 buffers

With two buffers the column registers stood 27.3 ps ahead at SS and 34.2
ps ahead at FF, 2 ps inside the FF window, because a buffer moves them
about 24 ps at SS but only 14 ps at FF. Its sign-off run was stopped, and
the step now aims at the copies' flops at SS, which took three buffers
(pass 6)::

   ECO clock: column registers 384.3 ps, copies' flops 458.4 ps, 26.5 ps a delay buffer, +3 buffers
   func  SS  setup      73.8 hold    22.1 slew  315.3 of  320.0
   scan  FF  setup     482.8 hold     3.5 slew  234.5 of  320.0

Sign-off of the sixth pass, with ``--record``::

   PASS  slack        45 of 45 items passed, 40 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS melfi_sic_l3: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its worst setup path at SS is the column's ``reg_ready`` into the register
file (+106.4 ps in ``func``; +73.8 ps is the least over all checks), and its
worst hold a west sample input at FF (+3.5 ps in ``scan``, +7.6 ps in
``func``). The static drop is 1.28% (limit 2%), the power 141.9 mW at TT
with each copy at its sign-off power, DRC finds no class beyond a stock
block's, and the mutants are 29 of 30 (control 19 of 20, the survivor of
run 34 in ``test_mode``). Power and IR drop are estimates.

4. Clocks, Flat Timing and Budgets
==================================

``make melfi_sic_l3-clocks`` on the final top of pass 6 (column registers
against each copy's mean flop arrival, the pin's arrival plus the
partition's mean insertion of 240.8 ps at SS and 146.7 ps at FF)::

   SS partition pin skew           2.67 ps
   SS u_column_near registers    443.74 to   470.11 ps, mean   457.27 ps, -2.62 ps from the copies' flops, 338 flops
   SS u_column_far registers     443.75 to   465.19 ps, mean   454.66 ps, -5.23 ps from the copies' flops, 338 flops
   FF u_column_near registers    267.18 to   287.81 ps, mean   277.77 ps, -19.21 ps from the copies' flops, 338 flops
   FF u_column_far registers     267.83 to   284.34 ps, mean   276.07 ps, -20.91 ps from the copies' flops, 338 flops

The partition pins arrive at 217.9 to 220.6 ps at SS and 149.2 to 151.7 ps
at FF.

Flat timing of both levels in every mode at SS, TT and FF, on the parasitics
of both sign-off runs (``make l3-flat-timing``), passes::

     func  SS             11.4            0.0        0         21.3            0.0        0            514
     scan  FF            482.8            0.0        0          3.5            0.0        0              5
     func  FF            148.5            0.0        0          7.6            0.0        0            514
   FLAT TIMING PASS

Setup is least at SS in ``func`` and ``bist`` (+11.4 ps), hold at FF in
``scan`` (+3.5 ps). Every functional memory path keeps at least 45.8 ps of
setup slack at SS with the test logic in place (history memory outputs),
against 40 ps: 66.4 ps into the history memories, 54.4 ps into the tap
memories and 76.3 ps out of them, the same in ``bist``. These rest on the
memory's typical-only view and are estimates. The unconstrained endpoints
are the 512 memory bypass registers and the reset ports, as in the base.

The partition budgets on this flat timing (``make l3-flat-budgets``) meet
every setup budget and every top's part of hold. They miss the partition's
part of hold at FF on two boundaries, by 0.2 ps and by up to 1.1 ps::

   FAIL func_FF: partition's part -0.2 ps under 0.0 ps on u_chain2/in_strobe (u_column_far/pair_in_strobe$_SDFF_PN0_/QN to u_chain2/strobe$_SDFF_PN0_/D)
   FAIL scan_FF: partition's part 13.9 ps under 15.0 ps on u_chain0/reg_ready (u_chain0/reg_ready$_SDFF_PN0_/QN to u_column_near/reg_ready_north$_SDFF_PN0_/D)
   BUDGETS FAIL

The partition's routed repair keeps 8 ps of hold on its own sign-off
constraints, whose output hold asks 0 ps at the pin, while the budget asks
15 ps of the partition's part on an output. A trial of the repair step in
``func`` with the budget's 15 ps as an output minimum delay, and 5 ps more
on the inputs, on the swapped partition, added one hold cell more than
before (15 against 14) and was not taken further. The partition alone reads
``reg_ready``'s output hold at +44.3 ps at FF, and +29.3 ps with the 15 ps
asked, while the budget check counts the partition's part from the
copy's late mean flop arrival to the pin's earliest data, so the clock
path's early and late derates (about 140 ps of tree) sit in it. That count also
carries the top's own clock spread at the partition pin, early 117.3 ps
against late 133.2 ps at FF, which the partition alone cannot see. With the
partition's own spread of about 14 ps between its reference register and
the late mean flop clock, an output asks about 45 ps of the partition alone
and an input about 16 ps more. A second trial of the step with those
minimum delays added 115 hold cells (8.70 um2, against 119 um2 of room
under 54%) on 113 endpoints. It was not routed and signed off in this run,
because the partition, the top's ECO, both sign-offs and their
``--release`` runs would all follow it. The row stands in
``signoff/pending``.

5. Own Checks
=============

``make l3-routed-checks`` on the final databases of both levels::

   SLVT PASS 14.1% of 284346 cells (limit 25%)
   CHANNEL PASS u_chain0 u_chain2 west-east 10.782 um, limit 12 um
   PASS distance     largest 22.0 um from 69293 standard cells (output182), limit 25 um
   PASS distance     largest 21.2 um from 5686 standard cells (_2059_), limit 25 um
   SCAN-SHIFT PASS 16 chains shifted 1728 cycles
   PASS utilization      53.4% of 19583 um2 (target 54%)
   CHECK PASS: sic_chain_l3 floorplan and scan targets met

The 16 chains shift on both routed netlists with the lengths of run 34,
1,599 or 1,600 flops each:

=====  ===  =========  ======  ========
Chain  Top  Partition  Length  Output
=====  ===  =========  ======  ========
0      215  1,384      1,599   inverted
1      47   1,552      1,599   inverted
2      48   1,552      1,600   true
3      46   1,553      1,599   inverted
4      215  1,384      1,599   inverted
5      47   1,552      1,599   inverted
6      47   1,552      1,599   inverted
7      46   1,553      1,599   inverted
8      216  1,384      1,600   true
9      47   1,552      1,599   inverted
10     47   1,552      1,599   inverted
11     47   1,553      1,600   true
12     215  1,384      1,599   inverted
13     48   1,552      1,600   true
14     48   1,552      1,600   true
15     47   1,553      1,600   true
=====  ===  =========  ======  ========

6. Releases 1.0 to 1.3
======================

Every change of this run is in the derivative's own files, except
``make r12-function`` beside release 1.2's bench target and the CI list. A
clone of 750de25 on the build folder of releases 1.0 to 1.3 (run 31),
with its file times set before the build's and then brought to each
commit of this run, found the final databases of all four releases up to
date with ``make -q`` (7 databases, exit 0), at fdcd2e9, c2062ea and cbb11f0. The
same clone with ``flow/sic_chain/eco.tcl`` touched gave exit 1 for
release 1.0's partition, and 0 again once its time was set back.

7. CI (run 36)
==============

CI now runs the derivative's function checks with coverage, and release
1.2's top function checks moved to ``make r12-function``. A clean clone of
fdcd2e9 ran ``.ci/run`` with an empty HOME and build folder while the
partition of this run was routing with 8 threads::

   pass sic_chain-flow 1139 s
   pass sic_chain_l3-flow 1334 s
   pass melfi_sic_l3-early 160 s
   18 passed, 0 open, 0 failed
   rc 0 time 1341

The 1,341 s are over the 20 minutes that CI aims at, on a machine that
was also routing the partition with 8 threads. A second dry run, on a clean
clone of 0e12983 (the closure's last flow change) with an idle machine,
passed in 1,067 s, its longest chain the derivative's partition through
placement::

   pass function-melfi_sic_l3 390 s
   pass sic_chain-flow 894 s
   pass sic_chain_l3-flow 1058 s
   18 passed, 0 open, 0 failed
   rc 0 time 1067

8. Open and Not Run
===================

``l3-flat-budgets`` stays in ``signoff/pending`` (section 4). Both
levels' sign-off with ``--release`` passed, each with its own ``--out`` so
that flat timing kept reading the ``--record`` runs' parasitics::

   SIGNOFF PASS sic_chain_l3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS melfi_sic_l3: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The stopped sign-off runs of passes 3 and 5 and the flat timing of passes
2 to 5 are in section 3. A release build from a clean clone, the
derivative's hand-off views and its integration notes were not part of
this run.

After the run, a review of the change moved the top's clock step into
``flow/melfi_sic_l3/clock_trim.tcl`` and put the top's and the
partition's ECOs back on the base top's repair and route steps, which
copies had repeated (5d9343c). Run again by hand on this run's inputs, the
clock step and the top's three repair steps gave byte-identical databases
(``steps/clock.odb`` e94e685b, ``steps/func.odb`` 00212ea1), and so did the
partition's ``func`` repair step. The route steps were not run again; their
script text is the same.
