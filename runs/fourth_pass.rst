.. ----------------------------------------------------------------------------
.. fourth_pass.rst: the pass rebuilt from its floorplan, a new top
.. ----------------------------------------------------------------------------

===================
Fourth pass
===================

1 Changes
=========

The fourth pass rebuilt the pass partition from its floorplan with the
fixes that the third pass's reports called for, and the top from its
floorplan on the new pass views. The frame's databases of 663af12 stand
(section 4). The table lists the changes.

==========================  =====================================================  ========
change                      reason                                                 commit
==========================  =====================================================  ========
ECO reroutes DRT-1231 nets  the pass's incremental route stopped twice on a pin    cc82393
                            of a net that the ECO had not touched
starts SRAM 0.53 um up      the pass's one routing marker, between the abutted     cc82393
                            SRAMs' M4 shapes
rows to 1 um of the SRAMs   pass IR 0.52% / 0.60%: rails ending 2.5 um past        cc82393
                            their last strap via beside g_bank[2]
copy 1 in by 0.108 um       the top's 34 M4.S.2 markers: supply vias 39 nm from    79247ce
                            the wires on copy 1's pins
floorplan check of vias     the same, as a rule of our own                         e278f72
ECO reroutes marker nets    the pass's remaining route marker                      b6fd7bb
fill in the SRAM bands      327 n-wells with no tap (pass sign-off, lvs)           3c51ee4
top case inputs buffered    test_mode's net at 360 ps of slew                      7a8da78
top hold repair with HB2    top hold buffers at 11.2% of the top's cell area       7a8da78
top pin floor 250 ps,       partition pins 225.0 to 234.7 ps routed; top flops     7a8da78
flop target pin + 265 ps    12 ps after the partitions' sink mean
top pins trimmed in ECO     routing moved the pins 23 ps apart on a trial          6c1e12a
==========================  =====================================================  ========

2 Pass changes
==============

2.1 ECO route retry
-------------------

The third pass's ECO stopped twice at the start of the detailed router's
third iteration with DRT-1231 on ``u_store.g_copy[0].held[109]$_DFF_P_/SE``,
a pin of a net that the ECO had not touched; no new or moved cell stood
within 4 um of that flop. A trial that removed that net's wires as well
routed through. The ECO stage now takes a list of pins
(``ECO_REROUTE_PINS``) whose nets lose their wires with the touched ones,
and the make rule runs the stage again, up to three times
(``ECO_RETRIES``), with each pin that a DRT-1231 names added to the list.
Any other failure stops the stage at once. The pin lookup was seen to fail
on an unknown instance and on an unknown pin, and the retry loop was seen to
add a named pin and then stop on a failure without DRT-1231 (a stand-in
script in place of the ECO). The pass now takes the full ECO, and the
swaps-only script is gone.

2.2 Bucket-starts SRAM
----------------------

The pass's one routing marker lay between ``starts_data[0]`` and copy 0's
SRAM (8.6, 84.6 um). The starts SRAM stood on copy 0 with no gap, and its
``rd_out[0]`` pin lies 48 nm above its lower edge, so the wire into that pin
ran 48 nm from copy 0's M4 obstruction. It now stands two rows (0.53 um)
higher.

2.3 Rails beside the SRAMs
--------------------------

tapcell cut the rows 2 um from each SRAM's side, and the cell rails follow
the rows, so those beside the ``g_bank[2]`` SRAMs ended at 65.07 um, 2.5 um
past their last via at the M5 straps of 62.6 and 62.8 um; the next straps,
at 65.3 and 65.5 um, lay inside the band. A level may now set
``ROW_HALO``: the pass's rows and rails, and the halo of its SRAM grid, stop
1 um from each SRAM's side, and the rails reach those straps, which the
floorplan database shows with their via stacks. Hard blockages hold the
rest of each 2 um band free of cells, ending at the caps that tapcell puts
at the rows' ends (the first attempt covered the caps, and the placement
check reported 1,824 cells outside rows). The frame keeps 2 um, and its
floorplan database came out byte for byte the same.

2.4 Vias at copy 1's pin edge
-----------------------------

The top's sign-off DRC read 34 M4.S.2 markers at x = 233.1, 360.6 and
488.2 um, which is 100.58 um inside passes 1 to 3, the pin edge of copy 1
(``u_store.g_copy[1]``), flush with the core's east edge. In the pass's GDS
each is a pair of M4 shapes: a signal wire ending on an SRAM pin 12 nm
inside the edge, and the M4 pad of a VIA45 at 51 nm, 39 nm apart against
40 nm. The M5 strap there straddled the edge and reached the SRAM's M4
supply pins, which begin 48 nm inside it, only in their first 52 nm, so
pdngen put its 109 vias at that strip. The pass's own DRC windows did not
cover the place. Copy 1 now stands 0.108 um in from the core's edge, so the
strap lies wholly over the supply pins and the vias stand 113 nm from the
wires. The floorplan check (``scripts/check_floorplan.py``) now fails any
M4 supply via pad within 52 nm of a partition SRAM's pin edge; on the
third pass's placed database it failed with the 109 vias, and the new pass,
the frame and the top pass it.

