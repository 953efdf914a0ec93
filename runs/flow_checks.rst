.. ----------------------------------------------------------------------------
.. flow_checks.rst: the placement checks on bad inputs
.. ----------------------------------------------------------------------------

==========================
Placement checks
==========================

1 Checks
========

Two checks hold the placed design to its constraints and floorplan, and CI
runs both on the pass partition through ``make ci-place``. The table lists
them.

===============================  ==================================================================
check                            fails on
===============================  ==================================================================
``global_place.tcl``             a constraint that matches nothing, an endpoint without slack, a
                                 macro that is loose, outside the core, off the manufacturing grid
                                 or overlapping another, a supply pin without a net, a grid that
                                 fails ``check_power_grid``
``scripts/check_floorplan.py``   utilization at floorplan outside 54 +- 2%, a channel between
                                 partitions over 12 um, a pass in the spine, a cell in the entropy
                                 coder's quarter, a pin off its side or above the level's top
                                 layer, supply pins off M6 (partitions) or M9 (top), a macro
                                 whose pin edge faces the outline or another macro, a plain flop,
                                 a scan flop whose SE does not come from ``scan_en``
===============================  ==================================================================

Each was run once on a bad input, and each failed as below. The inputs are
written by the scripts in ``tests/cases``.

2 Global placement checks
=========================

``tests/cases/ci_place_bad.tcl`` moves bank 1 of group 1 onto bank 0 of
group 1 in the pass floorplan and removes the VDD pins, and
``tests/cases/bwt_pass_unmatched.sdc`` adds a false path from a port that does
not exist. The global placement on them
(``make LEVEL=bwt_pass LEVEL_DIR=build/ci_place_bad FUNC_SDC=tests/cases/bwt_pass_unmatched.sdc
script SCRIPT=flow/common/global_place.tcl``) stopped with four failures::

    [WARNING STA-0366] port 'no_such_port' not found.
    global_place: FAIL 1 constraints match nothing
    global_place: FAIL u_order.g_group\[1\].g_bank\[0\].u_ram.u_macro overlaps u_order.g_group\[1\].g_bank\[1\].u_ram.u_macro
    global_place: FAIL u_order.g_group\[1\].g_bank\[1\].u_ram.u_macro overlaps u_order.g_group\[1\].g_bank\[0\].u_ram.u_macro
    global_place: FAIL VDD grid: PSM-0069
    Error: global_place.tcl, 121 global_place: 4 check failures

The unconstrained-endpoint check failed on real inputs before this run: 4,766
scan enables when the test pins were left free (``bwt_pass_place.rst``), and
44 endpoints at the top (``bwt_top_place.rst``). The supply-pin check failed
on the first global placement, whose timing-driven buffers had no supply
until the flow ran ``global_connect`` after it (3,397 pins).

3 Floorplan check
=================

``tests/cases/check_floorplan_bad.tcl`` turns block copy 1 of the placed pass
to face the outline, moves ``up_blk_data[0]`` into the east half of the north
edge and cuts one scan enable. The check on it
(``openroad -python scripts/check_floorplan.py bwt_pass build/check_floorplan_bad/place.odb``)
failed with exit status 1::

    FAIL macro u_store.g_copy\[1\].u_ram.u_macro faces its pins to the outline (MY)
    FAIL pin up_blk_data[0] is on the north edge at 0.99, not north 0.00 to 0.50
    FAIL scan flop block_done_sent$_SDFF_PP0_ takes its scan enable from elsewhere
    check_floorplan: bwt_pass FAIL
    check_floorplan: FAIL, 3 problems

On the placed databases of the three levels it passes, with channels of
9.98 to 10.03 um between the passes and 5.0 and 5.15 um around the frame.

4 Not checked
=============

The scan chains are not stitched yet, so the floorplan check counts scan
flops and their enables but no chain order. Routing layers are held through
the level's settings and its pins, since no signal is routed at placement.
