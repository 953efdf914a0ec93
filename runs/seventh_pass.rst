.. ----------------------------------------------------------------------------
.. seventh_pass.rst: early-coupling hold at the top, last budget pins, pass marker
.. ----------------------------------------------------------------------------

===================
Seventh pass
===================

1 Changes
=========

The seventh pass took the weakness that the sixth found, hold behind the
pass's long port wires with coupling at its early bound, into the top's
ECO; listed the partition pins within 2 ps of their hold budget for the
top's budget cells; spared round 2 of the top's ECO its DRT-1231 retry; and
added a routing stage for the pass's one remaining marker, after which the
pass's sign-off passes. The top ran again from its routed database of the
fourth pass (``route``), on the 3c51ee4 pass and the 663af12 frame; it was
not rebuilt on the new pass. The table lists the changes.

==========================  =====================================================  ========
change                      reason                                                 commit
==========================  =====================================================  ========
partition view fast_early   hold behind the pass's port wires of up to 91 um read   36d9d07
and a third ECO corner at   36 endpoints to -15.3 ps on the sixth pass's top with
the top (``ECO_CORNERS``)   the partitions' coupling at its early bound
budget pins within 2 ps     nine output pins stood within 2 ps of their hold        36d9d07
of their bound listed       budget, and routing moved one of them 0.1 ps short
round-2 preset pin          round 2 stopped with DRT-1231 on the same flop pin in   36d9d07
(``ECO_FIX_REROUTE_PINS``)  both earlier passes (26 minutes a retry)
one clock walk in the       two procedures repeated the same upward walk            36d9d07
top's ECO edit
flat timing at the early    a measure of the same bound across the hierarchy        36d9d07
bound (``FLAT_COUPLING``)
``route_fix`` stage         the pass's M4 end-of-line marker at an unread SRAM      36d9d07,
(``ROUTE_FIX``)             output pin survived the route stage and the ECO         d6ad1fd
==========================  =====================================================  ========

2 Early coupling
================

2.1 The views and the corner
----------------------------

Every level's flow, sign-off and flat timing ground each coupling
capacitor at a factor of 1, and nothing in the project or in sign-off times
crosstalk. For hold the early case is a neighbour that switches the same
way and so takes the coupling capacitance away (a factor of 0). The sixth
pass's scratch session put the top's hold at -15.3 ps on 36 link-station
flops behind the pass's output wires when the partitions' fast views were
written that way.

``flow/common/views.tcl`` now writes a fourth view of each partition,
``fast_early`` (``VIEW_EARLY=1``): the fast corner with the partition's
SPEF read with ``-coupling_reduction_factor 0``. The three other views come
out byte for byte as before (the frame's were written again and compared).
The top's ECO times a third corner of that name (``ECO_CORNERS = slow fast
fast_early``): the fast cells with those views, the top's own nets grounded
as before. Its hold repair and the reports of both rounds cover the corner;
the finish stage and sign-off keep the two corners of the flow. The corner
is added to the library table of ``setup.tcl`` from ``eco.tcl``, since
``setup.tcl`` is an input of every stage from the floorplan on and a change
to it would have rebuilt all three levels.

2.2 Flat timing at the early bound
----------------------------------

``make flat-timing FLAT_COUPLING=early`` leaves every coupling capacitor
out, in the partitions' copies (``scripts/flat_spef.py --early``) and in the
top's read. Sessions at FF on the sixth pass's top (5ad61c1) and on the
top of section 3 (36d9d07), both with the 3c51ee4 pass and the 663af12
frame, read as follows; the worst path inside a level is named with its
level.

===========================  =======================  =======================
figure, early bound          5ad61c1 top (before)     36d9d07 top (after)
===========================  =======================  =======================
func: worst hold             -16.6 ps, inside each    -16.6 ps, the same
                             pass: write data into
                             the block-store SRAM
                             (``u_store.g_copy[0]``
                             ``wd_in[4]``)
func: total negative hold    -1,257.3 ps              -1,036.6 ps
func: worst hold across a    -14.3 ps (u_pass0/       -6.4 ps (u_pass2/
boundary                     dn_blk_data[97] into     dn_blk_data[74] into
                             ``pass1_up[191]``)       ``pass3_up[168]``)
