.. ----------------------------------------------------------------------------
.. flat_timing.rst: clock targets and flat timing, first runs
.. ----------------------------------------------------------------------------

===================================
Clock targets and flat timing
===================================

1 Scripts
=========

Two scripts measure what the sign-off command does not: the clock targets of
specification 11.2 on the routed design, and setup, hold and the partition
port budgets with the levels timed together. Both read each level's
``final.v``, ``final.spef`` and, for areas, ``final.def``, with the slow
(SS) and fast (FF) cell views and the one SRAM view at both corners. The
table lists them.

=============================  ==========================================  ===================================================
script                         make target                                 fails on
=============================  ==========================================  ===================================================
``scripts/clock_targets.tcl``  ``make clock-targets``                      insertion over 595 ps, skew over 80 ps in a
                               ``make clock-targets LEVEL=bwt_pass``       partition or 100 ps across the hierarchy (slow
                               (``CLOCK_STAGE=grt`` reads ``grt.odb``)     corner), hold buffers at 10% of the cell area or
                                                                           more, SLVT over 25% of the cells, a clock sink
                                                                           without arrival, a register without clock, a
                                                                           driver with loads but no parasitics, a missing
                                                                           input, no partition or no sink
``scripts/flat_timing.tcl``    ``make flat-timing MODE=func CORNER=slow``  negative setup or hold slack, a partition pin
                               ``make flat-timing-all``                    outside its budget, a partition output with other
                                                                           than one driver, an untimed partition pin
                                                                           (functional mode), an unlinked cell, a net with
                                                                           loads but no parasitics, a missing input
=============================  ==========================================  ===================================================

The flat mode of the clock script times the whole hierarchy from the top's
``core_clk`` port. The standalone mode (``LEVEL=bwt_pass`` or
``bwt_frame``) reads that level alone with its own constraints, so the
240 ps source latency stands in for the top's tree and pin-to-sink is the
arrival less 240 ps. Arrivals are taken midway between the early and late
arrival, so the 5% derate cancels. The sinks are the flops on ``core_clk``
and every SRAM ``clk``, ``wclk`` and ``rclk`` pin, found by name. Clock
gates and lockup latches are no sinks.

The top's SPEF must be read before the partitions' SPEFs with ``-path``.
OpenSTA then joins each partition net that leaves through a pin to the top's
network of that net, while a top SPEF read last replaces the joined networks.
With the wrong order 2,516 drivers were partly annotated, with the right one 22.
A partition pin has no timing of its own, so an input is timed at the cells
behind the pin and an output at its driver inside and its loads outside. The
use of an input is its arrival less the mean clock arrival at the instance's
flops, and that of an output is the period plus that mean, less the setup
uncertainty and the required time at the pin. Both must lie in the budget of
0 to 444 ps (4 ns in shift mode).

2 Partitions alone
==================

Both partitions were measured alone from their final files (written 00:36),
and before that from their global-route databases (22:45 and 22:47) on the
placement estimate with the clock wires on M5. The table gives the slow
corner.

===========================  ==============  ==============  ==============  ==============
figure                       bwt_pass grt    bwt_pass final  bwt_frame grt   bwt_frame final
===========================  ==============  ==============  ==============  ==============
sinks (flops + SRAM pins)    4,504 + 19      4,504 + 19      4,796 + 18      4,796 + 18
insertion, latest ps         535.1           529.5           543.7           530.5
skew ps (limit 80)           51.5            63.1            71.5            79.6
pin-to-sink min ps           243.5           226.4           232.2           211.0
pin-to-sink mean ps          274.1           263.6           275.8           261.6
pin-to-sink max ps           295.1           289.5           303.7           290.5
sinks outside 245 to 295     18              209             136             190
SRAM mean minus flop mean    -1.6            -1.5            -16.9           -22.9
hold buffer share            5.7%            5.7%            5.9%            5.9%
SLVT share of cells          7.7%            7.7%            10.5%           10.5%
utilization                  57.9%           57.9%           58.1%           58.1%
===========================  ==============  ==============  ==============  ==============

Both pass every limit, the frame by 0.4 ps of skew. At the fast corner the
pass spans 368.9 to 409.9 ps (skew 41.0) and the frame 362.1 to 405.5 ps
(skew 43.4). The frame's SRAM clock pins reach the window 23 ps ahead of its
flops, and 13 of its 18 SRAM pins lie below 245 ps, so the frame spends most
of its skew there. Neither partition meets the 50 ps window of
specification 11.2 as a whole (skew 63.1 and 79.6 ps). The figures come from
``build/flat/clock_targets_bwt_pass_final.log``,
``clock_targets_bwt_frame_final.log`` and the two ``_grt`` logs.

An earlier clock tree of the pass (``cts.odb`` of 21:56, since rebuilt)
failed the skew limit at 97.6 ps, because its SRAM clock pins came 47.2 ps
after the flops::

    bwt_pass  slow   SRAMs      19    541.4    552.6    571.2    29.8   240.0    301.4    312.6    331.2       19
    clock-targets: FAIL skew in bwt_pass is 97.6, limit 80.0

