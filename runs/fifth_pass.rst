.. ----------------------------------------------------------------------------
.. fifth_pass.rst: the top's ECO finished, two ECO rounds and the top's sign-off
.. ----------------------------------------------------------------------------

===================
Fifth pass
===================

1 Changes
=========

The fifth pass took the top of the fourth pass from its routed database
(its databases up to ``route``, made in the fourth pass, stand) through the ECO, fill and
GDS, and ran its sign-off and the project's own checks twice: once after
one ECO round, and once after a second round that mends what the first
round's routing left. The pass and the frame were not rebuilt; their
databases and views of 3c51ee4 and 663af12 stand. The table lists the
changes.

==========================  =====================================================  ========
change                      reason                                                 commit
==========================  =====================================================  ========
clock gates sized on the    833 top endpoints under 5 ps of hold at FF on the      1355846
routed top                  routed database, 654 of them shift paths between
                            flops behind different gates of the ingest buffer
HB2 alone in the top's ECO  the ECO's hold repair put an HB4 on every endpoint     1355846
nets beside changed cells   the fourth pass's ECO stopped twice with DRT-1231      1355846
routed again
second ECO round            the first round's sign-off: hold -0.9 ps at FF, two    6d0692d
(``eco_fix``)               slews over 320 ps
own driver for slow clock   one flop at 61.6 ps of clock slew at TT against 60     6d0692d
sinks
final report reads the      it read hold -2.9 ps at FF where sign-off read -0.9    6d0692d
SPEF into each corner
==========================  =====================================================  ========

2 ECO changes
=============

2.1 Clock gates
---------------

The ECO of the fourth pass read hold -27.7 ps at FF on 833 endpoints under
its 5 ps margin. A scratch session on the routed database
(``route.odb`` with its extraction) grouped them by the branches of the
top's tree: 654 were scan-shift paths between flops of the ingest buffer's
gate branch (``clock_branch_gates_0``), 100 went from the ungated branch of
the same tap (``pass0_up``, ``u_step_ctrl``) into it, and the rest were
few. The 23 clock gates of that branch reached their flops at 313.6 to
339.9 ps at FF, each gate's flops within 1 to 4 ps of one another: the tree
builder does not balance the trees behind clock gates against each other.

The top's ECO hook (``flow/bwt_top/eco_clock.tcl``) now sizes every clock
gate of the top (ICGx1 to ICGx5) and then the first buffer of the tree
behind it, twice, so that the routed mean arrival of the gate's flops lies
nearest the mean of its branch's gated flops at SS and at FF together; the
branch means stay where they were. In the scratch session this took the
gate means at FF from 317.1 to 338.8 ps to 323.6 to 336.7 ps, and the
endpoints under 5 ps of hold at FF from 833 to 435 (under 0 ps: from 502
to 123). The latest gates kept ICGx1 with a BUFx12f or BUFx10 after them,
the fastest choice, and stayed 2 to 8 ps late at FF.

2.2 Hold cells
--------------

The hold repair puts the delay cell with the most delay for its area on
each endpoint, which among HB1 to HB4 is HB4 (34 ps, 0.102 um2), while the
top's misses are a few ps each. ``ECO_HOLD_CELLS`` now names the cells that
the repair may use; the top gives HB2 alone (18 ps, 0.073 um2), as its tree
stage does. The partitions keep HB1 to HB4.

2.3 Nets beside changed cells
-----------------------------

Every ECO of the fourth pass met DRT-1231 (a pin without an access point)
at the start of the detailed router's third iteration, on pins of cells
that the ECO had not touched, and each retry cost 30 to 40 minutes. With
``ECO_NEIGHBOUR_NETS = 1`` the nets on those pins of unchanged cells that
face a new, moved or resized cell in the same row (pins within 0.3 um of
the facing edge, cells at most 0.11 um apart) lose their wires as well.
On the top this added 1,086 nets beside 998 cells to the 1,888 touched
ones. The partitions keep the setting off, so their ECO is unchanged.

