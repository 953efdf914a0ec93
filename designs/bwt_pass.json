{
  "top": "bwt_pass",
  "files": [
    "rtl/bwt_clock_gate.sv",
    "rtl/bwt_ram_256x128.sv",
    "rtl/bwt_ram_256x32.sv",
    "rtl/bwt_regfile_128x64.sv",
    "rtl/bwt_bucket_unit.sv",
    "rtl/bwt_order_buffer.sv",
    "rtl/bwt_block_store.sv",
    "rtl/bwt_scatter.sv",
    "rtl/bwt_pass*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bwt_tb",
    "files": [
      "rtl/bwt_ingest.sv",
      "rtl/bwt_seed.sv",
      "rtl/bwt_gather.sv",
      "rtl/bwt_frame*.sv",
      "rtl/bwt_sync.sv",
      "rtl/bwt_reset_sync.sv",
      "rtl/bwt_lockup.sv",
      "rtl/bwt_station.sv",
      "rtl/bwt_stream_fifo.sv",
      "rtl/bwt_step_ctrl.sv",
      "rtl/bwt_reg_port.sv",
      "rtl/bwt_reg_file.sv",
      "rtl/bwt_top.sv",
      "tb/bwt_ref_pkg.sv",
      "tb/bwt_tb.sv"
    ],
    "instance": "dut.u_pass0",
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=paced",
      "+test=adversarial",
      "+test=flow",
      "+test=tlast",
      "+test=single",
      "+test=core_reset",
      "+test=core_reset +seed=2",
      "+test=reg_reset",
      "+test=resets",
      "+test=registers",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bwt_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bwt_pass/config.mk",
    "sdc": [
      "constraints/bwt_pass.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Data-Reuse and Parallel Embedded Architectures for Low-Power, Real-Time Multimedia Applications (Soudris et al.)"
    ]
  }
}
