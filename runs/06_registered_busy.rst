..
   ----------------------------------------------------------------------------
   06_registered_busy.rst  Partition placement after the control fixes
   ----------------------------------------------------------------------------

=============================================
Run 06: Partition Placement After RTL Fixes
=============================================

1. Run
======

``make sic_chain-place sic_chain-timing`` with 8 threads on commit 1943c90,
which registers the update-busy flag (Run 05) and splits the tap sum into a
carry-select add. An intermediate placement with the busy flag alone read
-69.3 ps, on the tap sum, which synthesis had mapped as a ripple of 17
majority cells::

   74.1   74.1 v g_lane[1].u_update.update_i[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   36.6  110.7 v _85991_/Y (MAJx2_ASAP7_75t_SL)
   ...
   30.9  538.1 v _86004_/Y (MAJx2_ASAP7_75t_SL)
         -69.3   slack (VIOLATED)

2. Result
=========

Both paths are gone. The worst path is now the residual cut, which shifts
the residual by the CUT register, rounds and saturates it in one stage::

   func  setup_wns_ps -44.5 setup_tns_ps -1550.9
   scan  setup_wns_ps 4781.3 setup_tns_ps 0.0
   Startpoint: u_regs.cut[1]$_SDFFE_PN0P_
   Endpoint: u_residual.g_error[0].value[4]$_DFFE_PP_

The figures before and after are below, at SS with ideal clocks and
placement parasitics.

=====================================  ===========  ===========  ===========
Figure                                 Run 05       busy only    Run 06
=====================================  ===========  ===========  ===========
Setup WNS, func and bist (ps)          -85.4        -69.3        -44.5
Setup TNS, func and bist (ps)          -2,009       -10,711      -1,551
Setup WNS, scan (ps)                   +4,798.6     +4,795.8     +4,781.3
Utilization                            48.3%        48.6%        48.6%
SLVT share of standard cells           11.4%        not read     8.9%
=====================================  ===========  ===========  ===========

3. Open
=======

The worst slack is 3.5 ps beyond the aim of -41 ps (5% of the period) set
for this stage. CUT is static while a chain is enabled, so the next fix is
to register the decoded shift and rounding constant, which takes the decode
off the cut path. No tree, route or extraction was run on this RTL.
