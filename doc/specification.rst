.. ----------------------------------------------------------------------------
.. specification.rst: Gangneung-BWT engine specification
.. ----------------------------------------------------------------------------

==============================
Gangneung-BWT specification
==============================

1 Design
========

Gangneung-BWT computes the Schindler transform of order 4 of 2 KiB blocks for
an inline storage compression chip. Every rotation of a block is sorted by its
first four bytes, ties are broken by position, and the engine emits the last
column and the primary index. It runs at 1.125 GHz (888.8 ps) at the SS corner,
0.63 V and 100 C, and sustains one block every 1,300 cycles or fewer on data
whose scatter stalls stay within about 50 cycles a block (section 4.5), so
sixteen engines keep pace with a PCIe Gen5 x8 host link.

The sort is a least-significant-digit radix sort of four stable counting
passes. Pass ``k`` sorts by the byte at offset ``3 - k`` from the rotation
start. The frame seeds pass 0 with the identity order, so ties keep position
order through all four passes. Every pass sorts the same 2048 bytes under a
rotation, so one histogram serves all four passes. The frame builds it once and
the bucket starts travel down the chain with the block. Each pass keeps private
copies of the block and shares only the ordering with its neighbours, following
the comparison of distributed and shared-distributed data memories in
"Data-Reuse and Parallel Embedded Architectures for Low-Power, Real-Time
Multimedia Applications" (Soudris et al.), section 2.

The engine has five partitions and a top. The table lists them.

=========  ==========  =========  ======  ===============================================================
instance   module      cells      macros  contents
=========  ==========  =========  ======  ===============================================================
u_frame    bwt_frame   32,900     10      ingest, histogram, prefix sum, seed, final order, gather, output
u_pass0-3  bwt_pass    30,300     11      order read, digit lookup, bucket pointers, scatter, forwarding
(top)      bwt_top     10,900     0       register port, stream buffers, stations, step, reset synchronizers
=========  ==========  =========  ======  ===============================================================

Cell counts are those of the first synthesis, about 165,000 cells in all. The
first estimates were 19,000 for the frame, 24,000 for a pass and 10,000 for the
top. The frame's 256-entry gated bucket file was underestimated. ``u_passk`` has
its strap ``ctx_sel`` tied to ``3 - k``.

The pass takes ``LANES`` = 2 entries of its input order per cycle. At
``LANES`` = 1 a pass synthesizes to 24,589 cells, nearer the first estimate
than the 30,290 of ``LANES`` = 2, but it then reads one entry per cycle and
its period doubles. The pair update in one cycle and the rate of one block in
1,300 cycles, which lets sixteen engines keep pace with the host link, need
two entries per cycle, so ``LANES`` stays at 2 and the cell counts above are
taken as the sizes of the partitions.

2 Function
==========

For a block ``B`` of 2048 bytes and positions ``p`` in 0 to 2047, the key of
rotation ``p`` is the 32-bit value ``B[p], B[p+1], B[p+2], B[p+3]`` (indices
mod 2048), most significant byte first. ``SA`` lists the positions in
ascending order of key, and equal keys in ascending order of position. The
output is ``L[j] = B[(SA[j] - 1) mod 2048]`` for ``j`` in 0 to 2047 and the
primary index ``I``, the ``j`` with ``SA[j] = 0``.

The Python model ``model/bwt_model.py`` computes ``L`` and ``I`` directly by
this definition and by the four-pass radix sort, and the two must agree.

3 Memories
==========

3.1 Macros
----------

Every macro is an ASAP7 platform macro behind a wrapper that also holds its
chip and write enables off while ``test_mode`` is 1. The table lists them.

===============================  ==================  =============  =========  =====  ====  =====
wrapper                          macro               size (um)      ports      frame  pass  total
===============================  ==================  =============  =========  =====  ====  =====
bwt_ram_256x128                  fakeram_256x128     16.72 x 84.0   1RW        2      2     10
bwt_regfile_128x64               fakeregfile_128x64  8.36 x 33.6    1R1W mask  8      8     40
bwt_ram_256x32                   fakeram7_256x32     8.36 x 42.0    1RW        0      1     4
===============================  ==================  =============  =========  =====  ====  =====

