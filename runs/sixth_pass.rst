.. ----------------------------------------------------------------------------
.. sixth_pass.rst: flat parasitics at the partition ports, budget ECO on the top
.. ----------------------------------------------------------------------------

===================
Sixth pass
===================

1 Changes
=========

The sixth pass looked into the one hold miss that flat timing left on the
fifth pass's levels (-1.8 ps at FF into the top's ``pass1_up[191]``, which
the top read at +34.8 ps on the pass's fast view), found the cause in the
flat sessions' read of the partitions' parasitics, and then took the
partition pins that flat timing still puts outside their budget into the
top's ECO. The pass and the frame were not rebuilt; their databases and
views of 3c51ee4 and 663af12 stand. The top ran again from its routed
database of the fourth pass (``route``), which the changes below do not
reach. The table lists the changes.

==========================  =====================================================  ========
change                      reason                                                 commit
==========================  =====================================================  ========
flat sessions read the      OpenSTA's read with ``-path`` dropped every coupling    e660c44
partitions' SPEFs with      capacitor at a partition port: 9.5 fF flat against
coupling grounded           25.9 fF alone on u_pass0/dn_blk_data[97]
budget ECO on the top       35 partition pins short of their hold budget in flat   5ad61c1
(``ECO_BUDGET_FILE``)       timing, worst -8.7 ps
cell size in the top's      u_frame/out_valid's side at the top 27.5 ps over its   5ad61c1
ECO (``ECO_RESIZE``)        444 ps at SS
budget cells counted as     the clock check's hold share left out the 35 cells     062c0ed
hold buffers
budget list grows on the    the ECO starts from the routed database, so a new      90c73a7
list that built the top     list must keep the old list's pins
==========================  =====================================================  ========

2 Partition parasitics in the flat sessions
===========================================

2.1 What was seen
-----------------

The fifth pass's flat timing read hold -1.8 ps at FF in func on
u_pass0/dn_blk_data[97] into the top's ``pass1_up[191]`` (the flop of the
next pass's link station), where the top, timed on the pass's fast view,
read +34.7 ps. The record of that pass put the difference down to the view.
Timing the one path three ways (scratch sessions on the 7506375 top and the
3c51ee4 pass, FF) shows where it lies:

====================================  ===============  ============  =============
session                               load on the      wire to the   arrival at D
                                      port's driver    top's flop    (ps)
====================================  ===============  ============  =============
pass alone (to its port, 4 fF load)   25.9 fF          38.1 ps       \-
top on the pass's fast view           27.9 fF          2.7 ps        383.6
flat, as the fifth pass read it       9.5 fF           13.9 ps       348.2
flat, partition SPEF coupling         27.9 fF          43.6 ps       379.5
grounded
====================================  ===============  ============  =============

The port's driver (``output537``, a BUFx2) stands 91 um from its pin, and
the pass's SPEF gives that wire 1,724 ohm with 3.5 fF to ground and 18.4 fF
of coupling to the wires beside it. A partition read alone, as each level's
flow and sign-off read it, grounds the coupling at a factor of 1. Read with
``read_spef -path`` into the flat hierarchy, OpenSTA kept the ground
capacitors and dropped every coupling capacitor with the port's node on one
side: the net then carried the top's 5.4 fF and the pass's 3.5 fF. Read in
the other order (partition first, then the top), the top's SPEF replaced
the joined network and the net had no wire at all.

2.2 What changed
----------------

``scripts/flat_spef.py`` writes a copy of each partition's SPEF in which
every coupling capacitor is the ground capacitor on the node of the net
that lists it, which is what a single read makes of it. ``mk/flat.mk``
writes the copies into ``build/flat/spef`` and writes them again when the
SPEF or the script changes in content; ``flat_timing.tcl`` and
``clock_targets.tcl`` read them. The pass alone on the copy times as on its
own SPEF: the three worst setup and hold endpoints at SS and FF and the
path to dn_blk_data[97] agreed to the 0.001 ps (scratch sessions, 3c51ee4
databases). ``make flat-spef-cases`` (in CI) runs the script on a small
good case against its expected file and on a bad one, a coupling capacitor
with no node on the net that lists it, which must fail.

2.3 Flat timing of the fifth pass's levels, read again
------------------------------------------------------

The same databases (7506375 top, 3c51ee4 pass, 663af12 frame), flat, with
the copies (``make flat-timing`` for each mode and corner, ``make
clock-targets``, commit e660c44):

============  ==========  =========  =========  ======================  ==========================
mode, corner  setup ps    hold ps    budget     worst hold across a     other failures
                                     misses     boundary
============  ==========  =========  =========  ======================  ==========================
func, SS      0.0         +9.3       3          +27.9                   \-
func, FF      0.0         +1.3       34         +1.3 (u_pass0/          \-
                                                dn_ord_valid[2] into
                                                pass1_up[92])
shift, SS     +317.3      +23.5      3          +28.6                   21,561 flops without a
                                                                        capture edge
