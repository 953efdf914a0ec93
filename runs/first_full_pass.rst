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

The frame's run is OPEN as well, with 16 checks passing: setup -15.0 ps at
SS on 15 endpoints of the histogram loop, hold +6.4 ps, clock skew 50.2 ps,
36,074 cells, 4,866 um2 of cells at 58.6%, and 20 router markers in the
check's own run. It showed two misses more than the pass. Removing the
synthesis buffers at global placement left four pairs of equal frame outputs
on shared nets, which the written netlist shows as two drivers and a loop,
so equiv, rtl and structure fail there. The locked limits give a macro power
for ``fakeram7_256x32``, which the frame does not contain, and the power and
IR checks stop on it; that limit misstates the frame and is listed in
``signoff/pending``. Commit 4b99646 buffers every port after the synthesis
buffers go, which also answers the ports without a buffer; it is not yet
run.

The top's whole run (``signoff run signoff/bwt_top.toml -j 6 --record``)
had finished every check but drc and levels when this pass landed. Of those,
structure, antenna, equiv, rtl, grid, placement, parasitics, corners, macros,
power, clocks, exceptions, sdc and bench passed. These stay open:

* ``crossings``: the register port's sources were named as in the RTL, which
  the flattened netlist does not keep. Named as in the netlist (this commit),
  a run of the check alone leaves only the four station flops that carry the
  passes' constant seed bit,
* ``constrained``: the same four flops, which the passes' views give no timed
  input,
* ``slack``: setup -54.0 ps at SS on one endpoint, the lockup latch behind
  pass 3 into the first top flop of its chain,
* ``electrical``: 69 slews up to 502 ps against 320 on long top nets, and 11
  ports without a buffer,
* ``ir``: 9.10% on VDD and 10.25% on VSS against 2.5%, worst inside
  ``u_pass3`` and ``u_pass2``, not analysed yet,
* ``lvs``: 23 shorts, most of them pairs of ``frame_dn`` bits that the
  frame's shared output nets join,
* ``routing``: the markers that the bounded router left,
* ``gatesim``: as in the partitions.

3 Not run or not finished
=========================

No ECO stage exists yet, so the last setup and hold misses and the router's
markers stand as the runs left them. The top's drc and levels checks had not
finished, so its run is not in ``signoff.csv``. The scan shift and
four-state reset simulations were not rerun on the final netlists, whose
frame netlist carries the shared output nets above.
