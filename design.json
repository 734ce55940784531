{
  "top": "fip_port",
  "files": [
    "rtl/fip_pkg.sv",
    "rtl/fip_port.sv",
    "rtl/fip_cell_buffer.sv",
    "rtl/fip_cell_merge.sv",
    "rtl/fip_clock_gate.sv",
    "rtl/fip_deskew.sv",
    "rtl/fip_elastic_buffer.sv",
    "rtl/fip_grant.sv",
    "rtl/fip_gray_counter.sv",
    "rtl/fip_queue_manager.sv",
    "rtl/fip_reassembler.sv",
    "rtl/fip_registers.sv",
    "rtl/fip_reorder.sv",
    "rtl/fip_reorder_buffer.sv",
    "rtl/fip_reset_sync.sv",
    "rtl/fip_restart.sv",
    "rtl/fip_rx_cell.sv",
    "rtl/fip_rx_lane.sv",
    "rtl/fip_scheduler.sv",
    "rtl/fip_segmenter.sv",
    "rtl/fip_sram_256x256.sv",
    "rtl/fip_sram_256x32.sv",
    "rtl/fip_sync.sv",
    "rtl/fip_tx_fifo.sv",
    "rtl/fip_tx_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.242,
      "target_ns": 1.242
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.242,
      "target_ns": 1.242
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.242,
      "target_ns": 1.242
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.242,
      "target_ns": 1.242
    },
    {
      "port": "tx_clk",
      "period_ns": 1.242,
      "target_ns": 1.242
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fip_port_tb",
    "files": [
      "tb/fip_reference_pkg.sv",
      "tb/fip_fabric_pkg.sv",
      "tb/fip_bench_clock.sv",
      "tb/fip_port_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lanes",
      "+test=latency",
      "+test=loss",
      "+test=planes",
      "+test=rx_resets",
      "+test=core_tx_resets",
      "+test=control",
      "+test=backpressure",
      "+test=single",
      "+test=jumbo",
      "+test=review"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/fip_reference_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
