..
   ----------------------------------------------------------------------------
   14_partition_first_route.rst  First routed partition and its sign-off
   ----------------------------------------------------------------------------

==================================================
Run 14: First Routed Partition and Its Sign-off
==================================================

1. Run
======

``make sic_chain-final`` with 8 threads from the tree of run 08 (RTL of
b83e12a, flow of commit f059e62), through global and detailed routing, fill,
extraction and GDS, in 45 minutes. ``signoff run signoff/sic_chain.toml``
then ran whole with 4 cores in 31 minutes.

2. Result
=========

Global routing left no overflow, with M2 and M3 at 35% of their capacity,
and the router ended clean::

   Total          1899503        373746           19.68%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 13485.
   [INFO DRT-0199]   Number of violations = 1772.
   [INFO DRT-0199]   Number of violations = 1171.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 0.

Sign-off failed only on the items below, apart from the rows of the pending
list that it had outgrown::

   slack        setup/func/SS   -0.022126 ns (at least 0), u_regs.tap_index[0]$_SDFFE_PN0P_/QN
                                to reg_rdata[11]$_SDFFE_PN0P_/D; 4 of 8710 endpoints miss
   electrical   slew/func/SS    9 pins over; worst _80878_/C 0.322 ns (at most 0.32)
   electrical   slew/func/FF    24 pins over; worst _68705_/B 0.336 ns (at most 0.32)
   electrical   port_buffers    4 ports meet logic with no buffer or pad between: scan_out[0] ...
   record       run             runs/signoff.csv has no row for sic_chain

DRC, LVS, equivalence, crossings, gate-level simulation, routing, antennas,
the grid and IR drop passed. The figures are below.

=====================================  ===================
Figure                                 Run 14
=====================================  ===================
Setup WNS at SS, func and bist (ps)    -22.1
Setup TNS at SS (ps)                   -64.9
Setup WNS at SS, scan (ps)             +4,743.8
Hold WNS, SS / TT / FF (ps)            +17.6 / +11.1 / +3.7
Clock latency at SS (ps)               242.4
Clock skew (ps)                        58.7
Cells placed                           49,384
Cell and memory area (um2)             7,720.7
Utilization of the 15,399 um2 core     50.5%
Signal wire length (um)                218,936
Router violations                      0
DRC violations                         0
Power, bench workload at TT (mW)       28.1
Static IR drop                         0.43% (3.0 mV)
=====================================  ===================

3. Diagnosis and Fix
====================

The four setup misses all start at ``tap_index``, whose 20-way select of the
live taps feeds the response multiplexer and the pin register of
``reg_rdata`` in one cycle. The select is now registered on its own
(commit b52c85e), so a TAP_DATA read returns the tap as it stood in the
cycle before the request reached the partition, which the Interface
Specification, section 7.2, allows.

The slew misses are 2 to 16 ps over the library's 320 ps on nets that the
repair after routing left at its limit. Repair now keeps a 10% margin on
slew and load. The scan outputs were wired straight to the last flop of each
chain, which also drives functional logic. Each now has a buffer of its own
by the pin (commit ca66018).

Hold inside the partition was +3.7 ps at FF after a 10 ps repair margin. The
flow's hold margin is now 20 ps, because flat timing is expected to read
hold inside a partition a few ps worse than the partition alone.

The routed area at 54% utilization sets the frozen outline, as derived in
the Melfi-SIC Specification, section 8.1.
