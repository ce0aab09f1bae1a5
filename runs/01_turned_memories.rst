..
   ----------------------------------------------------------------------------
   01_turned_memories.rst  Pin access to the turned memories
   ----------------------------------------------------------------------------

==============================================
Run 01: Pin Access to the Turned Memories
==============================================

1. Run
======

The first placement of ``sic_chain`` followed the plan's floorplan: a core of
99.9 x 95.04 um, both memories turned by 90 degrees (R90) and flush with the
far edge, so that their pin edge faced the spine. ``make sic_chain-place``
then ``make sic_chain-grt`` were run on the first full netlist. The trial
global route runs the router's pin access before the global route.

2. Result
=========

The floorplan step placed the memories as planned::

   Macro u_history.u_ram at (1.080, 79.400) R90
   Macro u_taps.u_ram at (58.536, 79.400) R90

Placement and the global route themselves were clean, but the router found
no access point on the first memory pin that it tried::

   [INFO DRT-0165] Start pin access.
   [INFO DRT-0076]   Complete 4000 pins.
   [ERROR DRT-0073] No access point for u_history.u_ram/rd_out[0] (fakeram_256x64).

   Total          1119433        328461           29.34%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 266256 um

3. Diagnosis
============

Every signal pin of ``fakeram_256x64`` is a 24 x 24 nm M4 square on the
macro's left edge, and the macro's LEF blocks M1 to M4 over its whole
outline. M4 is a horizontal layer in the kit, so the router reaches such a
pin with an M4 wire that leaves the edge sideways. Turned by 90 degrees, the
pin edge becomes the macro's bottom edge and runs along M4: no M4 track can
leave it, and a via from above would land inside the M4 blockage. The pins
cannot be reached in any turned orientation.

4. Fix
======

The memories keep their drawn orientation. Both stay flush with the far
edge, with their pin edge facing the logic in the middle of the partition:
the history memory at the top left in MY, the tap memory at the top right in
R0. The ports and boundary registers stay on the spine edge. The core was
resized at the same time (Run 02).

5. Figures
==========

The figures of this run, at SS in mode ``func`` with placement parasitics,
are below. The setup miss lies on the LMS update path and is being fixed in
the RTL.

=======================================  ===================
Figure                                   Run 01
=======================================  ===================
Cells after placement                    46,830
Area after placement (um2)               7,623 (80.3%)
Core (um)                                99.9 x 95.04
Memory orientation                       R90, R90
Memory pins without access               stopped at the first
Global-route overflow                    0
Setup WNS / TNS, placed (ps)             -120.2 / -54,097
Setup WNS / TNS, global route (ps)       -154.0 / -128,058
Hold WNS at SS / FF, global route (ps)   -2.5 / -7.6
=======================================  ===================

Detailed routing was not run.
