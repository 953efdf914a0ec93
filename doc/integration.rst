.. ----------------------------------------------------------------------------
.. integration.rst: notes for chip integration of Gangneung-BWT
.. ----------------------------------------------------------------------------

==========================
Gangneung-BWT integration
==========================

1 Placement in the chip
=======================

The engine is an L-shaped block whose northeast quarter is left to the entropy
coder. Ingest, the register port and the scan ports are on the west edge. The
output stream leaves on the notch's west edge just above its inner corner, so the
entropy coder takes it without a long route. The core clock enters at the middle
of the south edge from the chip spine. The block routes signals up to M7 and
carries its supply mesh on M8 and M9, fed from the bump array at a 40 um pitch
for each rail.

2 Clocks and timing
===================

``core_clk`` runs at 888.8 ps in functional mode and ``reg_clk`` at 10 ns,
asynchronous to it. Both run at 10 ns in scan shift. Every port budget counts
from the mean clock arrival at the engine's registers at each corner, so the
chip's timing must place the launching and capturing registers outside against
that arrival. The table lists the budgets that the block meets.

===========  ==========  =====================  =====================
ports        clock       input delay (max)      output delay (max)
===========  ==========  =====================  =====================
s_axis_*     core_clk    444 ps                 444 ps
m_axis_*     core_clk    311 ps                 311 ps
reg_*        reg_clk     4 ns                   4 ns
all (shift)  both        4 ns                   4 ns
===========  ==========  =====================  =====================

The mean register arrival is measured on the routed block at each corner and is
handed over in ``bwt_top.latency`` (section 5). The table gives it from that
file, for the routed top that is handed over (T-13), from the clock port.

=========  ========  ========  ========
clock      SS        TT        FF
=========  ========  ========  ========
core_clk   491.5 ps  371.7 ps  301.3 ps
reg_clk    80.2 ps   57.8 ps   42.2 ps
=========  ========  ========  ========

3 Resets and start-up
=====================

``core_rst_n`` and ``reg_rst_n`` are asynchronous, active low and synchronized
inside, and both clocks must run while either is low. ``core_rst_n`` must stay
low for at least 16 ``core_clk`` cycles and ``reg_rst_n`` for at least 4
``reg_clk`` cycles. After a core reset the engine writes the identity seed into
pass 0 for about 600 cycles and reports ``STATUS.ready`` once it is done. Blocks
may be sent at once. The ingest buffer takes up to 24 beats while the seed is
written, and ``s_axis_tready`` holds back the rest until the frame takes beats.

4 Test
======

Scan runs at 10 ns with ``scan_en`` and ``test_mode`` at 1. The nine chains
enter on ``scan_in`` and leave on ``scan_out``. Chains 0 to 7 run through the
five partitions on ``core_clk`` with a lockup latch at every partition boundary,
and chain 8 holds the ``reg_clk`` registers. With ``test_mode`` at 1 no memory is
written or read. After test, both resets are applied as at power-up (the
interface, section 5.1), and the core reset writes the seed again before
functional traffic.

The shift constraints hold ``test_mode`` at 1, which is static for a whole test
session, and leave ``scan_en`` free. Its fall at the end of shift and its rise
after capture are timed against the 10 ns shift clocks with the tester's 4 ns
budget, as are the capture paths.

The clock gates are the kit's ``ICGx1``. With ``scan_en`` held at 1, OpenSTA
(also inside OpenROAD) takes the gate's conditional clock arc, which has a fall
edge only, and drops its rising edge, so on the kit's views the flops behind
the gates are not timed. An analysis that holds ``scan_en`` at 1 must either
read views whose conditional arc is made unconditional, as the sign-off command
does, or leave ``SE`` unknown at every gate (``set_logic_dc`` on the gates'
``SE`` pins). With ``scan_en`` free, as delivered, both arcs stay.

5 Deliverables
==============

``make handoff`` builds every level to its GDS, views and hand-off files in
the same order as ``make signoff``, and copies what integration takes into one
folder per level, ``build/handoff/LEVEL``. A stage runs again only when the
content of its inputs has changed, so on a built tree the target only copies.
``make signoff`` ends with the same copy. A missing or empty file stops the
target before anything is copied, and a level's folder appears only when its
copy and manifest are complete. The table lists the files of one folder and
the script that writes each.

=================================  ==========================================  ================================
file                               content                                     written by
=================================  ==========================================  ================================
``final.gds``                      layout, with the partitions' GDS at the     KLayout, ``flow/common/gds.py``
                                   top
``LEVEL.lef``                      abstract                                    OpenROAD,
                                                                               ``flow/common/views.tcl``
``LEVEL_slow.lib``,                timing models at SS, TT and FF, each        OpenROAD,
``LEVEL_typical.lib``,             written in a session of its own and timed   ``flow/common/views.tcl``
``LEVEL_fast.lib``                 from the level's own clock pin
``final.v``                        netlist without fill and tap cells          OpenROAD,
                                                                               ``flow/common/finish.tcl``
``final.spef``                     extracted parasitics of the routed level,   OpenROAD,
                                   for every corner                            ``flow/common/finish.tcl``