shift, FF     +566.6      +1.3       0          +1.3                    the same
============  ==========  =========  =========  ======================  ==========================

Setup reads 0.0 ps in func because the top's lockup latches borrow time, as
in the fifth pass. The clock targets did not move (skew across the
hierarchy 69.5 ps, partition pins 238.8 to 242.2 ps, insertion 531.0 ps,
PASS). The budget misses are the same pins as before: an output's side at
the top takes less than the hold budget (its early path from the pin to the
top's flop, against the partition's late mean clock arrival plus the hold
uncertainty), 34 at FF and 2 at SS in func and one more in shift at SS;
and u_frame/out_valid's side at the top takes 471.5 ps at SS against 444.

2.4 Early coupling, a weakness
------------------------------

Grounding coupling at a factor of 1 is what every level's flow, sign-off
and now flat timing do, and none of them times crosstalk. For hold the
early case is a neighbour switching the same way, which removes the
coupling capacitance. A scratch session on the 7506375 top with the
partitions' fast views written from their SPEFs with
``-coupling_reduction_factor 0`` (that read applies to every net of the
partition, its clock tree too) read hold -15.5 ps into ``pass1_up[191]``,
-2.3 ps into ``pass1_up[92]`` and -4.7 ps into ``pass0_up[106]``. On the
top of section 3 (5ad61c1) the same views read 36 endpoints below 0 at FF,
all link-station flops behind partition outputs, worst -15.3 ps into
``pass1_up[191]``. The 8 ps of hold uncertainty does not cover that bound on
the long port wires of the pass. It is listed as a weakness in the README's
table; no check of the project or of sign-off measures it.

3 Budget ECO on the top
=======================

3.1 What changed
----------------

``make budget-list`` (``scripts/budget_list.py``) reads ``budgets.txt`` of
the four flat runs of section 2.3 and writes ``flow/bwt_top/eco_budget.txt``:
each partition pin whose side at the top takes less than its hold budget,
with the delay that it lacks at the worst of the four runs plus 2 ps. It
listed 35 pins, from 2.2 to 10.7 ps, and names u_frame/out_valid, over its
upper bound, in a comment, since delay cannot mend it. ``make
budget-list-cases`` (in CI) checks the script on three hand-written
reports against an expected list and on a report of an unknown mode, which
must fail.

The ECO's round 1 reads the list (``ECO_BUDGET_FILE``) after its hold
repair. Ahead of each pin's loads at the top it inserts delay cells of the
level's first hold cell (HB2 at the top), one at a time, until their own
delay at FF, on their pins' load alone, covers the lack. Each pin took one
cell of 19.1 to 28.7 ps. ``ECO_RESIZE`` sizes cells by name in round 1: the
AND5x1 ``_14708_``, which drives 11.8 fF into ``response_data[1]`` behind
u_frame/out_valid (147 ps, 194 ps of slew at SS), becomes an AND5x2, which
took 46 ps off that path in a scratch session on the routed top.

3.2 The top's two rounds
------------------------

The top ran again from its ``route`` database (``make gds-bwt_top``, 8
threads, commit 5ad61c1):

* Round 1 (``eco``, 2,736 s): the AND5x2 in place, one clock sink given a
  driver of its own (``frame_in_data[91]``, 64.4 ps of clock slew, as in
  the fifth pass), 417 hold buffers on 414 endpoints, then the 35 budget
  cells (19.1 to 28.7 ps each); 3,063 nets routed again, 1,088 of them on
  pins beside the 1,039 new or changed cells. The incremental route was
  clean at its first attempt. It left hold at -3.8 ps at FF on ingest-buffer
  shift paths, as round 1 did in the fifth pass.
* Round 2 (``eco_fix``, 1,537 s and 1,800 s): 10 hold buffers and 33 slew
  repairs. Its first attempt stopped with DRT-1231 on
  ``u_ingest_buffer.g_ring[0].entry[46]/D``, the same pin as in the fifth
  pass; the second, with that net routed again too, was clean.
* Finish and GDS (58 s and 28 s).

The flow's final report: setup 0.0 ps at SS (the lockup latches borrow),
hold +10.7 ps at SS and +1.2 ps at FF, 16,601 cells, 2,984.2 um2 of cell
area, threshold-voltage mix 46.6 / 48.7 / 4.7% (L / R / SL). Its hold
buffer area (264.9 um2, 8.9%) counts cells named ``hold*`` alone; with the
35 budget cells the own clock check counts 267.5 um2, 9.0%.

4 Own checks on the routed levels
=================================

On the 5ad61c1 top with the 3c51ee4 pass and the 663af12 frame, flat, the
partitions' SPEFs read with coupling grounded (``make flat-timing`` for each
mode and corner and ``make clock-targets``, at 062c0ed):

============  ==========  =========  =========  ======================  ==========================
mode, corner  setup ps    hold ps    budget     worst hold across a     other failures
                                     misses     boundary