Every macro reads synchronously. Its output is valid in the cycle after the
read and is captured into a holding register in that cycle, so a stage that
stalls later never needs the macro to hold its output. A single-port macro
returns the old contents on a write cycle, and that output is not used.

The platform's model of ``fakeregfile_128x64`` has the wrong ports and its
Liberty is a single typical view, so the project's own model
(``sim/fakeregfile_128x64.sv``) is used and every figure that rests on the
macros' views is an estimate.

3.2 Block copy
--------------

A block copy holds two blocks, one per half: words 0 to 127 and 128 to 255.
Byte ``i`` of a block lies in word ``i[10:4]`` of its half, bits
``8*i[3:0] + 7`` to ``8*i[3:0]``. One beat of the ingest stream is one word.
Copy 0 serves lane 0 and copy 1 serves lane 1. Both copies of a partition share
one write bus and are always written together.

3.3 Order buffer
----------------

An order buffer holds two blocks of 2048 entries of 11 bits, one per group of
four macros (group 0 is macros 0 to 3). Entry ``a`` of a block lies in

* bank ``a[1:0] ^ a[3:2] ^ a[5:4] ^ a[7:6] ^ a[9:8] ^ {0, a[10]}``,
* word ``a[10:4]``,
* 16-bit lane ``a[3:2]``, value in bits 10:0 of the lane, bits 15:11 zero.

Each write is one masked lane. The entries ``2m`` and ``2m+1`` differ only
in bit 0, so they share word and lane and lie in banks ``b`` and ``b ^ 1``,
and a reader takes both in one cycle. The folded bank spreads bucket starts that
fall on multiples of 4 (ramps, gradients, counter fields) over all banks, where
``a[1:0]`` alone would send them to one bank for hundreds of cycles.

The read address is one net shared by all eight macros of a buffer, with a read
enable for each. The write address, write data and lane mask of each bank are
one net that serves both groups, with a write enable for each macro.

3.4 Bucket starts
-----------------

The bucket-start macro of a pass holds two blocks' starts, one per half (words
0 to 127 and 128 to 255). Word ``w`` holds ``start[2w]`` in bits 15:0 and
``start[2w+1]`` in bits 31:16, each a 12-bit value zero-extended.

4 Block period
==============

4.1 Lockstep
------------

All five partitions step from one block period to the next together. Each
partition pulses ``period_done`` exactly once in every period, once its own work
for the period is complete. The top records the five pulses and, when it has
all of them, pulses ``period_step`` to all five partitions in the same cycle and
clears its record. A partition sees ``period_step`` at the same cycle count
after the step as every other, because every path has the same number of
stations. After a reset every partition pulses ``period_done`` once, when its
initialization is complete, which starts the first period.

At ``period_step`` each partition swaps the halves of its block copies, its
bucket-start macro and the groups of its order buffer. The half that was
written during the last period becomes current. The partition also moves its
``next_present`` bit into ``current_present`` and clears ``next_present``.

4.2 Present bit
---------------

Each block carries a present bit with its bucket starts. A partition whose
current block is absent neither sorts nor scatters nor emits it, and its
period ends as soon as its other duties allow. When ingest is idle the frame
closes the period with an absent block, so the pipeline fills after reset and
drains at the end of a stream.

4.3 Pass schedule
-----------------

A pass spends each period in two phases, counted in cycles from the step.

Window (cycles 0 to 199).
  The pointer file is loaded from the current bucket starts in cycles 0 to 127,
  one bucket-start word (two entries) per cycle. The current block is forwarded
  downstream if it is present. In cycle ``3j`` (``j`` = 0 to 63) copy 0 reads
  word ``2j`` and copy 1 reads word ``2j+1``, and the two words leave on the
  block link in cycles ``3j+1`` and ``3j+2``. The block from upstream is
  written into the next half of both copies as it arrives, in the cycles in
  which no copy is read. Each block macro thus sees 128 writes and 64 reads.

