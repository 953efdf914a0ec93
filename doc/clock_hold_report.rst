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
present figures come from the runs of record (the pass at a0716ee, the frame at
49d7c22 and the top of T-9). Times are in ps from the ``core_clk`` port at SS,
midway between the early and late arrival, unless FF is named. Figures marked
\* rest on the abstract, typical-only SRAM views and are estimates.

2 Clock tree
============

The clock passes two trunk buffers to the hub in the spine (95.5 ps, FF
63.0 ps), then one arm and one tap of the H-tree and one delay buffer ahead of
each partition pin. The table gives the arrival at each partition clock pin
against the specification's budget.

=========  ===============  ========  ========  ==================
instance   arm and tap      SS ps     FF ps     budget at SS
=========  ===============  ========  ========  ==================
u_frame    west, 3W/8       236.1     157.5     240 ± 10 ps
u_pass0    west, W/8        233.8     155.7     240 ± 10 ps
u_pass1    west, 3W/8       235.5     157.0     240 ± 10 ps
u_pass2    east, 5W/8       237.6     160.1     240 ± 10 ps
u_pass3    east, 7W/8       235.5     157.7     240 ± 10 ps
=========  ===============  ========  ========  ==================

The pins lie within 3.7 ps of each other at SS and 4.4 ps at FF. Each
partition builds its tree from its pin, and the table gives the buffers and
clock gates of each tree, the cells that a sink's clock passes, and the delay
from the pin to the flops and SRAM clock pins.

=========  =======  =====  ==========  ==========  =======  =======  =======  ================
instance   buffers  gates  levels to   levels to   to flop  to flop  to flop  to SRAM pin
                           flops       SRAMs       min      mean     max      min to max
=========  =======  =====  ==========  ==========  =======  =======  =======  ================
u_frame    2,386    272    9 to 11     7 to 10     233.2    255.2    283.3    221.7 to 263.4\*
u_pass0    1,734    262    8 to 13     8 to 10     223.7    258.4    277.8    223.6 to 281.0\*
u_pass1    1,734    262    8 to 13     8 to 10     223.7    258.4    277.8    223.6 to 281.1\*
u_pass2    1,734    262    8 to 13     8 to 10     224.8    259.4    278.8    224.6 to 282.1\*
u_pass3    1,734    262    8 to 13     8 to 10     224.7    259.4    278.8    224.6 to 282.0\*
=========  =======  =====  ==========  ==========  =======  =======  =======  ================

Every flop and SRAM pin lies inside the specification's window of 220 to
285 ps from the pin, the earliest at 221.7 ps\* (a frame SRAM) and the latest
at 283.3 ps (a frame flop).

3 Insertion and skew
====================

The table gives the insertion delay and the skew of each partition instance,
of the top's own flops and of the whole hierarchy, against the specification's
limits.

=========  =======  =======  =======  =================  ======  =========  ==========
group      flop     flop     flop     SRAM pins          skew,   skew, all  skew limit
           min      mean     max      min to max         flops   sinks
=========  =======  =======  =======  =================  ======  =========  ==========
u_frame    469.3    491.3    519.4    457.8 to 499.5\*   50.1    61.6\*     80
u_pass0    457.6    492.2    511.6    457.4 to 514.9\*   54.0    57.5\*     80
u_pass1    459.2    493.9    513.3    459.1 to 516.5\*   54.0    57.5\*     80
u_pass2    462.4    497.0    516.4    462.2 to 519.7\*   54.0    57.5\*     80
u_pass3    460.2    494.9    514.3    460.1 to 517.5\*   54.0    57.5\*     80
top        466.4    493.2    534.2    \-                 67.8    67.8       \-
hierarchy  457.6    \-       534.2    457.4 to 519.7\*   76.6    76.8\*     100
=========  =======  =======  =======  =================  ======  =========  ==========

The latest sink is a top flop at 534.2 ps, against the specification's limit
of 595 ps. At FF the skew is 29.7 to 37.0 ps among each partition's flops and
57.5 ps among all flops (58.7 ps\* with the SRAM pins).

4 SRAM clock pins
=================

The table sets the SRAM clock pins of each partition against its flops, each
with its mean and its range (latest less earliest).

=========  =========  ==========  ==========  ===========  ==============
instance   flop mean  flop range  SRAM mean   SRAM range   SRAM less flop
=========  =========  ==========  ==========  ===========  ==============
u_frame    491.3      50.1        482.9\*      41.7\*        -8.4\*
u_pass0    492.2      54.0        489.5\*      57.5\*        -2.8\*
u_pass1    493.9      54.0        491.1\*      57.5\*        -2.8\*
u_pass2    497.0      54.0        494.2\*      57.5\*        -2.8\*
u_pass3    494.9      54.0        492.1\*      57.5\*        -2.8\*
=========  =========  ==========  ==========  ===========  ==============