2.5 Pass flow
-------------

The pass ran from its floorplan at eight threads. The tree stage read setup
+0.1 ps at SS and hold +9.5 ps at FF, and the global route no overflow,
setup +10.9 ps and hold +10.0 ps on its estimate. The detailed router ran
11,809, 2,117, 1,525, 63, 4, 3, 3 and then 1 marker in 82 minutes: an M4
end-of-line keep-out between the wires of ``read_data[31]`` and
``read_data[35]`` of ``u_order.g_group[1].g_bank[3]`` at that SRAM's pin
edge (83.84, 38.7 um). The starts SRAM's marker is gone.

The ECO stage now also routes afresh the nets of the route stage's remaining
markers (b6fd7bb). Its first attempt stopped after 42 minutes with
DRT-1231 on ``u_bucket.entry[684]$_DFF_P_/SI``, again a pin that the ECO had
not touched; the second, with that pin's net rerouted, buffered nine output
ports, resized three cells for slew, added four hold buffers, routed 44
nets again (984, 845, 845, 9, 3, 3, then 1 marker, 52 minutes) and read
setup -3.8 ps and hold +6.1 ps. The marker between the two read-data nets
came back where it was. That attempt then stopped in its swap section on a
Tcl parse error, because ``eco.tcl`` was rewritten (6c1e12a) while the
stage was reading it. Its routed database and extraction were saved, so the
swap section, lines unchanged, ran on them as a script of its own
(11 cells swapped, setup +4.7 ps, hold +6.1 ps), and the make chain went on
from the ECO database. The stage's lines before the swaps in 6c1e12a differ
from those that ran only by the level-edit hook, which the pass does not
use.

The finish stage's fill left the n-wells of the short rows between two
SRAM bands without a tap (sign-off lvs: 327 wells), because the hard
blockages of the bands also kept the fill out. The finish stage now removes
them before the fill (3c51ee4); the pass's views came out byte for byte the
same, and its GDS was written again.

The final report read setup +4.7 ps at SS, hold +0.3 ps at FF, 33,544
cells, 4,560.1 um2 of cells, hold buffers at 5.3% and 7.9% SLVT cells.

3 Top changes
=============

3.1 Case-analysis inputs
------------------------

``buffer_ports`` leaves the inputs that the functional constraints hold by
case analysis, so ``test_mode`` ran from its pin to the five partitions'
pins with no cell (360 ps of slew at SS), and the drive repair cannot size a
port. The top's pin script now puts a BUFx4 on ``scan_en`` and
``test_mode`` (``port_buffer_*``), whose nets the drive repairs can size and
split.

3.2 Hold buffers
----------------

On the routed top of the third pass, 3,149 of the top's 3,382 hold buffers
stood on scan inputs (321 of its 345 um2), and every one was an HB4
(34 ps, 0.102 um2): the repair takes the delay cell with the most delay
for its area. Measured at FF on that database, those shift paths needed 0
to 15 ps each before the 10 ps margin (1,643 under 0 ps, 790 from 5 to 10,
540 from 10 to 15, 176 above). The top's tree stage now repairs hold with
HB2 alone (18 ps, 0.073 um2) and a margin of 5 ps, that of the ECO, which
also repairs what routing leaves. A trial of the tree stage on the third
pass's partition views read 173.1 um2 of hold buffers, 6.0% of the top's
cell area, against 342.9 um2 (11.1%) before, with hold +2.4 ps at FF on the
placement estimate.

3.3 Clock targets
-----------------

