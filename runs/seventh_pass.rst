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
added a routing stage for the pass's one remaining marker. The top ran
again from its routed database of the fourth pass (``route``), on the
3c51ee4 pass and the 663af12 frame, whose databases and views stand. The
table lists the changes.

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
(``ROUTE_FIX``)             output pin survived the route stage and the ECO         RFIXCOMMIT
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
top's read. On the sixth pass's top (5ad61c1) with the 3c51ee4 pass and the
663af12 frame, at FF:

The same sessions on the top of section 3 (36d9d07) follow. Hold is at
FF; the worst path inside a level is named with its level.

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
need 50 ps of hold at every corner, lose 20 ps or more when their coupling
goes. Only the partitions' own hold repair, against their own early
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

PASSFIX

5 Own checks on the routed levels
=================================

On the 36d9d07 top with the 3c51ee4 pass and the 663af12 frame, flat, the
partitions' SPEFs read with coupling grounded (``make flat-timing-all``,
``make clock-targets``, scan and reset simulations, at d6ad1fd, whose
changes since 36d9d07 touch only the pass's ``route_fix`` stage):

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
* ``make reset-sim-gates LEVEL=bwt_top NETLIST=final.v``: PASS (6,370 core_clk and 566 reg_clk samples, no control output unknown after reset).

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

NEXTWORK
