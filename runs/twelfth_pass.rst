.. ----------------------------------------------------------------------------
.. twelfth_pass.rst: scan enable timing, floorplan check and pin drivers
.. ----------------------------------------------------------------------------

====================
Twelfth pass
====================

1 The run
=========

Every level was rebuilt from an empty build folder in a clone of a6f6f6d,
which was moved forward to each later commit before the stages that read it
ran, at the thread counts that each level's ``config.mk`` pins (P-11 pass,
F-8 frame, T-13 top). The changes of this pass are:

* the shift constraints of every level leave ``scan_en`` free and time it
  with the tester's budget, and the partitions' timing views keep the test
  pins' arcs (section 2);
* the floorplan check runs on every level's final database in ``make
  signoff`` (section 3);
* the top's ECO sizes the partition clock pins' last delay buffers from BUFx4
  up (section 4).

The table gives each stage's time in seconds (``build/LEVEL/logs/times.txt``).
The pass and the frame ran side by side.

=========  =====  =========  ============  =====  ===  ===  =====  =====  =======  =========  ======
level      synth  floorplan  global_place  place  cts  grt  route  eco    eco_fix  route_fix  finish
=========  =====  =========  ============  =====  ===  ===  =====  =====  =======  =========  ======
bwt_pass   47     10         119           49     174  117  4,446  3,089  \-       7          76
bwt_frame  54     11         140           51     218  90   4,904  3,121  \-       \-         75
bwt_top    12     10         456           153    393  44   2,138  3,155  2,137    \-         74
=========  =====  =========  ============  =====  ===  ===  =====  =====  =======  =========  ======

No stage of the pass or the frame reads what changed, except their timing
views, so both came out as in the release run: their sign-off figures equal
P-10's and F-7's to the last digit given (section 5).

2 Scan enable in shift
======================

The functional constraints hold ``scan_en`` at 0, and the shift constraints
held it at 1, so sign-off, flat timing and the clock and hold report timed no
path from it in either mode. Only the flow's repair stages, which leave the
test pins free, timed its hold. The shift constraints of every level now
hold ``test_mode`` alone at 1, since it is static for a whole test session,
and give ``scan_en`` the tester's budget of 0 to 4 ns against the 10 ns shift
clocks (both clocks at the top). The capture cycle between the fall of
``scan_en`` and its rise is then timed in shift too. The partitions' timing
views are written with the test pins free (``SDC_MODEL_VIEW``), so they carry
setup and hold arcs at ``scan_en`` and ``test_mode`` for the top. Before the
change the views had none.

``make scan-enable-paths`` times each level's paths from ``scan_en`` from its
final netlist and SPEF. The table gives the worst paths with the constraints
before the change (from 2e3208b) and after it, on this run's databases.

=========  =======  ====================  ==================  ==========================================
level      corner   before                after, setup        after, hold
=========  =======  ====================  ==================  ==========================================
bwt_pass   SS       no path from scan_en  +4,466.9 ps         +116.0 ps
bwt_pass   FF                             +5,064.4 ps         +47.7 ps
bwt_frame  SS       no path from scan_en  +4,630.1 ps         +96.8 ps
bwt_frame  FF                             +5,173.8 ps         +42.3 ps
bwt_top    SS       no path from scan_en  +1,919.8 ps         +65.5 ps
bwt_top    FF                             +3,178.5 ps         +17.1 ps
=========  =======  ====================  ==================  ==========================================

In the sign-off command's own reports the worst setup path of shift mode at
SS now starts at ``scan_en`` at both partitions
(``build/signoff/LEVEL/timing/shift/SS/setup.rpt``). The pass's worst is into
the test enable of a clock gate:

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_store.g_copy[0].u_hold_gate.u_icg
             (rising clock gating-check end-point clocked by core_clk)
                        4000.0 4536.3 v input external delay
                   41.7    4.8 5853.8 v u_store.g_copy[0].u_hold_gate.u_icg/SE (ICGx1_ASAP7_75t_L)
                               10320.7   data required time
                               4466.9   slack (MET)

Inside the pass ``scan_en`` runs through two hold cells and a chain of 17
BUFx16f that the placement's repair put on it, 1.3 ns at SS. At the top it
runs through two hold cells and 19 buffers, 2.6 ns at SS, to ``u_pass3``, whose view then adds
a setup time of 1,156 ps. That is inside the shift period at every level,
so no ECO was needed.

