.. ----------------------------------------------------------------------------
.. release_1_0.rst: the release run of release 1.0
.. ----------------------------------------------------------------------------

===================
Release 1.0 run
===================

1 The run
=========

The release run rebuilt every level from a fresh clone with an empty build
folder (``make -j2 signoff``), at the thread counts that each level's
``config.mk`` pins. It started at 0b3c557. The clone then moved to
aaec71f and fe8c769, whose changes touch no stage's inputs, and every
finished stage stood (``eleventh_pass.rst``, section 9). The first top that
it built (T-11) missed two flat figures. Their causes were fixed in the top's
ECO inputs at 313de58 (section 2). In the clone at 313de58 the stage inputs
of the top's two ECO rounds changed, and ``make level-bwt_top`` ran those
rounds, the finish, the GDS and the views again from the routed top (T-12).
No stage of the pass or the frame, and no top stage up to routing, ran again.

The make run's sign-off loop had signed off the pass at fe8c769 when the
session that ran it ended. The remaining steps of ``make signoff`` were run
one at a time in the clone at 313de58, as its recipe runs them: the sign-off
command on the frame and the top, then ``clock-targets``, flat timing of
both modes at both corners, ``reset-sim``, ``scan-sim`` of each level and
the hand-off folders. The sign-off command ran with ``-j 4`` on the pass and
the frame, as the recipe gives it, and with ``-j 8`` on the top, once the
partitions were idle. Flat timing also ran at the early coupling bound in
both modes at FF.

The table gives each stage's time in seconds (``build/LEVEL/logs/times.txt``).
The pass and the frame ran side by side, and beside other work, so their
times are longer than alone.

=========  =====  =========  ============  =====  ===  ===  =====  =====  =======  =========  ======
level      synth  floorplan  global_place  place  cts  grt  route  eco    eco_fix  route_fix  finish
=========  =====  =========  ============  =====  ===  ===  =====  =====  =======  =========  ======
bwt_pass   53     9          194           44     195  140  4,936  2,893  \-       6          78
bwt_frame  58     9          211           47     258  119  5,432  2,952  \-       \-         112
bwt_top    14     12         551           145    495  60   2,825  3,469  2,826    \-         82
=========  =====  =========  ============  =====  ===  ===  =====  =====  =======  =========  ======

The top's ECO times are T-12's. Both of its rounds routed clean on their
first attempt, with the two pins on which T-11's rounds had stopped
(DRT-1231) routed afresh from the start. T-11's rounds took 2,804 + 3,326 s
and 1,000 + 2,505 s, each with one retry. The GDS and the four views took 30
to 45 s each, and the hand-off files 52 to 74 s a level.

2 The top's ECO inputs (313de58)
================================

Flat timing of T-11 (``eleventh_pass.rst``, section 9) left two misses.

The frame's outputs ``in_ready`` and ``out_valid`` took 460.6 and 455.8 ps
of their 444 ps budget at the top at SS. Their paths were read in full
(``report_checks -through``, flat at SS). ``in_ready`` pops the 24-entry
ingest buffer. Behind an AO21x2 with 19 loads, two BUFx5 (``place2689``,
``place2688``) drive 30 and 51 fF of select lines. Their slews are 87 and
142 ps, and the second one's wire adds another 38 to 64 ps. ``out_valid``
enters the top through an INVx1 (``_11148_``) that takes a 169 ps edge into
7.5 fF (76 ps, slew 118 ps). After the AND5x2 that the fifth pass sized, a
BUFx2 (``place2679``) drives 13.2 fF (65 ps). The ECO now sizes these to a
BUFx10, a BUFx12f, an INVx3 and a BUFx4f (``ECO_RESIZE``).

At the early coupling bound, hold at FF read -1.2 ps at ``pass1_up[209]``
and at seven more station endpoints, and 18 partition pins read under their
budget of 0. ``make budget-list`` now reads the partition pins of the
early-bound runs too. On T-11's six flat runs it added 51 entries to the
list, 123 in all: pins whose side at the top lacks its hold budget plus
2 ps, and station endpoints under 2 ps of hold. The ECO puts one HB2 (18 to
25 ps at FF) ahead of each.

3 Sign-off
==========

=========================  ======================  ======================  ======================
figure                     bwt_pass                bwt_frame               bwt_top
=========================  ======================  ======================  ======================
run                        fe8c769                 313de58                 313de58
verdict                    SIGNOFF PASS, 29        SIGNOFF PASS, 29        SIGNOFF PASS, 30
                           checks                  checks                  checks