func: partition pins below   52                       44
their hold budget
shift: worst hold            -8.2 ps, inside the      -8.2 ps, the same
                             frame (``bank_mask[0]``
                             into an order-buffer
                             SRAM's ``wmask_in[0]``)
shift: worst at the top's    -6.9 ps                  -5.8 ps
inputs (``s_axis_tdata``)
shift: worst hold across a   +3.6 ps                  +5.7 ps
boundary
===========================  =======================  =======================

The top's ECO repairs against the partitions' early views with its own nets
grounded, so the boundary paths that it mended to +2.1 ps there still read
-6.4 ps when the top's wires lose their coupling too. The worst early paths
lie inside the partitions: the shared write-data nets into the SRAMs, which
need 50 ps of hold at every corner, lose at least 18 ps when their coupling
goes (no path inside a partition reads below +1.2 ps in the grounded flat
session). Only the partitions' own hold repair, against their own early
corner, can reach them. These figures are a bound, not a measurement of
crosstalk: a neighbour switching the same way within the same window is
what takes the coupling away, and no tool here finds such windows.

3 The top's ECO
===============

The top ran again from its ``route`` database (``make final-bwt_top
THREADS=8``, then ``make gds-bwt_top``, commit 36d9d07; the runs named
below with the partitions of 3c51ee4 and 663af12):

* Round 1 (``eco``, 2,954 s): the AND5x2 behind u_frame/out_valid, one clock
  sink with a driver of its own (``frame_in_data[91]``), seven output ports
  buffered, 499 hold buffers on 496 endpoints (417 on 414 in the sixth
  pass, without the third corner), then the 45 budget cells of the list;
  3,280 nets routed again, 1,117 of them beside the 1,138 new or changed
  cells. The incremental route was clean at its first attempt (6,705, 653,
  447, 8, 1, 1, then 0 markers). It left hold at -5.1 ps at FF and at
  fast_early, on ingest-buffer shift paths, and +1.6 ps at SS.
* Round 2 (``eco_fix``, 2,394 s): 12 hold buffers; 273 nets routed again,
  the preset pin's net among them. The route was clean at its first attempt
  (1,025, 262, 245, 4, then 0 markers): no DRT-1231 this time, and no
  retry. Hold +2.1 ps at FF and at fast_early, +9.4 ps at SS.
* Finish (80 s): two inverters over the slew limit moved to the L flavour.
  GDS and picture (``runs/bwt_top_final.png``).

The flow's final report: setup 0.0 ps at SS (the lockup latches borrow),
hold +9.4 ps at SS and +2.1 ps at FF, 16,695 cells, 2,991.0 um2 of cell
area, 46.3 / 49.0 / 4.6% L / R / SL. Hold buffers are 9.2% of the cell area
with the budget cells (274.3 um2, own clock check), against 9.0% in the
sixth pass.

4 The pass's routing marker
===========================

4.1 The marker
--------------

The pass's one routing marker, an M4 ``Lef58EolKeepOut`` at (83.841,
38.664 to 38.688 um), lies between the wire of ``read_data[35]`` of
``u_order.g_group[1].g_bank[3]`` and the pin of ``read_data[31]`` of the
same SRAM. Nothing reads ``read_data[31]``: its net holds the SRAM's pin
alone and has no wire. The wire of ``read_data[35]`` leaves its pin east,
drops on M3 to y = 38.652 um and ends there in an M4 stub whose end lies in
the keep-out beside the end of pin 31 (``EOLKEEPOUT 0.025 EXTENSION 0.048
0.02425 0.048 CORNERONLY`` on M4). The route stage's ten iterations and
the ECO, which routed both nets afresh, left it each time.

4.2 The stage
-------------

``flow/common/route_fix.tcl`` (``make route_fix``, ``ROUTE_FIX = 1``) runs
after the ECO on its database and its marker report. Around each pin of an
unwired net named by a marker it puts a routing obstruction on the pin's
layer, the pin's shape grown by ``ROUTE_FIX_GROW`` (0.04 um); the other
nets of the markers lose their wires; the incremental global and detailed
routes follow, with the level's routing layers; the obstructions then go.
A marker against an obstruction goes with it. The stage stops if a marker
cannot be read, names nothing that it can route again or obstruct, or if
more markers are left than there were.

