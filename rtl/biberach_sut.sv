// Biberach-SUT top level
module biberach_sut
  import sut_pkg::*;
(
  // Clocks and resets
  input  logic          clk_fab,
  input  logic          clk_tx0,
  input  logic          clk_tx1,
  input  logic          clk_tx2,
  input  logic          clk_tx3,
  input  logic          clk_rx0,
  input  logic          clk_rx1,
  input  logic          clk_rx2,
  input  logic          clk_rx3,
  input  logic          rst_fab_n,
  input  logic          rst_tx0_n,
  input  logic          rst_tx1_n,
  input  logic          rst_tx2_n,
  input  logic          rst_tx3_n,
  input  logic          rst_rx0_n,
  input  logic          rst_rx1_n,
  input  logic          rst_rx2_n,
  input  logic          rst_rx3_n,

  // Fabric ingress
  input  logic [1023:0] fab_tdata,
  input  logic [31:0]   fab_tuser,
  input  logic          fab_tvalid,
  output logic          fab_tready,

  // Port 0 MAC transmit
  output logic [255:0]  mac_tx0_data,
  output logic          mac_tx0_valid,
  output logic          mac_tx0_first,
  output logic          mac_tx0_last,
  output logic [4:0]    mac_tx0_empty,
  input  logic          mac_tx0_ready,

  // Port 0 MAC receive
  input  logic [255:0]  mac_rx0_data,
  input  logic          mac_rx0_valid,
  input  logic          mac_rx0_first,
  input  logic          mac_rx0_last,
  input  logic [4:0]    mac_rx0_empty,
  input  logic          mac_rx0_error,

  // Port 0 receive transport
  output logic [255:0]  rxt0_data,
  output logic          rxt0_valid,
  output logic          rxt0_last,
  output logic [2:0]    rxt0_class,
  output logic [4:0]    rxt0_source,
  input  logic          rxt0_credit_valid,
  input  logic [2:0]    rxt0_credit_class,

  // Port 1 MAC transmit
  output logic [255:0]  mac_tx1_data,
  output logic          mac_tx1_valid,
  output logic          mac_tx1_first,
  output logic          mac_tx1_last,
  output logic [4:0]    mac_tx1_empty,
  input  logic          mac_tx1_ready,

  // Port 1 MAC receive
  input  logic [255:0]  mac_rx1_data,
  input  logic          mac_rx1_valid,
  input  logic          mac_rx1_first,
  input  logic          mac_rx1_last,
  input  logic [4:0]    mac_rx1_empty,
  input  logic          mac_rx1_error,

  // Port 1 receive transport
  output logic [255:0]  rxt1_data,
  output logic          rxt1_valid,
  output logic          rxt1_last,
  output logic [2:0]    rxt1_class,
  output logic [4:0]    rxt1_source,
  input  logic          rxt1_credit_valid,
  input  logic [2:0]    rxt1_credit_class,

  // Port 2 MAC transmit
  output logic [255:0]  mac_tx2_data,
  output logic          mac_tx2_valid,
  output logic          mac_tx2_first,
  output logic          mac_tx2_last,
  output logic [4:0]    mac_tx2_empty,
  input  logic          mac_tx2_ready,

  // Port 2 MAC receive
  input  logic [255:0]  mac_rx2_data,
  input  logic          mac_rx2_valid,
  input  logic          mac_rx2_first,
  input  logic          mac_rx2_last,
  input  logic [4:0]    mac_rx2_empty,
  input  logic          mac_rx2_error,

  // Port 2 receive transport
  output logic [255:0]  rxt2_data,
  output logic          rxt2_valid,
  output logic          rxt2_last,
  output logic [2:0]    rxt2_class,
  output logic [4:0]    rxt2_source,
  input  logic          rxt2_credit_valid,
  input  logic [2:0]    rxt2_credit_class,

  // Port 3 MAC transmit
  output logic [255:0]  mac_tx3_data,
  output logic          mac_tx3_valid,
  output logic          mac_tx3_first,
  output logic          mac_tx3_last,
  output logic [4:0]    mac_tx3_empty,
  input  logic          mac_tx3_ready,

  // Port 3 MAC receive
  input  logic [255:0]  mac_rx3_data,
  input  logic          mac_rx3_valid,
  input  logic          mac_rx3_first,
  input  logic          mac_rx3_last,
  input  logic [4:0]    mac_rx3_empty,
  input  logic          mac_rx3_error,

  // Port 3 receive transport
  output logic [255:0]  rxt3_data,
  output logic          rxt3_valid,
  output logic          rxt3_last,
  output logic [2:0]    rxt3_class,
  output logic [4:0]    rxt3_source,
  input  logic          rxt3_credit_valid,
  input  logic [2:0]    rxt3_credit_class,

  // Register port
  input  logic          reg_req,
  output logic          reg_ack,
  input  logic          reg_write,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic [31:0]   reg_rdata,

  // Scan
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

endmodule