============  ==========  =========  =========  ======================  ==========================
func, SS      0.0         +10.7      0          \-                      none: PASS
func, FF      0.0         +1.2       1          +5.5 (u_frame/          \-
                                                dn_blk_data[28] into
                                                pass0_up[122])
shift, SS     +317.3      +23.5      0          \-                      21,561 flops without a
                                                                        capture edge
shift, FF     +566.7      +5.4       0          \-                      the same
============  ==========  =========  =========  ======================  ==========================

* The one budget miss is u_pass1/dn_ord_data[9] at FF, whose side at the
  top now takes -0.1 ps against the hold budget; it was within its budget
  before the ECO, and the ECO's routing moved it. The 35 listed pins are
  all within their budget. u_frame/out_valid's side at the top takes
  423.5 ps at SS against 444 (471.5 before the AND5x2).
* The worst hold in func at FF, +1.2 ps, is an ingest-buffer shift path
  inside the top (``g_ring[2].entry[58]`` into ``g_ring[14].entry[109]/SI``).
* Flops without a capture edge in shift: the kit's clock gate with SE held
  at 1 passes no rising edge in OpenSTA, as recorded in
  ``runs/flat_timing.rst``; sign-off times those registers.
* Clock targets: PASS. Insertion 530.9 ps, skew across the hierarchy
  69.4 ps, within the partitions 57.3 ps (passes) and 60.2 ps (frame),
  partition pins 238.8 to 242.2 ps, top flops 1.6 ps before the partitions'
  sink mean at SS. Hold buffers 9.0% of the top's cell area with the budget
  cells (267.5 um2), 5.3% in the pass, 4.8% in the frame; SLVT 4.7% at the
  top.
* ``make scan-sim LEVEL=bwt_top NETLIST=final.v``: PASS (9 chains, 27,738
  scan flops, 34,506 strobes, no macro enable in shift).
* ``make reset-sim-gates LEVEL=bwt_top NETLIST=final.v``: PASS.

5 Sign-off of the top
=====================

``signoff run signoff/bwt_top.toml -j 8 --record`` on the 5ad61c1 top
(3,102 s, most of it in drc): SIGNOFF OPEN, 28 checks pass, and levels alone
is open, since the partitions' runs (3c51ee4 pass, 663af12 frame) are OPEN
(``bwt_pass:routing``, one marker; ``bwt_frame:power`` and ``ir`` on the
misstated macro limit). Its figures (``runs/signoff.csv``):

==========================  ==========================  ==========================
figure                      fifth pass (7506375)        sixth pass (5ad61c1)
==========================  ==========================  ==========================
setup slack, func SS        0.0 ps                      0.0 ps
hold slack, FF              +2.8 ps                     +1.2 ps
hold slack, SS              \-                          +10.7 ps
DRC markers                 0 (364 of 1,820 windows)    0 (364 of 1,820 windows)
static IR drop (estimate)   2.24%                       2.24%
power (estimate)            358.5 mW                    358.5 mW
cell area                   2,981.7 um2                 2,984.7 um2
==========================  ==========================  ==========================

Sign-off's hold at FF is the same +1.2 ps as the flow's final report and as
flat timing's worst path inside the top. The top's timing in sign-off rests
on the partitions' Liberty views, as its note says; the flat runs of
section 4 are the project's check across the hierarchy. The power and the
drop rest on the abstract SRAM views and are estimates.

6 Next work
===========

* The last budget pin: ``make budget-list`` now adds u_pass1/dn_ord_data[9]
  to the list that built the 5ad61c1 top (``--base``), and the top then
  runs again from its ECO. Nine more output pins stand within 2 ps of their
  hold budget in one of the four runs (u_pass1/dn_ord_data[34] at +0.1 ps
  and [35] at +0.3 ps at FF, u_frame/dn_ord_data[4] at +0.3 ps in shift at
  SS, u_pass0/dn_ord_word[3] at +0.4 ps at FF among them), which routing can move
  either way; listing the pins within the margin, not only those below the
  bound, would cover them.
* Round 2 of the top's ECO met DRT-1231 on ``g_ring[0].entry[46]/D`` in
  both passes, at a cost of 26 minutes each time. The cells changed around
  it stand in the rows above and below, which the neighbour rule does not
  reach; a round-2 preset of that pin, or the rule across rows, would spare
  the retry. Either changes round 1's inputs unless kept to round 2.
* Hold with coupling at its early bound (section 2.4): 36 endpoints at the
  top, worst -15.3 ps, all behind partition output wires of up to 91 um.
  Port buffers at the pins (the partitions' pin and buffer placement) would
  shorten the coupled wire that the top's flop sees; a hold view with the
  port nets' coupling at 0 would let the top's ECO repair against it.
* The pass's end-of-line marker and its clock skew (54.0 ps against the
  specification's 50), at its rebuild; the top follows it.
* The frame's power and IR checks wait on its misstated locked macro limit.
* The duplicate walk procedures in ``flow/bwt_top/eco_clock.tcl``
  (``gate_of_sink``, ``gate_branch``), which any change reruns the top's
  ECO for.
