..
   ----------------------------------------------------------------------------
   05_ci_placement.rst  Partition placement in the first CI dry run
   ----------------------------------------------------------------------------

==========================================
Run 05: Partition Placement in CI Dry Run
==========================================

1. Run
======

``bash .ci/run`` was run on a fresh clone of commit b43060c with an empty
HOME, as CI runs it. Every step passed (``7 passed, 0 failed`` once the
tally was mended) in 10 min 45 s. The partition step ran
``make sic_chain-place check-floorplan sic_chain-early`` with 8 threads,
and ``make sic_chain-timing`` followed on the same clone.

2. Result
=========

The floorplan check and the early sign-off passed::

   PASS utilization      48.3% of 15399 um2 (target 54%)
   PASS scan_chains      lengths 1102 1103 1102 1103 (at most 1600)
   PASS  constrained  26 of 26 items passed, 45 s

Placed setup at SS was worse than the RTL engineer's own run of the same
RTL (-17.6 ps, 4 threads, an earlier flow)::

   func  setup_wns_ps -85.4 setup_tns_ps -2009.0
   Startpoint: u_sweep_ctrl.update_operand_valid$_SDFF_PN0_
   Endpoint: u_tap_sets.g_active[14].value[22]$_DFFE_PP_
    116.3  560.6 ^ _86794_/Y (AO21x1_ASAP7_75t_R)
    141.2  701.8 v _86795_/Y (NAND2x1_ASAP7_75t_R)

3. Diagnosis
============

The path is control, not arithmetic. A TAP_DATA write from the ring waits
while any update stage is busy, and that busy flag was the OR of five stage
registers, decoded with the tap index and the clear and swap priority into
the select of all 32 multiplexers of a tap. Nine levels and a select that
drives 32 loads left 85 ps short. Placement of this partition also moves
the worst slack by tens of picoseconds between runs of the same RTL, so the
path that shows first changes from run to run.

4. Fix
======

The busy flag is now a register, loaded from the next state of every update
stage, so it equals the OR in every cycle and starts the path from a flop
(commit 1943c90). Run 06 measures it.
