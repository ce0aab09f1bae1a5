..
   ----------------------------------------------------------------------------
   30_release_1_3_development.rst  Release 1.3 built in the development tree
   ----------------------------------------------------------------------------

===================================================
Run 30: Release 1.3 in the Development Tree
===================================================

1. Run
======

Release 1.3 was built step by step on release 1.2's routed top in the
development tree, at the commits from fdf1933 to 394bf90, whose scripts
equal those of the clean run 31: the top ECO (``make r13-melfi_sic``, 8
threads), the wire and mask comparisons (``make r13-wires``, ``make
r13-gds-layers``), ``melfi_sic_1_3`` without ``--record`` (8 threads) and
``make r13-endpoints``. It decided the choice of spares, the route method
and the goals. The partition was not touched.

2. Count of Release 1.2
=======================

Before the goals were set, release 1.2's 170 added cells were traced in
the netlists that sign-off's ``frozen`` check wrote for ``melfi_sic_1_2``
(``start.v`` and ``final.v`` in its folder). Release 1.2's ECO gave 533 new
instance names there. Of these, 170 have a signal connection and 363 have
none: 355 fill and decap cells, and the eight open ties of the revision
pairs.

::

   release 1.2: new 533 with signal pins 170 without 363
   ['revision_bit0_high', 'revision_bit1_low', 'revision_bit2_high', 'revision_bit3_high',
    'revision_bit4_high', 'revision_bit5_high', 'revision_bit6_high', 'revision_bit7_high']

Sign-off therefore counts a cell as added only once it has a signal
connection, which the ECO's count of 178 did not do. The same reading on
release 1.3 shows ``revision_bit0_high`` connected in the final netlist
only and ``revision_bit0_low`` in the start netlist only, which sign-off
reports as one cell added and one removed:

::

   connected in final only: ['revision_bit0_high']
   connected in start only: ['revision_bit0_low']
   names only in final 0 only in start 0

``[frozen]`` passed with no except, so the goals hold cells_added and
cells_removed at 1.

3. Edit
=======

The edit step connected 15 spares of ``spine5``, ``spine6`` and ``spine7``
and moved ``revision_bit0_value`` to its high tie. 36 nets changed
connections: 15 new ones, 16 input nets of the term, the start logic of
bit 2 (``_0976_``), the three clusters' tie nets and the revision net. Before
routing the changed nets were estimated from placement and the others kept
release 1.2's parasitics.

::

   ECO: 36 nets change connections
   ECO: 21 nets estimated, the rest from 6_final.spef
   ECO new paths before routing: setup 155.2 ps (SS), hold 46.6 ps (FF)
   ECO passed term before routing: setup 319.7 ps (SS), hold 46.6 ps (FF)
   ECO old bit 2 logic before routing: setup 155.2 ps (SS), hold 56.0 ps (FF)

4. Route
========

Three attempts decided the method.

The first held every other net as special wiring in a session read from
``.odb`` and routed inside ``global_route -start_incremental`` and
``-end_incremental``. The detailed router rejected the held nets' stored
guides (``[ERROR DRT-0218] Guide is not connected to design for net
_0927_``), so the guides of held nets were set aside and put back. The
second try routed to one short that stayed through 64 iterations, between
the output of ``spare_spine7_nand2`` and a held M2 wire of ``bist_addr[4]``
over it, and then the detailed router crashed while writing pin access
back to the database:

::

   violation type: Short
   	srcs: net:bist_addr\[4\] net:passed_fail45
   	bbox = (192.6670, 133.4520) - (192.7040, 133.4700) on Layer M2
   free(): invalid pointer
   ...
    8# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
    9# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

Fail bits 4 and 5 went to the AOI21 of ``spine7`` with B on the tie, which
gives the same NAND. The route moved to a scratch session read from DEF,
whose changed nets' wiring is copied back path by path from the scratch
DEF (the Tcl wire decoder cannot read a RECT patch). It ended with no
violation. Sign-off's routing check then found two corner spacing
violations between changed and held nets, which the detailed router had
not reported:

::

   fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: _1458_ and revision_bit0_value at 171.389 131.391 um
   fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _0031_ and net1005 at 178.155 130.157 um

The detailed router does not judge corner spacing against special wiring.
The splice step now runs the router's own ``drt::check_drc`` around the
changed nets' cells on the spliced database, and each marker on a changed
net becomes a blockage, 0.1 um larger than the marker, for another round.
The second round's routes cross the blockage boxes (one short against an
obstruction in the router's report, which has no shape in the database)
and the check found no marker on a changed net:

::

   ECO DRC marker on a changed net: net:_1458_ net:revision_bit0_value at 171.3880 131.3820 on M2
   ECO DRC marker on a changed net: net:_0031_ net:net1005 at 178.1460 130.1570 on M3
   ECO DRC: 2 markers on changed nets
   ECO: wiring of 36 nets taken from route.def
   ECO DRC: 0 markers on changed nets

The same check on release 1.2's top and on the first round's database, in
one box around the register file, gave 18 and 20 markers. The 18 of
release 1.2 lie on unchanged nets and are not among sign-off's findings,
which passed release 1.2.

5. Results
==========

``make r13-wires`` found exactly the 36 changed nets with new wiring, no
clock net among them, and the clock arrival at the partitions' clk pins
within 0.05 ps of release 1.2's (from the new extraction):

::

   WIRES 36 of 7629 nets changed, 0 clock nets among them
   u_chain0 SS max   175.16 ->   175.13  min   155.60 ->   155.57 | FF max   111.40 ->   111.39  min    99.25 ->    99.24 ps
   u_chain2 SS max   180.45 ->   180.40  min   160.33 ->   160.28 | FF max   116.42 ->   116.38  min   103.76 ->   103.73 ps

``make r13-gds-layers`` found M1 to M7 and V1 to V6 changed and every
layer below M1, M8 and M9 the same (``GDS PASS: no base layer differs``).
After routing:

::

   ECO new paths after routing: setup 141.2 ps (SS), hold 60.8 ps (FF)
   ECO passed term after routing: setup 232.2 ps (SS), hold 61.4 ps (FF)
   ECO old bit 2 logic after routing: setup 141.2 ps (SS), hold 60.8 ps (FF)

``melfi_sic_1_3`` gave 30 checks passed and failed only ``record``, since
``runs/signoff.csv`` had no row for it. The rows were written from this
run's report in the form that ``--record`` writes.

::

   figures: ... setup_slack_ns=0.10073 hold_slack_ns=0.005061 ...
   SIGNOFF FAIL melfi_sic_1_3 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The table gives the top's figures before and after.

==========================  ===============  ===============
Figure                      Release 1.2      Release 1.3
==========================  ===============  ===============
Setup, func at SS           +99.5 ps         +100.7 ps
Hold at SS / FF             +7.8 / +5.1 ps   +7.3 / +5.1 ps
Hold, scan at SS            +5.6 ps          +6.0 ps
Cells added / removed       170 / 0          1 / 1
Nets rerouted               119              36
Wire length                 94,088 um        94,336 um
==========================  ===============  ===============

6. Endpoints
============

``make r13-endpoints`` compared every endpoint with release 1.2 in every
mode at SS and FF. Setup: 32 endpoints lost more than 2 ps at SS in func
and bist, 27 in scan, and 14 at FF. The largest losses are the read data
bit 2 (194.8 to 141.3 ps, the OR of the term), the scan inputs that the
QN nets of ``fail`` and ``done`` also drive (up to 28.3 ps, 689.9 to 661.6
ps), and ``bist_addr[3]`` to the near partitions (283.1 to 273.9 ps), whose
neighbour ``bist_addr[4]`` lies beside the new wires at ``spine7``. Hold:
only ``u_spine_east.out_residual[52]`` lost more than 2 ps, 157.2 to 154.7
ps at SS. No check was left unread.
