.. ----------------------------------------------------------------------------
.. tenth_pass.rst: shift timing, hand-off files and the partitions' views
.. ----------------------------------------------------------------------------

===================
Tenth pass
===================

1 Changes
=========

The tenth pass changed no design database. It ran on the build folder of
the ninth pass (a0716ee pass, 49d7c22 frame, T-9 top) and changed the
project's own checks and the hand-off. The table lists the changes.

==============================  ===================================================  ==============
change                          reason                                               commit
==============================  ===================================================  ==============
flat timing leaves ``SE``       21,561 flops had no capture edge in the flat shift   f9fd8c8
unknown at every clock gate     sessions (section 2)
in shift
``make clock-gate-probe``       shows the timer's behaviour on one gate and on each  f9fd8c8,
                                level's final netlist                                f416a0a
hand-off stage (``make          the port budget and clock latency files that         e6868d3
handoff-LEVEL``)                integration takes were not written (section 3)
thread counts pinned per        a stage repeats exactly only at its thread count,    f151f9b
level and stage                 and the runs of record used 7 to 14
the top's views in ``make       the top's LEF and Liberty were not built             this pass
signoff``
``FLAT_PATHS`` and              to set a path timed flat beside the same path        this pass
``scripts/view_hold.tcl``       timed on the partitions' views (section 4)
==============================  ===================================================  ==============

2 Shift timing behind the clock gates
=====================================

The kit's clock gate view (``ICGx1``) has three arcs from ``CLK`` to
``GCLK``: a fall arc when ``(ENA) + (!ENA * SE)``, a fall arc when
``(!ENA * !SE)``, and an arc without condition that carries the rise and
the fall. OpenSTA disables an arc without condition once a conditional arc
between the same pins evaluates to 1. The shift constraints hold
``scan_en`` at 1, so the first condition is 1 and the gate passes no
rising edge. ``sta`` 3.1.0 and OpenROAD 26Q2 behave alike on a case of one
gate and one flop. ``make clock-gate-probe PROBE_LEVEL=LEVEL`` counts the
registers without a rising edge on each level's final netlist under its
shift constraints.

=========  =========  =====================  =======================
level      registers  no capture edge,       no capture edge, SE
                      SE at 1                unknown at the gates
=========  =========  =====================  =======================
bwt_pass   4,504      3,598                  0
bwt_frame  4,796      4,118                  0
bwt_top    4,967      3,051                  0
=========  =========  =====================  =======================

The sign-off command reads a copy of the kit's sequential views with the
condition of the first arc removed, so its shift timing covers these
registers (its shift reports of the pass time ``u_bucket.entry[9]``, behind
a gate, and ``signoff help closing`` says so). The project's flat sessions
read the kit's views, and each shift session now sets ``set_logic_dc`` on
the ``SE`` pin of every gate (1,346 in the flat design) after the
constraints, which restores the rising edge. The table gives the flat
sessions before (95436e5, the ninth pass) and after (f9fd8c8), on the same
routed levels with coupling grounded.

=====================  =====================  =====================
figure                 before                 after
=====================  =====================  =====================
flops without a        21,561 (FAIL)          0
capture edge
shift, SS: setup /     +329.1 / +24.3 ps      +329.1 / +10.3 ps
hold
shift, FF: setup /     +557.8 / +4.4 ps       +557.8 / +3.0 ps
hold
worst hold across a    not read               +29.2 / +7.2 ps
boundary, SS / FF
partition pins outside 0                      0
their budget
verdict                FAIL at SS and FF      PASS at SS and FF
=====================  =====================  =====================

The worst shift hold now lies on the top's scan paths into the ingest
buffer (``u_ingest_buffer.g_ring[21].entry[109]`` into
``g_ring[19].entry[79]/SI``, +3.0 ps at FF). The functional sessions,
run again on f9fd8c8, read as before: setup 0.0 ps at both corners, hold
+10.3 ps at SS and +3.0 ps at FF. With coupling at its early bound the shift
sessions now read as the functional ones: hold +8.7 ps at SS and -1.3 ps at
FF (three paths, section 4).

Two steps of this pass were taken back. A ``tool:`` row in
``signoff/pending`` (f416a0a) held that sign-off missed the gated registers
in shift, and was removed (73e5972) once the command's own views were read.
Before that, the shift constraints of the pass and the frame were tried with
``SE`` unknown at the gates (``signoff run --only
sdc,constrained,exceptions,slack,clocks,electrical,corners`` into a folder
of its own): the shift slack did not move (pass +6.4 ps, frame +8.1 ps at
FF), but the constrained check failed on 262 and 272 unconstrained ``SE``
pins, so the constraints were left as they are.

3 Hand-off files
================

``make handoff-LEVEL`` (``flow/common/handoff.tcl``) reads a level's routed
database with its functional constraints and parasitics at SS, TT and FF in
one session. It records every ``set_input_delay`` and ``set_output_delay``
of the constraints into ``LEVEL.budget``, and writes the clock arrival at
the registers and the macro clock pins into ``LEVEL.latency``, from the
level's clock port. ``make handoff-cases`` runs it on constraints without a
port delay, which must stop it before it writes. The files of the runs of
record are copied into ``runs/handoff``. The table gives the register
arrivals of ``core_clk`` (mean, with minimum and maximum).