Sort (from cycle 200).
  The pass sorts its current block by the digit ``B[(p + ctx_sel) mod 2048]``
  of each position ``p`` in its input order. With ``LANES`` = 2 it takes one
  aligned pair of entries per cycle, 1024 cycles in all, and with ``LANES`` = 1
  one entry per cycle, 2048 cycles. During the first 256 sort cycles it also
  forwards its current bucket starts downstream, one word in two cycles, so that
  the single-port bucket-start macro can take the upstream pass's words in the
  other cycles. An absent block's word 127 from an upstream pass lands on one
  of these forwarding reads, which then waits a cycle.

The pass pulses ``period_done`` when all of these hold: its window is over, its
sort is complete and its block-done flag has left, its bucket starts are
forwarded, the upstream block-done flag and the upstream start word 127 have
arrived, and no block or start word waits to be written.

4.4 Frame schedule
------------------

The frame takes the next block from the ingest buffer during the period and
writes each beat into the next half of pass 0's block copies as soon as it is
taken, one beat at most every 8 cycles. When the block closes it forms the
bucket starts as a prefix sum and sends them to pass 0, one word per cycle and
never before cycle 600, when pass 0's own forwarding is long over.

During the window (cycles 0 to 199) the frame receives pass 3's block into the
next half of its block copies. From cycle 200 it gathers its current block, two
entries per cycle, and drives it on the output.

The frame pulses ``period_done`` when all of these hold: the gather is complete
(or the current block is absent), the window is over, pass 3's block-done flag
has arrived, the identity seed is complete, its own block-done flag to pass 0
has left, and either the ingested block is closed and its starts have been sent,
or no beat of a new block has been taken. In the last case the frame sends start
word 127 alone with the present bit clear, never before cycle 600, and takes no
ingest beat until the next step.

4.5 Rate
--------

The period of a pass is the window (200 cycles), 1024 sort cycles, the pipeline
depth, the 7-cycle scatter drain, the link latency of the block-done flag and
the round trip of ``period_done`` and ``period_step`` through the stations,
about 1,250 cycles on a block with no stalls. That leaves about 50 cycles of
the 1,300-cycle target for scatter stalls. Data whose successive scatter writes
keep to one bank stall the update, down to one write a cycle. A stream of
205-byte gradients takes 1,363 cycles a block, and blocks whose pass-0 writes
follow one bank take 2,235, against the bound of about 2,270 cycles at one
write a cycle. The rate target is missed on such data. With ``LANES`` = 1 the
target is 2,600 cycles. The testbench measures the figure on the workload.

A period in which no partition holds a present block and the frame takes no
beat lasts exactly 608 cycles. Pass 0 takes the frame's absent start word 127
of cycle 600 into its input flop two cycles later, records it in the next cycle
and loads ``period_done`` in the cycle after. ``period_done`` and
``period_step`` each pass one station, and the partitions take the step into
their input flops, so the next period starts 8 cycles after cycle 600.

5 Links
=======

5.1 Chain
---------

The chain runs frame, pass 0, pass 1, pass 2, pass 3 and back to the frame.
Every partition has ``up_*`` inputs from its upstream stage and ``dn_*``
outputs to its downstream stage, and the top places one pipeline station (a
register) at mid-hop on every link. Every partition registers each output in a
flop at its port and each input in a flop at its port. A value loaded into the
source's output flop at the end of cycle ``t`` is in the station at the end of
``t + 1`` and in the destination's input flop at the end of ``t + 2``.

5.2 Block link
--------------

The block link carries block words and bucket-start words. The table lists its
signals.

===============  =====  ==============================================================
signal           width  meaning
===============  =====  ==============================================================
blk_valid        1      a word is on the link this cycle
blk_kind         1      0 block word, 1 bucket-start word
blk_present      1      present bit of the block, meaningful on start words
blk_addr         7      word index within the block (0 to 127)
blk_data         128    block word, or the start word in bits 31:0
===============  =====  ==============================================================

A present block's start words 0 to 127 are sent in order, word 127 last. An
absent block sends start word 127 alone with ``blk_present`` clear. A pass
sends it from its output flop at the end of sort cycle 200. The receiver sets
``next_present`` from start word 127.

5.3 Order link
--------------

The order link carries order writes into the destination's next group. It has
one slot for each destination bank, so the destination writes without
arbitration. The table lists its signals.

