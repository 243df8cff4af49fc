{
  "top": "sut_port",
  "files": [
    "rtl/sut_pkg.sv",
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
    "rtl/sut_clock_gate.sv",
    "rtl/sut_rx_fifo.sv",
    "rtl/sut_framer.sv",
    "rtl/sut_link_control.sv",
    "rtl/sut_replay_ram.sv",
    "rtl/sut_replay.sv",
    "rtl/sut_scheduler.sv",
    "rtl/sut_transmitter.sv",
    "rtl/sut_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fab",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_tx",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "clk_rx",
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
      "port": "rst_tx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "biberach_sut_tb",
    "files": [
      "rtl/sut_staging_fifo.sv",
      "rtl/sut_crossbar.sv",
      "rtl/sut_fabric_ingress.sv",
      "rtl/sut_queue_ram.sv",
      "rtl/sut_queue_writer.sv",
      "rtl/sut_destination_credit.sv",
      "rtl/sut_register_port.sv",
      "rtl/biberach_sut.sv",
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
    ],
    "instance": "dut.u_port0"
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sut_port.tcl",
    "sdc": [
      "constraints/sut_port.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
