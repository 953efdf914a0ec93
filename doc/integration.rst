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

The mean register arrival after the clock tree is measured on the routed block at
each corner and is handed over with the timing views. It is not measured yet,
because the block is not yet routed. The clock budget of the plan puts it at
about 510 ps at the slow corner (240 ps to each partition pin and 270 ps inside).

3 Resets and start-up
=====================

``core_rst_n`` and ``reg_rst_n`` are asynchronous, active low and synchronized
inside, and both clocks must run while either is low. ``core_rst_n`` must stay
low for at least 16 ``core_clk`` cycles and ``reg_rst_n`` for at least 4
``reg_clk`` cycles. After a core reset the engine writes the identity seed into
pass 0 for about 600 cycles and reports ``STATUS.ready`` once it is done. Blocks
may be sent at once, because the ingest buffer holds them until the seed is
complete.

4 Test
======

Scan runs at 10 ns with ``scan_en`` and ``test_mode`` at 1. The nine chains
enter on ``scan_in`` and leave on ``scan_out``. Chains 0 to 7 run through the
five partitions on ``core_clk`` with a lockup latch at every partition boundary,
and chain 8 holds the ``reg_clk`` registers. With ``test_mode`` at 1 no memory is
written or read. A core reset must follow every test session, so that the seed
is written again before functional traffic.

5 Deliverables
==============

``make`` builds the views that integration takes from the routed block: GDS, LEF,
Liberty for each corner, the netlist, SPEF and the SDC of each mode. The same
views of the frame and the pass partition, with their port budgets and clock
latency files, come from their own builds. The flow ends at placement in this
release, so the routed views are not built yet.