At FF the SRAM means lie 1.1 ps\* (frame) and 2.1 ps\* (passes) ahead of the
flops.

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
u_frame to u_pass0  block  138   485.3   492.0    499.1        6.7 (-17.8 to 33.8)      7.1 (-11.6 to 30.1)
u_frame to u_pass0  order  94    490.8   485.7    490.3        -5.1 (-24.9 to 23.0)     4.6 (-29.2 to 28.1)
u_pass0 to u_pass1  block  138   480.5   485.7    500.7        5.2 (-22.3 to 25.0)      15.0 (-6.0 to 28.5)
u_pass0 to u_pass1  order  93    498.4   483.0    492.1        -15.4 (-22.3 to -10.1)   9.1 (0.3 to 19.8)
u_pass1 to u_pass2  block  138   482.2   495.0    503.9        12.8 (-14.8 to 37.0)     8.9 (-9.7 to 20.7)
u_pass1 to u_pass2  order  93    500.0   505.7    495.2        5.7 (-11.2 to 14.3)      -10.4 (-24.4 to 11.0)
u_pass2 to u_pass3  block  138   485.3   505.7    501.8        20.4 (0.0 to 32.6)       -3.9 (-17.3 to 2.0)
u_pass2 to u_pass3  order  93    503.2   507.5    493.1        4.3 (-2.3 to 10.0)       -14.4 (-24.4 to -1.9)
u_pass3 to u_frame  block  138   483.2   494.1    486.9        11.0 (-7.6 to 22.6)      -7.2 (-20.3 to -1.2)
u_pass3 to u_frame  order  93    501.0   493.7    488.1        -7.4 (-12.1 to -1.2)     -5.6 (-11.6 to 7.1)
==================  =====  ====  ======  =======  ===========  =======================  =======================

A positive difference takes hold margin from the hop and gives it to setup. At
FF every bit's difference lies between -17.3 and 24.4 ps.

6 Hold across the partition boundaries
======================================

The table gives the worst hold slack of the paths through each partition's
input and output pins, with the coupling capacitors grounded as sign-off reads
them and left out (the early bound).

=========  =====  =============  =============  =========  =========
instance   pins   SS, grounded   FF, grounded   SS, early  FF, early
=========  =====  =============  =============  =========  =========
u_frame    in     123.8          57.0           87.3       39.4
u_frame    out    29.2           7.2            16.4       0.7
u_pass0    in     103.1          58.1           73.4       37.9
u_pass0    out    45.4           16.5           19.2       -1.3
u_pass1    in     115.0          45.9           97.2       42.7
u_pass1    out    43.2           18.9           18.3       3.5
u_pass2    in     140.6          55.3           104.6      46.6
u_pass2    out    39.9           20.0           8.7        -0.2
u_pass3    in     136.5          57.8           135.6      62.1
u_pass3    out    170.4          103.9          81.3       39.3
=========  =====  =============  =============  =========  =========

With grounded coupling every boundary meets hold, the least margin being
7.2 ps at FF from ``u_frame/dn_blk_data[22]`` to its station. At the early
bound ``u_pass0/dn_blk_data[110]`` reaches its station flop ``pass1_up[204]``
with -1.3 ps at FF, and ``u_pass2``'s outputs have -0.2 ps. The early bound is a
figure, because sign-off grounds the coupling capacitors.

7 Hold buffers and SLVT
=======================

The finish stage's summary of each level (``build/LEVEL/reports/final_summary.txt``)
gives the area of the hold buffers, the cells named ``hold*``, and the SLVT
share of the cells, which the table sets against the specification's limits.

=========  ================  ==============  ==========  ==========  ===========  ===========
level      hold buffer um2   cell area um2   hold share  limit       SLVT share   limit
=========  ================  ==============  ==========  ==========  ===========  ===========
bwt_pass   248.8             4,566.0         5.4%        under 10%   7.9%         at most 25%
bwt_frame  245.3             4,894.0         5.0%        under 10%   10.4%        at most 25%
bwt_top    232.4             2,955.8         7.9%        under 10%   4.8%         at most 25%
=========  ================  ==============  ==========  ==========  ===========  ===========

The summary leaves out the 60 delay cells (``budget_hold*``) that the top's ECO
adds at partition pins, and with them the top's hold buffers take 236.8 um2, or
8.0%, in the flat netlist.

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
