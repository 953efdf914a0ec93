.. ----------------------------------------------------------------------------
.. eighth_pass.rst: the partitions rebuilt with hold at their early bound
.. ----------------------------------------------------------------------------

===================
Eighth pass
===================

1 Changes
=========

The eighth pass ran on a new machine with an empty build folder, so every
level was rebuilt from the committed files. The pass and the frame ran from
synthesis with an ECO that also repairs hold at ``fast_early`` with their
own coupling at its early bound, which the seventh pass named as the next
work; the top followed on their new views (section 5). The table lists the
changes.

==========================  =====================================================  ========
change                      reason                                                 commit
==========================  =====================================================  ========
partitions' ECO at          timed alone at FF with their own SPEF read at a         0a05683
``fast_early`` with their   coupling factor of 0, the seventh pass's routed pass
own coupling at the early   and frame had 25 and 92 hold endpoints below 0
bound (``ECO_EARLY_OWN``)   (worst -16.5 and -11.7 ps)
``route_fix`` passes a      its detailed route routes every net of the pass         0a05683
database without markers    again in each iteration (about an hour)
on as routed
finish stage swaps the      the frame's ECO left three hold buffers over the        b24ce19
driver of a slew violator   320 ps slew limit at SS and five inputs behind them;
                            the stage swapped the inputs' cells, which leaves the
                            slew, and stopped on a bracketed flop name
``scripts/early_hold.tcl``  a partition's hold at FF with its own coupling at the   4227e65
                            early bound, as a figure of its own
DRT-1231 pin preset in the  the pass's ECO stopped on it after 52 minutes, as in     c928020
pass's ECO                  the fourth pass
ECO leaves the hold of      the repair at ``fast_early`` put two HB4 cells on        a0716ee
paths launched by           ``test_mode``, which both modes' constraints hold
``test_mode`` out           constant; their slew failed the pass's sign-off
==========================  =====================================================  ========

2 Rebuild up to the route
=========================

``make LEVEL=bwt_pass THREADS=8 route`` and ``make LEVEL=bwt_frame
THREADS=7 route`` ran side by side from an empty build folder. The pass's
stages came out as in the fourth pass, which ran them from the same inputs
at the same thread count: the tree stage read setup +0.1 ps at SS and hold
+9.5 ps at FF, the global route setup +10.9 ps and hold +10.0 ps, and the
detailed router 11,809, 2,117, 1,525, 63, 4, 3, 3 and then 1 marker (the
same M4 end-of-line keep-out at the unread ``read_data[31]`` of
``u_order.g_group[1].g_bank[3]``), in 5,843 s. The frame's router ran
11,752, 2,024, 1,523, 30, 7, 7 and then 0 markers in 6,325 s.

==========  =====  =========  ============  =====  ===  ===  =====
level       synth  floorplan  global_place  place  cts  grt  route
==========  =====  =========  ============  =====  ===  ===  =====
bwt_pass    61     15         204           63     219  146  5,843
bwt_frame   70     13         229           59     270  125  6,325
==========  =====  =========  ============  =====  ===  ===  =====

3 The frame
===========

The ECO (``eco``, 5,021 s at seven threads) read, on the routed frame,
setup -10.4 ps at SS, hold -5.8 ps at FF and -15.4 ps at ``fast_early``
(161 endpoints, -443.1 ps in all). It buffered seven output ports, inserted
three drive buffers and 118 hold buffers (the repair left -1.2 ps at
``u_order.g_group[0].g_bank[0].bank_mask[0]``),
routed 719 nets again (3,865, 1,155, 1,124, 9, 4, 4, then 0 markers) and
swapped ten cells: setup +3.6 ps at SS, hold +8.1 ps at FF and -1.7 ps at
``fast_early``. The finish stage (b24ce19) moved the three hold buffers over
the slew limit (HB4, 331 to 349 ps at their loads) to the L flavour and
left no slew violator; its report reads setup +3.6 ps at SS, hold +8.1 ps
at FF, 36,396 cells, 4,894.2 um2 of cells, hold buffers 5.0% of it and
10.4% SLVT. Its layout picture is ``runs/bwt_frame_final.png``
(``make LEVEL=bwt_frame image``).

``scripts/early_hold.tcl`` on the frame's final database reads one
endpoint below 0 at the early bound: -1.7 ps at
``u_order.g_group[0].g_bank[0].bank_mask[0]$_DFF_P_/D`` (the 663af12 frame:
92 endpoints, worst -11.7 ps).

