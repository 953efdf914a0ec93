.. ----------------------------------------------------------------------------
.. README.rst: table of implementation runs
.. ----------------------------------------------------------------------------

==========
Runs
==========

1 Table of runs
===============

Each row is one run of the flow on the commit named. Slack is at the slow
corner (SS) with 5% derate and 27 ps setup uncertainty, and hold at the fast
corner (FF). The placed rows (P-1 to T-1) have ideal clocks and the placement
estimate of the parasitics, hold before any repair, and the overflow of a
trial global route. The routed rows come from the sign-off command's own
extraction for the partitions and from the flow's final report for the top; DRC is the count of router markers left. The table lists the runs.

======  =========  =========  ========  ===========  ========  ===========  ========  =====  ===========  ===============
run     level      stage      commit    WNS ps       TNS ps    hold ps      overflow  DRC    cells        cell area um2
======  =========  =========  ========  ===========  ========  ===========  ========  =====  ===========  ===============
P-1     bwt_pass   place      84b68e8   -227.3       -34,344   -8.2         \-        \-     29,119       4,043
P-2     bwt_pass   place      105938c   +2.4         0         -8.2         0         \-     28,738       3,964
F-1     bwt_frame  place      105938c   +33.5        0         -8.2         0         \-     30,835       4,196
T-1     bwt_top    place      105938c   +149.2       0         -8.3         0         \-     11,612       2,764
P-3     bwt_pass   route      dcee1fa   -15.7        -70.7     -4.4         0         57     33,586       4,580
F-2     bwt_frame  route      dcee1fa   -15.0        -78.4     +6.4         0         26     36,074       4,866
T-2     bwt_top    route      dcee1fa   -54.0        -54.0     +0.6         0         38     17,489       3,230
P-4     bwt_pass   route      3a237b1   +1.2         0         +4.6         0         1      33,800       4,599
F-3     bwt_frame  route      3a237b1   +0.3         0         -0.3         0         0      36,268       4,888
T-3     bwt_top    route      ca49b08   0.0          0         -14.5        0         15     16,458       3,096
F-4     bwt_frame  route      663af12   +1.3         0         +5.5         0         0      36,286       4,890
T-4     bwt_top    route      8841b4d   0.0          0         +4.1         0         0      16,455       3,095
P-5     bwt_pass   route      3c51ee4   +4.7         0         +6.1         0         1      33,705       4,567
T-5     bwt_top    route      7506375   0.0          0         +2.8         0         0      16,562       2,981
T-6     bwt_top    route      5ad61c1   0.0          0         +1.2         0         0      16,601       2,984
P-6     bwt_pass   route_fix  d6ad1fd   +4.6         0         +6.1         0         0      33,705       4,567
T-7     bwt_top    route      36d9d07   0.0          0         +2.1         0         0      16,695       2,991
F-5     bwt_frame  eco        b24ce19   +3.6         0         +8.1         0         0      36,396       4,894
P-7     bwt_pass   route_fix  0a05683   +4.2         0         +6.4         0         0      33,604       4,566
P-8     bwt_pass   route_fix  a0716ee   +4.6         0         +6.4         0         0      33,602       4,566
F-6     bwt_frame  eco        49d7c22   +5.7         0         +8.1         0         0      36,394       4,894
T-8     bwt_top    route      49d7c22   0.0          0         +2.1         0         0      15,900       2,932
T-9     bwt_top    eco_fix    98d723a   0.0          0         +3.0         0         0      16,234       2,956
T-10    bwt_top    eco_fix    f151f9b   0.0          0         +3.0         0         0      16,234       2,956
P-9     bwt_pass   route_fix  85a7c03   +4.6         0         +6.4         0         0      33,602       4,566
P-10    bwt_pass   route_fix  0b3c557   +4.6         0         +6.5         0         0      33,608       4,566
F-7     bwt_frame  eco        0b3c557   +4.7         0         +8.1         0         0      36,398       4,894
T-11    bwt_top    eco_fix    0b3c557   0.0          0         +2.0         0         0      16,288       2,960
T-12    bwt_top    eco_fix    313de58   0.0          0         +2.2         0         0      16,346       2,965
P-11    bwt_pass   route_fix  a6f6f6d   +4.6         0         +6.5         0         0      33,608       4,566
F-8     bwt_frame  eco        a6f6f6d   +4.7         0         +8.1         0         0      36,398       4,894
T-13    bwt_top    eco_fix    cd48596   0.0          0         +1.9         0         0      16,341       2,965
======  =========  =========  ========  ===========  ========  ===========  ========  =====  ===========  ===============

T-10 ran T-9's two ECO rounds again at the same 7 threads, in a worktree of
f151f9b on a copy of T-8's routed top, and wrote the same databases, DEF and
netlist byte for byte (``tenth_pass.rst``, section 5). P-9 rebuilt the pass
from an empty build folder at 85a7c03 with the pinned thread counts and
wrote P-8's DEF, netlist and views byte for byte (section 6); its figures
are P-8's sign-off figures.

P-10 and F-7 are the partitions of the release rebuild from a fresh clone
with an empty build folder (``eleventh_pass.rst``, section 9). The pass's
route and ECO route ended with no marker, so its ``route_fix`` stage passed
the database on unchanged.

T-11 is the first top of that rebuild. Flat, it left two frame outputs over
their budget at SS and -1.2 ps of hold at the early coupling bound. T-12 ran
its two ECO rounds again from the same routed top, with the ECO inputs of
313de58, and is the top of release 1.0 (``release_1_0.rst``).