setup slack at SS          +4.6 ps                 +4.7 ps                 0.0 ps
hold slack at FF           +6.5 ps                 +8.1 ps                 +2.2 ps
power (estimate)           87.6 mW                 83.1 mW                 441.7 mW (engine)
cell area                  4,573.4 um2             4,901.3 um2             2,965.4 um2
die area (goal)            17,449 um2 (17,450)     17,271 um2 (17,272)     173,531 um2 (173,531)
block rate, workload       1,258 cycles            1,258 cycles            1,258 cycles
paced block rate           1,280 cycles            1,280 cycles            1,280 cycles
mutants, all / control     90.0% / 90.0% (86.7%    100% / 85.0%            86.7% / 80.0%
                           / 90.0% with the top's
                           bench alone)
DRC                        0 markers, 36 of 180    0 markers, 36 of 176    0 markers, 364 of
                           windows                 windows                 1,820 windows
time                       1,337 s                 1,359 s                 4,648 s
=========================  ======================  ======================  ======================

Every level gives SIGNOFF PASS. The top's run read the pass's and the
frame's runs above for its ``levels`` check, and met its four goals. Its IR
drop is 2.24% on VSS and 1.69% on VDD against 2.5%, and its port skew
26.4 ps against 44.4 ps. Its coverage is 100% of lines and 99.8% of
branches (one ``else`` of ``rtl/bwt_step_ctrl.sv`` line 57 not reached). The
top's power counts each partition with the power of its own run, so 441.7
mW is the whole engine's on the sustained workload at TT. Power, IR drop
and the slack at the SRAM pins are estimates, because they rest on the
stated macro powers and the abstract, typical-only SRAM views. The top's
setup slack of 0.0 ps is the lockup latches' time borrowing. The top's run
took 4,648 s at ``-j 8``, most of it (2,700 s) in ``drc``. The console
output of the three runs is in ``release_signoff_bwt_pass.log``,
``release_signoff_bwt_frame.log`` and ``release_signoff_bwt_top.log``.

4 The project's scripts
=======================

=============================  ==================================================  ======
run                            result                                              state
=============================  ==================================================  ======
flat timing, func, SS          setup 0.0 ps, hold +12.5 ps; every partition pin    PASS
                               within its budget, ``u_frame/in_ready`` and
                               ``out_valid`` at 393.1 and 401.0 of 444 ps
flat timing, func, FF          setup 0.0 ps, hold +2.2 ps                          PASS
flat timing, shift, SS         setup +283.2 ps, hold +12.5 ps                      PASS
flat timing, shift, FF         setup +527.9 ps, hold +2.2 ps                       PASS
flat timing at the early       func: hold +1.8 ps; shift: hold +1.8 ps; every      PASS
coupling bound, FF             partition pin within its budget
clock targets, SS              insertion 528.5 ps (limit 595), skew 50.0 to 54.1   PASS
                               ps among each partition's flops (57.4 to 61.5 ps
                               with the SRAM pins, limit 80), 67.6 ps across the
                               hierarchy (limit 100), partition pins 236.3 to
                               241.3 ps
clock targets, FF              insertion 333.2 ps, skew 42.0 ps across the         PASS
                               hierarchy, partition pins 157.5 to 162.7 ps
four-state reset               no control output unknown after the reset           PASS
scan shift                     pass 8 chains (4,504 flops), frame 8 chains         PASS
                               (4,796), top 9 chains (27,738 flops through both
                               partitions), every bit out as shifted in, 0 macro
                               enable faults
=============================  ==================================================  ======

Flat at SS, every sink of the passes lies inside the specification's window
of 220 to 285 ps from its partition pin (222.6 to 284.9 ps). Every sink of
the frame is 4.0 ps later than on T-9 (237.2 to 287.2 ps, mean 259.2 ps),
and 59 of its 4,796 flops lie up to 2.2 ps past the window. The frame's own
skew at sign-off is F-6's (50.0 against 50.1 ps), and the shift is the same
at the earliest, mean and latest sink, so it enters at the pin. The top's ECO
sizes the delay buffer ahead of each partition pin by the pin's arrival
alone (``flow/bwt_top/eco_clock.tcl``). The BUFx2 that it chose ahead of the
frame (``clock_pin_delay_u_frame_0``) drives a 75 ps slew into the pin, and
the frame's first buffer then takes 29.5 ps where the next ones take 17 to
19 ps. ``u_pass0`` and ``u_pass1`` got a BUFx2 too, and their sinks moved by
4.0 ps as well, to 0.1 ps inside the window at their SRAM pins (an
estimate). The clock-target script reports the window as a figure, and the
flat limits that it checks pass. The miss stands in ``signoff/pending`` as
``clock_window``.

