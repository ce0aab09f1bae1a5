..
   ----------------------------------------------------------------------------
   02_unturned_memories.rst  Memories in drawn orientation on a resized core
   ----------------------------------------------------------------------------

===================================================
Run 02: Memories in Drawn Orientation, Resized Core
===================================================

1. Run
======

After Run 01 the memories keep their drawn orientation. Both sit flush with
the top edge of the core with their pin edge facing the middle: the history
memory at the top left in MY, the tap memory at the top right in R0. Rows
are cut 2 um around each memory, and a soft placement blockage 2 um wide
beside each pin halo keeps global placement away, so that the hold buffers
on the memory inputs find room close to the pins. The ports and the scan
pins stay on the bottom edge. The run was ``make ci``, then
``make sic_chain-timing`` and ``make sic_chain-grt``, all with 6 threads.

2. Core Size
============

The core is sized from the area that Run 01 placed and the allowance for the
tree and the repairs that follow, at the specification's 54%.

=========================================================  ===========
Item                                                       um2
=========================================================  ===========
Cells, taps and memories placed in Run 01                  7,623
Allowance for the tree, hold buffers and repair (5%)       about 380
Area to hold after the tree                                about 8,000
Core at 54%                                                14,820
Core chosen, 123.984 x 124.2 um                            15,399
=========================================================  ===========

The core height is a whole number of rows (460) that also puts the memories'
M4 pins on M4 tracks with the memories flush with the top edge. The die adds
1.08 um on each side (126.144 x 126.36 um).

3. Result
=========

The floorplan step placed both memories flush with the top edge::

   Macro u_history.u_ram at (1.080, 83.280) MY
   Band of 2.00 um beside the pins of u_history.u_ram
   Macro u_taps.u_ram at (108.344, 83.280) R0
   Band of 2.00 um beside the pins of u_taps.u_ram

The floorplan check and the early sign-off of the placed partition passed::

   PASS utilization      50.1% of 15399 um2 (target 54%)
   PASS memories         2 memories
   PASS scan_chains      lengths 1074 1075 1074 1075 (at most 1600)
   SIGNOFF PARTIAL sic_chain (not signed off): 5 passed

The router's pin access found an access point on every memory pin, by a
planar M4 wire from the side, and the global route had no overflow::

   #macroGenAp            = 278
   #macroValidPlanarAp    = 278
   #macroNoAp             = 0
   Pin access: every pin reached
   Total          1900478        376660           19.82%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 295613 um

4. Bypass Registers
===================

The flow's own coverage check had been counting 128 registers behind a
clock gate with a tied enable and letting them pass. These are the memory
wrappers' bypass registers. Their gate has its enable tied low and opens on
``test_mode`` alone, but OpenSTA evaluates the gate's output to a constant 0
from the tied enable, with ``test_mode`` free or high. The registers and the
scan inputs after them were therefore untimed in the flow, and the early
sign-off failed on them in every mode::

   fail endpoints/scan: 17 endpoints are unconstrained:
   g_lane[0].u_update.current[23]$_DFF_P_/SI, ...

The gate's output is now declared unknown (``set_logic_dc``) in the SDC
that every mode and the flow share. In scan mode that is the gate's real
state, and in func and bist it times a stopped clock as running, which can
only add paths. The coverage check no longer excuses any register. The early
sign-off then timed 25,935 endpoints instead of 25,662 and passed.

5. Figures
==========

The figures below are at SS in mode ``func`` with placement parasitics and
ideal clocks, and at global route with its parasitics (SS and FF, flow SDC).

=======================================  ===================  ===================
Figure                                   Run 01               Run 02
=======================================  ===================  ===================
Cells after placement (without taps)     46,830               50,135
Area placed, cells + taps + memories     7,623                7,710
Core (um)                                99.9 x 95.04         123.984 x 124.2
Utilization after placement              80.3%                50.1%
Memory orientation                       R90, R90             MY, R0
Memory pins without access               first, then stopped  0 of 278
Global-route overflow                    0                    0
Setup WNS / TNS, placed, func (ps)       -120.2 / -54,097     -111.7 / -69,374
Setup WNS, placed, scan (ps)             4,757.9              4,790.2
=======================================  ===================  ===================

The setup miss lies on the LMS update path into the active taps
(``g_lane[1].u_update.scaled_q[0]`` to ``u_tap_sets.g_active[10].value[1]``)
and is left to the RTL. The global-route figures above come from the
placement made just before the bypass registers were timed, with the same
floorplan. Detailed routing was not part of this run.

A later ``make ci`` on the RTL with the shortened update path placed 46,443
cells (7,474 um2 with taps and memories, 48.5%) with four chains of 1,102
and 1,103 flops. Setup at SS in mode ``func`` was then -26.2 ps (TNS
-153.5 ps), and the floorplan check and both early sign-offs passed. Runs 03
and 04 were made on the earlier placement.
