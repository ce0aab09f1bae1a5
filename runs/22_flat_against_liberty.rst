..
   ----------------------------------------------------------------------------
   22_flat_against_liberty.rst  Flat timing against the partition's Liberty view
   ----------------------------------------------------------------------------

========================================================
Run 22: Flat Timing against the Partition's Liberty View
========================================================

1. Run
======

At commit 6c79273, on the routed databases, views and sign-off outputs of
run 21, without rebuilding either level: ``make handoff-sdc`` wrote the
hand-off SDC of both levels for every mode at SS, TT and FF (7 minutes, 2
threads), then ``make flat-timing`` timed the three modes at the three
corners on the top's hand-off SDC (11 minutes, two sessions of one thread
side by side), ``make partition-budgets`` and ``make flat-budgets`` wrote
and checked the partition's budgets (seconds each), and
``make flat-against-liberty`` paired the boundary slack of every partition
pin with the slack that the top's sign-off of run 21 gives the same pin
through the partition's Liberty view. The Liberty slack is read from the
per-endpoint list of that sign-off run, the flat slack from the worst path
to every endpoint that a path through a partition pin reaches.
``make flat-excerpts`` cut the run's tables and worst paths into the
excerpts kept with the run records.

2. Result
=========

Flat timing passed every mode at every corner with the figures of run 21
at SS and FF (setup +7.3 ps, hold +1.3 ps in ``scan`` at SS and +2.6 ps at
FF), and with setup +167.7 ps and hold +3.1 ps at TT. Every boundary path
kept within its budgets. Flat timing mostly sees less slack at the
partition pins than the top's sign-off, by the amounts below (ps, flat less Liberty,
equal in ``func``, ``scan`` and ``bist``):

======  =====  ====  ======  =====  ==============  =============================
Corner  Check  Pins  Paired  Mean   Range           Largest difference at
======  =====  ====  ======  =====  ==============  =============================
SS      setup  in    651     -32.0  -70.9 to -14.9  ``u_chain0/scan_in[1]``
SS      setup  out   268     -8.2   -10.4 to -7.6   ``u_chain3/reg_rdata[8]``
SS      hold   in    651     -7.0   -18.5 to +25.0  ``u_chain0/scan_in[1]``
SS      hold   out   292     -10.1  -12.1 to -5.8   ``u_chain1/out_residual[1]``
FF      setup  in    651     -15.8  -27.5 to -8.0   ``u_chain0/scan_in[1]``
FF      setup  out   268     -3.1   -4.9 to -2.7    ``u_chain3/reg_rdata[8]``
FF      hold   in    651     -4.2   -9.3 to +11.8   ``u_chain0/scan_in[1]``
FF      hold   out   292     -6.2   -7.2 to -2.9    ``u_chain1/out_residual[10]``
======  =====  ====  ======  =====  ==============  =============================

A pin is paired where both sides time its worst path to a register, so
the counts differ a little between the checks.

3. Cause
========

The pin-to-register part of an input path is where the two differ. On
``u_chain0/in_rx[3]`` at SS the flat path reaches the partition register
115 ps after the pin and is captured 201 ps after the clock pin. Flat
timing ends the path with::

              -16.5 1128.9   library setup time
                      427.2   slack (MET)

The top's sign-off states the whole inner part as a setup time of the
view::

               90.9 1035.1   library setup time
                      448.1   slack (MET)

The flat session applies the 5% OCV derate to the inner data path (late)
and the inner clock path (early). The top's constraints derate cell and
net delays only, and the view states the inner paths of an input as setup
and hold times, which are checks and take no derate. A flat session of
``func`` at SS, run by hand with ``set_timing_derate`` of 1 on the cells
and nets of ``u_chain0`` after the flat constraints, gained 15.9 to
19.3 ps on five input pins, which accounts for most of the mean difference
at SS:

========================  =========  ============  =========
Pin                       Flat       Flat, no      Liberty
                                     derate in
                                     u_chain0
========================  =========  ============  =========
``in_rx[3]``              427.2      443.1         448.1
``reg_wdata[5]``          396.0      413.9         428.4
``in_tx[10]``             410.2      426.3         441.6
``bist_addr[6]``          226.9      246.2         272.3
``scan_in[1]``            332.9      350.0         403.8
========================  =========  ============  =========

The rest grows with the transition at the pin: 33 ps at ``in_rx[3]``
leaves 5.0 ps, 57 ps at ``reg_wdata[5]`` leaves 14.5 ps, and 313 ps at
``scan_in[1]`` leaves 53.8 ps. The spine flop ``residual_north[7]``
drives ``u_chain0/scan_in[1]`` over 24.5 fF, and the partition's first
hold buffer takes 80.0 ps with that transition on flat timing. The view
was written with an ideal transition at its inputs. The same slow
transition delays the hold path, so flat hold on the scan inputs is up to
25.0 ps better than the view's.

Outputs differ by less, 8.2 ps at SS on average. On
``u_chain3/reg_rdata[8]`` the spine's first cell sees the data 9.0 ps
earlier through the view than on flat timing (555.8 against 564.8 ps,
while the clock branch buffer ahead of the partition switches at 178.8
and 177.5 ps) and with a sharper transition (44 against 49 ps), which gives the 10.4 ps of that
pin. Where inside the partition the view's clock-to-output arc falls
short was not traced.

4. What Follows
===============

Flat timing, not the top's sign-off, gives the boundary slack. At SS the
top's sign-off overstates setup slack at the partition inputs by up to
71 ps and hold slack at the outputs by up to 12 ps. Every figure above
passed on flat timing, and hold on the paths out of the partitions keeps
at least 26.9 ps at FF (``u_chain1/chain_enabled``). The partition's
budgets were met with the top's part at most 265.0 ps (``bist_addr[6]``
of the near pair) and the partition's part at most 353.6 ps
(``in_strobe``) of 406.9 ps at SS.

5. Not Checked
==============

The output difference beyond the one pin above and the input difference
at fast transitions were not traced path by path. The view's tables were not read to see how its
setup time follows the input transition. The comparison takes each pin's
worst path only, and the top's sign-off was not rerun: its per-endpoint
list of run 21 was read as it stands. Memory paths rest on the memory's
typical-only view and are estimates.