P-11, F-8 and T-13 are the twelfth pass, rebuilt from an empty build folder
(``twelfth_pass.rst``). The partitions' figures equal P-10's and F-7's. T-13
is the first top whose ECO drives every partition clock pin from a BUFx4 or
stronger. Its stage inputs equal those of cd48596.

P-1 is the first placement, timed again with scan_en and test_mode held at 0
and with the strap budget of the time. The flow's own report of that run read
-3,606 ps, because it left the test pins free with the shift budget of 4 ns.

A rebuild of all three levels from an empty build folder with ``make -j2
place`` took 9 minutes, with four threads a run. The table gives the stage
times of that rebuild in seconds.

=========  =====  =========  ============  =====  ========
level      synth  floorplan  global_place  place  abstract
=========  =====  =========  ============  =====  ========
bwt_pass   50     9          114           46     11
bwt_frame  59     10         113           47     10
bwt_top    13     10         178           104    \-
=========  =====  =========  ============  =====  ========

2 Records
=========

The records are these:

* ``release_1_0.rst``: the release run of release 1.0, its stage times, the
  top's ECO inputs changed after the first top's flat timing, the sign-off
  verdict and figures of every level, the project's scripts on its databases
  and its hand-off folders; ``release_signoff_bwt_*.log`` are the console
  output of its sign-off runs, and ``release_bars_bwt_*.log`` of the runs
  with the release bars,
* ``eleventh_pass.rst``: the new locked limits, the frame's and the top's
  sign-off PASS on the databases of record with the project's scripts on
  them, the causes and fixes of hold at the early coupling bound and of the
  pass's routing marker, the clock budget derived again, the idle-period
  check for a pass mutant, the clock targets one corner a session, and the
  release rebuild from a fresh clone,
* ``tenth_pass.rst``: the flat shift sessions with ``SE`` unknown at the
  clock gates and the probe of the kit's gate view, the hand-off files and
  the top's views, the partitions' views set beside flat timing for hold
  across a boundary, the pinned thread counts and a repeat of T-9's ECO;
  ``handoff/`` holds the budget and latency files of the runs of record,
  written by ``flow/common/handoff.tcl``, and the manifest of each level's
  hand-off folder, which ``make handoff`` wrote from the same builds
  (eleventh pass),
* ``ninth_pass.rst``: the frame's ECO again on the a0716ee scripts and its
  sign-off run, the top from its floorplan on the a0716ee pass and that
  frame (T-8) with its sign-off run and the flat clock, timing, scan and
  reset figures, then its ECO again with the new budget list and its own
  nets at the early bound (T-9), with the same runs on it,
* ``eighth_pass.rst``: every level rebuilt on a new machine from the
  committed files, the partitions' ECO at ``fast_early`` with their own
  coupling at its early bound, the pass's sign-off failing on slew behind
  hold buffers on ``test_mode``, the ECO's fix and the pass's sign-off PASS
  on it, and the frame's sign-off run; ``signoff_bwt_pass.log`` is the
  sign-off command's console output of the pass's run there, copied
  unchanged,
* ``seventh_pass.rst``: hold with coupling at its early bound (the
  partitions' fast_early views, a third corner in the top's ECO, flat timing
  at that bound), the budget pins within 2 ps, the round-2 preset pin, the
  pass's ``route_fix`` stage for its routing marker, and the top's sign-off
  run with the flat clock, timing, scan and reset figures,
* ``sixth_pass.rst``: the flat sessions' read of the partitions' port
  parasitics (coupling grounded), the budget ECO on the top (delay cells on
  the partition pins short of their hold budget, one cell sized up), its
  sign-off run and the flat clock, timing, scan and reset figures, and the
  hold at the port wires with coupling at its early bound,
* ``fifth_pass.rst``: the top's ECO finished (clock gates sized on the
  routed arrivals, HB2 repair, neighbour nets, a second ECO round and
  drive swaps at the finish), its two sign-off runs and the flat clock,
  timing, scan and reset figures, and the frame's sign-off run again,
* ``fourth_pass.rst``: the pass rebuilt from its floorplan (ECO retry on
  DRT-1231, rails to the straps beside the SRAMs, the SRAM moves behind the
  routing and DRC markers), its sign-off run, and the top's new hold repair,
  clock targets and routed pin trim,
* ``third_pass.rst``: the ECO's repairs with incremental routing, the
  top's latch drivers and trunk rule, and the frame's and top's sign-off
  runs,
* ``second_pass.rst``: the second full pass, with the ECO stage, the new
  grids and clock tree, and every level's sign-off run,
* ``synthesis.rst``: synthesis settings, cell counts and the outline sizes
  derived from them,
* ``synthesis_lanes.rst``: the cell counts at both values of ``LANES`` and the
  choice between them,
* ``place_first.rst``: the first placement of every level, its causes and
  fixes,
* ``bwt_pass_place.rst``, ``bwt_frame_place.rst`` and ``bwt_top_place.rst``:
  each level's placement runs, critical path and layout picture,
* ``flow_checks.rst``: the placement checks, each seen failing on a bad input,
* ``clock_tree.rst``: the partition and top clock trees, how they were chosen
  and what they missed,
* ``first_full_pass.rst``: every level to GDS and its sign-off run, with the
  stage times and ``bwt_*_final.png``,
* ``flat_timing.rst``: the flat clock targets and flat timing of the routed
  levels,
* ``simulations.rst``: the four-state reset and scan shift simulations,
* ``coverage.rst`` and ``mutants.rst``: code coverage and the mutation check,
* ``signoff.csv``: the figures of each recorded sign-off run, written by the
  sign-off command.
