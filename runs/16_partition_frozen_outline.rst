..
   ----------------------------------------------------------------------------
   16_partition_frozen_outline.rst  Partition in its frozen outline, with ECO
   ----------------------------------------------------------------------------

=================================================
Run 16: Partition in Its Frozen Outline, with ECO
=================================================

1. Run
======

``make sic_chain-final`` with 8 threads on the frozen RTL (b52c85e) in the
outline of the Melfi-SIC Specification, section 8.1, with the fixes of run
14 (registered tap select, buffered scan outputs, 10% slew and load margin),
on the flow of commit 7f5f2e6. It took 47 minutes, 26 of them in detailed
routing. The ECO stage of commit b914c85 then ran on the routed database,
and ``signoff run signoff/sic_chain.toml --record`` ran whole on its result.

A first attempt with a hold margin of 20 ps inserted 4,016 hold buffers in
the tree step, against 1,400 with 10 ps, which would have taken the
partition past the 54% on which its outline rests. It was stopped, and the
margin stays at 10 ps.

2. Result
=========

Global routing left no overflow with M2 and M3 at 37% of their capacity,
and detailed routing ended clean::

   Total          1769740        366752           20.72%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 14198.
   ...
   [INFO DRT-0199]   Number of violations = 0.

The flow's extraction left one setup miss of 2.4 ps, on a path from the
residual register into the update's multiplier. The ECO swaps the cells of
the worst path to the next faster threshold flavor until 5 ps of margin is
left. The flavors share footprint and pins, so nothing is rerouted::

   ECO: 13 cells swapped, setup -2.44 to 6.38 ps, hold 5.27 to 0.93 ps

The resizer's own threshold move crashed on the routed database read
without its global route (a segmentation fault in
``grt::GRouteDbCbk::instItermsDirty`` under ``odb::dbInst::swapMaster``), so
the ECO makes the swaps itself.

=====================================  ==================  ==================
Figure                                 Run 14              Run 16
=====================================  ==================  ==================
Core (um)                              123.984 x 124.2     120.42 x 119.88
Routed utilization                     50.5%               53.7%
Hold buffers (tree, global route)      1,590, 68           1,400, 183
Setup WNS at SS, flow extraction (ps)  -22.1               -2.4, +6.4 after ECO
Router violations                      0                   0
SLVT share                             13.7% (placed)      11.8%
Scan chains (flops)                    1,103 to 1,104      1,111 to 1,112
=====================================  ==================  ==================

The sign-off figures of run 16 are in section 3.

3. Sign-off
===========

``signoff run signoff/sic_chain.toml -j 5 --record`` on the ECO's database
ended in 25 minutes with::

   SIGNOFF PASS sic_chain: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures below are from its report. Memory paths are estimates, because
the memory's timing view is typical only.

=====================================  ==========================================
Figure                                 Run 16, sign-off
=====================================  ==========================================
Setup WNS, func and bist, SS/TT/FF     +6.4 / +189.7 / +261.7 ps
Setup WNS, scan, SS                    +4,776.5 ps
Hold WNS, every mode, SS/TT/FF         +2.1 / +1.3 / +0.9 ps
Clock arrival at registers, SS/TT/FF   227.6 / 168.5 / 135.8 ps (scan), 226.8 /
                                       168.0 / 135.4 ps (func and bist)
Clock skew                             53.6 ps
Skew at the port registers             22.5 ps
Clock slew                             20.6 ps
Power, bench workload at TT            28.2 mW (10.9 mW in the memories)
Static IR drop                         0.44% (3.1 mV), limit 1%
DRC, LVS                               0 violations, clean
Coverage, lines and branches           100%, 100%
Mutants, all and control               28 of 30, 19 of 20
Cells placed                           48,904
=====================================  ==========================================

Hold inside the partition is thin at FF (+0.9 ps). Flat timing reads it
again with the top's parasitics around the partition's pins.
