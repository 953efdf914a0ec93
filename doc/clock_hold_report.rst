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
present figures were measured at 62546d5 on the databases of the twelfth
pass, the P-11 pass, the F-8 frame and the T-13 top, whose stage inputs equal
cd48596's (``runs/twelfth_pass.rst``). They are the databases of the hand-off
files in ``runs/handoff``, whose manifests give the SHA-256 of each
``final.v`` and ``final.spef`` timed here. The report's text is kept in
``runs/twelfth_clock_hold_report.txt``. Times are in ps from
the ``core_clk`` port at SS, midway between the early and late arrival, unless
FF is named. Figures marked \* rest on the abstract, typical-only SRAM views
and are estimates.

2 Clock tree
============

The clock passes two trunk buffers to the hub in the spine (95.2 ps, FF
63.0 ps), then one arm and one tap of the H-tree and one delay buffer ahead of
each partition pin. The delay buffer is a BUFx4 ahead of ``u_frame``,
``u_pass0`` and ``u_pass1``, a BUFx4f ahead of ``u_pass2`` and a BUFx5 ahead
of ``u_pass3``. The table gives the arrival at each partition clock pin against
the specification's budget.

=========  ===============  ========  ========  ==================
instance   arm and tap      SS ps     FF ps     budget at SS
=========  ===============  ========  ========  ==================
u_frame    west, 3W/8       235.7     157.3     240 ± 10 ps
u_pass0    west, W/8        234.3     156.3     240 ± 10 ps
u_pass1    west, 3W/8       235.1     156.8     240 ± 10 ps
u_pass2    east, 5W/8       235.3     160.5     240 ± 10 ps
u_pass3    east, 7W/8       234.4     158.8     240 ± 10 ps
=========  ===============  ========  ========  ==================

The pins lie within 1.4 ps of each other at SS and 4.2 ps at FF. Each
partition builds its tree from its pin, and the table gives the buffers and
clock gates of each tree, the cells that a sink's clock passes, and the delay
from the pin to the flops and SRAM clock pins.

=========  =======  =====  ==========  ==========  =======  =======  =======  ================
instance   buffers  gates  levels to   levels to   to flop  to flop  to flop  to SRAM pin
                           flops       SRAMs       min      mean     max      min to max
=========  =======  =====  ==========  ==========  =======  =======  =======  ================
u_frame    2,386    272    9 to 11     7 to 10     233.3    255.2    283.3    221.8 to 263.4\*
u_pass0    1,734    262    8 to 13     8 to 10     223.8    258.5    277.9    223.6 to 281.0\*
u_pass1    1,734    262    8 to 13     8 to 10     223.8    258.5    277.9    223.6 to 281.0\*
u_pass2    1,734    262    8 to 13     8 to 10     223.3    257.9    277.4    223.1 to 280.5\*
u_pass3    1,734    262    8 to 13     8 to 10     222.8    257.5    277.0    222.6 to 280.1\*
=========  =======  =====  ==========  ==========  =======  =======  =======  ================

Every flop and SRAM pin of every partition lies inside the specification's
window of 220 to 285 ps from the pin. The earliest sink is a ``u_frame`` SRAM
pin at 221.8 ps\*, the earliest flop a ``u_pass3`` flop at 222.8 ps, and the
latest sink a ``u_frame`` flop at 283.3 ps.

3 Insertion and skew
====================

The table gives the insertion delay and the skew of each partition instance,
of the top's own flops and of the whole hierarchy, against the specification's
limits.

=========  =======  =======  =======  =================  ======  =========  ==========
group      flop     flop     flop     SRAM pins          skew,   skew, all  skew limit
           min      mean     max      min to max         flops   sinks
=========  =======  =======  =======  =================  ======  =========  ==========
u_frame    469.0    491.0    519.0    457.5 to 499.1\*   50.0    61.5\*     80
u_pass0    458.1    492.7    512.2    457.9 to 515.3\*   54.1    57.4\*     80
u_pass1    458.9    493.5    513.0    458.7 to 516.1\*   54.1    57.4\*     80
u_pass2    458.6    493.2    512.7    458.4 to 515.8\*   54.1    57.4\*     80
u_pass3    457.2    491.9    511.4    457.1 to 514.5\*   54.1    57.4\*     80
top        465.2    492.9    521.0    \-                 55.8    55.8       \-
hierarchy  457.2    \-       521.0    457.1 to 516.1\*   63.8    63.9\*     100
=========  =======  =======  =======  =================  ======  =========  ==========

The latest sink is a top flop at 521.0 ps, against the specification's limit
of 595 ps. At FF the skew is 29.7 to 37.2 ps among each partition's flops,
31.6 ps among the top's flops and 41.1 ps among all flops (42.3 ps\* with the
SRAM pins).

4 SRAM clock pins
=================

