.. ----------------------------------------------------------------------------
.. bwt_top_place.rst: first placement of the top with partition views
.. ----------------------------------------------------------------------------

==============
Top placement
==============

1 Result
========

The top places on an L-shaped outline with the five partitions as hardened
cells, seen through the LEF and slow-corner Liberty written from their placed
databases (``make abstract-bwt_pass abstract-bwt_frame``). It meets the period
with 149.2 ps to spare. The table gives its runs in order.

===  ===============================================  ========  ==========  ========  ========
run  change                                           WNS ps    TNS ps      hold ps   cell um2
===  ===============================================  ========  ==========  ========  ========
1    first placement                                  -3,653.3  -1,020,658  -1,394.0  3,021
2    views without clock-tree arcs, scan budget off   +149.2    0           -8.3      2,764
===  ===============================================  ========  ==========  ========  ========

A trial global route of run 2 (not a flow stage) gives no overflow on any
layer, with 287,347 um of wire, all of it on M2 to M6 outside the partitions.
The top's own cells take 52.0% of the core with the partitions, and SLVT is
7.1% of its cells. The worst path is ``s_axis_tready`` against its 444 ps
output budget.

.. image:: bwt_top_place.png

The picture is written by ``flow/common/image.tcl`` (``make image-bwt_top``)
from the placed database, without the supply grid. The passes fill the bottom
row from west to east with 10 um channels, the frame stands 5 um from the
notch, and the ingest buffer lies between the west pins and the frame's
ingest pins. The stations lie along the spine, and the output buffer at the
notch's inner corner beside the ``m_axis`` pins.

2 Outline and pins
==================

The outline is a polygon, and OpenROAD makes rows only inside it, so the
entropy coder's quarter has no rows. The pin placer failed on it as soon as a
pin had an edge region::

    [INFO PPL-0067] Restrict pins [ s_axis_tdata[0] ... ] to region 245.10u-335.20u at the LEFT edge.
    Error: global_place.tcl, 19 vector::_M_range_check: __n (which is 30822) >= this->size() (which is 30822)

Every pin of the top is therefore placed by ``flow/bwt_top/pins.tcl`` in
columns of M6 tracks, the ``m_axis`` pins on the notch's west edge.

3 Partition views
=================

In run 1 every path out of a partition arrived 1.4 ns before the clock::

    0.0    0.0 ^ u_pass1/core_clk (bwt_pass)
    -1386.0 -1386.0 v u_pass1/period_done (bwt_pass)
    -1394.0   slack (VIOLATED)

The timing model written from a placed partition carries clock-tree arcs of
1.1 to 2.3 ns, which stand for its clock net before any tree is built. The
views are now written without them, and with the partition's 240 ps source
latency taken out, until the partitions have their trees.

4 Scan ports
============

Run 1 also missed by 3.65 ns from the lockup latches to ``scan_out``, which
carried the 4 ns shift budget against the functional clock. The constraints
now leave the scan ports idle in functional mode.

5 Open
======

The global placement checks report 44 unconstrained endpoints, so the top's
flow reports them without stopping. 40 are the lockup latches, whose inputs
are the partitions' scan outputs, tied low until the chains are stitched. The
other 4 are the station flops ``frame_up[1]``, ``pass1_up[1]``, ``pass2_up[1]``
and ``pass3_up[1]``, which carry ``dn_ord_seed`` of a pass, a constant. The
clock tree, hold repair, routing and DRC are not run.
