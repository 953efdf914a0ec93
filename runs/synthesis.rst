.. ----------------------------------------------------------------------------
.. synthesis.rst: first synthesis of every level and the outlines
.. ----------------------------------------------------------------------------

==========================
Synthesis and outline size
==========================

1 Settings
==========

Every level is synthesized flat by ``make synth-LEVEL`` with
``flow/common/synth.tcl``. The top takes ``bwt_pass`` and ``bwt_frame`` as black
boxes. The table gives the settings.

=====================  ==========================================================
setting                value
=====================  ==========================================================
front end              ``read_slang``, ``SYNTHESIS`` defined, assertions ignored
generic synthesis      ``synth -flatten -noabc``, no adder map
flops                  ``dfflibmap`` on the LVT sequential view, DFFHQx4 not used
gates                  ABC with the kit flow's speed script at 888 ps
threshold voltages     LVT, RVT, SLVT (LVT first, so flops are LVT)
views                  SS, 0.63 V, 100 C (``CORNER = WC``)
clock gates            ICGx1 from the ``bwt_clock_gate`` wrapper only
=====================  ==========================================================

Flops keep the names of their registers (``rename -wire`` before mapping), so
the scan swap and the constraints find them.

2 Cell counts
=============

The counts below are from the RTL at commit 105938c. They include the macros
and count flops before the scan swap. The table gives them for both values of
``LANES`` (``make synth-bwt_pass LANES=1`` builds in ``build/bwt_pass-lanes1``).

=========  =====  ======  =====  ===========  ==========  ============  ========
level      LANES  cells   flops  clock gates  area um2    plan cells    SLVT %
=========  =====  ======  =====  ===========  ==========  ============  ========
bwt_pass   2      30,290  4,504  262          3,622       24,000        13.6
bwt_pass   1      24,589  4,414  262          3,087       24,000        19.9
bwt_frame  \-     32,877  4,796  272          3,867       19,000        17.1
bwt_top    \-     10,944  4,930  26           2,014       10,000        11.2
=========  =====  ======  =====  ===========  ==========  ============  ========

The area is standard cells only. ``LANES`` = 1 lands nearer the planned 24,000
cells, but it doubles the block-period target to 2,600 cycles. The flow builds
``LANES`` = 2, the planned value, until the architects decide. The frame is 73%
above its planned count, and its outline below is set from the synthesized
area rather than the plan.

3 Outlines
==========

Each partition outline holds the scan netlist, the well taps and the macros at
54% of the core, with a core inset of 0.54 um at the top and bottom edges and
0.216 um at the sides, so that the edge rails take their vias. The table gives
the sizes, where the cell area is the floorplan's after the scan swap.

=========  =============  ==========  ==========  ==============  ============
level      outline um     core um2    cells um2   macros um2      utilization
=========  =============  ==========  ==========  ==============  ============
bwt_pass   117.5 x 148.5  17,259      4,035       5,407           54.7%
bwt_frame  108.1 x 159.8  17,086      4,306       5,056           54.8%
=========  =============  ==========  ==========  ==============  ============

The top's bounding box is 510.1 x 340.2 um (1.5 to 1). A quarter of the width
is 127.5 um, which leaves 10 um channels between the 117.5 um passes and 5 um
at the outline. The bottom row is H/2 - s = 150.1 um high with s = 20 um, and
holds the 148.5 um passes. The northwest quarter is 170.1 um high and holds
the 159.8 um frame 5 um from the notch and 5 um above the spine.
