..
   ----------------------------------------------------------------------------
   08_clock_tree_final_rtl.rst  Partition clock tree on the current RTL
   ----------------------------------------------------------------------------

===============================================
Run 08: Partition Clock Tree on the Current RTL
===============================================

1. Run
======

``make sic_chain-cts`` with 8 threads on commit 48c8ce0, from the placement of
run 07 (the RTL is that of b83e12a). The flow constraints now time
``test_mode`` and ``scan_en`` at the shift period, which run 03 did not.

2. Result
=========

The tree and the repair after it closed setup and hold on the flow
constraints, at SS and FF with placement parasitics::

   Clock: u_history.u_ram/clk on clknet_4_10__leaf_clk_regs, ahead of clkbuf_leaf_51_clk_regs at 37.5 um
   Clock: u_taps.u_ram/clk on clknet_4_15__leaf_clk_regs, ahead of clkbuf_leaf_94_clk_regs at 33.0 um
   [INFO RSZ-0032] Inserted 1590 hold buffers.
   worst slack max 0.47
   worst slack min 10.00
   tns max 0.00
   Design area 7618 um^2 49% utilization.

The figures before and after are below.

=====================================  ===============  ===============
Figure                                 Run 03           Run 08
=====================================  ===============  ===============
Setup WNS after the tree (ps)          -130.8           +0.5
Setup TNS after the tree (ps)          -130,940         0
Hold WNS after the tree (ps)           +10.0            +10.0
Hold buffers                           1,607            1,590
Area with taps and memories (um2)      8,012            7,618
=====================================  ===============  ===============

3. Open
=======

The clock gates still sit on a shallow tree of their own: the enable check
of ``u_tap_sets.g_lane[0].u_gate`` reads 220.7 ps of setup skew, which the
slack above already carries. The slack is that of the flow's repair, not of
sign-off. No global or detailed route, extraction or sign-off timing was run
on this tree.
