{
  "top": "kx_core",
  "files": [
    "rtl/kx_benes_plane.sv",
    "rtl/kx_clock_gate.sv",
    "rtl/kx_conn_ctrl.sv",
    "rtl/kx_egress_ctrl.sv",
    "rtl/kx_fabric.sv",
    "rtl/kx_ingress_ctrl.sv",
    "rtl/kx_line_rx.sv",
    "rtl/kx_line_tx.sv",
    "rtl/kx_path_test.sv",
    "rtl/kx_regs.sv",
    "rtl/kx_revision.sv",
    "rtl/kx_reset_sync.sv",
    "rtl/kx_route_search.sv",
    "rtl/kx_scan_out.sv",
    "rtl/kx_spi_slave.sv",
    "rtl/kx_sram_512x16.sv",
    "rtl/kx_sram_512x64.sv",
    "rtl/kx_sync.sv",
    "rtl/kx_timing.sv",
    "rtl/kx_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5734,
      "target_ns": 8.5734
    },
    {
      "port": "line_clk",
      "period_ns": 25.7202,
      "target_ns": 25.7202
    },
    {
      "port": "spi_sclk",
      "period_ns": 200.0,
      "target_ns": 200.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kx_chip_tb",
    "files": [
      "rtl/kx_pad_in.sv",
      "rtl/kx_pad_iovdd.sv",
      "rtl/kx_pad_iovss.sv",
      "rtl/kx_pad_out.sv",
      "rtl/kx_pad_tri.sv",
      "rtl/kx_pad_vdd.sv",
      "rtl/kx_pad_vss.sv",
      "rtl/kx_chip.sv",
      "model/kx_model.sv",
      "tb/kx_chip_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload +phase_ps=0",
      "+test=reset_chip +phase_ps=3100",
      "+test=reset_line +phase_ps=6400",
      "+test=reset_core +phase_ps=9700",
      "+test=spi_abort +phase_ps=12900",
      "+test=requests +phase_ps=16100",
      "+test=disconnect +phase_ps=19300",
      "+test=parity +phase_ps=22500",
      "+test=port_enable +phase_ps=25000",
      "+test=test_mode +phase_ps=4286",
      "+test=align +phase_ps=7100",
      "+test=clock_stop +phase_ps=11000"
    ],
    "instance": "dut.u_core"
  },
  "spec": "doc/specification.rst",
  "model": "model/kx_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/kx_core/config.mk",
    "sdc": [
      "constraints/kx_core_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