2.4 Second round
----------------

With ``ECO_FIX = 1`` a level runs the ECO again (the stage ``eco_fix``) on
the first round's result: its extraction, drive repair, hold repair with
its own margin (``ECO_FIX_HOLD_MARGIN``, 2 ps), the same neighbour rule,
incremental routing and swaps, without the level's edits or moves. The
finish stage reads the second round's database where a level asks for it.
The top does; the partitions do not.

2.5 Clock sinks
---------------

On the top after the first round, sign-off read 61.6 ps of clock slew at
TT (limit 60) at ``frame_in_data[91]``, whose clock pin the tree builder
had hung on an upper net of ``clock_branch_flops_1``, beside a leaf buffer
80 um from that net's driver; every other register's clock pin was under
40 ps at any corner. With ``ECO_CLOCK_SINK_SLEW`` set (the top: 50 ps), the
ECO gives each register clock pin over that slew a BUFx4 of its own, ahead
of the hold repair.

2.6 Final report
----------------

The finish stage read the final extraction once for both corners, and its
report put hold at FF at -2.9 ps where the ECO's own extraction, read into
each corner, and sign-off read -0.9 ps. It now reads it into each corner.

3 Top, first round
==================

3.1 Flow
--------

The make rule ran the ECO from the routed database of the fourth pass at
eight threads. The pin trim left the partition pins at 237.1 to 241.7 ps
at SS, as in the fourth pass. The hold repair found 414 endpoints under
5 ps at FF and put 417 HB2 on them (827 HB4 in the fourth pass), and the
stage routed 2,974 nets again. The detailed router ran 6,000, 605, 399 and
down to 0 markers at the first attempt, with no DRT-1231, and the stage
took 46 minutes. The swaps changed 58 and then 2 cells. The ECO's report
read setup 0.0 ps at SS (latch borrowing), hold -0.9 ps at FF, 16,555 cells
and hold buffers at 264.2 um2, 8.9% of the top's cell area (7.9% from the
tree stage).

3.2 Sign-off
------------

``signoff run signoff/bwt_top.toml -j 8 --record`` on that final database
and GDS read SIGNOFF FAIL: 24 checks passed, and

