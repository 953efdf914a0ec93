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
no clock tree is built yet. No run has reached global routing, so overflow and
DRC counts do not exist yet. The table lists the runs.

======  =========  =========  ========  ===========  ========  ===========  ===========  ===============
run     level      stage      commit    WNS ps       TNS ps    hold ps      cells        cell area um2
======  =========  =========  ========  ===========  ========  ===========  ===========  ===============
P-1     bwt_pass   place      84b68e8   -227.3       -34,344   -8.2         29,119       4,043
P-2     bwt_pass   place      105938c   +2.4         0         -8.2         28,738       3,964
F-1     bwt_frame  place      105938c   +33.5        0         -8.2         30,835       4,196
T-1     bwt_top    place      105938c   +149.2       0         -8.3         11,612       2,764
======  =========  =========  ========  ===========  ========  ===========  ===========  ===============

P-1 is the first placement, timed again with scan_en and test_mode held at 0
and with the strap budget of the time. The flow's own report of that run read
-3,606 ps, because it left the test pins free with the shift budget of 4 ns.

2 Records
=========

``place_first.rst`` covers the first placement of every level, and
``synthesis_lanes.rst`` the cell counts at both values of ``LANES``.
