..
   ----------------------------------------------------------------------------
   15_top_first_route.rst  First top tree and route on run 14's views
   ----------------------------------------------------------------------------

==================================================
Run 15: First Top Tree and Route on Run 14's Views
==================================================

1. Run
======

The top was taken from placement to its final database on the views of the
routed partition of run 14, with 6 threads, on the flow of commit b649480
less its last constraint change. It served to try the top's tree and
routing before the partition with the frozen outline was ready.

2. Tree
=======

The first attempt left the partitions' clock pins on the net and let the
tree builder balance them by the insertion delay of their timing view. It
hung them on a macro tree 470 ps deep, and with the view's 265 ps inside
they were clocked about 330 ps after the spine registers::

   470.64 network latency u_chain3/clk
   264.80 internal clock latency
   [INFO RSZ-0032] Inserted 1016 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The partitions' clock pins are now taken off the net before the tree is
built and fed by a trunk of their own (root buffer at the west end of the
spine, trunk buffer at its middle, one branch buffer between the two
partitions of each pair). The spine registers' tree then gets delay buffers
at its head until their mean arrival at SS reaches the partition pins'
arrival plus the view's insertion delay::

   Clock: partition pins at 211.2 ps, registers inside them at 476.0 ps, spine registers at 470.3 ps after 10 delay buffers
   [INFO RSZ-0032] Inserted 1950 hold buffers.

Most hold buffers sit on the sample inputs, whose hold counts from the mean
arrival of the spine registers. Their number is above the repair's stock
limit of a fifth of the top's instances, which is now raised to 60%.

3. Route and Result
===================

Global routing left no overflow (10.6% of the capacity used), and detailed
routing ended with 0 violations after 9 minutes. 579 more hold buffers went
in after global routing. Setup missed by 163.7 ps on one path, from
``scan_in[8]`` to the first ring-domain flop of chain 8, which the flow
constraints timed as a crossing into ``ring_clk``. In every mode in which
``ring_clk`` runs those flops, ``scan_en`` is low, so paths from the scan
pins to ``ring_clk`` are now false in the flow constraints, with that
reason beside them.

The GDS merge stopped, because the flow did not know the partition's GDS::

   [ERROR] LEF Cell 'sic_chain' has no matching GDS/OAS cell. Cell will be empty.

The top's configuration now names the routed partition's GDS. Sign-off was
not run on this database, and its figures are not carried into the README.
