..
   ----------------------------------------------------------------------------
   13_top_shared_procs.rst  Top placement on the flow library's procs
   ----------------------------------------------------------------------------

===============================================
Run 13: Top Placement on the Shared Procs
===============================================

1. Run
======

``make melfi_sic-place melfi_sic-timing melfi_sic-scan`` with 4 threads,
after the top's own copies of the timing-coverage check and the
synchronizer-order proc were moved into the flow library (commit 47d74dc).
The partition views are those of run 07.

2. Result
=========

The shared procs did at the top what the copies had done::

   Timing coverage: every endpoint constrained, 219 warnings settled as above
   Scan: 4 synchronizers kept in order
   Scan: 16 chains hold all 1426 top scan flops, each through its partition chain, none over 1600 flops
   func  setup_wns_ps 174.0 setup_tns_ps 0.0
   scan  setup_wns_ps 203.8 setup_tns_ps 0.0
   bist  setup_wns_ps 174.0 setup_tns_ps 0.0

Chain 8, with the ring segment and its lockup latch, holds 1,318 flops.
The slack differs from run 12 (+179.2 ps in func) through the newer
partition views. Paths inside the partitions are not in these figures.