The table sets the SRAM clock pins of each partition against its flops, each
with its mean and its range (latest less earliest).

=========  =========  ==========  ==========  ===========  ==============
instance   flop mean  flop range  SRAM mean   SRAM range   SRAM less flop
=========  =========  ==========  ==========  ===========  ==============
u_frame    491.0      50.0        482.5\*      41.6\*        -8.5\*
u_pass0    492.7      54.1        489.9\*      57.4\*        -2.9\*
u_pass1    493.5      54.1        490.7\*      57.4\*        -2.9\*
u_pass2    493.2      54.1        490.4\*      57.4\*        -2.9\*
u_pass3    491.9      54.1        489.1\*      57.4\*        -2.8\*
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
u_frame to u_pass0  block  138   484.9   488.9    499.7        4.0 (-13.0 to 33.8)      10.8 (-19.3 to 28.2)
u_frame to u_pass0  order  94    490.5   492.6    490.9        2.1 (-16.6 to 27.4)      -1.7 (-30.6 to 14.8)
u_pass0 to u_pass1  block  138   481.0   493.7    500.5        12.8 (-8.8 to 46.5)      6.8 (-27.9 to 27.0)
u_pass0 to u_pass1  order  93    499.0   493.8    491.9        -5.2 (-23.8 to 21.7)     -1.9 (-36.4 to 20.4)
u_pass1 to u_pass2  block  138   481.8   498.1    500.2        16.3 (-8.9 to 35.4)      2.2 (-16.1 to 13.9)
u_pass1 to u_pass2  order  93    499.8   503.0    491.6        3.2 (-5.1 to 11.8)       -11.4 (-25.9 to 1.3)
u_pass2 to u_pass3  block  138   481.5   507.4    498.7        25.9 (4.9 to 35.5)       -8.7 (-20.8 to -3.3)
u_pass2 to u_pass3  order  93    499.5   507.7    490.0        8.2 (3.7 to 13.3)        -17.7 (-26.2 to -7.7)
u_pass3 to u_frame  block  138   480.1   501.7    486.5        21.6 (-10.9 to 33.3)     -15.2 (-28.9 to 7.0)
u_pass3 to u_frame  order  93    498.0   499.3    487.7        1.3 (-15.6 to 11.1)      -11.6 (-23.4 to 8.4)
==================  =====  ====  ======  =======  ===========  =======================  =======================

A positive difference takes hold margin from the hop and gives it to setup. At
FF every bit's difference lies between -22.1 and 31.1 ps.

6 Hold across the partition boundaries
======================================

The table gives the worst hold slack of the paths through each partition's
input and output pins, with the coupling capacitors grounded as sign-off reads
them and left out (the early bound).

=========  =====  =============  =============  =========  =========
instance   pins   SS, grounded   FF, grounded   SS, early  FF, early
=========  =====  =============  =============  =========  =========
u_frame    in     131.7          51.4           87.5       48.3
u_frame    out    28.2           9.8            17.0       0.6
u_pass0    in     151.9          66.2           136.7      56.8
u_pass0    out    36.2           9.4            15.9       1.3
u_pass1    in     111.0          40.7           116.8      44.2
u_pass1    out    37.5           14.8           12.8       2.1
u_pass2    in     137.6          53.0           142.3      56.3
u_pass2    out    35.5           20.2           9.1        1.2
u_pass3    in     140.4          57.5           148.2      61.6
u_pass3    out    160.1          101.1          80.3       38.4
=========  =====  =============  =============  =========  =========

With grounded coupling every boundary meets hold, the least margin being
9.4 ps at FF from ``u_pass0/dn_ord_valid[3]`` to its station flop
``pass1_up[93]``. At the early bound the least margin is 0.6 ps at FF, from
``u_frame/dn_blk_data[29]`` to its station flop ``pass0_up[123]``. The early
bound is a figure, because sign-off grounds the coupling capacitors.

This report measures slack only. Flat timing at the early bound
(``make flat-timing FLAT_COUPLING=early CORNER=fast``, in both modes, on the
same databases; ``runs/twelfth_pass.rst``, section 6) also holds each
partition pin to its hold budget of 0 ps on the top's side, and three output
pins fall 0.1 to 0.2 ps short of it: ``u_frame/dn_blk_data[85]``,
``u_pass2/dn_ord_data[41]`` and ``u_pass2/dn_ord_valid[1]``. With coupling
grounded every pin is within its budget.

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
bwt_top    229.9             2,964.6         7.8%        under 10%   4.7%         at most 25%
=========  ================  ==============  ==========  ==========  ===========  ===========

The summary leaves out the 123 delay cells (``budget_hold*``) that the top's
ECO adds at partition pins and station endpoints. With them the top's hold
buffers take 238.8 um2 in the flat netlist, or 8.1% of its 2,965.2 um2 of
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
