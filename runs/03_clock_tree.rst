..
   ----------------------------------------------------------------------------
   03_clock_tree.rst  Clock tree and global route of the partition
   ----------------------------------------------------------------------------

=============================================
Run 03: Clock Tree and Global Route
=============================================

1. Run
======

The placement of Run 02 was taken through ``make sic_chain-cts`` and the
flow's global route (the first step of ``make sic_chain-route``), with 6
threads. Before the tree is built, ``clock.tcl`` sets the clock wires to
M5's resistance (``set_wire_rc -clock -layer M5``) and takes both memory
clock pins off ``clk``. The tree is built from the partition's ``clk`` pin
with BUFx12, BUFx8 and BUFx4 cells. ``clock_repair.tcl`` then hangs each
memory clock pin on the input of the nearest leaf buffer of the ungated
register tree, sources the flow SDC again so that the port budgets count
from the tree's mean arrival, and repairs setup and hold (hold margin
10 ps).

2. Result
=========

The tree builder found ten clock nets: the ungated register tree, the eight
clock gates on a tree of their own, and the gated trees below them. The
memories were hung one buffer level above the registers beside them::

   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0099]  Sinks 2259
   [INFO CTS-0100]  Leaf buffers 222
   [INFO CTS-0102]  Path depth 4 - 5
   Clock: u_history.u_ram/clk on clknet_4_10__leaf_clk_regs, ahead of clkbuf_leaf_40_clk_regs at 31.5 um
   Clock: u_taps.u_ram/clk on clknet_4_14__leaf_clk_regs, ahead of clkbuf_leaf_85_clk_regs at 36.3 um

The repair inserted 1,607 hold buffers and left setup short::

   [INFO RSZ-0032] Inserted 1607 hold buffers.
   worst slack max -130.82
   worst slack min 10.01
   tns max -130940.34

The clock latencies at the register clock pins, with placement parasitics,
were as follows::

   slow:  223.46  298.28 latency   74.82 skew
   fast:  126.90  175.34 latency   48.44 skew

The flow's global route after the tree had no overflow::

   Total          1900357        396339           20.86%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 310804 um
   [INFO ANT-0002] Found 0 net violations.

3. Diagnosis
============

Three points came out of this run.

The worst path after the tree started at the ``test_mode`` port and ran
through the bypass multiplexer into the BIST comparator
(``u_history.bist_fail``, -130.9 ps). The flow SDC leaves ``test_mode`` free
with half a period of input delay, while every sign-off mode holds it
constant, so the path exists in no mode and the repair spent effort on it.
After the global-route repair the worst path is the LMS update path
(``g_lane[1].u_update.current[0]`` to ``u_tap_sets.g_active[18].value[10]``,
-129.0 ps), which is left to the RTL.

The memories are hung one buffer ahead, but the 31 to 36 um of clock wire to
their pins gives most of that back. The tap memory's clock arrives at
275.9 ps at SS against 270 to 273 ps at the registers beside it. The inputs
needed only about one buffer each (81 and 73 buffers in front of the 74
inputs of each memory), and the 2 um bands beside the pin halos stayed empty
apart from the row-end taps.

The report of the clock gates' enable check shows 194.6 ps of setup skew,
because the tree builder puts the eight gates on a tree of their own, two
levels deep, while the registers that drive their enables sit four to five
levels deep.

4. Next Steps
=============

``test_mode`` should be timed as the static pin it is in the flow SDC. The
memory clock pins should be driven from a buffer placed at the pin, so that
they arrive a known amount ahead of the registers. The gates' own tree
should be balanced against the register tree.

5. Figures
==========

The figures below are at SS with placement parasitics after the tree, and
with global-route parasitics after the flow's repair at global route.

=======================================  ===================  ===================
Figure                                   After the tree       After global route
=======================================  ===================  ===================
Cells (without taps)                     52,765               53,120
Area, cells + taps + memories (um2)      8,012                8,048
Utilization                              52.0%                52.3%
Setup WNS (ps)                           -130.8               -129.0
Setup TNS (ps)                           -130,940             -198,033
Hold WNS (ps)                            10.0                 10.0
Insertion delay, SS (ps)                 223.5 to 298.3       not measured
Skew at the registers, SS (ps)           74.8                 not measured
Global-route overflow                    not run              0
=======================================  ===================  ===================

The hold figures are the flow's own, over both corners with a 10 ps margin.
No sign-off timing was run on this database.