The first top run of the script read -6,940.7 ps at ``u_pass3/scan_en``.
``scan_en`` holds the budget against both clocks at the top, and the launch
against ``reg_clk`` reached the passes' registers under the one-period bound
that the shift constraints set from ``reg_clk`` to ``core_clk`` for the
register port's handshake. The tester drives ``scan_en`` once for both
clocks, so the handshake's bound now starts at the registers of each clock,
and ``scan_en`` keeps its tester budget into either clock's registers with no
exception on the port (section 5, and the reason in
``constraints/bwt_top.shift.sdc``). The new timed endpoints moved the sign-off
figures ``timed_endpoints`` and ``exceptions`` (the case analysis on
``scan_en`` in shift is gone), so ``runs/signoff.csv`` was written again
with ``--record``. A held ``scan_en`` (``tests/cases/scan_en_held.sdc``)
fails ``make scan-enable-cases``, as it must.

3 Floorplan check
=================

``make signoff`` now runs ``scripts/check_floorplan.py`` on every level's
final database (``make check-floorplan-final``, one report a level in
``build/LEVEL/reports/check_floorplan_final.txt``). Without arguments the
script fails for a level that has no database, where it used to skip the
frame and the top.

Its first run on the final pass and frame failed every scan flop, and read
96% of utilization. The scan-enable trace followed only BUF cells, and the
hold repair of the ECO puts HB4 delay cells on ``scan_en``. Utilization
counted the fill cells. The trace now also passes HB cells, and utilization
leaves fill out. The faulted pass of ``tests/cases/check_floorplan_bad.tcl``
still fails on all three of its faults.

On the top the check needs a legalized database. A trial on a scratch top
placed on the partitions' placed views failed at global placement, where a
repair buffer (``place3458``) lay unlegalized in the entropy coder's quarter,
and passed once placed. The table gives the figures on the final databases.

=========  ===========================  ==================================================  ======
level      utilization, floorplan /     other figures                                       result
           final
=========  ===========================  ==================================================  ======
bwt_pass   54.7% / 58.3%                4,504 scan flops, no plain flop                     PASS
bwt_frame  54.8% / 58.8%                4,796 scan flops, no plain flop                     PASS
bwt_top    51.9% / 52.3%                channels 9.98 to 10.03 um between the passes,       PASS
                                        frame 5.00 um from the notch and 5.15 um from the
                                        spine, nothing in the entropy coder's quarter,
                                        4,926 scan flops
=========  ===========================  ==================================================  ======

4 Partition clock pins
======================

The ECO trims the last delay buffer ahead of each partition clock pin to
the pins' mean arrival. It had sized them by the pin's arrival alone, and
chose BUFx2 ahead of ``u_frame``, ``u_pass0`` and ``u_pass1`` in release 1.0,
whose 75 ps edge made every frame sink 4.0 ps later and put 59 frame flops
up to 2.2 ps past the window (``clock_window``). The partitions' trees were
built for the BUFx4 that their constraints put on every input, so the trim
now takes BUFx4 and stronger cells alone. The tree stage left BUFx2 ahead of
``u_pass2`` and ``u_pass3`` on T-13, and the ECO's log reads:

.. code-block:: text

   eco_clock: trimmed u_frame/core_clk BUFx4_ASAP7_75t_L     232.7 ps
   eco_clock: trimmed u_pass0/core_clk BUFx4_ASAP7_75t_L     232.4 ps
   eco_clock: trimmed u_pass1/core_clk BUFx4_ASAP7_75t_L     232.4 ps
   eco_clock: trimmed u_pass2/core_clk BUFx4f_ASAP7_75t_L    233.9 ps
   eco_clock: trimmed u_pass3/core_clk BUFx5_ASAP7_75t_L     232.3 ps

Flat at SS (``make clock-targets``) every sink lies inside the window. The
table sets the figures beside release 1.0's.

===========================  =======================  =======================
figure, flat at SS           release 1.0 (T-12)       twelfth pass (T-13)
===========================  =======================  =======================
partition pins               236.3 to 241.3 ps        234.3 to 235.7 ps
frame pin to flops           237.2 to 287.2 ps, 59    233.3 to 283.3 ps, none
                             outside                  outside (SRAM pins from
                                                      221.8 ps)
passes pin to sinks          222.6 to 284.9 ps        222.6 to 281.0 ps
insertion, latest sink       528.5 ps                 521.0 ps
skew across the hierarchy    67.6 ps                  63.9 ps
===========================  =======================  =======================

The SRAM pins' figures are estimates, since they rest on the abstract SRAM
views. ``clock_window`` has left ``signoff/pending``.

5 Sign-off
==========

The partitions were signed off at 1cc10ec, first with ``--record``, which
wrote their rows of ``runs/signoff.csv`` again, and then without it. The
table gives the second runs (``twelfth_signoff_bwt_pass.log`` and
``twelfth_signoff_bwt_frame.log``), each at ``-j 4``.

=========================  ======================  ======================
figure                     bwt_pass (P-11)         bwt_frame (F-8)
=========================  ======================  ======================
verdict                    SIGNOFF PASS, 29        SIGNOFF PASS, 29
                           checks                  checks
