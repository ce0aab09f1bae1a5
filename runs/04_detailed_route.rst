..
   ----------------------------------------------------------------------------
   04_detailed_route.rst  Detailed route of the partition after the tree
   ----------------------------------------------------------------------------

==========================================
Run 04: Detailed Route After the Tree
==========================================

1. Run
======

The database of Run 03 was taken through the rest of ``make sic_chain-route``
(detailed route and fill) with 6 threads, to show that the router reaches
every memory pin in the drawn orientation. The step took 39 minutes, 30 of
them in detailed routing.

2. Result
=========

The router's own pin access found an access point on all 278 memory pins,
each by a planar M4 wire, and its iterations ended clean::

   #macroGenAp            = 278
   #macroValidPlanarAp    = 278
   #macroNoAp             = 0
   [INFO DRT-0199]   Number of violations = 12829.
   [INFO DRT-0199]   Number of violations = 1581.
   [INFO DRT-0199]   Number of violations = 997.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 232321 um.
   Total number of vias = 512832.

A count on the routed database found wires on every signal net of both
memories::

   u_history.u_ram: 138 of 138 signal nets routed
   u_taps.u_ram: 138 of 138 signal nets routed

3. Diagnosis
============

The memories in their drawn orientation, with 2 um of cut rows on the pin
side, give the router room to leave each pin on M4. The pin access problem
of Run 01 is closed. Sign-off's routing, DRC and timing checks were not run
on this database. Timing after detailed routing was not extracted.

4. Figures
==========

The routed database carries the cells and area of Run 03 after the global
route (53,120 cells, 8,048 um2, 52.3%).

=======================================  ===================
Figure                                   Run 04
=======================================  ===================
Memory pins with an access point         278 of 278
Router violations, last iteration        0
Signal wire length (um)                  232,321
Vias                                     512,832
Filler and decap cells placed            63,072
=======================================  ===================
