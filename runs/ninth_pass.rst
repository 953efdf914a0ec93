.. ----------------------------------------------------------------------------
.. ninth_pass.rst: the top rebuilt on the eighth pass's partitions
.. ----------------------------------------------------------------------------

===================
Ninth pass
===================

1 Changes
=========

The ninth pass ran on the build folder of the eighth: the pass of a0716ee
stood as signed off, the frame's ECO ran again on the a0716ee scripts, and
the top ran from its floorplan on the new views of both. The table lists
the changes.

==========================  =====================================================  ========
change                      reason                                                 commit
==========================  =====================================================  ========
``scripts/early_hold.tcl``  the frame's ECO now leaves those paths out, as the         56d2550
leaves the hold of paths    sign-off constraints of both modes do, and the script
launched by ``test_mode``   then read ten SRAM enables behind ``test_mode`` (worst
out                         -15.4 ps) that no sign-off mode times
budget list from the flat   15 partition pins within 2 ps of their hold budget or   e0856fd
runs of the rebuilt top     short of it (four u_pass1 outputs short by up to
                            2.4 ps at SS)
the top's ECO reads its     flat at that bound the rebuilt top read -12.0 ps at    98d723a
own nets at ``fast_early``  FF on its own ``s_axis_tdata`` input paths, which its
with coupling at the early  ECO, with its own coupling grounded, did not see
bound (``ECO_EARLY_OWN``)
==========================  =====================================================  ========

2 The frame
===========

``make LEVEL=bwt_frame THREADS=14 gds views image`` ran the frame's ECO
again from its routed database of the eighth pass, on the scripts of
a0716ee (the tree at 49d7c22). The ECO (1,971 s at 14 threads) read setup
-10.4 ps at SS, hold -2.3 ps at FF and -12.0 ps at ``fast_early`` (-376.5 ps
in all) with the hold of ``test_mode``'s own paths left out, buffered seven
output ports, inserted three drive buffers and 116 hold buffers (the repair
left -1.2 ps at ``u_order.g_group[0].g_bank[0].bank_mask[0]``), routed 701
nets again (3,751, 1,159, 1,114, 8, 4, 4, then 0 markers) and swapped ten
cells: setup +5.7 ps at SS, hold +8.1 ps at FF and -1.5 ps at
``fast_early``. The finish stage (81 s) found no slew violator. Its report,
which times the test pins free and so also the hold of ``test_mode``'s
own launches, reads -6.3 ps at FF on ``test_mode`` into an SRAM's
``we_in``; sign-off holds ``test_mode`` constant in both modes and does not
time it. 36,394 cells, 4,894.0 um2 of cells, hold buffers 5.0% of it and
10.4% SLVT. The layout picture is ``runs/bwt_frame_final.png``.

``scripts/early_hold.tcl`` (56d2550) on the frame's final database: one
endpoint below 0 at the early bound, -1.5 ps at
``u_order.g_group[0].g_bank[0].bank_mask[0]$_DFF_P_/D``. Before 56d2550 the
script also timed ``test_mode``'s own launches and read ten endpoints
(worst -15.4 ps, nine SRAM enables behind ``test_mode``). On the a0716ee
pass it reads three endpoints, -7.5, -5.2 and -0.9 ps, the input paths of
the eighth pass (``runs/eighth_pass.rst``, section 6); the two SRAM enables
that it read there are ``test_mode``'s.

``signoff run signoff/bwt_frame.toml -j 4 --record`` (1,183 s, console
output in ``runs/signoff_bwt_frame.log``): SIGNOFF OPEN, 25 checks pass,
and power and ir stay open on the misstated macro limit of
``signoff/pending``. Setup +5.7 ps at SS, hold +8.1 ps at FF, clock skew
50.1 ps (the locked limit of 80 ps passes, the specification's 50 ps is
missed by 0.1 ps), port skew 26.3 ps, 0 DRC markers judged on 36 of the
die's 176 windows, cell area 4,901 um2.

