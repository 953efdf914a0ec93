.. ----------------------------------------------------------------------------
.. coverage.rst: line and branch coverage of the testbench
.. ----------------------------------------------------------------------------

==========================
Testbench coverage
==========================

1 Measurement
=============

The coverage of the RTL by the testbench was measured with the sign-off
coverage check at each level, on commit 1ce9808 with ``mk/coverage.mk``
added and the testbench unchanged. The check builds the bench with Verilator
5.046 and ``--coverage-line``, runs all twelve runs of the design file and
merges their data. A line is a source line inside a statement block that the
runs reached. A branch is one arm of an ``if`` or ``?:``, or one case item,
so an ``if`` without ``else`` gives two branches. The instances of a module
count as one, and points in code that a parameter switches off are left out.

``make coverage THREADS=2`` ran the check on the three levels in turn from an
empty ``build/coverage`` in 215 s and passed. The table gives the figures
against the bar of 90% for both.

=========  ===================  ====================  ================
level      lines                branches              points left out
=========  ===================  ====================  ================
bwt_top    937 of 939, 99.8%    424 of 426, 99.5%     5
bwt_pass   457 of 457, 100%     197 of 197, 100%      4
bwt_frame  464 of 464, 100%     219 of 219, 100%      0
=========  ===================  ====================  ================

The top counts every file in ``rtl/``, and each partition counts only its own
files. No testbench run was added or changed for these figures.

2 Files
=======

The run data of the top level was merged with ``verilator_coverage --write``
and split by file, with the five points that the check leaves out removed, so
the rows add up to the check's totals. The table gives the split.

========================  ===========  ==============
file                      lines        branches
========================  ===========  ==============
bwt_block_store.sv        54 / 54      30 / 30
bwt_bucket_unit.sv        46 / 46      27 / 27
bwt_frame.sv              8 / 8        0 / 0
bwt_frame_control.sv      57 / 57      24 / 24
bwt_gather.sv             73 / 73      30 / 30
bwt_ingest.sv             145 / 145    73 / 73
bwt_order_buffer.sv       49 / 49      22 / 22
bwt_pass.sv               168 / 168    72 / 72
bwt_pass_starts.sv        57 / 57      20 / 20
bwt_reg_file.sv           58 / 58      39 / 39
bwt_reg_port.sv           28 / 30      15 / 16
bwt_reset_sync.sv         3 / 3        0 / 0
bwt_scatter.sv            83 / 83      26 / 26
bwt_seed.sv               32 / 32      13 / 13
bwt_station.sv            2 / 2        0 / 0
bwt_step_ctrl.sv          17 / 17      9 / 10
bwt_stream_fifo.sv        54 / 54      24 / 24
bwt_sync.sv               3 / 3        0 / 0
total                     937 / 939    424 / 426
========================  ===========  ==============

The clock gate, lockup latch, memory wrappers and ``bwt_top.sv`` hold no
procedure or branch, so they give no points.

3 Not reached
=============

The check listed two places that no run reached::

    rtl/bwt_reg_port.sv:93   bwt_reg_port   elsif   if (!core_running) begin
    rtl/bwt_step_ctrl.sv:57  bwt_step_ctrl  else    end else if (!(&elapsed)) begin

The first is the release phase of the register handshake meeting a core
reset, in which the port raises the request again so that the core executes
it after the reset. The interface allows it (a write may take effect twice,
and ``reg_ack`` still follows). The ``core_reset`` run now ends with a write
to ``SCRATCH`` and a minimum core reset 0 to 9 ``reg_clk`` cycles after the
request is taken (``runs/mutants.rst``), which reaches it. A coverage run
after that change gave 939 of 939 lines and 425 of 426 branches at the top.

The second is still open. It is the saturation of the period counter behind ``PERIOD``, which
needs a period of 2^32 core cycles (3.8 s). No simulation reaches it.

The five points left out are the ``LANES`` = 1 arms of ``bwt_pass.sv`` (lines
402, 403, 430 and 537) and the history loop of ``bwt_stream_fifo.sv`` (line
177), which is empty at ``PERMIT_DELAY`` = 2 in the output buffer.

4 Not run
=========

Toggle coverage was not measured, since the check uses it only for RTL
without procedures. ``make ci`` runs the lock, design, bench, coverage and
mutants groups.