===============  =====  ==============================================================
signal           width  meaning
===============  =====  ==============================================================
ord_valid        4      write to bank b this cycle (bit b)
ord_word         28     word address for bank b in bits 7b+6 to 7b
ord_lane         16     one-hot lane mask for bank b in bits 4b+3 to 4b
ord_data         44     11-bit entry for bank b in bits 11b+10 to 11b
ord_seed         1      write both groups (identity seed only)
ord_done         1      block-done pulse
===============  =====  ==============================================================

A pass's scatter and the frame's seed may set all four bits of ``ord_valid`` in
a cycle. The destination's input flops drive its macros' write pins
directly, so a write lands one cycle after it reaches the destination's port.

5.4 Control
-----------

Each partition has ``period_done`` (out) and ``period_step`` (in), one-cycle
pulses, and ``rst_n``, a synchronous reset from the top. Each passes one
station. The frame also drives status pulses and levels to the top
(``stat_seeded``, ``stat_short_block``, ``stat_long_block``,
``stat_block_in``, ``stat_block_out``, ``stat_busy``).

5.5 Partition ports
-------------------

The partitions have these ports. ``up_*`` and ``dn_*`` stand for the full
block link and order link of 5.2 and 5.3 (``up_blk_valid``, ``up_blk_kind``,
``up_blk_present``, ``up_blk_addr``, ``up_blk_data``, ``up_ord_valid``,
``up_ord_word``, ``up_ord_lane``, ``up_ord_data``, ``up_ord_seed``,
``up_ord_done``, and the same with ``dn_``).

==================  ===  =====  =========  ==================================================
port                dir  width  partition  function
==================  ===  =====  =========  ==================================================
core_clk            in   1      both       core clock
rst_n               in   1      both       synchronous reset from the top, active low
period_step         in   1      both       step pulse
period_done         out  1      both       done pulse
up_* (11 signals)   in   \-     both       links from the upstream stage
dn_* (11 signals)   out  \-     both       links to the downstream stage
ctx_sel             in   2      pass       context byte offset, a strap
in_valid            in   1      frame      ingest beat from the ingest buffer
in_ready            out  1      frame      ingest beat taken
in_data             in   128    frame      ingest beat data
in_last             in   1      frame      ingest beat is the last of a block
out_valid           out  1      frame      output beat to the output buffer
out_ready           in   1      frame      output buffer takes the beat
out_data            out  16     frame      two last-column bytes
out_last            out  1      frame      beat 1023 of a block
out_index           out  11     frame      primary index of the block
stat_seeded         out  1      frame      identity seed complete (level)
stat_busy           out  1      frame      a block being ingested, or closed at ingest and not yet taken by the output buffer (level)
stat_short_block    out  1      frame      pulse, a block closed early by in_last
stat_long_block     out  1      frame      pulse, beat 127 without in_last
stat_block_in       out  1      frame      pulse, a block closed at ingest
stat_block_out      out  1      frame      pulse, last beat of a block taken by the output buffer
scan_en             in   1      both       scan shift enable, clock gate test enable
test_mode           in   1      both       holds every SRAM enable off
scan_in             in   8      both       scan chain inputs
scan_out            out  8      both       scan chain outputs
==================  ===  =====  =========  ==================================================

``bwt_pass`` has the parameter ``LANES`` (1 or 2, default 2). Partition
outputs are driven from flops, and partition inputs go to a flop before any
logic, except ``scan_en``, ``test_mode`` and ``ctx_sel``, which are static in
functional mode. ``scan_out`` is tied low in the RTL and the chains are stitched
in the layout. The top ties ``ctx_sel`` of ``u_passk`` to ``3 - k``.

6 Bucket update unit
====================

6.1 Structure
-------------

The histogram of the frame and the pointer file of each pass are one unit,
``bwt_bucket_unit``. It holds 256 entries of 12 bits in flops, one clock gate
per entry, and has two stages.

Read stage.
  The caller presents a pair of digits ``a`` (lane 0, the earlier entry) and
  ``b`` (lane 1) with their valid bits. The unit reads both entries from the
  file and registers them as the operands of the update stage.

