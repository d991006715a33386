{
  "top": "vpt_part",
  "files": [
    "rtl/vpt_clock_gate.sv",
    "rtl/vpt_sram_ctx.sv",
    "rtl/vpt_sine_table.sv",
    "rtl/vpt_carrier_nco.sv",
    "rtl/vpt_code_nco.sv",
    "rtl/vpt_correlator.sv",
    "rtl/vpt_sample_path.sv",
    "rtl/vpt_ctx_unit.sv",
    "rtl/vpt_lane.sv",
    "rtl/vpt_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vpt_tb",
    "files": [
      "rtl/vpt_sync.sv",
      "rtl/vpt_reset_sync.sv",
      "rtl/vpt_sram_ring.sv",
      "rtl/vpt_sram_loop.sv",
      "rtl/vpt_sample_front.sv",
      "rtl/vpt_sample_fifo.sv",
      "rtl/vpt_ring_writer.sv",
      "rtl/vpt_ring_reader.sv",
      "rtl/vpt_launch.sv",
      "rtl/vpt_pass_seq.sv",
      "rtl/vpt_ctx_link.sv",
      "rtl/vpt_loop_divider.sv",
      "rtl/vpt_loop_engine.sv",
      "rtl/vpt_regs.sv",
      "rtl/vpt_host_bridge.sv",
      "rtl/vpt_ahb_slave.sv",
      "rtl/vpt_top.sv",
      "tb/vpt_model_pkg.sv",
      "tb/vpt_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/ca_g2_start.hex"
    ],
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=registers +verilator+rand+reset+2 +verilator+seed+9",
      "+test=scenarios +verilator+rand+reset+1",
      "+test=slot_writes +verilator+rand+reset+2 +verilator+seed+11",
      "+test=core_reset",
      "+test=sample_reset",
      "+test=host_reset",
      "+test=resets_together",
      "+test=replay_reset",
      "+test=overrun +period_ns=25",
      "+test=limits +verilator+rand+reset+2 +verilator+seed+13",
      "+test=flag_race"
    ],
    "seconds": 40
  },
  "spec": "doc/interface.rst",
  "model": "tb/vpt_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/vpt_part.cfg.tcl",
    "sdc": [
      "constraints/vpt_part_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
