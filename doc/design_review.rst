..
   ----------------------------------------------------------------------------
   design_review.rst  Plan review findings and their coverage
   ----------------------------------------------------------------------------

==========================
Melfi-SIC Design Review
==========================

1. Method
=========

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Each worked concrete cases through it step by
step and reported only faults that could be shown with a failing case. A
second review of the plan, by reading, followed later. The plan was fixed
for every finding that held, and the Melfi-SIC Specification states the
result. Each finding is covered by a testbench run (``melfi_sic_tb``, run
named by its plusargs), by a test of the project's own, or by a sign-off
run, as the tables show.

2. First Review
===============

The findings of the first review are listed below.

====  ========  ==============================================  ==============================================  ==========================================
ID    Severity  Failing case                                    Fix                                             Test or run
====  ========  ==============================================  ==============================================  ==========================================
R1    high      With taps swept newest first, the update of     Each lane sweeps its oldest tap first and the   ``test=taps``: taps of every chain read
                tap 9 needs x(n-d-9) after it has left the      update follows the same order, so the highest   back over the ring after a symbol and
                window, so half the taps adapt on their         window entry used is K (Specification,          compared bit-exactly with the model at
                neighbour's regressor                           section 3.1)                                    d = 0, 1 and 255
R2    high      Two symbols on one beam: the bank is fetched    When the announced bank is the current one,     ``test=beams``: three symbols on one beam,
                before the first symbol's taps are written      the taps carry on and a copy is written back.   then another beam and back, taps and
                back, so every held beam loses a symbol of      The first symbol after reset writes nothing     residuals against the model
                adaptation                                      back
R3    high      The bank is needed 2 to 7 cycles before the     ``in_beam`` announces the next bank 4 samples   ``test=workload``: latency of every chain
                first sweep of a symbol, and the latency count  ahead and the chain stages it. Latency          at every symbol start (FIGURE
                missed the partition output register: 25 to     recounted register by register (Specification,  latency_cycles) and the first residual of
                29 cycles against 24                            section 3.3)                                    every symbol against the model
R4    medium    Symbol starts on two consecutive samples lose   The proper-announcement rule and its outcome    ``test=beams``: a short symbol and a late
                the staged bank's adaptation                    (Interface Specification, section 7.3)          announcement, checking taps, STATUS.late
                                                                                                                and SEQ_STATUS
R5    medium    A ring read during ``rst_n`` returns stale      Every frame is answered within the node's       ``test=rst``, ``test=bist``: ring
                data, and a late acknowledge completes the      latency. An access that cannot complete is      accesses during reset, the clear and BIST,
                next frame                                      busy, and a late acknowledge completes nothing  checking status and data
R6    medium    In ``test_mode`` a chain stitched by location   Ring-domain flops form one segment with a       Scan-mode hold at SS and FF on the routed
                hops from a ring flop to a ``clk`` flop and     lockup latch. Hold repair runs in scan mode     design, and the scan shift simulation
                misses hold at FF                               with the test enable free                       through all 16 chains (runs 20, 21, 24)
R7    medium    A truncating update shift biases every tap by   The update rounds to nearest (Specification,    ``test=converge``: zero-mean noise, taps and
                half an LSB a sample                            section 2.3)                                    residual power against the model
R8    medium    A core sized from the synthesized netlist       The outline is fixed at RTL freeze from the     First full pass records the routed
                routes at 58 to 64%                             first routed partition at 54%                   utilization in runs/ (run 14)
R9    low       A held register-bus valid repeats the access    One-cycle request and response pulses, one      ``test=ring``: back-to-back frames
                                                                access outstanding                              without gaps
R10   low       The kit's memory model ORs each write into      Own simulations use a corrected model           Four-state reset simulation on the
                the old word, so a four-state simulation never                                                  corrected model, which fails on the kit's
                clears the power-up X                                                                           (``make reset-x``, in CI)
====  ========  ==============================================  ==============================================  ==========================================

3. Second Review
================

The second review found the cases below. Each was checked against the
specification and the design as built.

====  ========  ==============================================  ==============================================  ==========================================
ID    Severity  Failing case                                    Fix or reason                                   Test or run
====  ========  ==============================================  ==============================================  ==========================================
S1    medium    The east output budget of 378.8 ps seems to     Port budgets count from the mean clock          Sign-off timing of the output ports and
                have to carry the clock insertion delay         arrival at the port registers, and the chip's   its port-register skew check, after the
                                                                tree balances the block's insertion. The skew   clock tree (runs 20, 21, 24)
                                                                of the port registers is held within 5% of the
                                                                period instead
S2    medium    Beams A, B, A with ``in_beam`` changed at the   The bank is the value at the last strobe        ``test=beams``: ``in_beam`` changes exactly
                ``in_symbol`` strobe: a chain comparing there   before ``in_symbol``, and ``in_beam`` may       at the ``in_symbol`` strobe
                keeps the wrong bank                            change from that strobe on
S3    medium    BIST passes a memory with two shorted data      A checkerboard pass (55h, AAh) runs before      ``make bist-fault``: a short between data
                bits                                            March C-, 3,584 operations in all               bits 6 and 7, and one stuck bit in each
                                                                                                                memory in turn
S4    medium    A ring write answered busy takes effect after   The sample side adopts the request toggle on    ``test=reset_xfer``: ``rst_n`` in each cycle
                a sample-domain reset                           leaving reset and answers busy until it serves  of a ring-to-sample transfer
                                                                a request
S5    medium    The update from the second-last residual is     Samples are delayed two cycles behind the       ``test=beams`` and ``test=workload``: taps
                written before the symbol marker is known       marker in every partition (latency 23)          and residuals around every symbol start
====  ========  ==============================================  ==============================================  ==========================================

4. Findings From Runs
=====================

The first runs of the flow found the faults below in the plan. They were
handled as the review findings were.

====  ========  ==============================================  ==============================================  ==========================================
ID    Severity  Failing case                                    Fix or reason                                   Test or run
====  ========  ==============================================  ==============================================  ==========================================
F1    high      The plan turned both memories by 90 degrees so  Both memories keep their drawn orientation,     Run 01 (failed pin access) and the
                that their pins faced the spine. The router     flush with the far edge, with their pin edges   pin-access check of the revised partition
                finds no access point on the turned memories'   facing the partition's logic (Specification,
                M4 pins (DRT-0073), because the pin edge then   section 8)
                runs along M4, a horizontal layer
F2    medium    The partition synthesizes to 46,830 cells and   The core is sized from the placed area at 54%,  check_floorplan.tcl holds the placed
                6,988 um2 with memories, against the plan's     and the outline is fixed at RTL freeze from     partition to 54% in CI
                27,000 cells and 3,200 um2 of logic, so the     the routed partition. LANES = 2 is the setting
                plan's 100 x 95 um core placed at 80%           nearest the planned size
F3    low       The bench found that for K samples after a      The window is the plan's shift register, so     ``test=delay_change``: residuals and taps
                DELAY write the window still holds regressors   the specification now states that each entry    after a DELAY write and an immediate
                read at the old delay, while the first          keeps the delay at which it entered             enable
                specification applied the new delay at once     (Specification, section 2.1), and the model
                                                                follows it
====  ========  ==============================================  ==============================================  ==========================================

5. Release 1.2 Plan Review
==========================

The plan of release 1.2 (spare cells and a metal-programmable revision
register, as an ECO on release 1.1's routed databases) was reviewed once
against the project as it stood at release 1.1, and fixed before the work
began. The IDs below are those of that review and are separate from those
of section 3.

====  ========  ==============================================  ==============================================  ==========================================
ID    Severity  Failing case                                    Fix or reason                                   Test or run
====  ========  ==============================================  ==============================================  ==========================================
S1    high      Release 1.1 applies every ``eco/*.patch``. A    Release 1.2's patches lie in                    ``make eco`` rebuilds release 1.1 after
                release 1.2 patch there changes release 1.1's   ``eco/release_1_2`` and are applied in a        release 1.2 landed, with byte-identical
                sources, its equivalence reference and its      stated order to a copy of release 1.1's         databases, and CI runs release 1.1's
                vectors, so ``make eco`` no longer rebuilds     patched sources (Specification, section 11)     function checks beside release 1.2's
                release 1.1
S2    high      Synthesis folds REVISION's constants into the   The ECO builds bits 7:0 by hand, each from its  The revision pairs listed in the
                read path and shares one tie cell, so a later   own tie cell through an AO21 on the read        Integration Notes, section 12, and the
                change of a bit that reads 0 needs base-layer   decode, with a tie cell of the other value      top's equivalence and frozen checks of
                cells                                           beside it                                       release 1.2
S3    high      The partition reads 53.9% against its 54%       The partition's spares take only the 10.5 um2   ``scripts/spare_report.tcl`` and the
                ceiling. 1% of its cells in spares takes it to  left under 54%, seven clusters spread over the  floorplan check on the release 1.2
                about 54.35%                                    standard-cell area, with the largest distance   partition (``make r12-sic_chain-checks``)
                                                                derived in the specification, section 11.1
S4    medium    ``[frozen]`` clock_tree counts an added flop    Spares carry the prefix ``spare_``, listed      The frozen check of both release 1.2
                and logic allows only sizes, buffers and like   under except with the reason, and cells_added   configurations
                swaps, so both items fail on the spares         still counts them
S5    medium    The floorplan check counts every scan flop and  The spare flip-flops are non-scan flops         The floorplan check on releases 1.1 and
                fails unless all are on chains                  (DFFHQNx1), so the check's figures of releases  1.2
                                                                1.0 and 1.1 stay as they were
====  ========  ==============================================  ==============================================  ==========================================

6. Release 1.3 Plan Review
==========================

The plan of release 1.3 (BIST_STATUS bit 2, passed, and REVISION minor
number 03h, as a change of metal layers only on release 1.2's routed top)
was reviewed once against the project as it stood at release 1.2, and
fixed before the work began. The IDs below are those of that review.

====  ========  ==============================================  ==============================================  ==========================================
ID    Severity  Failing case                                    Fix or reason                                   Test or run
====  ========  ==============================================  ==============================================  ==========================================
T1    high      The read data register loads only when an       The term enters only through a load of a        Equivalence of the release 1.3 top with
                answer is ready, and its hold path is in its D  target 4 read of 01h in the decode state, and   its RTL in ``melfi_sic_1_3``; reads of
                logic. A passed term ORed into bit 2's D net    the RTL patch forms it beside REVISION's read   every global and chain register after a
                sets the bit on every access after a clean      data (Specification, section 12.1)              clean BIST in the release 1.3 bench, on
                BIST, and a change in the global read data's                                                    the RTL and the routed netlist
                case loads it for targets 5 to 7 as well
T2    medium    The sign-off bench's memory model has no        ``make bist-fault`` with ``BIST_PASSED=1``      ``make bist-fault`` of release 1.3 with
                faults, so no netlist run sets a fail bit, and  checks passed in the clean run and beside the   the switch, every fail-bit mutant caught
                a bit 2 check added in place to the fault       fail bit of each faulty memory. Only release    by ``make r13-mutants``, and
                bench fails releases 1.0 to 1.2                 1.3 sets the switch. In the netlist the fail    ``make bist-fault`` of releases 1.0 to
                                                                terms rest on equivalence                       1.2 as before
T3    medium    Release 1.2's sign-off counted 170 added cells  The eight are the open tie of each revision     The frozen check and goals of
                against the ECO's 178. If the eight are the     pair, which sign-off does not count. The goals  ``melfi_sic_1_3``, and the layer by layer
                open ties, moving bit 0's net makes one appear  allow one added and one removed, and no except  GDS comparison of releases 1.2 and 1.3
                and one vanish, and goals of 0 fail             is needed (Specification, section 12.4)         (``make r13-gds-layers``)
====  ========  ==============================================  ==============================================  ==========================================

7. Three-Lane Derivative Plan Review
====================================

The plan of the three-lane derivative (release 1.3's function at
``LANES`` = 3, as ``sic_chain_l3`` and ``melfi_sic_l3``) was reviewed once
against the requirements, the plan and the limits as they stood at release
1.3, and the plan and the limits were fixed before the work began. The IDs
below are those of that review.

====  ========  ==============================================  ==============================================  ==========================================
ID    Severity  Failing case                                    Fix or reason                                   Test or run
====  ========  ==============================================  ==============================================  ==========================================
U1    high      The plan gave a third lane's merge the spare    Each lane completes its complex product in its  ``make l3-bench``: 12 of 12 runs, with all
                latency cycle as a register stage. The LMS      product stage, and the merge adds three terms   30 taps of each chain compared with the
                loop has no spare cycle, because the fifth      in one 3:2 level and a carry adder inside       model after adaptation; the merge's setup
                update stage took it. With e(n) registered at   cycle c+3. The write stays at 19+c, and the     at SS +35.4 ps placed (run 32) and +25.0
                15, the write of the tap swept in slot c lands  spare latency cycle is not a loop cycle         ps routed in the partition's sign-off, the
                at 20+c, the cycle in which sweep n+2 reads     (Specification, sections 13.2 to 13.4)          product stage's +18.5 and +18.1 ps (run
                it, so W(n+2) misses U(n). The merge's chain                                                    34)
                of 3:2 levels also grows from two to four
U2    high      Gating scan on the block total of 25,600 flops  The gate is each chain's length. Partition      ``make l3-scan-shift`` on the placed
                leaves chain 8 over. The ring segment of 216    chain 0 holds at most 1,384 flops in every      netlists and the same shift on the routed
                flops rides on a partition chain, so at the     copy, the top's shares are uneven, and the      netlists: 16 chains of 1,598 to 1,600
                estimate of about 6,200 flops a partition, in   lane product change removes 186 flops a         flops, each length listed; the floorplan
                chains of about 1,552, chain 8 holds about      partition. Releases 1.0 to 1.3 keep their       check's chain lengths 1,384, 1,552, 1,552,
                1,768                                           stitch byte-identical (Specification, section   1,553 (runs 32 and 34)
                                                                13.7)
U3    medium    The first partition ceiling of 132,000 cells    cells = 81,000, twice the 40,500 planned at     Size check of ``sic_chain_l3`` at first
                was twice a placed-cell estimate, while         LANES = 3, which is the 27,000 planned at       synthesis: 69,747 cells against 81,000,
                sign-off's size check reads synthesized cells   LANES = 2 with every unit scaled by 1.5         PASS (run 32)
                against 1.5 times the setting, a bar of
                198,000 cells, three times the derivative's
                estimate
U4    low       The plan put only the derivative's bench and    CI adds the derivative's partition through      Dry run of ``.ci/run`` on a clean clone:
                function checks in CI, while CI also runs the   global placement and the early check on both    19 steps pass in 1,125 s, with the top
                flow through global placement and the early     of its levels, timed by a dry run within 20     function checks of releases 1.2 and 1.3
                sign-off check on every level. A partition of   minutes, with the top function checks of        kept (run 33)
                about 1.34 times the cells adds about 1,200 s   releases 1.2 and 1.3 moved to their make
                to the 894 s of the last dry run (run 31)       targets first if needed
====  ========  ==============================================  ==============================================  ==========================================

8. Three-Lane Derivative Closure Plan Review
============================================

The plan to close the three-lane derivative on its frozen outline and
release it was reviewed once against the requirements, the plan, the
locked limits and the project after its first full pass (run 34), and the
plan was fixed before the work began. The IDs below are those of that
review.

====  ========  ==============================================  ==============================================  ==========================================
ID    Severity  Failing case                                    Fix or reason                                   Test or run
====  ========  ==============================================  ==============================================  ==========================================
V1    high      The frozen core holds 10,574.9 um2 at 54%, and  The routed utilization with every repair cell   The floorplan check on the routed
                run 34's routed partition already had 10,571    is the gate. The tree's dummy loads (74 um2)    partition in ``make l3-routed-checks``:
                um2, so the repairs of hold and slew that the   are dropped and hold repair uses delay cells,
                closure adds could take the routed partition    and each repair's area is counted before
                over 54% while the placed figure passes         routing. The outline does not grow              53.4% routed against 54% (run 35)
V2    high      The fixes would land in the base's tree,        Every change is in the derivative's own hooks,  ``make -q`` on releases 1.0 to 1.3 at the
                repair and ECO scripts and change releases 1.0  constraints and ECO script, or behind a         closure commits (run 35);
                to 1.3, which are ECOs on release 1.0's         setting whose default leaves the base flow      ``make release-1.3`` in a clean clone
                databases                                       unchanged                                       with the L3 release
V3    high      Hold repair on the sign-off constraints alone   The routed repair runs on each mode's sign-off  Memory paths at SS in func and bist on
                spends the memories' 40 ps setup margin, which  constraints in turn, with the memories' 65 ps   flat timing, and scan hold at FF in
                lives only in the flow constraints, and a       setup uncertainty of the flow constraints in    sign-off (run 35)
                functional repair drops the shift paths         force
V4    medium    The top's configuration named no report for     The macro entry names the report that the       The levels item of ``melfi_sic_l3``
                its partition macro, so the levels check read   partition's make target writes, as release      (run 35); a clean-clone release run
                the default folder, which a clean clone lacks   1.3's does
V5    medium    A clock figure within 10 ps does not make the   The budget check at SS and FF is the gate. The  ``make l3-flat-budgets`` at SS and FF
                budgets pass: they count from each copy's mean  clock report reads the column registers         (run 35)
                flop arrival, and the worst path ends in the    against each copy's mean flop arrival, and the
                far column's registers                          partition's routed repair keeps 8 ps of hold
====  ========  ==============================================  ==============================================  ==========================================

The review also noted that CI ran the derivative's function checks without
coverage. CI now runs them with coverage, and release 1.2's top function
checks moved to ``make r12-function`` (run 36).
