.. ----------------------------------------------------------------------------
.. simulations.rst: four-state reset and scan shift simulations
.. ----------------------------------------------------------------------------

==================================
Reset and scan shift simulations
==================================

1 Four-state reset simulation
=============================

1.1 Bench
---------

``tb/bwt_reset_tb.sv`` starts ``bwt_top`` in Icarus Verilog 13 with every flop
and memory unknown. All inputs are held at idle values from time 0 (no beat,
``m_axis_tready`` at 1, no request, ``scan_en``, ``test_mode`` and ``scan_in``
at 0), and both clocks run, ``core_clk`` at 888.8 ps and ``reg_clk`` at 10 ns
with edges that never meet. Each reset is held low for exactly its minimum
time (16 ``core_clk`` or 4 ``reg_clk`` cycles), from a falling edge placed
between clock edges. The bench runs three cases in order: both resets from the
unknown state, then ``core_rst_n`` alone and ``reg_rst_n`` alone while idle,
each followed by 2,000 idle ``core_clk`` cycles and a read of ``ID``. The
read after the register port reset is made in the first ``reg_clk`` cycle
after ``reg_rst_n`` rises.

From the release of the first case's resets to the end of the bench, every
signal in the table is sampled at each falling edge of its clock and must be
0 or 1. These are the valid, ready, last and handshake outputs of the top in
``doc/interface.rst`` (the engine has no interrupt or status pin) and the
control outputs of the partitions at their ports, reached by hierarchical
name.

======================  ==============================================================  =========
level                   signals                                                         clock
======================  ==============================================================  =========
top                     ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``          core_clk
top                     ``reg_ack``                                                     reg_clk
frame and 4 passes      ``period_done``, ``dn_blk_valid``, ``dn_ord_valid[3:0]``,       core_clk
                        ``dn_ord_done``
frame                   ``in_ready``, ``out_valid``, ``out_last``, ``stat_seeded``,     core_clk
                        ``stat_busy``, ``stat_short_block``, ``stat_long_block``,
                        ``stat_block_in``, ``stat_block_out``
======================  ==============================================================  =========

The bench also requires ``ID`` to read ``0x42575434`` with ``reg_ack`` within
12 ``reg_clk`` cycles, the identity seed to be complete and ``s_axis_tready``
to be 1 at the end of each idle time. The data outputs (``m_axis_tdata``,
``m_axis_tuser``, ``reg_rdata``, ``scan_out``) and the link qualifiers
``blk_kind``, ``blk_present`` and ``ord_seed``, which the specification reads
only with a valid bit, are counted and printed but not judged.

The RTL is compiled with ``-g2012 -gno-assertions``, because Icarus cannot
compile the RTL's concurrent assertions. ``make reset-sim-gates`` runs the
same bench on the top's netlist with the partitions' netlists and cell models
written from the Liberty functions (2.1). This is the four-state reset
simulation that DR-2 names.

1.2 Results
-----------

Both runs pass. The RTL run is ``make reset-sim``, and the netlist run is
``make LEVEL=bwt_top VIEWS=place NETLIST=global_place.v reset-sim-gates`` on
the netlists stitched at global placement, with the views of the placed
partitions. The table gives the runs.

=========================  ========  ================  ======
design                     result    samples           time
=========================  ========  ================  ======
RTL                        PASS      6,370 / 566       15 s
netlists at global place   PASS      6,370 / 566       116 s
=========================  ========  ================  ======

Samples are ``core_clk`` and ``reg_clk`` samples. After every case the RTL
leaves no unknown bit on any port of the top. The netlist leaves
``scan_out`` partly unknown in functional mode::

    RESET INFO both resets: unknown bits m_axis_tdata/tuser 0 of 27, reg_rdata 0 of 32, frame link data 163 of 250, scan_out xx111x1xx
    RESET INFO reg reset alone: unknown bits m_axis_tdata/tuser 0 of 27, reg_rdata 0 of 32, frame link data 163 of 250, scan_out 1x111x1xx
    RESET-SIM PASS

In the RTL the partitions tie their scan outputs low, while in the stitched
netlist each ``scan_out`` bit is the state of the last flop of its chain, which
a reset need not clear. ``blk_kind``, ``blk_present`` and ``ord_seed`` stay
unknown at every partition port until the first word, which the link allows.

1.3 Check on a bad input
------------------------

