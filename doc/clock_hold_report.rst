.. ----------------------------------------------------------------------------
.. clock_hold_report.rst: measured clock tree, insertion, skew and hold
.. ----------------------------------------------------------------------------

===================================
Gangneung-BWT clock and hold report
===================================

1 Measurement
=============

The figures are measured on the routed design timed flat, with each level's
``final.v`` and ``final.spef``, in functional mode. ``make clock-hold-report``
times each corner in a session of its own (``scripts/clock_hold_session.tcl``)
and joins the sessions into ``build/flat/clock_hold_report.txt``
(``scripts/clock_hold_report.tcl``), from which this document is written. The
present figures come from the release run at 313de58, on the P-10 pass, the
F-7 frame and the T-12 top (``runs/release_1_0.rst``). Times are in ps from
the ``core_clk`` port at SS, midway between the early and late arrival, unless
FF is named. Figures marked \* rest on the abstract, typical-only SRAM views
and are estimates.

2 Clock tree
============

The clock passes two trunk buffers to the hub in the spine (95.2 ps, FF
63.0 ps), then one arm and one tap of the H-tree and one delay buffer ahead of
each partition pin. The delay buffer is a BUFx2 ahead of ``u_frame``,
``u_pass0`` and ``u_pass1``, a BUFx5 ahead of ``u_pass2`` and a BUFx3 ahead of
``u_pass3``. The table gives the arrival at each partition clock pin against
the specification's budget.

=========  ===============  ========  ========  ==================
instance   arm and tap      SS ps     FF ps     budget at SS
=========  ===============  ========  ========  ==================
u_frame    west, 3W/8       241.3     158.6     240 ± 10 ps
u_pass0    west, W/8        239.8     157.5     240 ± 10 ps
u_pass1    west, 3W/8       240.5     157.9     240 ± 10 ps
u_pass2    east, 5W/8       238.3     162.7     240 ± 10 ps
u_pass3    east, 7W/8       236.3     158.7     240 ± 10 ps
=========  ===============  ========  ========  ==================

The pins lie within 4.9 ps of each other at SS and 5.2 ps at FF. Each
partition builds its tree from its pin, and the table gives the buffers and
clock gates of each tree, the cells that a sink's clock passes, and the delay
from the pin to the flops and SRAM clock pins.

=========  =======  =====  ==========  ==========  =======  =======  =======  ================
instance   buffers  gates  levels to   levels to   to flop  to flop  to flop  to SRAM pin
                           flops       SRAMs       min      mean     max      min to max
=========  =======  =====  ==========  ==========  =======  =======  =======  ================
u_frame    2,386    272    9 to 11     7 to 10     237.2    259.2    287.2    225.7 to 267.3\*
u_pass0    1,734    262    8 to 13     8 to 10     227.7    262.4    281.8    227.5 to 284.9\*
u_pass1    1,734    262    8 to 13     8 to 10     227.7    262.3    281.8    227.5 to 284.9\*
u_pass2    1,734    262    8 to 13     8 to 10     222.8    257.4    276.9    222.6 to 280.0\*
u_pass3    1,734    262    8 to 13     8 to 10     224.8    259.5    278.9    224.6 to 282.0\*
=========  =======  =====  ==========  ==========  =======  =======  =======  ================

Every flop and SRAM pin of the passes lies inside the specification's window of
220 to 285 ps from the pin, the earliest at 222.6 ps\* (a ``u_pass2`` SRAM)
and the latest at 284.9 ps\* (SRAMs of ``u_pass0`` and ``u_pass1``). The
frame's SRAM pins lie inside the window too, but its flops do not. They lie
237.2 to 287.2 ps from the frame's pin, and 59 of its 4,796 flops are up to
2.2 ps past the window. This miss stands open as ``clock_window`` in
``signoff/pending``.

Every frame sink is 4.0 ps later than with the T-9 top, at the earliest, the
mean and the latest sink alike, so the delay enters at the pin. The top's
delay buffer ahead of the frame's pin (``clock_pin_delay_u_frame_0``, a BUFx2)
drives the pin with a 75 ps slew.

3 Insertion and skew
====================

