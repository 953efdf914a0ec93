.. ----------------------------------------------------------------------------
.. first_full_pass.rst: every level from placement to GDS and sign-off
.. ----------------------------------------------------------------------------

=================
First full pass
=================

1 Runs
======

Every level was taken from synthesis to GDS with the flow of commit dcee1fa
(``make views`` for the partitions, then ``make LEVEL=bwt_top gds``), with
seven threads for each partition's router and eight for the top's. The
detailed router stops after three iterations (``DROUTE_END_ITER``), so that
every level reaches a GDS, and the markers that it leaves stand in the
routing check. The table gives the stage times in seconds.

=========  =====  ============  =====  ===  ===  =====  ======  ===  =====
level      synth  global_place  place  cts  grt  route  finish  gds  views
=========  =====  ============  =====  ===  ===  =====  ======  ===  =====
bwt_pass   46     97            46     194  \-   4,218  33      7    59
bwt_frame  50     88            47     \-   \-   4,227  35      6    63
bwt_top    13     183           107    200  54   1,874  46      25   \-
=========  =====  ============  =====  ===  ===  =====  ======  ===  =====

The partitions' clock tree and global route ran at three and four threads
while other runs shared the machine, and the frame's times of those stages
were not logged. Routing took 70 minutes a partition, 13 in the router's
first pass and the rest in two repair iterations that brought the markers
from about 10,500 to 1,500 and then to 57 (pass) and 26 (frame). The top
ended with 38. The partitions' ``finish`` stage ran before it read its
extraction back, so its slack summary for them is without wire parasitics;
the figures below come from the sign-off command.

2 Sign-off
==========

``signoff run signoff/LEVEL.toml --record`` ran on each level's final
database and GDS. The pass partition's run is OPEN: 20 checks pass, among
them drc, clocks, sdc, constrained, exceptions, equiv, rtl, power, grid,
placement, macros, crossings, corners and parasitics. The table gives its
main figures.

===========================  ================
figure                       bwt_pass
===========================  ================
setup slack, func, SS        -15.7 ps (14 of 10,580 endpoints)
hold slack, FF               -4.4 ps (5 SRAM write-data pins)
clock latency, mean          503.6 ps (240 ps of it the source latency)
clock skew                   58.6 ps
placed cells                 33,586
cell area                    4,579.7 um2
utilization                  58.3%
wire length                  243,735 um
router markers               42 in the check's own run
power, workload              87.7 mW
static IR drop               1.14% (limit 0.5%)
===========================  ================

The checks that stay open, each with its figure in ``signoff/pending``, are
these:

* ``mutants``: 25 of 30, as before (``mutants.rst``),
* ``gatesim``: every gate-level run stops at an RTL assertion of the other
  partitions in the cycles before the core reset reaches them, because the
  run starts every flop at one and the assertions are qualified by the
  registered partition reset, which then starts high,
* ``routing`` and ``lvs``: the markers and the five shorts that the bounded
  router left,
* ``ir``: 1.09% on VDD and 1.14% on VSS, fed over the partition's M6 pins,
* ``slack``: the bucket unit's loop at SS and SRAM write data at FF, with no
  ECO stage yet,
* ``electrical``: three slews up to 348 ps against 320, and nine ports that
  meet logic without a buffer.

The frame's run showed the same kinds of miss and two more. Removing the
synthesis buffers at global placement left four pairs of equal frame outputs
on shared nets, which the written netlist shows as two drivers and a loop,
so equiv, rtl and structure fail there. The locked limits give a macro power
for ``fakeram7_256x32``, which the frame does not contain, and the power and
IR checks stop on it. Commit 4b99646 buffers every port after the synthesis
buffers go, which also answers the ports without a buffer; it is not yet
run.

3 Not run or not finished
=========================

No ECO stage exists yet, so the last setup and hold misses and the router's
markers stand as the runs left them. The top's whole run is recorded in
``README.rst`` of this folder as far as it finished in this pass.
