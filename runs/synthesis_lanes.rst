.. ----------------------------------------------------------------------------
.. synthesis_lanes.rst: cell counts of the first synthesis
.. ----------------------------------------------------------------------------

==============================
First synthesis and LANES
==============================

1 Counts
========

Every level was synthesized with ``make synth`` at commit 105938c (pass at
``LANES`` = 1 with ``make LEVEL=bwt_pass LANES=1 synth``), mapped to the SS
libraries with LVT first. The table gives the counts from Yosys's statistics,
buffers and inverters included.

=====================  =========  ========  ===========  ===========  =============
level                  planned    cells     flops        clock gates  area um2
=====================  =========  ========  ===========  ===========  =============
bwt_pass, LANES = 2    24,000     30,290    4,504        262          3,622
bwt_pass, LANES = 1    24,000     24,589    4,414        262          3,087
bwt_frame              19,000     32,877    4,796        272          3,870
bwt_top                10,000     10,944    4,930        26           2,014
=====================  =========  ========  ===========  ===========  =============

The area excludes the macros. Buffers and inverters are 5,886 of the pass's
cells at ``LANES`` = 2 and 5,742 at ``LANES`` = 1.

2 Choice
========

By cell count ``LANES`` = 1 lies nearer the planned 24,000 cells of a pass
than ``LANES`` = 2. The plan's rule would therefore pick 1, which gives a
stall-free period of 2,268 cycles against a scaled target of 2,600. This
release keeps ``LANES`` = 2, because the locked throughput goal of 1,300
cycles a block holds only for 2, and the choice stays open in the pending
list. The frame is 73% over its planned count, mostly in its bucket unit
(256 gated 12-bit entries with their update and read muxes), which the plan
sized as if the histogram were small. Every level is below 1.5 times its
locked ``cells`` setting.
