..
   ----------------------------------------------------------------------------
   07_cut_stage.rst  Partition placement after the cut-stage fix
   ----------------------------------------------------------------------------

===========================================
Run 07: Partition Placement, Cut Stage
===========================================

1. Run
======

``make sic_chain-place sic_chain-timing`` with 8 threads on commit
b83e12a. The residual cut of run 06 now decides saturation on the truncated
value, so that the half-up rounding is an 8-bit increment, and takes CUT
from local copies for I and Q. An exhaustive simulation of all 2^20
residual and shift values gave the former result.

2. Result
=========

The cut path is gone, and the worst path is now a byte product of the LMS
update::

   func  setup_wns_ps -13.7 setup_tns_ps -39.0
   scan  setup_wns_ps 4790.0 setup_tns_ps 0.0
   Startpoint: g_lane[1].u_update.sample[12]$_DFFE_PP_
   Endpoint: g_lane[1].u_update.eq_xq_high[15]$_DFF_P_
   PASS utilization      48.3% of 15399 um2 (target 54%)
   SLVT PASS 13.7% of 46414 cells (limit 25%)

The figures before and after are below, at SS with ideal clocks and
placement parasitics.

=====================================  ===========  ===========
Figure                                 Run 06       Run 07
=====================================  ===========  ===========
Setup WNS, func and bist (ps)          -44.5        -13.7
Setup TNS, func and bist (ps)          -1,551       -39
Setup WNS, scan (ps)                   +4,781.3     +4,790.0
Cells after synthesis                  47,597       48,082
Utilization                            48.6%        48.3%
SLVT share of standard cells           8.9%         13.7%
=====================================  ===========  ===========

The placed partition is within the aim of -41 ps for this stage. Runs of
the same RTL have differed by tens of picoseconds, and the clock tree, the
wires and OCV after it are still to come, so the margin is small. No tree,
route or extraction was run on this RTL.
