.. ----------------------------------------------------------------------------
.. third_pass.rst: repairs on the routed database and the top's new tree
.. ----------------------------------------------------------------------------

===================
Third pass
===================

1 Changes
=========

The third pass started from the routed databases of the second pass. The
partitions ran the ECO stage again, and the top ran again from its floorplan
on the new partition views, with two changes to its clock tree. The table
lists the changes.

==========================  =====================================================  ========
change                      reason                                                 commit
==========================  =====================================================  ========
ECO repairs with            scan outputs with no buffer, slews over 320 ps and     663af12
incremental routing         hold misses left on the routed databases
pass keeps swaps alone      DRT-1231 twice in the pass's incremental route         663af12
latch drivers               142 ps of clock slew at TT at 22 lockup latches        8841b4d
trunk rule spacing only     52 deck errors and 15 router markers on the            8841b4d
                            double-width trunk and arms
==========================  =====================================================  ========

2 ECO repairs
=============

The ECO stage now extracts the routed database in a child process, buffers
every output port whose driver is not a buffer, repairs slew and
capacitance with a margin of 10%, and repairs hold at FF with a margin of
5 ps (``ECO_HOLD_MARGIN``), which covers the hold that a partition loses in
flat timing. The placement is then legalized, the wires of every net on a
new, moved or resized cell are removed, and the incremental global route
and the detailed router route those nets again while every other wire
stands. The result is extracted again and the threshold-voltage swaps of
the second pass follow.

The second pass's first ECO script had restarted track assignment of every
net (427,811 markers at 30%). With ``global_route -start_incremental``
before the changes and ``-end_incremental`` after them, the router's first
iteration began at a few hundred markers and worked only round the new
wires. It still takes each of its first three iterations over the whole
die, so the stage took an hour at seven threads.

================  =========  ========  =========  ========  =======  =====  ======
level             ports      slews     hold bufs  nets      markers  time   result
================  =========  ========  =========  ========  =======  =====  ======
bwt_frame         7          3         8          135       0        60 m   done
bwt_pass, moves   8          3         0          88        \-       45 m   DRT-1231
bwt_pass          8          3         0          35        \-       45 m   DRT-1231
================  =========  ========  =========  ========  =======  =====  ======

The frame's router ran 1,778, 1,142, 1,133, 8, 4, 4 and 0 markers. Its
flow timing after the stage read setup +1.3 ps at SS and hold +5.5 ps at FF
(from -10.5 ps and +5.5 ps before the swaps).