* drc failed only on its pending row: the deck (258 rules, 364 of the
  die's 1,820 windows) found no marker, so the 34 M4.S.2 markers of the
  third pass are gone, and the row was removed;
* slack failed on one endpoint: hold -0.86 ps at FF in both modes on the
  shift path ``u_ingest_buffer.g_ring[3].entry[58]`` to
  ``g_ring[7].entry[78]/SI``;
* clocks failed on one pin: 61.6 ps of clock slew at TT at
  ``frame_in_data[91]`` (section 2.5); port skew and the tree passed;
* electrical was open on its row: two inverters driving ``pass0_up[172]``
  and ``pass0_up[137]`` into ``u_pass0`` at 335.7 and 326.7 ps of slew at
  SS against 320; the ``test_mode`` net of the third pass is gone;
* levels was open: the pass's run is OPEN (one routing marker) and the
  frame's OPEN (power and IR).

IR drop read 1.69% on VDD and 2.24% on VSS (limit 2.5%, an estimate with
the partitions' power from their runs and the frame's from its Liberty),
power 358.5 mW (estimate), and lvs, routing, power and the others passed.

3.3 Own checks
--------------

On the same final databases (top of the first round, pass of 3c51ee4,
frame of 663af12):

* ``make clock-targets`` passed: insertion 527.9 ps at SS (limit 595),
  skew within the partitions 57.3 ps for the passes and 60.2 ps for the
  frame (limit 80), across the hierarchy 66.4 ps (limit 100; 100.4 ps in
  the third pass), partition pins 238.8 to 242.3 ps (240 ps within 10),
  the top's flops 1.9 ps under the partitions' sink mean at SS, hold
  buffers 8.9% of the top's cell area (11.2% in the third pass), SLVT 4.7%.
* ``make scan-sim LEVEL=bwt_top NETLIST=final.v`` passed: every chain
  shifted its pattern, 34,506 strobes, no macro enable in shift.
* ``make reset-sim-gates LEVEL=bwt_top NETLIST=final.v`` passed.
* ``make flat-timing-all`` failed in all four sessions (section 3.4).

3.4 Flat timing
---------------

==========  ============  ==========  ==================================
session     setup ps      hold ps     other failures
==========  ============  ==========  ==================================
func, SS    0.0           +5.1        3 partition pins outside budget
func, FF    0.0           -1.7        34 partition pins outside budget
shift, SS   +317.3        +23.5       21,561 flops with no capture edge;
                                      2 pins outside budget
shift, FF   +566.6        +1.2        21,561 flops with no capture edge
==========  ============  ==========  ==================================

The hold miss at FF is ``u_pass0/dn_blk_data[97]`` into the top's
``pass1_up[191]/D``. The top's own timing, on the pass's fast view, reads
+34.8 ps on that endpoint. Two causes stand out, and neither is settled:

* ``write_timing_model`` writes the latest clock-to-output path of each
  output at the corner of its session, with the derates set aside, so the
  fast view gives 226 ps at that pin's load where the earliest path, as
  flat timing sees it, takes about 187 ps. The top's hold at partition
  outputs is therefore judged on a late view, in the flow's repairs and in
  sign-off alike. Flat timing is the only check of those paths.
* The pass's own session gives the wire from its output buffer to the
  port 38.1 ps (135 ps of slew into the 4 fF output load); the flat session
  gives the whole net from that buffer to the top's flop 13.9 ps. The
  boundary net's parasitics are not treated alike in the two; which one is
  nearer the routed net has not been checked.

The 34 budget misses at FF are partition outputs whose path through the
top takes less than 0 ps after the mean capturing edge (-0.2 to -8.8 ps),
the top's flops behind them at FF reaching their clock 8.5 ps after the
partitions' mean. The flops without a capture edge in shift are those
behind clock gates whose enable the shift constraints hold at 1, which
OpenSTA does not pass (``flat_timing.rst``); sign-off times them.

4 Top, second round
===================

4.1 Flow
--------

The first round was made again with the clock-sink rule (6d0692d), which
changed the stage's inputs: it gave ``frame_in_data[91]`` (64.4 ps of clock
slew, the largest of any corner) a BUFx4 of its own, routed 2,979 nets at
the first attempt (5,878 markers at the first pass, down to 0) and read, as
before, hold -0.8 ps at FF and hold buffers at 264.2 um2 (8.9%), in 46
minutes.

The second round (``eco_fix``, hold margin 2 ps) read that endpoint at
-0.8 ps and 33 drivers within 10 ps of the 320 ps slew limit; its drive
repair changed none of them (33 left), and its hold repair put 6 HB2 on
the 6 endpoints under the margin. Its first attempt stopped at the
detailed router's third iteration with DRT-1231 on
``u_ingest_buffer.g_ring[0].entry[46]$_DFF_P_/D``, a pin of an unchanged
cell that the neighbour rule, which looks only along a row, did not reach;
the retry, with that net rerouted, routed 150 nets (744, 222, 203, 15,
then 0 markers) and took 36 minutes after the 29 of the first attempt.

The finish stage then found the two inverters into ``u_pass0`` still over
320 ps at SS on the second round's extraction, and took them from RVT to
LVT (7506375), which leaves every wire in place; its report then read no
slew violation. The final report read setup 0.0 ps at SS (latch
borrowing), hold +2.8 ps at FF and +9.3 ps at SS, 16,562 cells, 2,981.2 um2
of cells, hold buffers at 264.6 um2 (8.9%) and 4.7% SLVT cells.

4.2 Sign-off
------------