Update stage.
  The unit replaces an operand by the value written in the previous cycle when
  its digit was written then (bypass), detects ``a = b``, and forms the slot of
  each entry: ``slot0 = P[a]`` and ``slot1 = P[a] + 1`` if ``a = b``, else
  ``P[b]``. It writes ``P[a] + 1 + (a = b)`` to entry ``a`` and, if ``a``
  differs from ``b``, ``P[b] + 1`` to entry ``b``, in the same cycle.

The update loop (bypass, compare, add, write) closes in one cycle, and the read
is one stage ahead.

6.2 Hold
--------

When the caller holds the update stage, nothing is written, the read stage takes
no new pair, and the held operands are reloaded each cycle with their bypassed
values. A held pair therefore keeps taking the bypass from every write made while
it waits. Without that, a pair that read its pointer in the cycle in which the
previous pair wrote it, and was then held, would commit with a stale pointer and
two positions would land on one address.

6.3 Modes
---------

In count mode (frame) the digits are ingest bytes and the slots are not used.
The frame reads the counts for the prefix sum with writes disabled, two entries
per cycle, and then clears the file in one cycle. In pointer mode (pass) the file
is loaded from the bucket starts, two entries per cycle, and the slots are the
order addresses of the two entries.

7 Scatter
=========

7.1 Issue
---------

The scatter takes the two slots and positions of each committed pair into an
issue window of four entries kept in arrival order. Each cycle it issues the
oldest entry of every bank that has one, never two to one bank, into the order
link's bank slots. The destination takes one write per bank and cycle, as it
does for the seed, so it still writes without arbitration. Issuing only the
oldest entry and the oldest in another bank, at most two writes a cycle, gave a
workload figure of 1,295 cycles a block, and the bank-wide issue gives 1,258.

7.2 Landing bound
-----------------

A write lands in the destination's bank within 7 cycles of its pointer update.
The update commits at the end of cycle ``t`` and enters the window. In each cycle
the oldest entry issues, so an entry at window position ``i`` issues no later
than cycle ``t + 1 + i``. The output flop, the station and the destination's
input flop take three more cycles, and the macro writes one cycle after that.
Position 3 therefore lands at the end of cycle ``t + 7``.

The update stage is held in a cycle in which the window starts full with all
four entries in one bank. Only then does the cycle issue a single write, and two
new entries would overflow the window. In every other cycle at least as many
entries leave as arrive beyond the fourth, so no entry is ever placed beyond
position 3. The hold is computed from the window's next state into a flop, so
it has no combinational path from the issue logic into the pipeline. A rule
that held whenever the window started full cost 35 more stalls a block on
ordinary data in the cycle model.

7.3 Block done
--------------

The block-done flag leaves the source 7 cycles after the last pointer update of
the block and passes the same stations as the writes, so it reaches the
destination after every write of the block has landed. A pass with an absent
block sends it at the start of its sort phase. The frame sends it to pass 0 once
in every period.

8 Frame
=======

8.1 Ingest and histogram
------------------------

The frame takes a beat into a beat register, writes it as one block word to pass
0 and counts its 16 bytes in the bucket unit, two per cycle over 8 cycles. A
block closes at ``in_last`` or at beat 127. After an early ``in_last`` the frame
writes and counts zero words up to beat 127. After beat 127 without
``in_last`` it drops beats up to and including the next ``in_last``. After the
block closes the frame reads the counts two per cycle, forms
``start[2w] = S`` and ``start[2w+1] = S + C[2w]`` with ``S`` the sum of all
earlier counts, sends the start words and clears the counts.

8.2 Identity seed
-----------------

After every core reset the frame writes entry ``a = a`` into both groups of pass
0's order buffer, one entry per bank per cycle with ``ord_seed`` set, 512
cycles in all. Nothing else writes pass 0's order buffer in functional mode.

8.3 Final order and primary index
---------------------------------

Pass 3's scatter writes the final order into the frame's next group. When a
write carries position 0, the frame records its address as the primary index of
that group. The frame keeps one primary-index register per group, because the
next block's index arrives while the current block is still going out.

8.4 Gather
----------

