// Transmit path
module sut_transmitter
  import sut_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_mode,
  input  logic                        queue_flush,
  input  logic                        link_restart,

  // Append messages from clk_fab
  input  logic                        append_valid,
  input  logic [4:0]                  append_destination,
  input  logic [6:0]                  append_slot,
  output logic                        append_ready,

  // Free messages to clk_fab
  output logic                        free_valid,
  output logic [4:0]                  free_destination,
  output logic [6:0]                  free_slot,
  input  logic                        free_ready,

  // Queue read
  output logic                        queue_rd_en,
  output logic [6:0]                  queue_rd_addr,
  input  logic [255:0]                queue_rd_data,

  // MAC transmit
  output logic [255:0]                mac_tx_data,
  output logic                        mac_tx_valid,
  output logic                        mac_tx_first,
  output logic                        mac_tx_last,
  output logic [4:0]                  mac_tx_empty,
  input  logic                        mac_tx_ready,

  // Settings
  input  logic [4:0]                  source_id,
  input  logic [15:0]                 fill_timeout,
  input  logic [7:0]                  nearly_full,
  input  logic [15:0]                 replay_timeout,
  input  logic [15:0]                 control_interval,
  input  logic [3*DESTINATIONS-1:0]   dest_class,

  // Credit limits granted by this port, based for one session
  input  logic                        grant_valid,
  input  logic [7:0]                  grant_session,
  input  logic [63:0]                 grant_limit,

  // Receiver state, latest value wins
  input  logic [15:0]                 rx_expected,
  input  logic                        rx_far_valid,
  input  logic [7:0]                  rx_far_session,
  input  logic [15:0]                 rx_far_ack,
  input  logic [63:0]                 rx_far_limit,
  input  logic [7:0]                  rx_nak_request_count,
  input  logic [7:0]                  rx_control_request_count,
  input  logic [7:0]                  rx_restart_count,
  input  logic                        rx_restart_echo_valid,
  input  logic [7:0]                  rx_restart_echo,

  // Received NAK, one pulse each
  input  logic                        nak_valid,
  input  logic [15:0]                 nak_sequence,

  // Status
  output logic                        link_up,
  output logic [7:0]                  session,
  output logic [15:0]                 frames_sent,
  output logic [15:0]                 frames_replayed,
  output logic [15:0]                 naks_received,
  output logic [15:0]                 naks_sent,
  output logic [15:0]                 frames_dropped
);

endmodule
