.. ----------------------------------------------------------------------------
.. README.rst: table of implementation runs
.. ----------------------------------------------------------------------------

==========
Runs
==========

1 Table of runs
===============

Each row is one run of the flow on the commit named. Slack is at the slow
corner (SS) with 5% derate, 27 ps setup uncertainty and ideal clocks, from the
placement estimate of the parasitics. Hold is before any hold repair, because
no clock tree is built yet. No run has reached routing, so the overflow is that
of a trial global route on the placed database (not a flow stage), and DRC
counts do not exist yet. The table lists the runs.

======  =========  =========  ========  ===========  ========  ===========  ========  =====  ===========  ===============
run     level      stage      commit    WNS ps       TNS ps    hold ps      overflow  DRC    cells        cell area um2
======  =========  =========  ========  ===========  ========  ===========  ========  =====  ===========  ===============
P-1     bwt_pass   place      84b68e8   -227.3       -34,344   -8.2         \-        \-     29,119       4,043
P-2     bwt_pass   place      105938c   +2.4         0         -8.2         0         \-     28,738       3,964
F-1     bwt_frame  place      105938c   +33.5        0         -8.2         0         \-     30,835       4,196
T-1     bwt_top    place      105938c   +149.2       0         -8.3         0         \-     11,612       2,764
======  =========  =========  ========  ===========  ========  ===========  ========  =====  ===========  ===============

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

* ``synthesis.rst``: synthesis settings, cell counts and the outline sizes
  derived from them,
* ``synthesis_lanes.rst``: the cell counts at both values of ``LANES`` and the
  choice between them,
* ``place_first.rst``: the first placement of every level, its causes and
  fixes,
* ``bwt_pass_place.rst``, ``bwt_frame_place.rst`` and ``bwt_top_place.rst``:
  each level's placement runs, critical path and layout picture,
* ``flow_checks.rst``: the placement checks, each seen failing on a bad input.