The pass's route stopped at the start of its third iteration both times::

    [ERROR DRT-1231] Pin u_store.g_copy\[0\].held\[109\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 123 DRT-1231

The first run also moved the clock buffers of the pass's macro trees 3 um
west (below); the second left them. The flop's scan-enable net was not
among the touched nets. The pass therefore keeps the swaps alone
(``flow/common/eco_swap.tcl``, set in its ``config.mk``), which reproduced
its second-pass ECO database byte for byte, so its final database, views
and sign-off run of 3a237b1 stand.

3 Pass supply drop
==================

The pass's worst drop (0.60% on VSS, 0.52% on VDD) lies at the clock
buffers of the macro trees (``clock_macro_4`` to ``7``) at the row ends
beside the ``g_bank[2]`` SRAMs. The SRAMs draw 62 of the pass's 88 mW, but
the solver puts each macro's current at its centre, where the drop is
2.7 mV. The hot spot is the cell rails: the M1 and M2 rails in those rows
end at 65.07 um, 2.5 um past their last via to the M5 straps at 62.6 um,
because the next strap (65.3 um) lies inside the SRAMs' 2 um halo. The
clustered buffers at 64.1 to 65.0 um are fed from one side along the rail.
Moving them 3 um west, between two straps, was part of the first ECO run
above, which did not finish. The fix for the next pass is in the grid, not
the placement.

4 Partition sign-off
====================

``signoff run signoff/bwt_frame.toml -j 6 --record`` on the frame's final
database and GDS of 663af12 passed 23 checks. Slack (+1.3 ps setup, +5.5 ps
hold; the SRAM pins' figures are estimates) and electrical now pass; power
and ir still stop on the locked macro power that names a macro the frame
does not contain. The pass's run of 3a237b1 stands (section 2).

5 Top
=====

5.1 Clock tree
-------------

Each of the 40 latches on the top's two latch branches now has a BUFx4 of
its own beside it, placed after the tree builder. On the placement
estimate the worst latch clock slew read 27 ps at SS, against 142 ps at TT
in the second pass's sign-off run. The trunk and H-tree nets keep the
double-spacing rule at the default width, because the deck forbids even
multiples of the minimum width and bends in wide wires. The tree stage read
the partition pins at 238.6 to 239.7 ps at SS and a flop target of
519.8 ps, with hold buffers at 11.1% of the top's cell area.

5.2 Route and ECO
-----------------

The top's detailed route ran 4,577, 746, 701, 34, 15 and 15 markers and
ended at 0 after 35 minutes at eight threads; the second pass ended at 15
rect-only markers on the double-width nets. The global route repairs no
hold, and read -18.4 ps at FF (-376.8 ps in all). The ECO buffered the
seven scan outputs, repaired 43 slews (12 cells resized), added 25 hold
buffers for 26 endpoints, routed the 177 touched nets again (542, 236, 228,
11, 3 and 0 markers, 30 minutes) and swapped 59 cells. The final report
read setup 0.0 ps at SS (the latches' borrowing paths) and hold +4.1 ps at
FF.

5.3 Sign-off
------------

``signoff run signoff/bwt_top.toml -j 9 --record`` ran on the final
database and GDS of 8841b4d. Against the second pass, slack (hold now
met at every corner), clocks (the latch slew) and routing (0 markers) pass,
as do lvs, gatesim, power, ir (1.69% on VDD and 2.24% on VSS, limit 2.5%)
and the mutation check. These stay open:

* ``electrical``: three pins over 320 ps of slew at SS, the worst the
  ``test_mode`` input's net (360 ps), which is under case analysis and so
  left alone by the ECO's drive repair, and ``_09692_/Y`` at 324 ps; the
  scan outputs now have their buffers,
* ``levels``: the partitions' runs are not PASS.

The DRC check (364 of the die's 1,820 windows) no longer reads the width
and bend errors of the double-width trunk (M4.W.3, M5.W.3, M6.W.3,
M5.AUX.3, M7.AUX.3). Its 34 M4.S.2 spacing markers remain, at the same
place (233.1, 25.4 to 27.7 um) and count, so they do not come from the
trunk's rule; their cause has not been analysed. ``drc`` stays open.

5.4 Project scripts
-------------------

``make clock-targets`` (flat, SS, routed levels of 8841b4d) read an
insertion of 544.0 ps (limit 595), partition skews of 49.5 and 60.2 ps
(80), a skew across the hierarchy of 100.4 ps (100; 89.9 in the second
pass), partition pins at 225.0 to 234.7 ps (240 within 10, spread 9.7 ps)
and top hold buffers at 11.2% (10%). The pins came out 5 to 15 ps earlier
than the tree stage's estimate after routing, where the second pass's
east arm came out late. ``make flat-timing-all`` read setup 0.0 ps in func
at SS and +370.7 ps in shift, and hold -6.7 ps (func) and -3.3 ps (shift)
at FF, from -14.5 and -8.5 ps. The worst hold paths are now
``s_axis_tdata[4]`` into the ingest input register and one pass-to-station
link at -0.7 ps; 123 partition pins lie outside their budgets at SS.
The scan shift simulation (``make scan-sim LEVEL=bwt_top NETLIST=final.v``)
checked 34,506 strobes with no macro enable in shift, and the four-state
reset simulation of the top's final netlist (``make reset-sim-gates``)
passed.

6 Next work
===========

* The pass's ECO: with the wires of the scan-enable net of
  ``u_store.g_copy[0].held[109]$_DFF_P_`` removed as well, a trial of the
  repairs on a copy of the pass's routed database routed through all ten
  iterations (1,132, 947, 947, 13, 4, 4, then 1 marker) and read setup
  +1.4 ps at SS and hold +6.0 ps at FF in the flow. It needs a rule for
  such nets in the ECO, then the pass's final database and a new top.
  ``eco_swap.tcl`` repeats the swap section of ``eco.tcl`` until then.
* The pass's cell rails by the SRAMs: a strap or via within the halo at the
  row ends, or rows that end on a strap (IR 0.60%).
* A buffer on the test_mode input, which the ECO's drive repair leaves
  under case analysis (top slew 360 ps).
* Stitch the top's chains within one clock-gate group (top hold buffers
  11.2%), and trim the partition pins on the routed top (225.0 to
  234.7 ps) and the skew across the hierarchy (100.4 ps).
* The 34 M4.S.2 markers of the top at (233.1, 25.4 to 27.7 um).
* The frame's power and IR checks wait on the misstated macro limit.
