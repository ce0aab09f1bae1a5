..
   ----------------------------------------------------------------------------
   26_flag_eco.rst  Release 1.1 partition ECO on release 1.0's databases
   ----------------------------------------------------------------------------

================================================
Run 26: Saturation Flags as a Partition ECO
================================================

1. Run
======

Release 1.1 adds STATUS bits 9 (overflow) and 10 (clipped) to every chain
(Melfi-SIC Specification, section 10). The change was made on the
development build of release 1.0, whose databases are byte-identical to
those of runs 23, 24 and 25. The edit and route steps of
``eco/sic_chain_eco.tcl`` ran twice, the second time with the repair margin
raised, and sign-off ran on both ECO configurations after the second. The
scripts of the second attempt are those committed in 198bf5d.

2. First attempt
================

The first version of the patch set clipped from the sat8 select. An Icarus
test of the patched ``sic_residual`` against the rule of the Interface
Specification showed that the select also saturates -129 rounded up, which
lands on -128 and is not clipped (e(n) = -257 at CUT 1 set the flag), so
the patch was changed to compare the rounded cut with the 8-bit range
before any layout work. The start netlist has no net
with that function. A forward simulation of the cut logic from the residual
and cut registers found the I half's select and only the out-of-range test
of the Q half, so the ECO builds the decision again from the registers.

Mapped to RVT cells with no repair, the new clip path missed setup at SS by
158 ps before routing:

::

   u_residual.cut_i[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   fanout 37   456.38
   eco_227/Y (INVx1_ASAP7_75t_R)                         fanout 23   633.71
   ...
   u_regs.clipped$_SDFFE_PN0P_/D                                     1177.26
                                                      -158.24   slack (VIOLATED)

The logic was then mapped to LVT cells, each start register that it reads
more than once got one tap buffer, and repair sized the new cells only,
with the start design marked dont_touch. With a 20 ps repair margin the
path had +20.4 ps before routing and +4.0 ps after it.

3. Second attempt
=================

The repair margin was raised to 40 ps, which swapped 52 of the new cells to
SLVT. The figures before routing, in ``func`` on the routed parasitics of
the start nets and estimated wires for the new ones, were:

::

   ECO func before repair: setup 15.22 ps (SS), hold 5.83 ps (FF)
   reg_rdata[10]$_SDFFE_PN0P_/D   72.19 (MET)
   u_regs.clipped$_SDFFE_PN0P_/D  100.81 (MET)
   u_regs.overflow$_SDFFE_PN0P_/SI  16.85 (MET)   hold, FF

The route step took 13 minutes on 6 threads. The worst setup path of the
partition is now a start path whose request address register gained a tap
buffer, and the new paths keep more than 36 ps:

::

   u_regs.bank_low[31]$_SDFFE_PN0P_/D        13.54 (MET)   from request_addr[7]
   u_tap_sets.g_active[0].value[2]$_DFFE_PP_/D  13.59 (MET)
   reg_rdata[9]$_SDFFE_PN0P_/D               36.61 (MET)   through the new OR
   u_regs.clipped$_SDFFE_PN0P_/D             71.08 (MET)
   u_regs.overflow$_SDFFE_PN0P_/SI           17.23 (MET)   hold, FF

4. Figures
==========

The table compares release 1.0's partition (run 24) with the ECO partition
(sign-off of ``signoff/sic_chain_eco.toml``).

=========================================  ===============  ===============
Figure                                     Release 1.0      Release 1.1
=========================================  ===============  ===============
Setup, func at SS (ps)                     +15.2            +13.5
Hold at FF (ps)                            +5.8             +5.6
Hold at SS (ps)                            +22.2            +22.0
Worst slew (ps, limit 320)                 303.6            303.6
Placed cells                               48,930           49,199
Cell area (um2)                            6,304.8          6,330.8
Utilization                                53.7%            53.9%
Power at TT on the workload (mW)           28.10            28.11
IR drop                                    0.40%            0.40%
Cells added, removed, resized, moved       -                269, 0, 0, 0
Nets rerouted                              -                443
=========================================  ===============  ===============

The 269 cells are the two flag flops, the 223 cells of the mapped logic and
44 tap buffers. Both ECO configurations were run with ``--record``.
The scan chain that holds the late flag grows from 1,112 to 1,114 flops in
each copy, and ``make scan-shift`` on the ECO netlists shifted all 16 chains
(1,455 cycles).

5. Not checked here
===================

The figures above come from the development build, not from a clean
checkout. The clean rebuild of the ECO is run 27.
