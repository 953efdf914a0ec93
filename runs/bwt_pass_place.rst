.. ----------------------------------------------------------------------------
.. bwt_pass_place.rst: first placements of the pass partition
.. ----------------------------------------------------------------------------

=========================
Pass partition placement
=========================

1 Result
========

The pass partition places at the slow corner with the functional constraints
and meets the period with 2.4 ps to spare. The table gives the three runs that
decided the flow, in order.

===  ===========================================  ========  ===========  ======  ==========
run  change                                       WNS ps    TNS ps       hold    cell um2
===  ===========================================  ========  ===========  ======  ==========
1    first placement                              -152.7    -23,263      -8.2    3,986
2    test pins free, with a 4 ns budget           -3,606.6  -16,894,201  -8.2    4,043
3    strap budget 50 ps, functional mode          +2.4      0            -8.2    3,964
===  ===========================================  ========  ===========  ======  ==========

Hold is reported with ideal clocks and is repaired after the clock tree. A
trial global route of run 3 (not a flow stage) gives no overflow on any layer,
with 264,021 um of wire. The placed utilization is 54.3% and SLVT is 8.5% of
the cells.

.. image:: bwt_pass_place.png

The picture is written by ``flow/common/image.tcl`` (``make image-bwt_pass``)
from the placed database, without the supply grid. The block copies stand in
the south corners, the order buffer forms two towers between them and the
bucket-start macro stands on copy 0. The cells gather under the north pins and
in the three channels where the macros' pins face.

2 Strap at the link budget
==========================

The first run missed by 152.7 ps on every path from ``ctx_sel``::

    Startpoint: ctx_sel[1] (input port clocked by core_clk)
    Endpoint: u_store.first_data[76]$_DFF_P_
                          444.0  684.0 ^ input external delay
         7   28.6   94.0   78.0  762.0 ^ ctx_sel[1] (in)
                               -152.7   slack (VIOLATED)

The constraints gave the strap the 444 ps of a link input, while the RTL uses
it directly, as the specification allows, in the position adder of the digit
lookup, 18 cells deep. The constraints now give the strap 50 ps, since the top
ties it beside the pin.

3 Test pins left free
=====================

With ``SDC_FREE_TEST_PINS`` set, the global placement checks first found 4,766
unconstrained endpoints, every one a scan-enable pin of a flop or clock gate.
The constraints then gave ``scan_en`` and ``test_mode`` the shift budget of
4 ns, which against the 888.8 ps clock fails by 3.6 ns on every scan enable
(run 2), and repair buffered the enable net for nothing.

The placement stages therefore time functional mode, with the constraints'
case analysis on both pins. The stages that repair hold after the clock tree
are to set ``SDC_FREE_TEST_PINS``, and need a budget for the two pins that the
functional period can meet, or a setup exception with its reason.

4 Critical path
===============

The worst path of run 3 is the one-cycle bucket update loop of the
architecture, from the update-stage digit through the same-bucket compare,
the adder and the bypass into the operand flops. It is an RTL path, and the
placement leaves it 2.4 ps::

    Startpoint: digit[0][1]$_DFFE_PN_
    Endpoint: u_bucket.operand_a[9]$_DFF_P_
                                   2.4   slack (MET)

5 Not checked
=============

The clock tree, hold repair, routing and DRC are not run. The scan chains are
not stitched: each SI takes its own flop's QN until chains are stitched by
location after placement.