``signoff run signoff/bwt_frame.toml -j 6 --record`` (1,183 s, console
output in ``runs/signoff_bwt_frame.log``): SIGNOFF OPEN, 25 checks pass,
and power and ir stay open on the misstated macro limit of
``signoff/pending``. Setup +3.6 ps at SS, hold +8.1 ps at FF, clock skew
50.1 ps (48.7 ps on 663af12; the locked limit of 80 ps passes, the
specification's 50 ps is missed by 0.1 ps), port skew 26.3 ps, 0 DRC
markers judged on 36 of the die's 176 windows, cell area 4,901.2 um2.

4 The pass
==========

4.1 The run at 0a05683
----------------------

The ECO (``eco``, eight threads) read, on the routed pass, setup -4.1 ps at
SS, hold -0.4 ps at FF and -17.2 ps at ``fast_early`` (85 endpoints,
-251.7 ps in all). Its first attempt stopped after 3,137 s with DRT-1231 on
``u_bucket.entry[684]$_DFF_P_/SI``, the pin of the fourth pass's first
attempt, which the ECO had not touched; the retry (4,459 s) with that net
rerouted buffered nine output ports, resized three cells for slew, inserted
64 hold buffers (the repair left -9.0 ps at ``u_order.write_seed``), routed
267 nets again (1,784, 881, 856, 17, 3, 3 and then 1 marker, the end-of-line
keep-out of section 2 once more) and read setup +4.6 ps at SS, hold +6.4 ps
at FF and -9.7 ps at ``fast_early`` (-20.4 ps in all). The ``route_fix``
stage (3,011 s) ran 531, 532, 534 and then 0 markers and left none. The
finish stage moved three hold buffers over the slew limit to the L and then
the SL flavour; its report reads setup +4.2 ps at SS, hold +6.4 ps at FF,
33,604 cells, 4,566.2 um2 of cells, hold buffers 5.5% and 7.9% SLVT.

``scripts/early_hold.tcl`` on that final database: three endpoints below 0
at the early bound, -7.9 ps at ``u_order.write_seed$_DFF_P_/D``, -5.6 ps at
``u_order.g_group[0].g_bank[3].bank_data[2]`` and -1.3 ps at
``u_order.g_group[0].g_bank[3].bank_mask[32]`` (the d6ad1fd pass: 25
endpoints, worst -16.5 ps).

``signoff run signoff/bwt_pass.toml -j 6 --record`` (console output in
``runs/signoff_bwt_pass.log``): SIGNOFF FAIL, 26 checks pass and electrical
fails: 11 pins over the 320 ps slew limit at SS in both modes, worst
425.2 ps at ``_54210_/A``. Its other figures: setup +4.2 ps, hold +6.4 ps,
clock skew 54.1 ps, IR drop 0.49% and power 87.6 mW (estimates), 0 DRC
markers on 36 windows.

4.2 The cause and the fix
-------------------------

The hold repair at ``fast_early`` put two HB4 cells (``hold9032`` and
``hold9045``) on the ``test_mode`` input, which the ECO times free, each
driving three to six NOR2 and OR2 loads across the block: 586 and 593 ps of slew
at SS on the ECO's own extraction. The ECO's drive repair runs before the
hold repair and does not see them, and the finish stage's flavour swaps
(HB4 R to L to SL) took them only to 411 and 414 ps. A third (``hold9030``,
on ``up_ord_data[36]``, 359 ps) was mended by its swap. The pass of
d6ad1fd, whose ECO did not time ``fast_early``, had no such cell.

The first fix (c928020) ran the ECO's drive repair again after the hold
repair. The ECO ran again on it at 14 threads from the routed database, and
its second drive repair changed nothing: the hold buffers' new nets have no
parasitics until they are routed, so their slew was not seen. The hold
repair and the route came out as in the 0a05683 run (64 hold buffers, the
same -9.0 ps left, 1,784, 881 and 856 markers), and the run was stopped
there, since it would have failed the same way.

``test_mode`` is held by case analysis in both modes' sign-off constraints
(0 in func, 1 in shift), and the specification has it static; no path that
it launches is timed at sign-off. The flow frees both test pins for its
hold repairs so that the paths that ``test_mode`` switches are timed in both
of its states, and that also timed the hold of its own launches. The ECO
now leaves those out (``set_false_path -hold -from test_mode`` in the ECO's
session alone, a0716ee; on the routed pass it takes the ten hold paths
from ``test_mode`` and leaves none). The paths that it switches stay timed.
The pass also presets the DRT-1231 pin, whose net is now routed afresh from
the start (``ECO_REROUTE_PINS``, c928020). The pass's ECO runs again on
a0716ee from its routed database at 14 threads (``make LEVEL=bwt_pass
THREADS=14 gds views image``), with the top stopped, since the top stood on
the failing pass (section 5).

4.3 The run at a0716ee
----------------------

The ECO (``eco``, 2,086 s at 14 threads) read the same before figures with
the hold of ``test_mode``'s own paths left out (-239.9 ps in all at
``fast_early`` against -251.7), found 78 endpoints to repair (85 before),
inserted 62 hold buffers, none on ``test_mode``, routed 264 nets again
(1,727, 895, 860, 25, 3, 3 and then 1 marker, the same end-of-line keep-out)
and read setup +4.6 ps at SS, hold +6.4 ps at FF and -9.2 ps at
``fast_early`` (-18.8 ps in all). Its only slew violator was ``hold9030``
(359 ps), which the finish stage moved to the L flavour. ``route_fix``
(1,629 s) ran 531, 532, 534 and then 0 markers. The finish report: setup
+4.6 ps at SS, hold +6.4 ps at FF, 33,602 cells, 4,566.0 um2 of cells, hold
buffers 5.4% and 7.9% SLVT, no slew violator. The layout picture is
``runs/bwt_pass_final.png``.

