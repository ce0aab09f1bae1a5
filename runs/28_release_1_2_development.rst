..
   ----------------------------------------------------------------------------
   28_release_1_2_development.rst  Release 1.2 built in the development tree
   ----------------------------------------------------------------------------

===================================================
Run 28: Release 1.2 in the Development Tree
===================================================

1. Run
======

Release 1.2 was built step by step on the databases of release 1.1 in the
development tree, at the commits from 7d77e51 to 727db99, whose scripts
equal those of the clean run 29: the partition ECO (``make r12-sic_chain``,
8 threads), the partition views, the top ECO (``make r12-melfi_sic``), both
sign-off configurations with ``--record`` (4 and 8 threads), the checks of
both levels by hand with the variables of ``make r12-melfi_sic-checks``, and
``make r12-endpoints``. It decided the partition's cluster points, the
spine's cluster pitch and the goals of both configurations.

2. Partition
============

The edit step took 731 fill cells out around the seven cluster points and
placed the 84 spares with a largest displacement of 2.1 um. The route step
ran the detailed router over the whole partition for 15 minutes and ended
with no violation.

::

   ECO: 109476 instances in the start database
   ECO: 731 fill cells taken out around the cluster points
   ECO: 84 spare cells added
   SIGNOFF PASS sic_chain_1_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The spare check and the floorplan check:

::

   PASS utilization      54.0% of 14436 um2 (target 54%)
   PASS scan_chains      lengths 1111 1112 1112 1114 (at most 1600)
   PASS distance     largest 41.3 um from 49199 standard cells (_47621_), limit 42 um
   spares 84 in 7 clusters, 7 flip-flops, 9.390 um2
   utilization 53.99% of 14436 um2 core, spares included

Sign-off counted 84 cells added, none removed, resized or moved, and 75
nets rerouted. The partition's abstract came out byte for byte equal to
release 1.1's.

3. Top
======

Before routing, on release 1.1's parasitics for the start nets and
estimates for the new ones, the new cells had at least 217 ps of setup
slack at SS (``answer_done``) and 39 ps of hold at FF (``answer_rdata[3]``),
and the top's worst figures did not move. Repair changed nothing.

::

   ECO func before repair: setup 103.31 ps (SS), hold 5.04 ps (FF)
   u_reg_file.answer_done$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1234.06 1016.88  217.18 (MET)
   ECO: 58 cells of the revision logic and pairs and 120 spare cells added
   SIGNOFF PASS melfi_sic_1_2: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's route took 12 minutes. Sign-off counted 170 cells added, where
the script adds 178 (18 logic cells, ten tap buffers, six OR gates, 24
pair cells and 120 spares). The difference of eight was traced later to the open ties of the
revision pairs, which sign-off does not count (run 29, section 6). 119
nets were rerouted. The spine's spares lie at most 22.6 um from a standard
cell.

4. Endpoints Against Release 1.1
================================

``make r12-endpoints`` listed every endpoint's worst slack in each mode at
SS and FF on both releases. In the partition at most 3 of 8,857 endpoints
lost more than 2 ps in any mode and corner. At the top 259 to 324 of about
3,660 did. Those of func setup at SS fall in the groups below.

===========================================  =========  ==========  =========================================
Group                                        Endpoints  Most lost   Cause
===========================================  =========  ==========  =========================================
``answer_rdata``, ``answer_done``,           37         131.0 ps    The REVISION gates and decode on the read
``answer_error``                                                    path
Other register file flops, the columns'      about 90   64.5 ps     The decode reads ``state``, ``access_*``
register bus copies                                                 and ``chain_ready`` directly where it
                                                                    reads them once, so their QN nets now run
                                                                    to the decode in the spine
Far column flops that capture ``u_chain3``   68         4.0 ps      The router moved the far branch of the
                                                                    clock, and the far partitions' clock pins
                                                                    are now reached 3.9 ps later (1.2 ps for
                                                                    the near pair)
Far column scan inputs and others            about 95   49.2 ps     The same wires
===========================================  =========  ==========  =========================================

Every endpoint that lost more than 2 ps keeps at least 99.5 ps of setup
slack at SS. The worst, ``scan_out[11]``, lost 3.65 ps to the later clock
of the far pair. For hold the most lost was 19.4 ps, at ``in_tx[55]`` of
``u_chain2`` and ``u_chain3``, which keep 262 ps. Most other hold losses
are of 2 to 3 ps at the far pair's input pins, from the later clock. Of
the endpoints that lost more than 2 ps of hold, the least slack left is
24.9 ps (``u_ring_node.request_wdata[24]`` scan input at FF), and the
top's worst hold figures stayed at +5.1 ps at FF and +5.6 ps in ``scan``
at SS.

5. Flat Timing and Budgets
==========================

::

   func  SS             15.0            0.0        0          7.8            0.0        0            514
   scan  SS            288.7            0.0        0          5.6            0.0        0              5
   func  FF            199.8            0.0        0          5.1            0.0        0            514
   FLAT TIMING PASS
   BUDGETS PASS

No spare flip-flop appears among the unconstrained endpoints, whose counts
are those of release 1.1. The least top part of an output's hold at FF is
-9.5 ps against -15 ps (-12.2 in release 1.1), because the far partitions'
outputs now launch later, and the least partition part is 17.0 ps against
15 ps.

6. Before and After
===================

The table compares release 1.1 (run 27) with this run in ps. Memory paths
are estimates.

=========================================  ===============  ===============
Figure                                     Release 1.1      Release 1.2
=========================================  ===============  ===============
Partition setup, func at SS                +13.5            +13.2
Partition hold at SS / FF                  +22.0 / +5.6     +21.2 / +5.1
Top setup, func at SS / FF                 +103.2 / +206.1  +99.5 / +203.3
Top hold, func at SS / FF                  +8.2 / +5.0      +7.8 / +5.1
Top hold, scan at SS                       +5.6             +5.6
Flat setup at SS / TT / FF                 +15.3 / +162.4   +15.0 / +159.3
                                           / +202.7         / +199.8
Flat hold at SS / TT / FF                  +5.6 / +7.7      +5.6 / +7.5
                                           / +5.0           / +5.1
Memory paths, tap in / history in / out    57.0 / 65.8 /    56.7 / 65.7 /
                                           54.4             54.5
Partition utilization                      53.93%           53.99%
Power at TT, partition and top (mW)        28.11 / 116.2    28.11 / 116.2
=========================================  ===============  ===============

7. Not Checked Here
===================

The bench patch's REVISION checks were run on the RTL by ``make r12-bench``
and on both levels' netlists by sign-off's gate-level runs. No sign-off
mutant fell on the REVISION lines of the register file. The six hand-made
REVISION mutants of the Melfi-SIC Verification, section 10, were
each caught.
