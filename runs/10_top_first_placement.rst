..
   ----------------------------------------------------------------------------
   10_top_first_placement.rst  First placements of the top level
   ----------------------------------------------------------------------------

=============================================
Run 10: First Placements of the Top Level
=============================================

1. Run
======

The top level ``melfi_sic`` was taken from its netlist to detailed placement
with ``make melfi_sic-place``, on partition views written by
``make melfi_sic-views`` from the placed ``sic_chain`` (core of 124 x 124 um,
outline 126.144 x 126.36 um). The floorplan puts the near pair at the west
and the far pair at the east, north copies in R0 and south copies in MX, with
a spine band of 20.25 um between the rows and a channel of 10.8 um between
the columns. The die of 265.356 x 275.13 um follows from the outline. The
first views were written from the partition's floorplan database, while the
partition was being placed again. Three attempts failed before the fourth
reached a placed database.

2. Result
=========

The first floorplan stopped in the flow's own coverage check. OpenSTA's
``check_timing`` listed every ring-domain flop as clocked twice, although
``test_mode`` is held low::

   Warning: There are 2 input ports missing set_input_delay. ring_rst_n rst_n
   Warning: There are 215 register/latch pins with multiple clocks. {u_ring_node.answer_valid$_SDFFE_PP0P_/CLK} ...
   Warning: There are 18 unconstrained endpoints. {scan_out[0]} ... {u_reset_sync.first_stage$_DFF_P_/D}

With the check settled (section 4), global placement and scan stitching
passed, and detailed placement failed on 51 cells::

   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   Total Placement Failures:         51
   [ERROR DPL-0036] Detailed placement failed.

With a larger displacement the legalizer placed every cell, and its final
check failed on the tap and end cells::

   [WARNING DPL-0004] Placed in rows check failed (1872).
   [ERROR DPL-0033] detailed placement checks failed.

3. Diagnosis
============

The ring clock mux is one AO22 cell. The case analysis on ``test_mode``
disables its ``clk`` arc, and each ring flop's clock pin carries ``ring_clk``
alone (``get_property clocks``), but ``check_timing`` builds its clock
network without the case analysis. The other warnings came from the two
reset ports, which only ``set_max_delay`` bounds, and from ``scan_out``,
because the first views were written from a partition that was not yet
stitched.

The 51 cells were port buffers and inverters of the north (ring) and south
(scan) ports. Global placement left them near their pins, in the channel or
over a partition, 100 to 130 um from the spine band, which is further than
the legalizer searches by default.

The taps and end cells had been inserted in the channel's rows, under the
hard placement blockage that keeps logic out of the channel, and a cell
under a blockage counts as outside the rows.

4. Fix
======

The top level checks coverage with its own copy of the check
(``check_top_timing_coverage`` in ``flow/melfi_sic/procs.tcl``). It accepts a
missing input delay on the two reset ports and on the synchronizer stages that
they feed, and it counts a register as clocked twice only when its pin's own
clock list holds two clocks. The views are written from the stitched
partition, so ``scan_out`` is timed.

The floorplan now removes every row outside the spine band, so that cells,
taps and end cells go in the band alone, and the channel keeps its
blockages for global placement. ``DETAIL_PLACEMENT_ARGS`` lets the legalizer
move a cell up to 600 rows, which brings the port buffers into the band.

5. Figures
==========

The table below compares the four attempts.

====================================  ===========  ===========  ===========  ===========
Figure                                Attempt 1    Attempt 2    Attempt 3    Attempt 4
====================================  ===========  ===========  ===========  ===========
Stopped in                            floorplan    detailed     placement    none
                                                   placement    check
Coverage warnings left                235          0            0            0
Cells not legalized                   not run      51           0            0
Tap and end cells outside the rows    not run      not run      1,872        0
Rows in the spine band / outside      75 / 936     75 / 936     75 / 936     75 / 0
Largest legalization move (um)        not run      failed       not kept     127
====================================  ===========  ===========  ===========  ===========

Timing of the placed database is in Run 11. Nothing was routed here.