The table gives the insertion delay and the skew of each partition instance,
of the top's own flops and of the whole hierarchy, against the specification's
limits.

=========  =======  =======  =======  =================  ======  =========  ==========
group      flop     flop     flop     SRAM pins          skew,   skew, all  skew limit
           min      mean     max      min to max         flops   sinks
=========  =======  =======  =======  =================  ======  =========  ==========
u_frame    478.5    500.4    528.5    467.0 to 508.6\*   50.0    61.5\*     80
u_pass0    467.5    502.2    521.6    467.3 to 524.7\*   54.1    57.4\*     80
u_pass1    468.1    502.8    522.3    467.9 to 525.3\*   54.1    57.4\*     80
u_pass2    461.0    495.7    515.2    460.9 to 518.3\*   54.1    57.4\*     80
u_pass3    461.1    495.8    515.3    460.9 to 518.4\*   54.1    57.4\*     80
top        465.0    492.8    521.0    \-                 55.9    55.9       \-
hierarchy  461.0    \-       528.5    460.9 to 525.3\*   67.5    67.6\*     100
=========  =======  =======  =======  =================  ======  =========  ==========

The latest sink is a frame flop at 528.5 ps, against the specification's limit
of 595 ps. At FF the skew is 29.7 to 37.2 ps among each partition's flops,
31.7 ps among the top's flops and 40.8 ps among all flops (42.0 ps\* with the
SRAM pins).

4 SRAM clock pins
=================

The table sets the SRAM clock pins of each partition against its flops, each
with its mean and its range (latest less earliest).

=========  =========  ==========  ==========  ===========  ==============
instance   flop mean  flop range  SRAM mean   SRAM range   SRAM less flop
=========  =========  ==========  ==========  ===========  ==============
u_frame    500.4      50.0        492.0\*      41.6\*        -8.5\*
u_pass0    502.2      54.1        499.3\*      57.4\*        -2.9\*
u_pass1    502.8      54.1        499.9\*      57.4\*        -2.9\*
u_pass2    495.7      54.1        492.9\*      57.4\*        -2.8\*
u_pass3    495.8      54.1        492.9\*      57.4\*        -2.9\*
=========  =========  ==========  ==========  ===========  ==============

At FF the SRAM means lie 1.1 ps\* (frame) and 2.1 to 2.2 ps\* (passes) ahead
of the flops.

5 Links
=======

Each link runs from the source's output flops to a station at the top and on
to the destination's input flops. The block link has 138 bits with its 128
data bits, and the order link, which carries the scatter, has 94 bits from the
frame and 93 from a pass, whose ``dn_ord_seed`` is tied low. The table gives at
SS the mean clock arrival at the three flop groups and, for each hop, the
capture less the launch over its bits (mean, and least to greatest).

==================  =====  ====  ======  =======  ===========  =======================  =======================
link                kind   bits  source  station  destination  station less source      destination less station
==================  =====  ====  ======  =======  ===========  =======================  =======================
u_frame to u_pass0  block  138   494.4   488.9    509.1        -5.6 (-22.4 to 24.3)     20.3 (-9.9 to 37.8)
u_frame to u_pass0  order  94    499.9   492.5    500.4        -7.4 (-26.1 to 18.0)     7.8 (-21.2 to 24.3)
u_pass0 to u_pass1  block  138   490.4   493.6    509.8        3.3 (-18.3 to 37.1)      16.1 (-18.7 to 36.3)
u_pass0 to u_pass1  order  93    508.4   493.7    501.1        -14.7 (-33.3 to 12.3)    7.4 (-27.2 to 29.7)
u_pass1 to u_pass2  block  138   491.0   498.0    502.5        7.0 (-18.2 to 26.1)      4.4 (-13.7 to 16.2)
u_pass1 to u_pass2  order  93    509.0   502.9    493.8        -6.2 (-14.3 to 2.4)      -9.0 (-23.5 to 3.6)
u_pass2 to u_pass3  block  138   483.9   507.2    502.8        23.3 (2.5 to 32.8)       -4.4 (-16.8 to 1.0)
u_pass2 to u_pass3  order  93    501.8   507.8    494.1        6.0 (1.3 to 10.6)        -13.7 (-22.3 to -3.4)
u_pass3 to u_frame  block  138   484.0   501.7    495.9        17.7 (-15.0 to 29.4)     -5.7 (-19.4 to 16.4)
u_pass3 to u_frame  order  93    502.1   499.3    497.1        -2.8 (-19.7 to 7.0)      -2.1 (-13.9 to 17.9)
==================  =====  ====  ======  =======  ===========  =======================  =======================