``signoff run signoff/bwt_top.toml -j 8 --record`` on the final database
and GDS of 7506375 read SIGNOFF OPEN: 28 checks pass, and only levels is open, on its pending
row (the pass's run is OPEN on one routing marker, the frame's on power and
IR). slack, clocks, electrical and drc, which failed or stood open in the
first round's run, pass. The deck ran on 364 of the die's 1,820 windows.
The figures, against the first round's run:

======================================  ==============  ==============
figure                                  second round    first round
======================================  ==============  ==============
setup slack, SS                         0.0 ps          0.0 ps
hold slack, FF                          +2.8 ps         -0.86 ps
clock slew at TT, worst register        passes          61.6 ps
pins over the 320 ps slew at SS         0               2
IR drop, VDD / VSS (estimate)           1.69% / 2.24%   1.69% / 2.24%
power (estimate)                        358.5 mW        358.5 mW
DRC markers (deck)                      0               0
======================================  ==============  ==============

4.3 Own checks
--------------

On the same final databases (top of 7506375, pass of 3c51ee4, frame of
663af12):

* ``make clock-targets`` passed: insertion 531.0 ps at SS (limit 595),
  skew within the partitions 57.3 ps for the passes and 60.2 ps for the
  frame (limit 80), across the hierarchy 69.5 ps (limit 100), partition
  pins 238.8 to 242.2 ps (240 ps within 10, spread 3.4 ps), the top's
  flops 2.0 ps under the partitions' sink mean at SS, hold buffers 8.9% of
  the top's cell area, SLVT 4.7%.
* ``make scan-sim LEVEL=bwt_top NETLIST=final.v`` passed (34,506 strobes,
  no macro enable in shift), and ``make reset-sim-gates LEVEL=bwt_top
  NETLIST=final.v`` passed.
* ``make flat-timing-all`` failed in all four sessions, with the figures
  of section 3.4 but for hold at FF in func, -1.8 ps on the same endpoint,
  and hold +9.3 ps at SS in func: the second round's repairs do not reach
  the miss, since the top on the pass's view reads +34.8 ps there.

5 Partitions
============

The pass and the frame were not rebuilt. The changes of this pass alter
two of their stages' inputs: ``eco.tcl`` (its new steps are off unless a
level sets them, and the pass and frame set none) and ``finish.tcl`` (the
drive swaps, which find nothing on either, since their sign-off runs read
no slew over its limit, and the report's SPEF read into each corner). A
rebuild from a clean checkout would therefore run their ECO and finish
stages again, on the same settings as in 3c51ee4 and 663af12.

``signoff run signoff/bwt_frame.toml -j 6 --record`` on the frame's
databases of 663af12 read SIGNOFF OPEN: 25 checks pass, and power and ir
stay open on the misstated macro limit of ``signoff/pending``. Its run of
the third pass had read FAIL on two stale pending rows, which 663af12
removed. Its figures came out as before (setup +1.3 ps, hold +5.5 ps).

6 Next work
===========

* Hold at partition outputs. ``write_timing_model`` writes the latest
  clock-to-output path, so the top's repairs and its sign-off see the
  fast view 35 to 45 ps late on some pass outputs; flat timing reads
  -1.8 ps on one of them. Either the views give the earliest path at FF
  (a second model, or the top's early derate on the views set from flat
  timing), or the top's ECO repairs those endpoints from flat figures.
  The boundary net's parasitics differ between the pass's own session and
  flat timing (38.1 against 13.9 ps): which is nearer the routed net is
  open.
* The partition-pin budgets: 3 at SS and 34 at FF in func.
* The pass's last routing marker and its clock skew of 54.0 ps against the
  specification's 50 ps, both at the pass's next rebuild, which the top
  must follow.
* DRT-1231 still stopped the second round once, on a pin of a cell in the
  row above or below a changed cell: the neighbour rule could look at the
  rows above and below as well.
* ``flow/bwt_top/eco_clock.tcl`` walks up the tree in two procedures of
  the same shape (``gate_of_sink`` and ``gate_branch``); one walk with a
  stop condition would serve both.
* The frame's power and IR wait on the misstated macro limit.
