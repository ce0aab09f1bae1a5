..
   ----------------------------------------------------------------------------
   12_top_on_run06_views.rst  Top placement on the views of run 06
   ----------------------------------------------------------------------------

===============================================
Run 12: Top Placement on the Views of Run 06
===============================================

1. Run
======

``make melfi_sic-views melfi_sic-place melfi_sic-timing melfi_sic-scan
melfi_sic-image`` with 8 threads on commit cba1c8b. The partition's LEF and
its SS, TT and FF Liberty views were written from the placed partition of
run 06, one corner a session, and the top was placed again on them.

2. Result
=========

Setup at SS on the sign-off constraints, with ideal clocks and the views'
estimated partition timing::

   func  setup_wns_ps 179.2 setup_tns_ps 0.0
   scan  setup_wns_ps 257.3 setup_tns_ps 0.0
   bist  setup_wns_ps 179.2 setup_tns_ps 0.0

The 16 top chains hold 1,182 to 1,184 flops, and chain 8, which starts
with the 215 ring-domain flops and the lockup latch, holds 1,317. The top's
own logic is 3,762 cells after synthesis. The figures differ from run 11
only through the partition views. Paths inside the partitions are not in
them, and no tree or route was run.