A positive difference takes hold margin from the hop and gives it to setup. At
FF every bit's difference lies between -22.8 and 28.6 ps.

6 Hold across the partition boundaries
======================================

The table gives the worst hold slack of the paths through each partition's
input and output pins, with the coupling capacitors grounded as sign-off reads
them and left out (the early bound).

=========  =====  =============  =============  =========  =========
instance   pins   SS, grounded   FF, grounded   SS, early  FF, early
=========  =====  =============  =============  =========  =========
u_frame    in     120.8          48.4           84.9       46.3
u_frame    out    36.3           12.0           23.2       1.9
u_pass0    in     141.1          63.1           129.9      55.5
u_pass0    out    44.4           11.6           20.5       2.0
u_pass1    in     100.5          37.9           110.2      43.0
u_pass1    out    45.4           16.7           17.4       2.8
u_pass2    in     135.3          50.8           139.4      53.9
u_pass2    out    38.0           22.3           10.8       3.1
u_pass3    in     135.9          56.9           145.3      61.7
u_pass3    out    163.7          101.4          82.1       38.1
=========  =====  =============  =============  =========  =========

With grounded coupling every boundary meets hold, the least margin being
11.6 ps at FF from ``u_pass0/dn_ord_valid[3]`` to its station flop
``pass1_up[93]``. Every boundary also meets hold at the early bound, where the
least margin is 1.9 ps at FF from ``u_frame/dn_blk_data[29]`` to its station
flop ``pass0_up[123]``. The early bound is a figure, because sign-off grounds
the coupling capacitors.

7 Hold buffers and SLVT
=======================

The finish stage's summary of each level (``build/LEVEL/reports/final_summary.txt``)
gives the area of the hold buffers, the cells named ``hold*``, and the SLVT
share of the cells, which the table sets against the specification's limits.

=========  ================  ==============  ==========  ==========  ===========  ===========
level      hold buffer um2   cell area um2   hold share  limit       SLVT share   limit
=========  ================  ==============  ==========  ==========  ===========  ===========
bwt_pass   248.8             4,566.3         5.4%        under 10%   7.9%         at most 25%
bwt_frame  245.3             4,894.3         5.0%        under 10%   10.4%        at most 25%
bwt_top    230.2             2,964.9         7.8%        under 10%   4.7%         at most 25%
=========  ================  ==============  ==========  ==========  ===========  ===========

The summary leaves out the 123 delay cells (``budget_hold*``) that the top's
ECO adds at partition pins and station endpoints. With them the top's hold
buffers take 239.2 um2 in the flat netlist, or 8.1% of its 2,965.4 um2 of
cells. The flat netlist also counts the tie cells, so there the pass's hold
buffers take 248.8 of 4,573.4 um2 (5.4%) and the frame's 245.3 of 4,901.3 um2
(5.0%). The SLVT shares of the flat netlist are 7.8% (pass), 10.4% (frame)
and 4.7% (top).

8 Checks
========

A session stops on a line that begins ``clock-hold-report: FAIL`` whenever a
figure cannot be measured, for example at a clock sink without arrival, a
driver with loads but no parasitics or a link pin without a timed path. The
report refuses sessions measured on other databases. ``make clock-hold-report-cases`` ties the first SRAM clock pin of a
copy of the frame netlist low (``tests/cases/clock_hold_sram_clock.sed``) and
passes when the session stops on this line::

    clock-hold-report: FAIL u_frame/u_store.g_copy[0].u_ram.u_macro/clk has no core_clk arrival

Each corner is timed in a session of its own. With both corners in one
session the fast corner took the slow views' pin capacitances and read the
partition pins 5 to 6 ps and the partition sinks 10 to 12 ps early at FF. Shift mode and the
typical corner are not part of this report.
