.. ----------------------------------------------------------------------------
.. clock_tree.rst: clock trees of the partitions and the top
.. ----------------------------------------------------------------------------

==============
Clock trees
==============

1 Partition trees
=================

1.1 Result
----------

Each partition builds its tree from its clock pin with OpenROAD's tree
builder, then hangs the SRAM clock pins on the register tree and trims the
leaves to one sink target of 280 ps behind the pin (``flow/common/cts.tcl``
and ``flow/common/clock_procs.tcl``). The table gives the trees at the slow
corner with the placement estimate of the wires (clock wires on M5), as the
``cts`` stage reports them, with the pin's 240 ps of source latency taken
out.

=========  ======  ===========  ==========  =========  =========  ==================
level      sinks   min ps       mean ps     max ps     spread ps  spread at FF ps
=========  ======  ===========  ==========  =========  =========  ==================
bwt_pass   4,515   262.9        284.3       320.8      57.9       56.2
bwt_frame  4,806   252.9        286.8       321.3      68.3       61.3
=========  ======  ===========  ==========  =========  =========  ==================

Both means lie within 3 ps of each other, so the top balances one figure.
The specification's window of 245 to 295 ps is not met: the latest sinks
reach 321 ps, and the spread is 58 and 68 ps against 50. The 80 ps limit of
the first full pass holds at both corners.

1.2 How the tree was chosen
---------------------------

The trials below ran on the placed pass partition (commit 558c1de), each
from the same placement, and were judged at the slow corner before any
repair.

===============================================================  =========  =========  ========
tree                                                             mean ps    spread ps  buffers
===============================================================  =========  =========  ========
stock builder with level balancing, SRAMs on the flops' leaves   340.0      102.9      1,142
no level balancing, sink clustering                              275.7      80.7       1,142
no level balancing, no sink clustering                           254.8      99.6       1,095
only the root net built, gated nets left to the gates            320.9      502.0      231
SRAMs left on the tree                                           337.8      105.5      \-
flops alone, SRAMs detached                                      274.6      63.6       \-
SRAMs hung on the nearest ungated leaf's input net               275.5      117.5      \-
SRAMs on early ungated branches, trimmed by delay chains         276.5      59.7       \-
the same, and leaves trimmed to 280 ps                           284.3      57.9       \-
===============================================================  =========  =========  ========

With level balancing the builder adds a chain of six delay buffers (107 ps)
ahead of the ungated flops to match the 256 clock-gated entries of the bucket
unit, and every gate's twelve flops get two more levels. Without it the
insertion falls by 64 ps. The builder treats the 256 clock gates as macros and
builds them a tree of their own, so SRAMs left on the clock net join that
tree and lift the mean to 338 ps.

A leaf behind a clock gate would stop an SRAM's clock with that gate's enable,
so the SRAM pins are hung only on ungated nets. The nearest ungated leaf left
the SRAMs 30 to 60 ps late, because the wire to the macro's pin edge comes on
top of the leaf's arrival. Each SRAM pin now has its own buffer fed from the
nearest ungated branch at least 70 ps ahead of the target, with a delay chain
sized from a first buffer's measured delay.

Trimming the leaves helped the pass by 2 ps and made the frame 2 ps worse:
each delay chain and each stronger driver loads its parent net, which moves
the other leaves of that net later. The trim is kept because it brings both
partitions' means to the same target.

1.3 Routed
----------

Timed alone from their routed databases and extractions
(``runs/flat_timing.rst``), the pass's sinks span 226.4 to 289.5 ps behind
the pin (mean 263.6, skew 63.1 ps) and the frame's 211.0 to 290.5 ps (mean
261.6, skew 79.6 ps). The routed trees are about 20 ps faster than the
estimate, because the stage re-read the constraints after setting the clock
wires to M5, and the platform's RC file then put back its 51 ohm/um clock
estimate. Commit 4b99646 keeps the stage's clock layer; the trees have not
been rebuilt with it.

2 Top tree
==========

The top builds its clock by hand (``flow/bwt_top/cts.tcl``). A BUFx16f at
the south-edge entry and one halfway up the channel between ``u_pass1`` and
``u_pass2`` drive the hub in the spine, which drives one arm buffer at
``W/4`` and one at ``3W/4``, and each arm two taps at ``W/8``, ``3W/8``,
``5W/8`` and ``7W/8``. Every partition pin hangs on its tap (the frame on the
``3W/8`` tap), and the earlier pins get a delay chain up to the latest. The
top's flops and its 26 clock gates take two further branches of each tap,
which the tree builder fills, and each branch is trimmed to the pin target
plus the 280 ps sink target, the gate branches on the mean of the flops
behind their gates.

The estimate at the tree stage put the pins at 349 to 371 ps, well above the
240 ps of specification 11.2: at SS each BUFx16f stage with 50 to 130 um of
wire cost 38 to 56 ps, and the path has five such stages. Routed and
extracted, the flat clock script measured the pins at 238.4 to 276.2 ps
(``u_pass2`` 36 ps late), the latest sink at 548.7 ps and the skew across
the hierarchy at 116.6 ps against 100. The top's flops came 30 ps ahead of
the partitions' sinks and spread over 116 ps, and their hold repair took
13.6% of the top's cell area against 10%.

Three causes are known. The trims were made on the RC file's clock
estimate, not on M6 (section 1.3), so the routed tree differs from the one
that was balanced. The pin readings right after the tree builder were stale
by up to 38 ps, which the script answers with a second round. The gate
branches are balanced at SS only, and at FF their flops move about 40 ps
against the ungated ones, which hold repair then pays for.