3 The top
=========

3.1 The first run (T-8)
-----------------------

``make place-bwt_top THREADS=10`` and ``make LEVEL=bwt_top THREADS=10 gds
image`` ran the top from its floorplan on the a0716ee pass's and the new
frame's views, at 49d7c22. The table gives the stage times in seconds.

=========  ============  =====  ===  ===  =====  =====  =======  ======
floorplan  global_place  place  cts  grt  route  eco    eco_fix  finish
=========  ============  =====  ===  ===  =====  =====  =======  ======
11         160           141    411  73   1,914  2,161  1,791    65
=========  ============  =====  ===  ===  =====  =====  =======  ======

Placement read setup -79.4 ps on ideal clocks (11,429 cells); the tree
stage setup 0.0 ps at SS and hold +4.2 ps at FF, with hold buffers at 6.0%
of 2,888.6 um2; the global route setup 0.0 ps and hold -4.2 ps at FF; the
detailed router 6,445, 1,016, 680, 31, 14, 14 and then 0 markers. The ECO's
first round read hold -2.3 ps at SS, -4.4 ps at FF and -5.6 ps at
``fast_early``, sized the listed clock gate, buffered seven output ports,
resized 19 cells and inserted three buffers for slew, inserted 451 hold
buffers and the 45 budget cells of the list, routed 2,693 nets again
(6,926, 764, 400, 22, 2, 2, then 0 markers) and swapped 66 cells: hold
+6.3 ps at SS and -3.4 ps at FF and ``fast_early``. The second round
inserted 40 hold buffers, routed 136 nets beside 79 changed cells again
(1,426, 299, 260, 6, 1, then 0 markers) and read hold +8.5 ps at SS and
+2.1 ps at FF and ``fast_early``. The finish stage moved ten inverters over
the slew limit to the L flavour. Its report: setup 0.0 ps at SS (latch
borrowing at the lockup latches), hold +2.1 ps at FF, 15,900 cells,
2,931.5 um2 of cells, hold buffers 7.1% and 4.9% SLVT.

3.2 Own checks on T-8
---------------------

Flat, with the a0716ee pass and the 49d7c22 frame, partition SPEFs read
with coupling grounded (``make flat-timing-all THREADS=4``):

============  ==========  =========  =========  ======================  ==========================
mode, corner  setup ps    hold ps    budget     worst hold across a     other failures
                                     misses     boundary
============  ==========  =========  =========  ======================  ==========================
func, SS      0.0         +8.5       4          +29.5                   \-
func, FF      0.0         +2.1       2          \-                      \-
shift, SS     +329.2      +23.2      5          \-                      21,561 flops without a
                                                                        capture edge
shift, FF     +557.9      +3.9       0          \-                      the same
============  ==========  =========  =========  ======================  ==========================

The budget misses are all outputs of u_pass1 into u_pass2's link station
(``dn_ord_data[1]``, ``dn_ord_data[18]``, ``dn_ord_lane[0]``,
``dn_ord_valid[0]`` and, in shift, ``dn_ord_word[19]``), whose side at the
top takes up to 2.7 ps less than the budget's 0; the paths themselves hold
by +29.5 ps or more. ``make budget-list`` added them and ten more pins
within 2 ps of their budget to ``flow/bwt_top/eco_budget.txt`` (e0856fd).

With coupling at its early bound in every level (``make flat-timing-all
FLAT_COUPLING=early``): func hold -12.0 ps at FF, on the top's own input
paths from ``s_axis_tdata`` into the ingest buffer's input register (six
of the ten worst paths, -12.0 to -1.8 ps), and -5.6 ps across a boundary
(``u_pass2/dn_blk_data[72]`` into ``pass3_up[166]``); no path inside a
partition reads below -1.7 ps (the seventh pass: -16.6 ps inside each
pass). Shift at FF reads -6.9 ps, on the same input paths. The top's ECO
timed its own nets with coupling grounded, so it could not see them;
98d723a reads them at the early bound in ``fast_early``.