On the routed top of the third pass the partition pins arrived at 225.0
to 234.7 ps, 5 to 15 ps under the tree stage's estimate of 238.6 to
239.7 ps. The floor for the pins is now 250 ps for the 240 ps budget. The
top's flops came out 11 ps under their target of the pins' mean plus
280 ps, at 269 ps after the pins, while the partitions' sinks sat 250.5 to
256.3 ps after theirs. The plan puts the top's flops at the partitions'
sink mean, so the target is now the pins' mean plus 265 ps. The input
budgets count from the mean clock arrival at the registers, which flat
timing takes over all levels' registers and the top's own timing over the
top's: with the top's flops 12 ps after the partitions' mean, the flat
reference lay earlier, and the ingest input paths lost that much hold flat
(-6.7 ps flat against +4.1 ps in the top's own report).

3.4 Pins on the routed top
--------------------------

A trial of the top from its floorplan to its route, with these changes and
the third pass's partition views, read the pins at 225.7 to 249.1 ps at SS
on the extracted route (``sink_mean``, the tree stage's own measure), the
pins of passes 2 and 3 8 and 11 ps later than the tree stage's figure and
the others 5 to 8 ps earlier. The top's ECO now runs a script of its own
(``flow/bwt_top/eco_clock.tcl``, through the ECO stage's ``ECO_EDIT_TCL``)
inside its incremental route: the last buffer of each pin's delay chain
takes the size whose routed arrival lies nearest the pins' mean, twice.
On the trial's parasitics it took the pins to 236.0 to 238.3 ps. The same
trial's ECO stopped with DRT-1231 on a scan-enable pin of
``u_ingest_buffer.g_ring[11].entry[39]``; its retry could not run, because
its make had started before the hook's setting existed.

4 Frame
=======

The frame was not run again. Its databases, views and sign-off run of
663af12 stand. Of the changes above, the ECO's retry, its rerouting of
marker nets and its level hook do nothing on the frame (no pin is named,
its route ended with no marker, and it names no edit script), the rows and
fill settings keep their values (its floorplan database came out byte for
byte the same), and the floorplan check passes it; a rebuild would run the
frame's ECO again at the thread count given. ``signoff run
signoff/bwt_frame.toml --only power,ir`` with signoff 1.6d still stops on
``power.macro_mw`` for ``fakeram7_256x32``, a macro that the frame does not
contain, so the frame's power and IR stay open on the misstated locked
limit.

5 Pass sign-off
===============

``signoff run signoff/bwt_pass.toml -j 6 --record`` on the final database
and GDS of 3c51ee4 read SIGNOFF OPEN: 26 checks pass, and routing is open on
its pending row (the one end-of-line marker). An earlier run on the same
ECO database, before the band fill, failed lvs on 327 n-wells with no tap
and was stopped. The figures:

======================================  ==============  ==============
figure                                  fourth pass     second pass
======================================  ==============  ==============
setup slack, SS                         +4.7 ps         +1.2 ps
hold slack, FF                          +6.1 ps         +4.6 ps
clock skew                              54.0 ps         42.6 ps
IR drop (estimate)                      0.49%           0.60%
router markers                          1               1
power (estimate)                        87.6 mW         88 mW
mutants caught                          90%             \-
======================================  ==============  ==============

The IR drop meets its 0.5% by 0.01 points. The SRAMs' power is the stated
macro figure, so the drop is an estimate. The pass's clock skew rose to
54.0 ps: the specification's 50 ps budget is missed by 4.0 ps, while the
locked limit of 80 ps passes. The pass's flow tree report read 57.0 ps
after the ECO.

6 Top
=====

The top ran from its floorplan on the new pass views and the frame's views
of 663af12, at eight threads. Its tree stage put the hold buffers at
233.8 um2, 7.9% of its cell area (11.1% in the third pass). The detailed
router ran 6,556, 1,059, 777, 45, 27, 24 and then 0 markers in 57 minutes.

The ECO's pin trim read the routed pins at 231.6 to 249.6 ps (``sink_mean``
at SS, passes 2 and 3 late as on the trial) and left them at 237.1 to
241.7 ps. Its report before the repairs read hold -27.7 ps at FF on 833
endpoints, where the third pass's ECO found 26. The worst are scan-shift
paths between the top's own flops on different branches, such as
``pass0_up[152]`` (clock 284.6 ps at FF) into
``u_ingest_buffer.g_ring[3].entry[22]`` (367.6 ps), which the tree stage
had repaired to its 5 ps margin on the placement estimate. The repair added
827 hold buffers (HB1 to HB4 free in the ECO), and the stage routed 3,997
nets again.

The ECO's detailed route then stopped at its third iteration with
DRT-1231 on ``u_ingest_buffer.g_ring[3].entry[38]$_DFF_P_/SI``, and its
first retry, with that pin's net rerouted, stopped at the same point on
``u_ingest_buffer.g_ring[5].entry[112]$_DFF_P_/D``; each attempt takes
about 35 minutes to reach that point. The second retry was still running
when this record was written, so the top has no final database, flat
figures or sign-off run in the fourth pass. The top's figures in the README
and ``signoff/pending`` remain those of the third pass (8841b4d), and its
rows for drc and electrical name the fixes that the next run has to show.

7 Project scripts
=================

The floorplan check (``scripts/check_floorplan.py``) passes the new pass and
fails the third pass's placed pass on 109 supply vias at copy 1's pin edge
(section 2.4). The flat clock targets, flat timing, scan shift and reset
simulations were not run in the fourth pass: they need the top's final
database. Their figures in the README are those of 8841b4d.

8 Next work
===========

* The pass's last routing marker: an end-of-line keep-out between the
  wires on two adjacent read-data pins of a ``g_bank[3]`` SRAM, which
  survives rerouting both nets; the wires' approach to those pins, or the
  neighbouring nets' wires, need routing afresh as well.
* The top's hold buffers: the tree stage's 5 ps margin on the placement
  estimate left 833 shift endpoints for the ECO, whose repair frees every
  delay cell and so uses HB4 again. The ECO could keep to HB2 at the top,
  and the chains could be stitched within one clock branch, since the worst
  shift paths join flops whose clocks lie 83 ps apart.
* The pass's clock skew of 54.0 ps against the specification's 50 ps.
* The top's final database: its ECO stopped twice with DRT-1231 on scan
  and data pins of the ingest buffer, and every ECO of this pass met one
  (the pass once, the top's trial once, the top twice). Each retry costs
  the stage's first 20 to 40 minutes again; the nets on the pins of cells
  beside new hold buffers could lose their wires up front. Then the top's
  sign-off, flat clock targets, flat timing and simulations.
* The frame's power and IR checks wait on the misstated macro limit.
