{
  "top": "kirkbean_corr",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_ram.sv",
    "rtl/state_ram.sv",
    "rtl/totals_ram.sv",
    "rtl/sample_writer.sv",
    "rtl/sequencer.sv",
    "rtl/replica_gen.sv",
    "rtl/wipeoff.sv",
    "rtl/rotator.sv",
    "rtl/corr_tap.sv",
    "rtl/tap_array.sv",
    "rtl/drain_buffer.sv",
    "rtl/totals_rmw.sv",
    "rtl/shape_unit.sv",
    "rtl/readout.sv",
    "rtl/stream_out.sv",
    "rtl/ring_node.sv",
    "rtl/config_shadow.sv",
    "rtl/config_core.sv",
    "rtl/kirkbean_corr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9775,
      "target_ns": 0.9775
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kirkbean_corr_tb",
    "files": [
      "tb/kirkbean_corr_tb_pkg.sv",
      "tb/kirkbean_corr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=four",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=config",
      "+test=drop",
      "+test=overrun",
      "+test=irq",
      "+test=registers",
      "+test=epochs",
      "+test=random +seed=73"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kirkbean_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kirkbean_corr.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_burst_cycles",
    "claimed": 137
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Galileo OS SIS ICD",
      "Analysis of Galileo E1 OS unbiased BOC/CBOC tracking techniques for mass market applications"
    ]
  }
}