=========  =========================  =========================  =========================
level      SS ps                      TT ps                      FF ps
=========  =========================  =========================  =========================
bwt_pass   276.0 (241.4 to 295.4)     200.9 (175.3 to 214.2)     157.8 (137.5 to 170.9)
bwt_frame  273.1 (251.1 to 301.2)     198.2 (181.0 to 217.4)     155.4 (141.2 to 170.1)
bwt_top    491.8 (312.1 to 534.2)     372.8 (238.4 to 409.9)     302.6 (195.2 to 336.2)
=========  =========================  =========================  =========================

The partitions' figures count from their own clock pin. The top's mean at
SS equals the sign-off command's clock arrival (491.8 ps), and its macro
rows are the five partition pins (232.8 to 237.0 ps at SS). Every data port
of each partition has a budget of 0 to 444 ps, and ``ctx_sel`` 0 to 50 ps.
Each partition's budget file also holds the clock latency budget at its
clock pin, the 240 ps source latency of its constraints.

``make views-bwt_top`` now builds the top's LEF and Liberty too (slow,
typical, fast and fast_early, 4 minutes). The top's LEF is a rectangle of
510.084 by 340.2 um with the notch obstructed, because the kit's technology
LEF has no overlap layer for a rectilinear outline
(``doc/integration.rst``, section 5).

4 Hold across partitions on the partitions' views
=================================================

The top's ECO and the top's sign-off time the partitions by their Liberty
views, which hold one delay for each arc. ``scripts/view_hold.tcl`` times a
top endpoint on those views, and ``FLAT_PATHS`` writes the same endpoint
from a flat session. The table sets them side by side for
``pass1_up[204]``, a station flop of the top that ``u_pass0``'s
``dn_blk_data[110]`` drives.

=====================================  ==================  ======================  ============
session                                arc from the pass   data at the station's   hold slack
                                       pin to its output   D pin                   at FF
=====================================  ==================  ======================  ============
top on the fast views                  221.9 ps            365.6 ps                +37.5 ps
flat, coupling grounded                \-                  357.4 ps                +31.0 ps
top on the fast_early views, own       221.8 ps            350.4 ps                +43.6 ps
coupling at the early bound
flat, coupling at the early bound      175.7 ps            306.7 ps                -1.3 ps
=====================================  ==================  ======================  ============

The flat arc runs from the top's pin driver (124.0 ps) to the pass's output
buffer (299.7 ps), through the pass's link clock gate. The views read hold
on this path 6.5 ps optimistic with coupling grounded and 44.9 ps at the
early bound, where the pass's own clock tree and port wire speed up, which
its fast_early view barely shows (221.8 against 221.9 ps). OpenSTA's model
writer, which ``write_timing_model`` runs, takes the latest arrival at each
output for the clock-to-output arc, so a view reads hold late by design.
Hold across a partition boundary is therefore judged by flat timing, as the
top's ECO already does with the budget list that the flat sessions write.
No view change was made.

5 Thread counts and a repeat of T-9's ECO
=========================================

The records give the thread count of every run of record: the pass to the
route at 8 and its ECO, ``route_fix`` and finish at 14; the frame to the
route at 7 and its ECO and finish at 14; the top to the route at 10 and its
two ECO rounds and finish at 7. Each level's ``config.mk`` now pins these
counts (``STAGE_THREADS``, ``THREADS_eco`` and the like), over ``THREADS``.
T-9's ECO rounds were run again at 7 threads in a worktree of f151f9b whose
build folder held a copy of T-9's routed top (T-8's route) and links to the
partitions (``make LEVEL=bwt_top final``, which ran only ``eco``,
``eco_fix`` and ``finish``). Both rounds wrote the same database as T-9
(the content hashes of ``eco.odb`` and ``eco_fix.odb`` in the next stages'
input lists are equal), and ``final.def`` and ``final.v`` are equal byte for
byte, with the same summaries (hold +3.0 ps at FF, 16,234 cells).

6 The pass from an empty build folder
=====================================

``make LEVEL=bwt_pass THREADS=4 gds views handoff`` rebuilt the pass at
85a7c03 in a worktree whose build folder was empty, with the pinned counts
(8 threads to the route, 14 for the ECO, ``route_fix`` and finish). Every
stage's input list equals that of the pass of record (P-8), so each stage
wrote the same database, and ``final.def``, ``final.v``, the LEF, the four
Liberty views and the hand-off files are equal byte for byte. The router
ended on the same single marker, which ``route_fix`` took. The table gives
the stage times in seconds, which ran beside other runs.

=====  =========  ============  =====  ===  ===  =====  =====  =========  ======
synth  floorplan  global_place  place  cts  grt  route  eco    route_fix  finish
=====  =========  ============  =====  ===  ===  =====  =====  =========  ======
85     13         241           68     262  167  5,378  2,619  1,865      82
=====  =========  ============  =====  ===  ===  =====  =====  =========  ======

``.ci/run`` with an empty HOME in a clean worktree passed 11 of 11 at
8b700a8 (1,598 s, beside other runs) and at 6a45011 (1,256 s). Its pass
placement now runs at the pass's pinned 8 threads.

7 Not run
=========

The frame and the top were not rebuilt from an empty build folder, so the
whole hand-off has not yet come from one clean rebuild. The sign-off runs
of record were not run again, since no design input changed. The view for
hold at the top that section 4 calls for is not written, and the early-bound
hold of section 2 is not repaired.