setup slack at SS          +4.6 ps                 +4.7 ps
hold slack at FF           +6.5 ps                 +8.1 ps
timed endpoints            26,384 (21,618 before)  27,866 (22,798 before)
power (estimate)           87.6 mW                 83.1 mW
cell area                  4,573.4 um2             4,901.3 um2
=========================  ======================  ======================

The top's sign-off ran three times on T-13. The first two stopped on the
constraints and the configuration, each found by the run itself:

* ``crossings`` failed in shift mode. With ``scan_en`` free, the capture
  cycle times each raw reset into its synchronizer's first stage, and the
  reset crossing entry named functional mode alone. It now names both modes.
* ``exceptions`` failed on the two false paths through the ``scan_en`` port
  that section 2 first added: the command found no path that they match in
  either mode, although they removed the -6,940.7 ps paths in OpenSTA. The
  shift constraints now start the handshake's bound at the registers of each
  clock, which needs no exception.

The third run, with ``--record`` at ``-j 8``, gives SIGNOFF PASS with 29
checks (``twelfth_signoff_bwt_top.log``). Its ``levels`` check read the
partitions' runs above, and its four goals are met. ``record`` had nothing
to compare, since the run wrote the top's rows of ``runs/signoff.csv``
again (27,613 timed endpoints against 22,656 before, 15 exceptions against
16). The run took 6,226 s, most of it in ``drc``, beside other work.

=========================  ==================================================
figure                     bwt_top (T-13)
=========================  ==================================================
setup slack at SS          0.0 ps (the lockup latches' time borrowing)
hold slack at FF           +1.9 ps
IR drop (estimate)         2.24% on VSS, 1.69% on VDD
power (estimate)           441.7 mW for the whole engine
mutants, all / control     86.7% / 80.0%
coverage, lines, branches  100% / 99.8%
DRC                        0 markers on 364 of 1,820 windows
block rate                 1,258 cycles on the workload, 1,280 paced
=========================  ==================================================

6 The project's scripts
=======================

The scripts ran in the clone on the finished databases. The shift sessions
and the top's ``scan_en`` paths ran again at cd48596, after the last change
to the top's shift constraints.

=============================  ==================================================  ======
run                            result                                              state
=============================  ==================================================  ======
flat timing, func, SS          setup 0.0 ps, hold +12.2 ps; every partition pin    PASS
                               within its budget
flat timing, func, FF          setup 0.0 ps, hold +1.9 ps                          PASS
flat timing, shift, SS         setup +283.2 ps, hold +12.2 ps; from ``scan_en``     PASS
                               setup +1,791.6 ps, hold +66.7 ps
flat timing, shift, FF         setup +527.9 ps, hold +1.9 ps; from ``scan_en``      PASS
                               setup +3,083.7 ps, hold +18.6 ps
flat timing, shift, FF, early  hold +0.6 ps; the same three pins under budget      FAIL
coupling bound
flat timing, func, FF, early   hold +0.6 ps; three partition output pins 0.1 to    FAIL
coupling bound                 0.2 ps under their hold budget of 0:
                               ``u_frame/dn_blk_data[85]``,
                               ``u_pass2/dn_ord_data[41]``,
                               ``u_pass2/dn_ord_valid[1]``
clock targets, SS              insertion 521.0 ps (limit 595), skew 63.9 ps        PASS
                               across the hierarchy (limit 100), partition pins
                               234.3 to 235.7 ps, every sink inside the window
clock targets, FF              insertion 331.1 ps, skew 42.3 ps across the         PASS
                               hierarchy, partition pins 156.3 to 160.5 ps
four-state reset               6,370 core_clk and 566 reg_clk samples, no control  PASS
                               output unknown
scan shift                     pass 8 chains (4,504 flops), frame 8 chains         PASS
                               (4,796), top 9 chains (27,738 flops through both
                               partitions), every bit out as shifted in
clock gate probe               pass: 3,598 of 4,504 registers lose their capture   PASS
                               edge with ``SE`` held at 1, none with it free
=============================  ==================================================  ======

The three pins under budget at the early bound are new: the top's partition
pins are clocked up to 7 ps earlier than in release 1.0, so the partitions
launch earlier against the top's station flops. Flat hold is still positive,
and no check times crosstalk. ``make budget-list`` adds such pins to the
top's ECO list, which needs both ECO rounds again, so it is left open.

7 Not run
=========

* The top's sign-off ran with ``--record`` only, so its ``record`` check
  compared nothing.
* The release bars (``--release``) were not run on this pass.
* ``make clock-hold-report`` did not run with the pass. It ran afterwards, at
  62546d5, on the same databases (their ``final.v`` and ``final.spef`` equal
  the hand-off manifests' SHA-256), and ``doc/clock_hold_report.rst`` gives
  its figures. Its text is in ``runs/twelfth_clock_hold_report.txt``.
* Flat timing and the clock targets were not run at the typical corner.