From cycle 200 the frame reads the final order two entries per cycle, looks up
``B[(p - 1) mod 2048]`` for entry ``2m`` in copy 0 and for entry ``2m+1`` in copy
1, and drives the two bytes as output beat ``m`` with the primary index of the
group. An output queue of 8 beats in the frame takes the beats, and a read is
issued only while the queue has room for every beat in flight, so
backpressure never loses a beat.

9 Top
=====

The top holds the ingest buffer (24 beats), the output buffer (4 beats), one
pipeline station on every partition link, the step logic, the register port with
its clock crossing, the reset synchronizers and the scan concatenation.

The register port captures a request in the ``reg_clk`` domain and passes it to
the core domain by a four-phase handshake: a request level crosses by a
two-flop synchronizer, the core executes the access once on its rising edge and
raises an acknowledge level, which crosses back by a two-flop synchronizer. The
held request fields and the read data are stable while the level that qualifies
them crosses. The handshake recovers from a reset of either side alone.

10 Floorplan
============

10.1 Top
--------

The top is an L-shaped block. Its bounding box is 1.5 times as wide as it is
high, and the northeast quarter belongs to the entropy coder. Positions below
are fractions of the full width ``W`` and height ``H``, with the spine channel
of width ``s`` between the bottom row and the upper half. The table lists the
regions.

===================  ==============================  ================================================
region               place                           contents
===================  ==============================  ================================================
bottom row           y 0 to H/2 - s, four slots      u_pass0, u_pass1, u_pass2, u_pass3, west to east
spine                y H/2 - s to H/2, full width    stations, output buffer, clock H-tree
northwest, east      against the notch's west edge   u_frame
northwest, west      on the west edge                register port, ingest buffer, reset synchronizers
northeast quarter    \-                              entropy coder, no placement or routing
===================  ==============================  ================================================

The chain runs west to east along the spine. The return from pass 3 to the
frame is the longest hop, about 260 um, and like every hop it has one station at
mid-hop. Ingest, the register port and the scan ports are on the west edge. The
output buffer sits in the spine at the notch's inner corner, and the ``m_axis``
pins are on the notch's west edge just above that corner, beside the frame's
``out_*`` pins. The clock enters at the middle of the south edge, between
``u_pass1`` and ``u_pass2``.

10.2 Sizes
----------

The first sizes come from the macro areas and the planned cell counts at 54%
utilization, with 0.10 um2 a cell and 0.36 um2 a scan flop of the pointer file.
The table gives them. The outlines are set finally from the first synthesis, and
the growth from scan netlist to route (8 to 24% on this platform) is kept inside
the partitions.

=========  ===============  ================  ==============================
block      macro area um2   outline um        notes
=========  ===============  ================  ==============================
bwt_pass   5,407            115 x 140         2 block copies, 8 order banks, 1 bucket-start macro
bwt_frame  5,056            100 x 145         2 block copies, 8 order banks
bwt_top    \-               495 x 330 (box)   s = 20 um, plain channels 10 um
=========  ===============  ================  ==============================

A slot of the bottom row is ``W / 4`` = 124 um wide, which leaves a 9 um
channel between 115 um passes, and the row is ``H / 2 - s`` = 145 um high for
140 um passes. Plain channels between partitions are at most 12 um.

10.3 Partitions
---------------

A pass is placed at R0 with its link and clock pins on the north edge,
``up_*`` in the west half and ``dn_*`` in the east half, and its clock pin at the
centre of that edge. The frame has its links and clock pin on the south edge and
its ``out_*`` pins at the southeast corner. Every macro has its pins on its west
edge (M4), so each macro faces its pin edge to the logic that drives it.
Partitions route to M6 and have their supply pins on M6. The top routes to M7,
and M8 and M9 carry its supply mesh.

11 Clock
========

11.1 Structure
--------------

The core clock is one balanced tree from the south-edge entry. A trunk runs up
the channel between ``u_pass1`` and ``u_pass2`` to a hub in the spine, and an
H-tree along the spine reaches taps at ``W/8``, ``3W/8``, ``5W/8`` and ``7W/8``.
Each tap feeds one pass clock pin, and the ``3W/8`` tap also feeds the frame's
pin, so every partition clock pin is the same distance from the hub. The top's
own flops take the nearest spine branch through a delay that brings them to the
partitions' common sink target.