``make reset-sim-short`` builds the bench with ``-DCORE_RESET_CYCLES=2`` and
passes only when the check fails. It fails with unknown ``period_done`` at the
ports of passes 1 to 3::

    RESET INFO core_rst_n low 2 core_clk cycles, reg_rst_n low 4 reg_clk cycles
    RESET ERROR both resets at 210.646 ns: u_pass1 control unknown: x000000
    RESET-SIM FAIL: stopped after 20 errors

Shorter resets were tried to find the margin under the minimum lengths. The
table gives the shortest length that passed and the longest that failed.

===========  ===========  ====================  ====================
reset        minimum      RTL pass / fail       netlist pass / fail
===========  ===========  ====================  ====================
core_rst_n   16 cycles    3 / 2                 8 / 4 (5 to 7 not run)
reg_rst_n    4 cycles     2 / 1                 not run
===========  ===========  ====================  ====================

The netlist needs more cycles than the RTL because its gates carry an unknown
through where the RTL's ``if`` and ``case`` statements take a branch.

1.4 Order of the two resets at power-up
---------------------------------------

With ``-DRESET_CORE_FIRST`` the first case applies ``core_rst_n`` and, 8
``core_clk`` cycles after its release, ``reg_rst_n``, each at its minimum length. The RTL
passes, and the netlist fails::

    make LEVEL=bwt_top VIEWS=place NETLIST=global_place.v RESET_DEFINES=-DRESET_CORE_FIRST \
      RESET_GATES_RUN=gates_core_first reset-sim-gates
    RESET ERROR core then reg reset at 95.102 ns: top control unknown: s_axis_tready=x m_axis_tvalid=0 m_axis_tlast=0

Once the core reset ends, the core executes whatever request the unreset
register port presents, because ``port_running`` is high. The RTL with
``-DPOWER_UP_REQUEST`` starts the port with a write of 0 to ``CONTROL`` in
flight, one of its possible power-up states. With overlapping resets it
passes, and with the core reset first it fails because ingest stays off::

    make RESET_DEFINES="-DRESET_CORE_FIRST -DPOWER_UP_REQUEST" RESET_RUN=power_up reset-sim
    RESET ERROR core then reg reset at 1959.300 ns: s_axis_tready=0 when idle after reset, expected 1

The interface gives the two resets no order. The design is safe only when
``reg_rst_n`` falls before ``core_rst_n`` rises, so either the interface
states that order for power-up or the core ignores the port until it has seen
a port reset. Neither is changed here, and the case stays open.

2 Scan shift simulation
=======================

2.1 Bench
---------