The pass's ECO database is that of 3c51ee4 (its ECO ran at b6fd7bb, its
swap section as a script of its own; ``runs/fourth_pass.rst``, section
2.5), so the stage ran with that database taken as made (``make -o``).
``eco.tcl`` has changed since, in options that the pass does not use, and
a clean ``make`` runs the pass's ECO again before this stage.

The detailed router here, as in the ECO, routes every net of the pass again
in each iteration (329,473 guides, about two CPU-hours an iteration): the
pass's other wires, its parasitics and its views change with the stage.

4.3 Runs
--------

* The first run had not read the constraints, so it routed without the
  level's routing layers; it was stopped after three iterations (552, 554
  and 555 markers) when that was seen.
* The second (0.05 um) ran 552, 554, 555, 1, 1, 1 and 1 markers: the
  end-of-line marker was gone at the fourth iteration. The one left was a
  metal spacing between the obstruction and the pin of ``read_data[32]``,
  70 nm away; the stage then stopped on that marker's source, which its
  reader did not take, before writing its database (d6ad1fd mends both).
* The third (0.04 um, d6ad1fd) ran 551, 552, 554 and then 0 markers
  (3,714 s at six threads), and the stage closed with no marker left and none against its
  obstruction. ``make final views gds image`` followed (with ``-o`` on the
  ECO database, as above).

4.4 The new pass
----------------

The finish stage's report on the d6ad1fd pass: setup +4.6 ps at SS, hold
+6.1 ps at FF, 33,544 cells, 4,560.1 um2 of cells, hold buffers 5.3%,
7.9% SLVT. Its LEF came out byte for byte as before; its Liberty views
differ from the 3c51ee4 views by at most 0.76 ps (slow) and 0.50 ps (fast)
in any table value.

``signoff run signoff/bwt_pass.toml -j 8 --record``: the first run failed
routing on the pending row ``bwt_pass:routing`` alone (nothing failed
under it any more), so the row was removed and the command ran again:

::

    PASS  routing      5 of 5 items passed, 375 s
    SIGNOFF PASS bwt_pass: 27 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults, record

Its figures: setup +4.6 ps at SS, hold +6.1 ps at FF, clock skew 53.9 ps
(the locked limit of 80 ps passes; the specification's 50 ps is missed by
3.9 ps), IR drop 0.49% (estimate), power 87.6 mW (estimate), 0 DRC markers
on 36 of the die's 180 windows.

The top of section 3 stands on the 3c51ee4 pass's views and GDS, and was
not rebuilt on the d6ad1fd pass, whose Liberty views differ and so call for
the top from its floorplan. Flat timing with the d6ad1fd pass under the
36d9d07 top (``make flat-timing-all FLAT_DIR=build/flat_newpass``) reads
the same figures as section 5 to 0.1 ps: hold +9.4 ps at SS and +2.1 ps at
FF in func, +7.9 ps across a boundary, the same one budget pin, and +22.4
and +5.1 ps in shift.

5 Own checks on the routed levels
=================================

On the 36d9d07 top with the 3c51ee4 pass and the 663af12 frame, flat, the
partitions' SPEFs read with coupling grounded (``make flat-timing-all``,
``make clock-targets``, scan and reset simulations, with the scripts of
36d9d07, which d6ad1fd does not change):

============  ==========  =========  =========  ======================  ==========================
mode, corner  setup ps    hold ps    budget     worst hold across a     other failures
                                     misses     boundary
============  ==========  =========  =========  ======================  ==========================
func, SS      0.0         +9.4       0          \-                      none: PASS
func, FF      0.0         +2.1       1          +7.9 (u_frame/          \-
                                                dn_blk_data[21] into
                                                pass0_up[115])
shift, SS     +317.2      +22.4      0          \-                      21,561 flops without a
                                                                        capture edge
shift, FF     +566.5      +5.1       0          \-                      the same
============  ==========  =========  =========  ======================  ==========================