Inside a partition the tree starts at the clock pin. The SRAM clock pins are
taken off the macro tree and hung on the register tree, so that the tree builder
does not clock them ahead of the flops. Clock nets route on M4 to M6 in the
partitions and M4 to M7 at the top, at minimum width and spacing except the
top's trunk, hub, arms and taps, which take double spacing at minimum width
(the deck forbids even multiples of the minimum width).
``reg_clk`` is a small tree at the west edge. In shift mode both clocks run at
10 ns from their own ports.

11.2 Budgets
------------

Every partition, frame and pass alike, works to one common window of
pin-to-sink delay, so that partitions that each meet their budget also meet the
flat skew limit. The table gives the budgets at the slow corner.

==================================  =========================================
item                                budget
==================================  =========================================
entry to each partition clock pin   240 ps, pins matched within 10 ps
partition pin to its sinks          220 to 285 ps, every partition
skew within a partition             at most 65 ps (the window)
SRAM clock pins                     inside the window, with the flops
top flops                           mean within 30 ps of the partitions'
                                    sink mean, latest at most 25 ps after
                                    the partitions' latest sink
insertion delay, flat               at most 595 ps (555 ps by the budgets)
skew, flat across the hierarchy     at most 100 ps (10 + 65 + 25 by the budgets)
hold buffers                        under 10% of cell area at each level
==================================  =========================================

The window was first set at 245 to 295 ps, with 50 ps of skew within a
partition and 30 ps for the top's flops. Each partition has 260 to 270 clock
gates, and the tree builder balances the gated branches against the free ones
only coarsely, so the routed trees spread their sinks over 57.5 ps (passes)
and 61.6 ps (frame), SRAM pins included, and their flops alone over 54.0 and
50.1 ps. The budget was therefore derived again from the flat figures of the
routed design. The window is widened to 65 ps, which holds both trees with
3 ps to spare, and the top's share is cut to 25 ps so that the sum stays at
the 100 ps flat limit. The flat figures against these budgets are in the
clock and hold report.

At the fast corner every partition's sink mean lies within 15 ps of the
others', and the window there is set from the first routed trees. Each
partition's constraints carry the 240 ps as the source latency of its clock pin,
and every port budget counts from the mean clock arrival at the registers, so
the clock delay to the registers is never left out of a port budget.

11.3 Macro hold
---------------

The macros' inputs need 50 ps of hold at every corner, which a flop's
clock-to-output does not give at the fast corner. Every macro input is driven
from a flop on a shared net: one write-data, write-address and lane-mask net per
order bank serves both groups, and both block copies share their write bus. Hold
delay is then added once at each driver, about 340 nets in a pass, instead of at
about 1,470 macro pins.

12 Reset and test
=================

Every flop is a scan flop (SDFH), which has no asynchronous reset, so every reset
inside is synchronous. ``core_rst_n`` and ``reg_rst_n`` are sampled by two-flop
synchronizers at the top, each in its own domain, and reach the partitions as
registered synchronous resets through one station. A reset of one domain alone
leaves the other running. The minimum lengths and the behaviour of each reset
are given in the interface.

Each partition has 8 scan chains. The top concatenates the frame and the four
passes into 8 core chains along the ring, with a lockup latch at each partition
boundary, and the ``reg_clk`` registers form chain 8. Clock gates are ICGx1 with
their test enable driven by ``scan_en``. With ``test_mode`` at 1 every SRAM
chip enable and write enable is held off. After test, both resets are applied
as at power-up (the interface, section 5.1), and the core reset reseeds pass 0
before the engine reports ready.

13 Power
========

LVT is the main flavour (flops, clock buffers), RVT serves hold buffers and
logic with slack to spare, and SLVT is at most 25% of the cells at each level.
The supply is fed from a bump array on M9 at a 40 um pitch for each rail, each
bump modelled as a 16 um pad on the M9 straps. The static IR-drop limit of 3% is
shared out as 2.5% at the top and 0.5% in each partition, because the drops of
the two levels add. For analysis each ``fakeram_256x128`` draws 3.0 mW, each
``fakeregfile_128x64`` 1.5 mW and each ``fakeram7_256x32`` 0.8 mW.