``scripts/scan_bench.py`` reads a level's netlist (the top's with both
partitions' netlists) and traces each chain from ``scan_in[c]``. It follows a
net through buffers and inverters to exactly one SI pin of a scan flop, D pin
of a latch or ``scan_in`` pin of a partition instance, and stops at
``scan_out[c]``. The role of every cell, its inversion and the latch polarity
come from the Liberty functions, and a latch that is open while the clock is
high fails the trace. The trace fails on a broken chain, a fork, a loop, a
chain that leaves on another ``scan_out`` bit, a flop on two chains, a plain
flop, or a total of chain lengths that differs from the number of scan flops
in the netlist. It then writes the chain lengths and inversions, the design's
instance, Verilog models of the used cells from the Liberty functions (the
kit's models use UDP tables, which Verilator does not read), and a ``bind`` of
an enable monitor into every macro model of ``sim/``.

``tb/bwt_scan_tb.sv`` runs in Verilator 5.046 (``--binary --timing``) with
``scan_en`` and ``test_mode`` at 1 and both clocks at 10 ns in phase. Every
flop starts from a random value, and every functional input takes a new random
value each cycle. Each chain is shifted for the longest chain's length plus at
least as many cycles again with random bits, and each bit must appear at
``scan_out[c]`` exactly the traced number of cycles later, inverted when the
trace says so. Every macro chip, read and write enable (``ce_in``, ``we_in``,
``ren_in``, ``wen_in``) must stay 0 from the first nanosecond to the end, and
the number of bound monitors must equal the number of macros in the netlist.
This is the scan shift simulation that DR-8 names.

2.2 Results
-----------

The three levels pass on the netlists stitched at global placement, the top
with the views of the placed partitions (``VIEWS=place``), in ``make
scan-sim-all NETLIST=global_place.v VIEWS=place``. The partitions also pass on
netlists written from their global-route databases, which carry the clock
tree and the hold buffers (``write_verilog -remove_cells {FILLER* TAPCELL*}``
into ``build/sims/grt``, then ``make LEVEL=bwt_pass
NETLIST=../sims/grt/bwt_pass.v scan-sim`` and the same for the frame). The
table gives the chains and run times, with compile times from a clean object
folder. The buffers are the buffers and inverters that the trace passed
through.

=========  ============  ======  ===================  ==========  ==========  ======  =====  =======  =====  ======
level      netlist       chains  flops per chain      inverting   scan flops  macros  trace  compile  shift  result
=========  ============  ======  ===================  ==========  ==========  ======  =====  =======  =====  ======
bwt_pass   global place  8       563                  0 to 7      4,504       11      4 s    69 s     0 s    PASS
bwt_frame  global place  8       599 and 600          0, 2, 4, 6  4,796       10      4 s    65 s     0 s    PASS
bwt_top    global place  9       3,457 and 3,458, 82  0, 2, 4, 6  27,742      54      6 s    241 s    6 s    PASS
bwt_pass   global route  8       563                  0 to 7      4,504       11      4 s    77 s     1 s    PASS
bwt_frame  global route  8       599 and 600          0, 2, 4, 6  4,796       10      4 s    68 s     0 s    PASS
=========  ============  ======  ===================  ==========  ==========  ======  =====  =======  =====  ======

The chains of the global-route netlists pass through 90 to 288 buffers each
(1,717 in the pass and 1,687 in the frame), where those at global placement
have none inside the partitions and 7 to 11 at the top.

In the frame and at the top the even chains are one flop shorter than the odd
ones. A chain inverts when it holds an odd number of flops, since each SDFH
drives only QN. Each top core chain holds 606 top flops, one frame chain and
four pass chains with 5 lockup latches, and chain 8 holds the 82 ``reg_clk``
flops and one latch. The top's 27,742 flops are its own 4,930, the frame's
4,796 and four times the pass's 4,504. The top's run ends::

    SCAN INFO 34502 strobes checked, 0 macro enable faults in shift mode
    SCAN-SIM PASS bwt_top

2.3 Checks on bad inputs
------------------------

``make scan-sim-cases`` runs the hand-made netlist ``tests/cases/scan_tiny.v``
(two partitions with a buffer, an inverter, a clock gate and a macro each,
lockup latches and a register-clock chain), which passes, and three faulty
copies, each of which must fail on its own check. The table gives the cases.

================================  ===================================  ===================================================================
case                              fault                                result
================================  ===================================  ===================================================================
``scan_tiny_skip.v``              SI of the second flop moved to       ``SCAN-TRACE FAIL: the chains hold 12 flops and the netlist 14
                                  ``scan_in[0]``                       scan flops, off every chain: part0/f0, part1/f0``
``scan_tiny_shift_enable.v``      SE of one flop tied to 0             ``SCAN ERROR chain 1: 130 of 256 strobes wrong``
``scan_tiny_macro_enable.v``      chip enable not gated by test_mode   ``SCAN ERROR t=1000: macro enable 10 in shift mode``, 94 faults
================================  ===================================  ===================================================================

On the real pass netlist one SE was tied to 0 in a copy under
``build/sims/bad``, and chain 7 failed with 273 of 563 strobes wrong::

    sed '0,/\.SE(scan_en)/s//.SE(1'"'"'b0)/' build/bwt_pass/global_place.v > build/sims/bad/bwt_pass_se.v
    make LEVEL=bwt_pass NETLIST=../sims/bad/bwt_pass_se.v scan-sim

With ``SCAN_TEST_MODE=0`` the pass netlist raised a macro enable 4,793 times in
its 1,126 shift cycles, against none with ``test_mode`` at 1, so the monitors
do see the functional enables that ``test_mode`` holds off.

3 Not run
=========

The final netlists (``final.v``) do not exist yet, so no run covers detailed
routing, its repair or the top's clock tree, and the global-route netlists were
written for this record only. The following were not simulated.

* Four-state scan shift. Verilator is two-state, and Icarus cannot read the
  bench's ``bind`` and parameter arrays, so an unknown on a chain or an enable
  is seen only through the trace's connectivity checks.
* Capture cycles with ``scan_en`` at 0 and ``test_mode`` at 1, and any clock
  phase between ``core_clk`` and ``reg_clk`` other than in phase.
* Timing of shift and lockup latches, which is left to the shift-mode
  constraints.
* Resets during traffic or in each cycle of a register transfer, and any
  phase of a reset against the clocks other than the one the bench uses.
* The register reset's margin on the netlist, and the RTL's concurrent
  assertions under Icarus.