* The one budget miss is u_pass0/dn_blk_data[31] at FF, whose side at the
  top takes -0.0 ps (under 0.05 ps short) against the hold budget. It was
  not on the list; the round's full detailed route moved it. The 45 listed
  pins and u_pass1/dn_ord_data[9], last pass's miss, are within their
  budget. u_frame/out_valid's side at the top takes 423.3 ps at SS against
  444.
* Clock targets: PASS. Insertion 530.9 ps, skew across the hierarchy
  69.4 ps, within the partitions 57.3 ps (passes) and 60.2 ps (frame),
  partition pins 238.8 to 242.3 ps at SS, top flops 2.2 ps before the
  partitions' sink mean at SS. Hold buffers 9.2% of the top's cell area,
  SLVT 4.6%.
* ``make scan-sim LEVEL=bwt_top NETLIST=final.v``: PASS (34,506 strobes, no
  macro enable in shift).
* ``make reset-sim-gates LEVEL=bwt_top NETLIST=final.v``: PASS (6,370
  core_clk and 566 reg_clk samples, no control output unknown after
  reset).

6 Sign-off of the top
=====================

``signoff run signoff/bwt_top.toml -j 8 --record`` on the 36d9d07 top
(3,846 s, most of it in drc): SIGNOFF OPEN, 28 checks pass, and levels alone
is open, since the partitions' runs (3c51ee4 pass, 663af12 frame) are OPEN.
Its figures (``runs/signoff.csv``):

==========================  ==========================  ==========================
figure                      sixth pass (5ad61c1)        seventh pass (36d9d07)
==========================  ==========================  ==========================
setup slack, func SS        0.0 ps                      0.0 ps
hold slack, FF              +1.2 ps                     +2.1 ps
hold slack, SS              +10.7 ps                    +9.4 ps
setup slack, shift SS / FF  +317.3 / +566.7 ps          +317.2 / +566.5 ps
DRC markers                 0 (364 of 1,820 windows)    0 (364 of 1,820 windows)
static IR drop (estimate)   2.24%                       2.24%
power (estimate)            358.5 mW                    358.5 mW
cell area                   2,984.7 um2                 2,991.6 um2
==========================  ==========================  ==========================

Sign-off's hold at FF equals the flow's final report and flat timing's
worst path inside the top. Sign-off times the top on the partitions'
slow, typical and fast views; the fast_early views are the flow's alone.
The power and the drop rest on the abstract SRAM views and are estimates.

7 Next work
===========

* The top from its floorplan on the d6ad1fd pass, whose sign-off passes,
  so that the top's views, GDS and sign-off rest on it; with the budget
  list below.
* The partitions' own hold at the early bound: flat timing with coupling
  left out reads -16.6 ps at FF inside each pass (write data into the
  block-store SRAM) and -8.2 ps in shift inside the frame (order-buffer
  SRAM mask). Timed alone at FF with its own SPEF read at a factor of 0
  (a scratch session on the final databases, both modes' paths free), the
  d6ad1fd pass has 25 endpoints below 0 (worst -16.5 ps, block-store write
  data) and the 663af12 frame 92 (worst -11.7 ps, block-store write data),
  against none at a factor of 1. The partitions' ECO can time a fast_early
  corner of its own as the top's does; their views then change and the top
  follows from its floorplan.
* The top's own wires at the early bound: the top's ECO grounds its own
  coupling at fast_early, and flat timing at that bound still reads -6.4 ps
  across a boundary and -5.8 ps at the top's ``s_axis_tdata`` inputs.
  Reading the top's SPEF at a factor of 0 in that corner too would cover
  them, at the cost of more hold cells (9.2% of 10% is used).
* The budget list: ``make budget-list`` on the 36d9d07 runs adds
  u_pass0/dn_blk_data[31] (-0.0 ps) and four pins within 2 ps, for the
  next run of the top's ECO. The list was left as it built this top, so
  that ``make`` rebuilds the committed top.
* The pass's clock skew (54.0 ps against the specification's 50) at its
  rebuild.
* The frame's power and IR checks wait on its misstated locked macro limit.