``constraints/LEVEL.func.sdc``,    constraints of the functional and shift     the repository
``constraints/LEVEL.shift.sdc``    modes
``LEVEL.budget``                   every port's delay budget, in ps from the   OpenROAD,
                                   mean register arrival                       ``flow/common/handoff.tcl``
``LEVEL.latency``                  clock arrival at the registers and macro    OpenROAD,
                                   clock pins at SS, TT and FF                 ``flow/common/handoff.tcl``
``LEVEL.manifest``                 size and SHA-256 of every file, with the    ``mk/handoff.mk``
                                   commit and whether the tree was clean
=================================  ==========================================  ================================

The kit has one extraction rule set, so the parasitics are the same at SS, TT
and FF, and one SPEF serves all three corners. The corners differ only in the
Liberty of the cells and macros. The sign-off command extracts each corner
again with the same rules, and its three files equal ``final.spef`` apart from
the date line. The file keeps every coupling capacitor, which the flow and the
sign-off command read grounded at a factor of 1. The level's timing models,
budget and latency files were timed on the same file.

The constraints source ``/opt/signoff/sdc.tcl`` of the installed sign-off
command, whose ``at_mean_arrival`` counts every port delay from the mean
register arrival at each corner. That file is not in the folder. The manifest
gives its size and SHA-256, and ``LEVEL.budget`` gives the same delays as
numbers. With ``::clock_tree_built`` set to 1 the constraints propagate the
clocks, as for a routed block.

The top's netlist instantiates the partitions, whose netlists are in their own
folders. The partitions also write a fast view with coupling at its early
bound (``LEVEL_fast_early.lib``) for the top's ECO, which is not handed over.
The budget, latency and manifest files of the layout that is handed over are
kept in ``runs/handoff``. They were collected at cd48596, on the P-11 pass,
the F-8 frame and the T-13 top.

The top's abstract is a rectangle of 510.084 by 340.2 um whose obstructions
cover the notch too, because the kit's technology LEF defines no overlap layer
for a rectilinear outline. The notch that is left to the entropy coder must be
taken from the DEF or GDS outline.

6 Clock and hold
================

The core clock enters at the middle of the south edge and runs as a trunk to a
hub, then as an H-tree along the spine to the five partition pins, which it
reaches at the same time. Each partition builds its own tree from its pin, with
the SRAM clock pins on the register tree, and the top's own flops are delayed to
the partitions' mean sink arrival. Hold is repaired in each partition against
its port budgets, and at the top on the partitions' fast views and on a list of
pins and endpoints taken from flat timing. The table gives the figures of the
layout that is handed over (P-11 pass, F-8 frame, T-13 top), at SS unless
stated, from the sign-off and flat timing runs of ``runs/twelfth_pass.rst``
and from ``make clock-hold-report`` on the same databases
(``doc/clock_hold_report.rst``). Figures at the SRAM pins rest on the
abstract SRAM views and are estimates.

==========================================  ==========================  ============
figure                                      measured                    limit
==========================================  ==========================  ============
insertion delay, flat                       521.0 ps                    595 ps
skew across the hierarchy, flat             63.9 ps                     100 ps
skew within a partition, flat               57.4 ps (pass), 61.5 ps     80 ps
                                            (frame)
partition clock pins                        234.3 to 235.7 ps           240 ± 10 ps
partition pin to sinks, flat                passes 222.6 to 281.0 ps,   220 to 285 ps
                                            frame 221.8 to 283.3 ps
hold slack at FF, sign-off                  pass +6.5 ps, frame         0
                                            +8.1 ps, top +1.9 ps
hold slack, flat, functional, SS / FF       +12.2 / +1.9 ps             0
hold slack, flat, shift, SS / FF            +12.2 / +1.9 ps             0
hold slack, flat at FF, early bound         +0.6 ps (both modes);       no limit
                                            three partition output
                                            pins 0.1 to 0.2 ps under
                                            their hold budget
hold buffers, share of cell area            pass 5.4%, frame 5.0%,      under 10%
                                            top 8.1%
==========================================  ==========================  ============

Every flop and SRAM clock pin of every partition lies inside the window of
pin-to-sink delay that the specification gives each partition. The top
drives each partition clock pin from a BUFx4 or stronger.

With every coupling capacitor at its early bound (a neighbour switching the
same way), flat hold reads +0.6 ps at FF in both modes. No limit binds there,
because sign-off grounds the coupling capacitors, but three partition output
pins then take 0.1 to 0.2 ps less than their hold budget of 0 ps on the top's
side: ``u_frame/dn_blk_data[85]``, ``u_pass2/dn_ord_data[41]`` and
``u_pass2/dn_ord_valid[1]``. With coupling grounded every partition pin is
within its budget.

The partitions' timing views take the latest clock arrival for every
clock-to-output arc, so they read hold across a boundary optimistic (on the
T-9 top by 6.5 ps with coupling grounded and 44.9 ps at the early bound on
the worst such path, ``runs/tenth_pass.rst``, section 4). The engine's own
views are written the same way, so hold at its ports is best judged on its
netlist and SPEF rather than on its Liberty. The full clock and hold figures,
each partition pin, link and boundary included, are in
``doc/clock_hold_report.rst``.
