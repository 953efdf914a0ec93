.. ----------------------------------------------------------------------------
.. place_first.rst: first placement of every level
.. ----------------------------------------------------------------------------

=========================
First placement
=========================

1 Result
========

``make place`` took the partitions and then the top, with abstracts of the
placed partitions, through global and detailed placement at the slow corner.
Each partition starts at 54% utilization from its synthesized area. The
pictures are ``bwt_pass_place.png``, ``bwt_frame_place.png`` and
``bwt_top_place.png`` in this folder. The table gives slack before and after
the fixes below.

=========  ==========================  ==============
level      P-1 (first run) WNS ps      after, WNS ps
=========  ==========================  ==============
bwt_pass   -3,606.6 (flow report)      +2.4
bwt_frame  -3,605.2 (flow report)      +33.5
bwt_top    -3,653.1 (flow report)      +149.2
=========  ==========================  ==============

2 Causes and fixes
==================

The flow's first report read -3.6 ns at every level. Its worst path started at
``scan_en``, which the flow leaves free so that shift paths can get hold
repair, with the shift budget of 4 ns on the 888.8 ps clock::

    4000.0 4240.0 v input external delay
      21   29.2   79.0   31.9 4271.9 v scan_en (in)
    ...
                            -3606.6   slack (VIOLATED)

With the test pins held at 0 as in functional mode, the placed pass read
-227.3 ps. That path started at the strap ``ctx_sel``, which had the 444 ps
link budget although the top ties it to constant cells::

    444.0  684.0 ^ input external delay
      7   58.3  742.3 ^ ctx_sel[1] (in)
    ...
              -227.3   slack (VIOLATED)

The strap now has a budget of its own, 50 ps, and the pass's worst path is the
bucket update loop (operand register, digit compare, add, write to the 256
entries), which closes with 2.4 ps to spare. The top's scan ports had the
4 ns shift budget in functional mode too, and now have 100 ps there.

3 Not checked
=============

Hold is not repaired and no clock tree is built, so the hold figures of
-8.2 ps are the uncertainty on ideal clocks. The top's placement reports one
failed check of its own, which is not analysed yet. Routing, overflow and DRC
are not reached.
