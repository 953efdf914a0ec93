.. ----------------------------------------------------------------------------
.. interface.rst: ports, links and registers of Gangneung-BWT
.. ----------------------------------------------------------------------------

============================
Gangneung-BWT interface
============================

1 Top-level ports
=================

The engine ``bwt_top`` has two clocks, two asynchronous active-low resets, an
ingest stream, an output stream, a register port and the scan ports. The table
lists every port.

====================  ===  =====  =========  =====================================================
port                  dir  width  clock      function
====================  ===  =====  =========  =====================================================
core_clk              in   1      \-         core clock, 888.8 ps in functional mode
reg_clk               in   1      \-         register port clock, 10 ns
core_rst_n            in   1      async      core reset, active low
reg_rst_n             in   1      async      register port reset, active low
s_axis_tdata          in   128    core_clk   ingest beat, byte 0 of the beat in bits 7:0
s_axis_tvalid         in   1      core_clk   ingest beat valid
s_axis_tready         out  1      core_clk   ingest beat accepted
s_axis_tlast          in   1      core_clk   last beat of a block
m_axis_tdata          out  16     core_clk   two last-column bytes, the earlier in bits 7:0
m_axis_tvalid         out  1      core_clk   output beat valid
m_axis_tready         in   1      core_clk   output beat accepted
m_axis_tlast          out  1      core_clk   last beat of a block (beat 1023)
m_axis_tuser          out  11     core_clk   primary index of the block, constant over the block
reg_req               in   1      reg_clk    request pulse, one cycle
reg_we                in   1      reg_clk    1 for a write, 0 for a read
reg_addr              in   6      reg_clk    register word address
reg_wdata             in   32     reg_clk    write data
reg_ack               out  1      reg_clk    acknowledge pulse, one cycle
reg_rdata             out  32     reg_clk    read data, valid with reg_ack
scan_en               in   1      \-         scan shift enable
test_mode             in   1      \-         test mode, gates every SRAM enable off
scan_in               in   9      \-         scan chain inputs, chain 8 on reg_clk
scan_out              out  9      \-         scan chain outputs
====================  ===  =====  =========  =====================================================

2 Ingest stream
===============

2.1 Normal operation
--------------------

A block is 2048 bytes, sent as 128 beats of 16 bytes. Byte ``i`` of the block
is byte ``i mod 16`` of beat ``i / 16``, and byte ``k`` of a beat lies in
``s_axis_tdata[8k+7:8k]``. ``s_axis_tlast`` is set on beat 127. A beat is
transferred in a cycle in which ``s_axis_tvalid`` and ``s_axis_tready`` are
both high. The source may leave any number of idle cycles between beats and
between blocks, and ``s_axis_tvalid`` may rise without waiting for
``s_axis_tready``.

The ingest buffer holds 24 beats. The frame takes one beat from it at most every
8 cycles, so a source that sends faster than that sees ``s_axis_tready`` fall
once the buffer is full. ``s_axis_tready`` is registered and keeps room for a
beat in every cycle in which it is high, so with 23 beats held and none
arriving it is high only in alternate cycles. ``s_axis_tready`` is low while
the core is in reset and while ``CONTROL.ingest_enable`` is 0.

2.2 Malformed blocks
--------------------

A block closes at the beat that carries ``s_axis_tlast`` or at beat 127,
whichever comes first.

* If ``s_axis_tlast`` comes on beat ``k`` < 127, the block is completed with
  zero bytes up to beat 127, ``ERROR.short_block`` is set and
  ``SHORT_COUNT`` increments. The zero bytes are sorted like any other bytes.
* If beat 127 carries no ``s_axis_tlast``, the block closes there, the beats
  that follow are dropped up to and including the next beat with
  ``s_axis_tlast``, ``ERROR.long_block`` is set and ``LONG_COUNT``
  increments once for the block. The next beat after the dropped ones starts a
  new block.

Both cases leave the following blocks aligned and correct.

3 Output stream
===============

Each block gives 1024 beats. Beat ``m`` carries ``L[2m]`` in bits 7:0 and
``L[2m+1]`` in bits 15:8, where ``L[j] = block[(SA[j] - 1) mod 2048]`` and
``SA`` is the order of the rotations sorted by their first four bytes, ties
broken by position. ``m_axis_tlast`` is set on beat 1023. ``m_axis_tuser``
holds the primary index, the ``j`` with ``SA[j] = 0``, and is constant over
all beats of the block. Blocks leave in the order in which they were ingested,
and a block's output starts about five block periods after its last ingest
beat. The sink may hold ``m_axis_tready`` low for any number of cycles, which
extends the block period and stalls the engine without loss. Blocks move on
only between whole blocks, so while the source stops inside a block, the blocks
sent before it that have not started to leave wait for the rest of it.

4 Register port
===============

4.1 Protocol
------------

