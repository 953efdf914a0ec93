.. ----------------------------------------------------------------------------
.. bwt_frame_place.rst: first placement of the frame partition
.. ----------------------------------------------------------------------------

==========================
Frame partition placement
==========================

1 Result
========

The frame places at the slow corner with the functional constraints and meets
the period with 33.5 ps to spare. The table gives its runs in order.

===  ===========================================  ========  ===========  ======  ==========
run  change                                       WNS ps    TNS ps       hold    cell um2
===  ===========================================  ========  ===========  ======  ==========
1    first placement                              +13.6     0            -8.3    4,244
2    test pins free, with a 4 ns budget           -3,605.2  -17,830,549  -8.2    4,273
3    functional mode, RTL at commit 105938c       +33.5     0            -8.2    4,196
===  ===========================================  ========  ===========  ======  ==========

Run 2 failed for the reason given for the pass partition, and the same change
to the flow fixed it. Hold is reported with ideal clocks. A trial global route
of run 3 (not a flow stage) gives no overflow on any layer, with 266,067 um of
wire. The placed utilization is 54.1% and SLVT is 12.1% of the cells.

.. image:: bwt_frame_place.png

The picture is written by ``flow/common/image.tcl`` (``make image-bwt_frame``)
from the placed database, without the supply grid. The links and the clock
are on the south edge, ingest and status on the west edge below block copy 0,
and ``out_*`` on the east edge at the southeast corner.

2 Critical path
===============

The worst path is the histogram's pair update, the same one-cycle loop as the
pass partition's bucket update, in count mode. The digit flop drives 115
loads through three buffers before the compare::

    Startpoint: u_ingest.u_histogram.in_digit0[1]$_DFF_P_
    Endpoint: u_ingest.u_histogram.operand_a[1]$_DFF_P_
        44   58.2   62.6   47.6  412.7 v place5224/Y (BUFx10_ASAP7_75t_L)
                                  33.5   slack (MET)

3 Not checked
=============

The clock tree, hold repair, routing and DRC are not run, and the scan chains
are not stitched.
