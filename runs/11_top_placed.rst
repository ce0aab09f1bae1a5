..
   ----------------------------------------------------------------------------
   11_top_placed.rst  Placed top level on the partition views
   ----------------------------------------------------------------------------

=============================================
Run 11: Placed Top Level on Partition Views
=============================================

1. Run
======

The views of ``sic_chain`` were written by ``make melfi_sic-views`` from a copy
of the placed partition (stitched, no clock tree), one openroad session a
corner (SS, TT, FF), from the partition's flow constraints without
``set_driving_cell``. The top was then taken through placement with
``make melfi_sic-place`` (floorplan of Run 10), and measured with
``make melfi_sic-timing``, ``melfi_sic-scan``, ``melfi_sic-grt``,
``melfi_sic-place-early`` and ``melfi_sic-image``, all with 4 threads.

The views have ideal clocks and placement parasitics, and the SRAM model is
typical only, so every figure below is an estimate. The top is timed on the
partitions' timing models, which leave out every path inside a partition.

2. Floorplan
============

The floorplan as placed is given below. The spine band was not grown: its
rows are 17.8% used and the global route's busiest layer in it is M4 at
20%, with no overflow.

========================  ====================================================
Item                      Placed
========================  ====================================================
Die                       265.356 x 275.13 um, core margin 1.08 um
Partition outline         126.144 x 126.36 um
u_chain0, u_chain1        (1.104, 147.69) R0, (1.104, 1.08) MX
u_chain2, u_chain3        (138.048, 147.69) R0, (138.048, 1.08) MX
Spine band                127.44 to 147.69 um (20.25 um), 75 rows
Channel                   127.248 to 138.048 um (10.8 um), no rows
Keep-out                  2 um of rows cut around each partition
West pins                 200 on M4 and M6, one per 0.081 um, within the band
East pins                 130 on M4 and M6, one per 0.125 um, within the band
North and south pins      20 and 34 on M5, within the channel
M9 straps (pins)          1.6 um, each rail every 50 um
M8 and M7 straps          1.6 um every 25 um, 0.544 um every 10.8 um
========================  ====================================================

The M7 straps meet the partitions' M6 straps through 1,288 via arrays on
VDD and 1,242 on VSS (cut pitch 0.078 um), and ``check_power_grid`` finds
both grids whole.

3. Placement and scan
=====================

The placed top holds 4,797 cells, 752 um2 with taps, all in the spine
band. Of the near column's 760 cells, 632 lie west of the channel's middle,
and 596 of the far column's 716 lie east of it. The rest sit towards the
east registers, on the residual path. No fence was set.

Scan replaced all 1,426 flops. The 215 ring-domain flops head chain 8,
followed by the lockup latch ``scan_lockup_ring`` (DLLx1, open while the ring
clock is low). The chain lengths from ``make melfi_sic-scan``, which follows
each chain from its port through the partition's chain, are below.

=======  =============  =========  =====  ==============  ==============
Chain    Partition      Top flops  Latch  In partition    Total
=======  =============  =========  =====  ==============  ==============
0 to 7   u_chain0, 1    80 or 81   0      1,074 or 1,075  1,154 to 1,156
8        u_chain2       215        1      1,074           1,289
9 to 15  u_chain2, 3    80 or 81   0      1,074 or 1,075  1,154 to 1,156
=======  =============  =========  =====  ==============  ==============

The check failed as it should on the partition's floorplan database, whose
chains are not stitched (``partition chain 0 does not reach scan_out[0]``),
and on the top's database from before stitching (``0 of the top's 1426 scan
flops are on the chains``).

4. Timing
=========

Setup at SS with the sign-off constraints of each mode, ideal clocks and
placement parasitics, is below (``mode_timing.rpt``).

======  ========  =========  ==================================================
Mode    WNS (ps)  TNS (ps)   Worst path
======  ========  =========  ==================================================
func    +187.4    0.0        ``scan_in[11]`` to the SI pin of ``u_spine_east.out_symbol``
scan    +171.3    0.0        ``ring_rst_n`` to a ring flop, on its ``set_max_delay``
bist    +187.4    0.0        as in func
======  ========  =========  ==================================================

The trial global route (``make melfi_sic-grt``) reached every pin and left no
overflow, over 101,540 um of wire. On the flow's own constraints, with
``scan_en`` free at the sample clock, it reports::

   pin_access clean
   setup_wns_slow -276.2
   setup_tns_slow -203393.0
   hold_wns_slow 14.5
   hold_wns_fast 1.4

All 1,340 failing endpoints are scan-enable pins: 1,336 SE pins of the top's
flops and the ``scan_en`` pins of the four partitions, behind a buffer tree
of about 500 ps after the input delay of half a period. Every sign-off mode
holds ``scan_en`` constant, and with it held low the same route gives a
setup WNS of +191.6 ps.

``signoff run signoff/melfi_sic.toml --early`` on the placed database gave
SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc
passed, and the note that ``rst_n`` and ``ring_rst_n`` are timed by
``set_max_delay`` alone.

5. Open items
=============

- The flow constraints time ``scan_en`` at the sample clock, which repair
  cannot meet and the sign-off modes do not ask for.
- Paths inside the partitions, the clock tree, hold with propagated clocks,
  detailed routing and extraction were not run.
- The repository's floorplan check (``check_floorplan.tcl``) fails the top
  on ``scan_chains``, because it looks for chains that end on the level's
  own ``scan_out`` ports.

6. Run times
============

The run times, on 4 threads, are below.

======================================  ==========
Step                                    Time
======================================  ==========
Partition views, three corners          37 s
Synthesis of the top                    14 s
Floorplan to placed database            2 min 53 s
Setup timing, three modes               28 s
Trial global route                      45 s
Early sign-off run                      50 s
======================================  ==========