The register port runs on ``reg_clk``. A request is a one-cycle pulse on
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` valid in the same
cycle. The port answers each request with a one-cycle pulse on ``reg_ack``,
with ``reg_rdata`` valid in that cycle for a read (0 for a write). The host
must not issue a new request before the previous one is acknowledged. A request
made while another is outstanding is dropped without an acknowledge. A request
may be made in the cycle of the previous ``reg_ack``.

The request is executed in the core domain through a four-phase handshake, so
``reg_ack`` comes 6 to 12 ``reg_clk`` cycles after ``reg_req``. Because a read
is executed in the core domain, a status register and its counters are read in
one core cycle and are consistent with each other.

4.2 Registers
-------------

Registers are 32 bits wide at word addresses. Reserved bits read 0, writes to
read-only registers and to unused addresses are ignored, and unused addresses
read 0. The table lists every register with its reset value.

=======  ============  ====  ===========  ====================================================
addr     name          type  reset        contents
=======  ============  ====  ===========  ====================================================
0x00     ID            RO    0x42575434   identification ("BWT4")
0x01     CONTROL       RW    0x00000001   bit 0 ingest_enable
0x02     STATUS        RO    0x00000000   bit 0 ready (identity seed complete), bit 1 busy (a block in flight)
0x03     ERROR         W1C   0x00000000   bit 0 short_block, bit 1 long_block; writing 1 clears a bit
0x04     SHORT_COUNT   RO    0x00000000   blocks closed early by s_axis_tlast, saturates at 0xFFFFFFFF
0x05     LONG_COUNT    RO    0x00000000   blocks without s_axis_tlast on beat 127, saturates
0x06     BLOCKS_IN     RO    0x00000000   blocks closed at ingest, wraps
0x07     BLOCKS_OUT    RO    0x00000000   blocks whose last output beat was accepted, wraps
0x08     PERIOD        RO    0x00000000   length in core cycles of the last completed block period
0x09     SCRATCH       RW    0x00000000   no function, for port tests
=======  ============  ====  ===========  ====================================================

An error event and a write of 1 to the same ``ERROR`` bit in the same core
cycle leave the bit set. ``busy`` is 1 while a block is open at ingest or in
any partition, or the ingest or output buffer holds a beat. While the engine is
idle, with no block in flight and no beat offered, every block period lasts 608
core cycles, so ``PERIOD`` reads 608.

5 Resets
========

5.1 Minimum lengths
-------------------

Both resets may change at any time. Each is sampled by a two-flop
synchronizer in every domain that uses it, so it takes effect two cycles after
it falls and is released two cycles after it rises. Both clocks must run during
a reset. The table gives the minimum lengths.

=============  ========================  ===================================================
reset          minimum low time          what it must clear
=============  ========================  ===================================================
core_rst_n     16 core_clk cycles        synchronizer (2), distribution stations (3), every partition register
reg_rst_n      4 reg_clk cycles          synchronizer (2), request capture and handshake
=============  ========================  ===================================================

At power-up both resets must be low together for at least the longer of the
two minimum lengths, and ``core_rst_n`` must not rise before ``reg_rst_n`` has
been low for 4 ``reg_clk`` cycles. The core executes any request that the
register port holds once both are released, so a port that has not yet been
reset can otherwise hand the core a write of whatever the port held at
power-up.

5.2 Core reset alone
--------------------

A core reset clears every block in flight, the ingest buffer, the output
buffer, the register contents and the step logic. The output stream stops at
once, mid-block if need be, with no ``m_axis_tlast``. ``s_axis_tready`` is low
from 3 cycles after ``core_rst_n`` falls until 3 cycles after it rises. After
the reset the frame writes the identity order into pass 0 (about 600 cycles),
and ``STATUS.ready`` is 0 until that is done. Beats may be accepted into the
ingest buffer during the seed, and the first block starts once it is complete.
The register port's own logic keeps running. A request that is outstanding or
made while the core is in reset is held and executed after the reset, on the
reset register values, so a write may take effect once or, if the reset came
after it was executed, twice. Both are harmless because every register write is
idempotent. A request is complete once the core has executed it and raised its
acknowledge level, up to 3 ``reg_clk`` cycles before ``reg_ack``. A core reset
that begins in that stretch clears the written register like any other, and
``reg_ack`` still follows.

5.3 Register port reset alone
-----------------------------

A register port reset drops an outstanding request without an acknowledge. A
write that was already in flight may or may not take effect, and the order is
free. The core and its registers keep running. ``reg_req`` is ignored while
``reg_rst_n`` is low. A request made in the first ``reg_clk`` cycle after
``reg_rst_n`` rises is taken and acknowledged normally.

6 Test ports
============

In functional mode ``scan_en`` and ``test_mode`` are 0. With ``test_mode`` at 1
every SRAM chip enable and write enable is held off, so shift and capture never
change a memory. After test, both resets are applied as at power-up
(section 5.1), and the core reset reseeds pass 0. Chains 0 to 7 run
through the frame and the four passes, with a lockup latch at every partition
boundary, and chain 8 holds the ``reg_clk`` registers.