``make clock-targets``: PASS. Insertion 534.2 ps at SS, skew across the
hierarchy 76.7 ps, within the partitions 57.5 ps (passes) and 61.6 ps
(frame), partition pins 233.8 to 237.6 ps at SS (spread 3.8 ps), top
flops 0.3 ps after the partitions' sink mean at SS. Hold buffers 7.2% of
the top's cell area, SLVT 4.9%.

``make scan-sim-all NETLIST=final.v``: PASS at every level (pass 4,504
strobes, frame 4,804, top 34,506 through 9 chains; no macro enable in
shift). ``make reset-sim-gates LEVEL=bwt_top NETLIST=final.v``: PASS
(6,370 core_clk and 566 reg_clk samples, no control output unknown after
reset). ``make reset-sim`` on the RTL: PASS.

``signoff run signoff/bwt_top.toml -j 8 --record`` on T-8 (3,681 s, most
of it in drc): SIGNOFF OPEN, 28 checks pass, and levels alone is open,
since the frame's run is OPEN (power and ir, ``signoff/pending``); the
pass's run of a0716ee passes. Setup 0.0 ps at SS, hold +2.1 ps at FF and
+8.5 ps at SS, shift setup +329.2 ps at SS, 0 DRC markers judged on 364 of
the die's 1,820 windows, no slew over its limit, static IR drop 2.24% and
power 358.5 mW (estimates: SRAM power from the stated macro figures), cell
area 2,932.0 um2. T-8 is superseded by T-9; its console output is not
kept in runs/.

3.3 The second run (T-9)
------------------------

``make LEVEL=bwt_top THREADS=7 gds image`` ran the top's ECO again from
T-8's routed database on e0856fd and 98d723a, with the 60-pin budget list
and the top's own nets read at the early bound in ``fast_early`` (ECO
3,331 s, ``eco_fix`` 2,453 s, finish 79 s). The first round read hold
-2.3 ps at SS, -4.4 ps at FF and -7.5 ps at ``fast_early`` (-73.6 ps in
all; T-8 read -5.6 ps there with its own nets grounded), sized the listed
clock gate, buffered seven output ports, resized 19 cells and inserted
three buffers for slew, inserted 785 hold buffers (451 in T-8) and the 60
budget cells, routed 4,114 nets again (7,454, 768, 402, 9, then 0
markers) and swapped 65 cells: hold +10.3 ps at SS, -3.0 ps at FF and
-2.9 ps at ``fast_early``. The second round resized one cell, inserted 25
hold buffers, routed 330 nets again (1,586, 244, 228, 2, then 0 markers)
and read hold +10.3 ps at SS, +3.0 ps at FF and +1.4 ps at
``fast_early``. The finish stage moved the same ten inverters as in T-8
to the L flavour. Its report: setup 0.0 ps at SS, hold +3.0 ps at FF,
16,234 cells, 2,955.8 um2 of cells, hold buffers 7.9% and 4.8% SLVT. The
layout picture is ``runs/bwt_top_final.png``.

3.4 Own checks on T-9
---------------------

Flat, with the a0716ee pass and the 49d7c22 frame, partition SPEFs read
with coupling grounded (``make flat-timing-all THREADS=4`` at 95436e5):

============  ==========  =========  =========  ======================  ==========================
mode, corner  setup ps    hold ps    budget     worst hold across a     other failures
                                     misses     boundary
============  ==========  =========  =========  ======================  ==========================
func, SS      0.0         +10.3      0          +29.2                   none: PASS
func, FF      0.0         +3.0       0          +7.2                    none: PASS
shift, SS     +329.1      +24.3      0          \-                      21,561 flops without a
                                                                        capture edge
shift, FF     +557.8      +4.4       0          \-                      the same
============  ==========  =========  =========  ======================  ==========================