The cell counts exceed those of the flow's summaries by the tie cells
(36,074 against 35,914 in the frame), which the summaries leave out with the
other special cell classes.

3 Flat
======

Both scripts ran on the routed hierarchy: the top's final files of 01:23 and
the partitions' of 00:36, from ``build/bwt_top``, ``build/bwt_pass`` and
``build/bwt_frame``. The table gives the clock figures at the slow corner,
from ``build/flat/clock_targets_flat.log``.

=======================================  ===============  ================  ========
figure                                   routed           target            result
=======================================  ===============  ================  ========
insertion, latest sink                   548.7 ps         at most 595 ps    pass
skew in u_frame                          79.6 ps          at most 80 ps     pass
skew in u_pass0 to u_pass3               63.1 ps          at most 80 ps     pass
skew across the hierarchy                116.6 ps         at most 100 ps    FAIL
skew among the top's own flops           116.0 ps         \-                figure
partition pin arrival                    238.4 to 276.2   240 +- 10 ps      missed
pin-to-sink mean, passes and frame       245.0, 243.2     245 to 295 ps     figure
top flop mean minus partition mean       -30.0 ps         +- 30 ps          figure
partition sink means, spread (fast)      27.3 ps          at most 15 ps     missed
hold buffers, top                        13.6%            below 10%         FAIL
hold buffers, pass and frame             5.7%, 5.9%       below 10%         pass
SLVT share, top, pass and frame          5.2, 7.7, 10.5%  at most 25%       pass
=======================================  ===============  ================  ========

The latest sink is a top flop (548.7 ps) and the earliest a frame SRAM clock
pin (432.2 ps), and the top's own flops alone span 116.0 ps. The pin arrivals are
239.6 ps (frame), 243.5, 238.4, 276.2 and 255.6 ps (passes 0 to 3), so
``u_pass2`` and ``u_pass3`` come 36.2 and 15.6 ps late, and their sink means
(521.2 and 500.7 ps against 483.4 ps for ``u_pass1``) carry that offset. In
the flat context each partition's sinks sit 18.5 ps nearer its pin than when
it is timed alone, where the constraints give the clock port the BUFx4
driving cell of every input. The top's hold buffers take 438.4 of its
3,230.2 um2.

Flat timing gives the figures below. The logs are
``build/flat/timing_MODE_CORNER.log``, with the reports beside them.

=======  =======  =========  ========  ===============================================
mode     corner   setup ps   hold ps   partition pins outside their budget
=======  =======  =========  ========  ===============================================
func     slow     -70.2      +14.9     8 (2 over the maximum, 6 under the minimum)
func     fast     +128.5     -4.4      5 (under the minimum)
shift    slow     +270.8     +14.9     5 (under the minimum)
shift    fast     +570.7     +4.8      3 (under the minimum)
=======  =======  =========  ========  ===============================================

In both shift sessions 21,561 flops have no capture edge (section 5), so
their slack is not in the table. The worst setup paths in functional mode
start at a top lockup latch and end on the scan input of the next
partition's first flop (``g_chain[7].u_lockup_pass2.u_latch/Q`` to
``u_pass3/u_bucket.entry[1269]$_DFF_P_/SI`` at -70.2 ps). The constraints hold
``scan_en`` at 0 in this mode but leave the scan inputs timed, and the latch
launches on the falling edge. The worst functional path is
``frame_up[120]`` into ``u_frame/u_store.write_data[26]`` at -25.4 ps. The
worst hold path at the fast corner is inside every pass, from
``u_store.g_copy[0].u_ram.write_data[14]`` to the SRAM pin ``wd_in[14]`` at
-4.4 ps.

The budget misses over the maximum are ``u_frame/out_valid`` (529.7 ps) and
``u_frame/in_ready`` (520.7 ps), both against the stream buffers of the top.
The misses under the minimum are outputs of ``u_pass1`` (``dn_ord_done``,
``dn_ord_word[3]``, ``dn_ord_word[5]``, ``dn_blk_data[121]``) and ``u_pass3``
(``dn_ord_valid[0]``, ``dn_ord_word[11]``), whose capturing stations are
clocked up to 26.1 ps later than the budget of 0 allows. Each partition pin
is measured from its instance's mean arrival, late for a launch and early for
a capture in setup, as timing derates the reference register of the
partition's own constraints.

The flat runs also showed the following.

* 3,299 drivers have no parasitics, and none of them has a load (the tree's
  dummy loads and unused SRAM read bits).
* 22 frame drivers are partly annotated. Each net leaves the frame through
  two to eight pins (``dn_ord_data``, ``dn_ord_word``, ``dn_ord_lane``,
  ``dn_ord_valid``, ``dn_ord_seed``), because synthesis merged equal output
  bits, and OpenSTA joins the frame's parasitics to one of the top's nets
  only. These nets are listed in ``split_nets.txt`` and pass, and on the
  other top nets the wire from the pin is timed without delay.
