{
  "top": "u3a",
  "files": [
    "rtl/u3a_pkg.sv",
    "rtl/u3a.sv",
    "rtl/u3a_clkgen.sv",
    "rtl/u3a_clock_buf.sv",
    "rtl/u3a_clock_gate.sv",
    "rtl/u3a_clock_mux.sv",
    "rtl/u3a_clock_or.sv",
    "rtl/u3a_crc_check.sv",
    "rtl/u3a_crc_step.sv",
    "rtl/u3a_delay_cell.sv",
    "rtl/u3a_ib_aligner.sv",
    "rtl/u3a_ib_boundary.sv",
    "rtl/u3a_ib_gearbox.sv",
    "rtl/u3a_lk_rx_if.sv",
    "rtl/u3a_lk_tx_if.sv",
    "rtl/u3a_ob_aligner.sv",
    "rtl/u3a_ob_boundary.sv",
    "rtl/u3a_ob_gearbox.sv",
    "rtl/u3a_pack_queue.sv",
    "rtl/u3a_port.sv",
    "rtl/u3a_port_cfg.sv",
    "rtl/u3a_reset_mux.sv",
    "rtl/u3a_reset_sync.sv",
    "rtl/u3a_rstgen.sv",
    "rtl/u3a_sram_256x64.sv",
    "rtl/u3a_sram_64x28.sv",
    "rtl/u3a_sw_rx.sv",
    "rtl/u3a_sw_tx.sv",
    "rtl/u3a_unpack_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sw",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_sw_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lk0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lk1_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "u3a_tb",
    "files": [
      "model/u3a_model_pkg.sv",
      "tb/u3a_tb_pkg.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_64x28.sv",
      "tb/models/asap7_cells.sv",
      "tb/u3a_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=reset_sw +seed=1",
      "+test=reset_link +seed=1",
      "+test=reset_release +seed=1",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=crc +seed=1",
      "+test=queue +seed=1",
      "+test=credits +seed=1",
      "+test=rate_switch +seed=1",
      "+test=cases +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/u3a_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func_gen2x2.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