Every partition pin is within its budget in both modes at both corners,
for the first time since the sixth pass. With coupling at its early bound
in every level (``FLAT_COUPLING=early``): func hold -1.3 ps at FF on three
paths across a boundary (``u_pass0/dn_blk_data[110]`` into
``pass1_up[204]``, -0.9 and -0.2 ps), against -12.0 ps on T-8; shift
+2.3 ps at FF (-6.9 ps on T-8). The budget figures at that bound (55 pins
at SS and 22 at FF in func) measure against budgets set for grounded
coupling and are not judged.

``make clock-targets``: PASS. Insertion 534.2 ps at SS, skew across the
hierarchy 76.8 ps, within the partitions 57.5 ps (passes) and 61.6 ps
(frame), partition pins 233.8 to 237.6 ps at SS (spread 3.7 ps), top
flops 0.6 ps before the partitions' sink mean at SS. Hold buffers 8.0% of
the top's cell area, SLVT 4.8%.

``make scan-sim LEVEL=bwt_top NETLIST=final.v``: PASS (34,506 strobes
through 9 chains, no macro enable in shift). ``make reset-sim-gates
LEVEL=bwt_top NETLIST=final.v``: PASS (6,370 core_clk and 566 reg_clk
samples, no control output unknown after reset). The partitions' final
netlists are those of section 3.2's runs.

``signoff run signoff/bwt_top.toml -j 10 --record`` on T-9 (3,038 s in
its drc check, console output in ``runs/signoff_bwt_top.log``): SIGNOFF
OPEN, 28 checks pass, and levels alone is open, on the frame's run. Its
reason quotes ``signoff/pending`` as it stood when the run started, which
named T-8; the row now names T-9. Figures (``runs/signoff.csv``):

==========================  ==========================  ==========================
figure                      T-8                         T-9
==========================  ==========================  ==========================
setup slack, func SS        0.0 ps                      0.0 ps
hold slack, FF              +2.1 ps                     +3.0 ps
hold slack, SS              +8.5 ps                     +10.3 ps
setup slack, shift SS       +329.2 ps                   +329.1 ps
port skew                   26.8 ps                     25.4 ps
DRC markers                 0 (364 of 1,820 windows)    0 (364 of 1,820 windows)
static IR drop (estimate)   2.24%                       2.24%
power (estimate)            358.5 mW                    358.5 mW
cell area                   2,932.0 um2                 2,956.3 um2
==========================  ==========================  ==========================

Sign-off's hold at FF equals the flow's final report and flat timing's
worst path at FF (+3.0 ps). Sign-off times the top on the partitions'
slow, typical and fast views, each written in a session of its own; the
fast_early views are the flow's alone. The power and the drop rest on the
abstract SRAM views and are estimates.

4 Next work
===========

* ``scripts/budget_list.py`` on T-9's flat runs, written outside the
  repository, adds two pins that stand within 2 ps of their hold budget
  (``u_frame/dn_ord_data[1]`` 0.8 ps and ``u_frame/dn_ord_data[23]``
  0.2 ps), none short of it. The committed list is the one that built T-9;
  ``make budget-list`` adds them for a next ECO of the top.
* The top's sign-off stays OPEN on levels while the frame's run is OPEN on
  the misstated macro limit of ``signoff/pending``.
* The pass's three input paths at the early bound (-7.5 ps at
  ``u_order.write_seed``): each is an input port with a minimum input delay
  of 0, one input buffer and the flop, 350 ps of setup slack at FF, and a
  capture clock 20 ps after the constraints' reference; the hold repair
  left it at -9.0 ps against its 5 ps margin (RSZ-0064) for a reason not
  yet read. A delay cell ahead of each such D pin, as the top's budget
  cells are placed, would mend them.
* The pass's ``route_fix`` stage costs about half an hour for one marker
  that appears at the same place every time.
* The partitions' clock skew against the specification's 50 ps: pass
  54.0 ps, frame 50.1 ps.
