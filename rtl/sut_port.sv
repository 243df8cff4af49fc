// Port partition
module sut_port
  import sut_pkg::*;
(
  // Clocks and resets
  input  logic         clk_fab,
  input  logic         clk_tx,
  input  logic         clk_rx,
  input  logic         rst_fab_n,
  input  logic         rst_tx_n,
  input  logic         rst_rx_n,
  output logic         clk_tx_queue,

  // MAC transmit
  output logic [255:0] mac_tx_data,
  output logic         mac_tx_valid,
  output logic         mac_tx_first,
  output logic         mac_tx_last,
  output logic [4:0]   mac_tx_empty,
  input  logic         mac_tx_ready,

  // MAC receive
  input  logic [255:0] mac_rx_data,
  input  logic         mac_rx_valid,
  input  logic         mac_rx_first,
  input  logic         mac_rx_last,
  input  logic [4:0]   mac_rx_empty,
  input  logic         mac_rx_error,

  // Receive transport
  output logic [255:0] rxt_data,
  output logic         rxt_valid,
  output logic         rxt_last,
  output logic [2:0]   rxt_class,
  output logic [4:0]   rxt_source,
  input  logic         rxt_credit_valid,
  input  logic [2:0]   rxt_credit_class,

  // Queue read
  output logic         queue_rd_en,
  output logic [6:0]   queue_rd_addr,
  input  logic [255:0] queue_rd_data,

  // Queue messages
  input  logic         queue_append_valid,
  input  logic [4:0]   queue_append_destination,
  input  logic [6:0]   queue_append_slot,
  output logic         queue_free_valid,
  output logic [4:0]   queue_free_destination,
  output logic [6:0]   queue_free_slot,
  output logic         queue_ready,

  // Registers
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,

  // Scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

endmodule
