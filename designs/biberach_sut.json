{
  "top": "biberach_sut",
  "files": [
    "rtl/sut_pkg.sv",
    "rtl/sut_clock_gate.sv",
    "rtl/sut_staging_fifo.sv",
    "rtl/sut_crossbar.sv",
    "rtl/sut_fabric_ingress.sv",
    "rtl/sut_sync.sv",
    "rtl/sut_async_fifo.sv",
    "rtl/sut_flush_handshake.sv",
    "rtl/sut_hold_cross.sv",
    "rtl/sut_nak_cross.sv",
    "rtl/sut_port_registers.sv",
    "rtl/sut_crc32.sv",
    "rtl/sut_receiver.sv",
    "rtl/sut_reset_sync.sv",
    "rtl/sut_rx_credit.sv",
    "rtl/sut_rx_fifo.sv",
    "rtl/sut_framer.sv",
    "rtl/sut_link_control.sv",
    "rtl/sut_replay_ram.sv",
    "rtl/sut_replay.sv",
    "rtl/sut_scheduler.sv",
    "rtl/sut_transmitter.sv",
    "rtl/sut_port.sv",
    "rtl/sut_queue_ram.sv",
    "rtl/sut_queue_writer.sv",
    "rtl/sut_destination_credit.sv",
    "rtl/sut_register_port.sv",
    "rtl/biberach_sut.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fab",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_tx0",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "clk_tx1",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "clk_tx2",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "clk_tx3",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "clk_rx0",
      "period_ns": 0.941082,
      "target_ns": 0.941082
    },
    {
      "port": "clk_rx1",
      "period_ns": 0.941082,
      "target_ns": 0.941082
    },
    {
      "port": "clk_rx2",
      "period_ns": 0.941082,
      "target_ns": 0.941082
    },
    {
      "port": "clk_rx3",
      "period_ns": 0.941082,
      "target_ns": 0.941082
    }
  ],
  "reset": {
    "port": "rst_fab_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_tx0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tx1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tx2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tx3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "biberach_sut_tb",
    "files": [
      "tb/sut_reference.sv",
      "tb/biberach_sut_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=nak",
      "+test=errors",
      "+test=credit",
      "+test=crossbar",
      "+test=fill",
      "+test=drain",
      "+test=registers",
      "+test=reset_fab",
      "+test=reset_ports",
      "+test=restart_tx0",
      "+test=stall_port"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/sut_reference.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "sut_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/biberach_sut.tcl",
    "sdc": [
      "constraints/biberach_sut.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