With the finish report clear of slew violators, the pending row
``bwt_pass:electrical`` was removed and ``signoff run signoff/bwt_pass.toml
-j 14 --record`` ran (console output in ``runs/signoff_bwt_pass.log``):

::

    PASS  electrical   13 of 13 items passed
    SIGNOFF PASS bwt_pass: 27 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults, record

Its figures: setup +4.6 ps at SS, hold +6.4 ps at FF, clock skew 54.0 ps
(the locked limit of 80 ps passes; the specification's 50 ps is missed by
4.0 ps), port skew 22.2 ps, IR drop 0.49% and power 87.6 mW (estimates),
cell area 4,573.0 um2, 0 DRC markers on 36 of the die's 180 windows.

``scripts/early_hold.tcl`` on this pass: five endpoints below 0 at the early
bound, worst -7.5 ps. Three are the input paths of section 6
(``u_order.write_seed`` -7.5 ps, ``bank_data[2]`` -5.2 ps, ``bank_mask[32]``
-0.9 ps). Two are the block-store SRAMs' ``ce_in`` (-3.0 and -1.6 ps),
launched by ``test_mode``, whose hold the ECO now leaves out and which the
script, with the test pins free, still times.

5 The top
=========

The top ran from its floorplan on the 0a05683 pass's views at eight
threads (``make place-bwt_top`` and ``make LEVEL=bwt_top THREADS=8 gds
image``): placement read setup -45.8 ps on ideal clocks, the tree stage
setup 0.0 ps at SS and hold +4.7 ps at FF with hold buffers at 7.9% of its
2,944.9 um2, and the global route setup 0.0 ps. It was stopped three
minutes into its detailed route when the pass's sign-off failed, since a
change to the pass's ECO changes its views and so the top's floorplan
inputs. The top of record remains the 36d9d07 top on the 3c51ee4 pass and
the 663af12 frame (``runs/seventh_pass.rst``), whose databases are not on
this machine; the flat and clock figures of the README are that top's.

6 Next work
===========

* The top from its floorplan on the eighth pass's partitions (the a0716ee
  pass and the b24ce19 frame), with ``make budget-list`` on
  that top's flat runs for its ECO's budget list. On this machine the pass
  ran 5,843 s to route, 4,459 s of ECO after a 3,137 s attempt lost to
  DRT-1231, and 3,011 s of ``route_fix``; the top about 2.5 hours to its
  routed ECO.
* The pass's ``route_fix`` stage costs about an hour a run for one marker
  that appears at the same place every time: the ECO could obstruct that
  pin before its own route.
* The three endpoints that the pass's repair left at the early bound
  (worst -7.9 ps at ``u_order.write_seed``) are all paths from the pass's
  inputs (``up_ord_seed``, ``up_ord_data[35]``, ``up_ord_lane[14]``), read
  with the constraints' minimum input delay of 0 and the input buffer as
  the only cell before the flop; the top's side of each, which the flat
  session adds, is not in that figure. Why the repair left them is not
  yet read.
* The frame's ECO ran at 0a05683, before the ECO left ``test_mode``'s own
  hold paths out: a clean ``make`` runs it again without them, and its
  sign-off must be run again on that database.
* The partitions' clock skew against the specification's 50 ps: pass
  54.1 ps, frame 50.1 ps.
* The top's own wires at the early bound and the frame's power and IR
  checks, as in the seventh pass.