* 16 frame outputs have two drivers, which fails every session. This is a
  fault of the written netlist (section 5).
* ``dn_ord_seed`` of every pass is tied low, and ``stat_block_out`` of the
  frame is left open at the top. Both are reported and pass.

The same runs on an estimate of the top (its global-route database with the
placement estimate) gave 99.4 ps of flat skew and pin arrivals of 272.2 to
293.6 ps, so the routed top differs from its estimate by up to 38 ps at the
partition pins. A flat timing session takes 80 to 86 s and 3.6 GB with three
threads, all four 5.5 minutes, and the flat clock session with both corners
103 s and 5.1 GB.

4 Bad inputs
============

Each check was run on a bad input and failed. The inputs are in
``tests/cases``, and the flat cases ran on the routed design.

==================================  ==================================  =============================================
input                               command                             result
==================================  ==================================  =============================================
``clock_targets_tight.tcl``         ``make clock-targets-cases``        exit 2, 4 limits missed on the routed pass
(limits of 300, 10, 20, 1 and 1)    (the pass alone, 27 s)
``flat_timing_tight.tcl``           ``make flat-timing-cases``          exit 2, 2,348 partition pins over budget
(budget 0 to 20 ps)                 (3 min for both flat cases)
``flat_timing_unlinked.sed``        ``make flat-timing-cases``          exit 2, one unlinked cell
(one frame flop of an unknown
master)
no final files                      ``make clock-targets``,             exit 2 after 11 s and 5 s
                                    ``make flat-timing``
==================================  ==================================  =============================================

The lines that each run printed are these::

    clock-targets: FAIL skew in bwt_pass is 63.1, limit 10.0
    clock-targets: FAIL hold buffers are 5.7 % of the cell area of bwt_pass, limit below 1.0
    clock-targets: FAIL, 4 of the limits missed

    flat-timing: FAIL 2348 partition pins miss their budget
    flat-timing:   u_frame/dn_blk_kind output uses min 115.4, max 101.7 ps, budget 0.0 to 20.0

    flat-timing: FAIL 1 cells are not linked to a Liberty view, first u_frame/block_read[0]$_SDFF_PN0_ (SDFHx1_ASAP7_75t_Q)

    clock-targets: FAIL build/bwt_pass/final.v does not exist
    flat-timing: FAIL build/bwt_pass/final.v does not exist

The flat mode of the clock script failed once more on a top without a
clock tree (the placed top of ``build/bwt_top-placeviews``), with an
insertion of 11,293 ps and every skew limit missed.

5 Faults found
==============

The frame's netlist shorts four groups of outputs. The database holds the
port ``dn_ord_data[3]`` on the net ``dn_ord_data[14]``, with three other
ports, and also a net named ``dn_ord_data[3]`` that carries no port, from
``_41868_/Y`` to the placement buffer ``place5038``. ``write_verilog`` writes
both under the port's name, so in the netlist the buffer's input and output
meet through an assign. The same holds for ``dn_ord_data[2]``,
``dn_ord_lane[3]`` and ``dn_ord_lane[2]``, in ``final.v`` and in
``global_place.v``. The netlist must be written without such names (for
example by renaming those nets in the database first) before gate
simulation, equivalence or flat timing can trust it.

With ``scan_en`` held at 1, OpenSTA passes only the falling clock edge
through the kit's clock gate (``ICGx1``). The gate's view holds two fall
arcs with conditions on ``ENA`` and ``SE`` and one arc without condition,
and the rising edge is lost once ``SE`` is constant. The cause inside
OpenSTA was not traced here (``tenth_pass.rst``, section 2, traces it). In shift mode
4,118 of the frame's 4,806 register clock pins and 3,598 of the pass's 4,515
get no rising edge when each partition is timed alone, and 21,561 flops in
the flat design, so most shift paths are not timed at all. The slack of the
shift sessions above covers only the rest, and the script fails them for
that reason.

``finish.tcl`` extracts the parasitics in a session with the slow and fast
corners, and its own reports see no wire (the wire capacitance of
``clknet_0_core_clk`` reads 0.000). Its tree report (pass mean 446.3 ps) and
its slack summary therefore come without wires. Read back from
``final.spef``, the pass mean is 503.6 ps, and the functional-mode slack is
-15.7 ps setup (slow) and -7.5 ps hold (fast, at an SRAM write-data pin) for
the pass, and -15.0 ps setup and +4.7 ps hold for the frame.

6 Not checked
=============

The flat figures rest on one extraction corner, as the flow writes it. The
shift sessions leave the flops behind clock gates untimed until the clock
gate model is dealt with (section 5). The 22 split frame nets are timed
without the wire of their other top nets.