The cause was tried flat at SS on T-12, with the delay buffer's cell
replaced in the timing session alone (``replace_cell``, the routed
parasitics kept). The table gives the frame's figures.

===============  =========  ===============  ==========  ================
frame pin cell   pin, ps    pin to flops,    flops past  pins, spread ps
                            ps               285 ps
===============  =========  ===============  ==========  ================
BUFx2 (T-12)     241.3      237.2 to 287.2   59          4.9
BUFx4            235.7      233.3 to 283.3   0           4.7
BUFx5            229.6      232.3 to 282.3   0           10.9
===============  =========  ===============  ==========  ================

A BUFx4 puts every frame sink inside the window and keeps the pins within
10 ps. It also clocks the frame's registers 9.4 ps earlier, which moves
every hold margin across the frame's boundary by that much, so it needs
both ECO rounds of the top, the flat runs and the top's sign-off again. That
did not fit this run. The ECO's trim should size each pin's buffer by the
arrival at the partition's sinks, or with a bound on the pin's slew, rather
than by the pin's arrival alone.

5 Hand-off
==========

``make handoff-copy`` collected each level's files from the release build
into ``build/handoff/LEVEL`` at 313de58 with the tree clean, 11 files and a
manifest a level (``doc/integration.rst``, section 5). The budget, latency
and manifest files are in ``handoff/``. The top's GDS is 243.8 MB, its SPEF
57.4 MB and its netlist 2.3 MB. The top's register mean is 491.5 ps at SS,
371.5 ps at TT and 301.1 ps at FF from ``core_clk``.

6 Release bars
==============

After the release run, the sign-off command ran again on the same databases
with ``--release`` at da5957f, which changes no input of the run, each into a
folder of its own (``build/signoff_release/LEVEL``). With it no item may be
open, and a bench that only another level runs does not count for the
mutants. Every level gives SIGNOFF PASS under these bars too. The table gives
the results, the top's run at ``-j 12`` and the partitions' at ``-j 4``.

=========  ===========================  =============================  ======
level      verdict                      mutants, all / control         time
=========  ===========================  =============================  ======
bwt_pass   SIGNOFF PASS, 29 checks      86.7% / 90.0%                  1,573 s
bwt_frame  SIGNOFF PASS, 29 checks      100% / 85.0%                   1,585 s
bwt_top    SIGNOFF PASS, 30 checks      86.7% / 80.0%                  2,929 s
=========  ===========================  =============================  ======

The console output is in ``release_bars_bwt_pass.log``,
``release_bars_bwt_frame.log`` and ``release_bars_bwt_top.log``.

7 Against the runs of record
============================

=========================  =======================  =======================
figure                     runs of record           release run
=========================  =======================  =======================
pass, setup / hold         +4.6 / +6.4 ps (P-8)     +4.6 / +6.5 ps (P-10)
pass alone, hold at FF,    -7.5 ps                  +4.9 ps
early bound
pass routing markers       1 after the ECO route,   0 after the route and
                           mended by ``route_fix``  the ECO route
frame, setup / hold        +5.7 / +8.1 ps (F-6)     +4.7 / +8.1 ps (F-7)
frame alone, hold at FF,   -1.5 ps                  +3.6 ps
early bound
top, finish stage          setup 0.0 ps, hold       setup 0.0 ps, hold
                           +3.0 ps at FF, 16,234    +2.2 ps at FF, 16,346
                           cells (T-9)              cells (T-12)
flat hold at FF, early     -1.3 ps                  +1.8 ps
bound
flat skew, hierarchy, SS   76.8 ps                  67.6 ps
partition pins, SS         233.8 to 237.6 ps        236.3 to 241.3 ps
frame pin to sinks, SS     233.2 to 283.3 ps        237.2 to 287.2 ps
=========================  =======================  =======================

8 Not run
=========

* ``make signoff`` runs the sign-off command without ``--release``; the
  release bars were run after it by hand (section 6).
* The pass's sign-off ran in the make run at fe8c769, before the top's ECO
  inputs changed at 313de58; no input of the pass changed between the two.
* Flat timing and the clock targets were not run at the typical corner.
