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

  // Reset synchronizers
  logic rst_fab;
  logic rst_tx;
  logic rst_rx;

  sut_reset_sync u_reset_fab (
    .clk      (clk_fab),
    .rst_n    (rst_fab_n),
    .test_mode(test_mode),
    .rst      (rst_fab)
  );

  sut_reset_sync u_reset_tx (
    .clk      (clk_tx),
    .rst_n    (rst_tx_n),
    .test_mode(test_mode),
    .rst      (rst_tx)
  );

  sut_reset_sync u_reset_rx (
    .clk      (clk_rx),
    .rst_n    (rst_rx_n),
    .test_mode(test_mode),
    .rst      (rst_rx)
  );

  // Queue read clock
  assign clk_tx_queue = clk_tx;

  // Scan chains are stitched in implementation
  assign scan_out = '0;

  // Flush the queue and the receive FIFO on both sides
  logic fab_queue_flush;
  logic fab_queue_clear;
  logic tx_queue_flush;
  logic tx_queue_clear;
  logic rx_fifo_flush;
  logic rx_fifo_clear;
  logic fab_fifo_request;
  logic fab_fifo_flush;
  logic fab_fifo_clear;
  logic fifo_busy;

  sut_flush_handshake u_queue_flush (
    .write_clk   (clk_fab),
    .write_rst   (rst_fab),
    .write_flush (fab_queue_flush),
    .write_clear (fab_queue_clear),
    .read_clk    (clk_tx),
    .read_rst    (rst_tx),
    .read_busy   (1'b0),
    .read_request(),
    .read_flush  (tx_queue_flush),
    .read_clear  (tx_queue_clear)
  );

  sut_flush_handshake u_fifo_flush (
    .write_clk   (clk_rx),
    .write_rst   (rst_rx),
    .write_flush (rx_fifo_flush),
    .write_clear (rx_fifo_clear),
    .read_clk    (clk_fab),
    .read_rst    (rst_fab),
    .read_busy   (fifo_busy),
    .read_request(fab_fifo_request),
    .read_flush  (fab_fifo_flush),
    .read_clear  (fab_fifo_clear)
  );

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      queue_ready <= 1'b0;
    end else begin
      queue_ready <= !fab_queue_flush;
    end
  end

  // Restart the link while the other sides of the port are in reset
  logic rx_reset_seen;
  logic fab_reset_seen;
  logic link_restart;

  sut_sync u_rx_reset_sync (
    .clk(clk_tx),
    .d  (rst_rx),
    .q  (rx_reset_seen)
  );

  sut_sync u_fab_reset_sync (
    .clk(clk_tx),
    .d  (rst_fab),
    .q  (fab_reset_seen)
  );

  assign link_restart = rx_reset_seen || fab_reset_seen;

  // Register the fabric-side inputs
  logic       append_in_valid;
  logic [4:0] append_in_destination;
  logic [6:0] append_in_slot;
  logic       credit_in_valid;
  logic [2:0] credit_in_class;

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      append_in_valid <= 1'b0;
      credit_in_valid <= 1'b0;
    end else begin
      append_in_valid <= queue_append_valid;
      credit_in_valid <= rxt_credit_valid;
    end
  end

  always_ff @(posedge clk_fab) begin
    append_in_destination <= queue_append_destination;
    append_in_slot <= queue_append_slot;
    credit_in_class <= rxt_credit_class;
  end

  // Append and free messages
  // The transmitter takes an append message in every cycle outside a flush,
  // and the top has no way to wait, so the append FIFO's ready is left open.
  logic       append_valid;
  logic [4:0] append_destination;
  logic [6:0] append_slot;
  logic       append_ready;
  logic       free_valid;
  logic [4:0] free_destination;
  logic [6:0] free_slot;
  logic       free_ready;

  sut_async_fifo #(
    .WIDTH(12),
    .DEPTH(8)
  ) u_append_fifo (
    .write_clk  (clk_fab),
    .write_flush(fab_queue_flush),
    .write_clear(fab_queue_clear),
    .write_valid(append_in_valid),
    .write_data ({append_in_destination, append_in_slot}),
    .write_ready(),
    .read_clk   (clk_tx),
    .read_rst   (rst_tx),
    .read_flush (tx_queue_flush),
    .read_clear (tx_queue_clear),
    .read_valid (append_valid),
    .read_data  ({append_destination, append_slot}),
    .read_ready (append_ready)
  );

  sut_async_fifo #(
    .WIDTH(12),
    .DEPTH(8)
  ) u_free_fifo (
    .write_clk  (clk_tx),
    .write_flush(tx_queue_flush),
    .write_clear(tx_queue_clear),
    .write_valid(free_valid),
    .write_data ({free_destination, free_slot}),
    .write_ready(free_ready),
    .read_clk   (clk_fab),
    .read_rst   (rst_fab),
    .read_flush (fab_queue_flush),
    .read_clear (fab_queue_clear),
    .read_valid (queue_free_valid),
    .read_data  ({queue_free_destination, queue_free_slot}),
    .read_ready (1'b1)
  );

  // Port registers
  logic [4:0]                source_id;
  logic [15:0]               fill_timeout;
  logic [7:0]                nearly_full;
  logic [15:0]               replay_timeout;
  logic [15:0]               control_interval;
  logic [15:0]               nak_retry;
  logic [7*CLASSES-1:0]      initial_credit;
  logic [3*DESTINATIONS-1:0] dest_class;
  logic                      fab_link_up;
  logic [7:0]                fab_session;
  logic                      fab_far_valid;
  logic [7:0]                fab_far_session;
  logic [15:0]               fab_frames_sent;
  logic [15:0]               fab_frames_replayed;
  logic [15:0]               fab_naks_received;
  logic [15:0]               fab_naks_sent;
  logic [15:0]               fab_frames_dropped;
  logic [15:0]               fab_frames_received;
  logic [15:0]               fab_frames_bad;

  sut_port_registers u_registers (
    .clk             (clk_fab),
    .rst             (rst_fab),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .source_id       (source_id),
    .fill_timeout    (fill_timeout),
    .nearly_full     (nearly_full),
    .replay_timeout  (replay_timeout),
    .control_interval(control_interval),
    .nak_retry       (nak_retry),
    .initial_credit  (initial_credit),
    .dest_class      (dest_class),
    .link_up         (fab_link_up),
    .session         (fab_session),
    .far_valid       (fab_far_valid),
    .far_session     (fab_far_session),
    .frames_sent     (fab_frames_sent),
    .frames_replayed (fab_frames_replayed),
    .naks_received   (fab_naks_received),
    .frames_received (fab_frames_received),
    .frames_bad      (fab_frames_bad),
    .naks_sent       (fab_naks_sent),
    .frames_dropped  (fab_frames_dropped)
  );

  // Settings to the port clocks
  localparam int TX_SETTINGS_WIDTH = 5 + 16 + 8 + 16 + 16 + 3*DESTINATIONS;
  localparam logic [TX_SETTINGS_WIDTH-1:0] TX_SETTINGS_RESET = {
    5'd0,
    DEFAULT_FILL_TIMEOUT,
    DEFAULT_NEARLY_FULL,
    DEFAULT_REPLAY_TIMEOUT,
    DEFAULT_CONTROL_INTERVAL,
    {(3*DESTINATIONS){1'b0}}
  };

  logic [4:0]                tx_source_id;
  logic [15:0]               tx_fill_timeout;
  logic [7:0]                tx_nearly_full;
  logic [15:0]               tx_replay_timeout;
  logic [15:0]               tx_control_interval;
  logic [3*DESTINATIONS-1:0] tx_dest_class;
  logic [15:0]               rx_nak_retry;

  sut_hold_cross #(
    .WIDTH      (TX_SETTINGS_WIDTH),
    .RESET_VALUE(TX_SETTINGS_RESET)
  ) u_settings_tx (
    .source_clk      (clk_fab),
    .source_rst      (rst_fab),
    .source_data     ({source_id, fill_timeout, nearly_full, replay_timeout, control_interval, dest_class}),
    .destination_clk (clk_tx),
    .destination_rst (rst_tx),
    .destination_data({tx_source_id, tx_fill_timeout, tx_nearly_full, tx_replay_timeout, tx_control_interval,
                       tx_dest_class})
  );

  sut_hold_cross #(
    .WIDTH      (16),
    .RESET_VALUE(DEFAULT_NAK_RETRY)
  ) u_settings_rx (
    .source_clk      (clk_fab),
    .source_rst      (rst_fab),
    .source_data     (nak_retry),
    .destination_clk (clk_rx),
    .destination_rst (rst_rx),
    .destination_data(rx_nak_retry)
  );

  // Receive credit and its grant to the transmitter
  logic                 grant_valid;
  logic [7:0]           grant_session;
  logic [8*CLASSES-1:0] grant_limit;
  logic                 tx_grant_valid;
  logic [7:0]           tx_grant_session;
  logic [8*CLASSES-1:0] tx_grant_limit;

  sut_rx_credit u_rx_credit (
    .clk            (clk_fab),
    .rst            (rst_fab),
    .delivered_valid(rxt_valid),
    .delivered_class(rxt_class),
    .returned_valid (credit_in_valid),
    .returned_class (credit_in_class),
    .tx_session     (fab_session),
    .queue_flush    (fab_queue_flush),
    .fifo_busy      (fifo_busy),
    .initial_credit (initial_credit),
    .grant_valid    (grant_valid),
    .grant_session  (grant_session),
    .grant_limit    (grant_limit)
  );

  sut_hold_cross #(
    .WIDTH(1 + 8 + 8*CLASSES)
  ) u_grant_tx (
    .source_clk      (clk_fab),
    .source_rst      (rst_fab),
    .source_data     ({grant_valid, grant_session, grant_limit}),
    .destination_clk (clk_tx),
    .destination_rst (rst_tx),
    .destination_data({tx_grant_valid, tx_grant_session, tx_grant_limit})
  );

  // Receive path
  logic         rx_tx_link_up;
  logic [7:0]   rx_tx_session;
  logic         fifo_write_valid;
  logic [255:0] fifo_write_data;
  logic         fifo_write_last;
  logic [2:0]   fifo_write_class;
  logic [4:0]   fifo_write_source;
  logic [7:0]   fifo_write_session;
  logic         fifo_commit;
  logic         fifo_discard;
  logic         fifo_room;
  logic         rx_nak_valid;
  logic [15:0]  rx_nak_sequence;
  logic [15:0]  rx_expected;
  logic         rx_far_valid;
  logic [7:0]   rx_far_session;
  logic [15:0]  rx_far_ack;
  logic [63:0]  rx_far_limit;
  logic [7:0]   rx_nak_request_count;
  logic [7:0]   rx_control_request_count;
  logic [7:0]   rx_restart_count;
  logic         rx_restart_echo_valid;
  logic [7:0]   rx_restart_echo;
  logic [7:0]   rx_far_frames;
  logic [15:0]  rx_frames_received;
  logic [15:0]  rx_frames_bad;

  sut_receiver u_receiver (
    .clk                  (clk_rx),
    .rst                  (rst_rx),
    .mac_rx_data          (mac_rx_data),
    .mac_rx_valid         (mac_rx_valid),
    .mac_rx_first         (mac_rx_first),
    .mac_rx_last          (mac_rx_last),
    .mac_rx_empty         (mac_rx_empty),
    .mac_rx_error         (mac_rx_error),
    .nak_retry            (rx_nak_retry),
    .tx_session           (rx_tx_session),
    .tx_link_up           (rx_tx_link_up),
    .fifo_write_valid     (fifo_write_valid),
    .fifo_write_data      (fifo_write_data),
    .fifo_write_last      (fifo_write_last),
    .fifo_write_class     (fifo_write_class),
    .fifo_write_source    (fifo_write_source),
    .fifo_write_session   (fifo_write_session),
    .fifo_commit          (fifo_commit),
    .fifo_discard         (fifo_discard),
    .fifo_room            (fifo_room),
    .fifo_flush           (rx_fifo_flush),
    .nak_valid            (rx_nak_valid),
    .nak_sequence         (rx_nak_sequence),
    .expected             (rx_expected),
    .far_valid            (rx_far_valid),
    .far_session          (rx_far_session),
    .far_ack              (rx_far_ack),
    .far_limit            (rx_far_limit),
    .nak_request_count    (rx_nak_request_count),
    .control_request_count(rx_control_request_count),
    .restart_count        (rx_restart_count),
    .restart_echo_valid   (rx_restart_echo_valid),
    .restart_echo         (rx_restart_echo),
    .far_frames           (rx_far_frames),
    .frames_received      (rx_frames_received),
    .frames_bad           (rx_frames_bad)
  );

  sut_rx_fifo u_rx_fifo (
    .test_mode    (test_mode),
    .write_clk    (clk_rx),
    .write_flush  (rx_fifo_flush),
    .write_clear  (rx_fifo_clear),
    .write_valid  (fifo_write_valid),
    .write_data   (fifo_write_data),
    .write_last   (fifo_write_last),
    .write_class  (fifo_write_class),
    .write_source (fifo_write_source),
    .write_session(fifo_write_session),
    .commit       (fifo_commit),
    .discard      (fifo_discard),
    .write_room   (fifo_room),
    .read_clk     (clk_fab),
    .read_rst     (rst_fab),
    .read_request (fab_fifo_request),
    .read_flush   (fab_fifo_flush),
    .read_clear   (fab_fifo_clear),
    .read_session (fab_session),
    .read_busy    (fifo_busy),
    .rxt_data     (rxt_data),
    .rxt_valid    (rxt_valid),
    .rxt_last     (rxt_last),
    .rxt_class    (rxt_class),
    .rxt_source   (rxt_source)
  );

  // Receiver state and NAKs to the transmitter
  localparam int RX_STATE_WIDTH = 16 + 1 + 8 + 16 + 64 + 8 + 8 + 8 + 1 + 8 + 8;

  logic [15:0] tx_rx_expected;
  logic        tx_rx_far_valid;
  logic [7:0]  tx_rx_far_session;
  logic [15:0] tx_rx_far_ack;
  logic [63:0] tx_rx_far_limit;
  logic [7:0]  tx_rx_nak_request_count;
  logic [7:0]  tx_rx_control_request_count;
  logic [7:0]  tx_rx_restart_count;
  logic        tx_rx_restart_echo_valid;
  logic [7:0]  tx_rx_restart_echo;
  logic [7:0]  tx_rx_far_frames;
  logic        tx_nak_valid;
  logic [15:0] tx_nak_sequence;

  sut_hold_cross #(
    .WIDTH(RX_STATE_WIDTH)
  ) u_rx_state_tx (
    .source_clk      (clk_rx),
    .source_rst      (rst_rx),
    .source_data     ({rx_expected, rx_far_valid, rx_far_session, rx_far_ack, rx_far_limit,
                       rx_nak_request_count, rx_control_request_count, rx_restart_count,
                       rx_restart_echo_valid, rx_restart_echo, rx_far_frames}),
    .destination_clk (clk_tx),
    .destination_rst (rst_tx),
    .destination_data({tx_rx_expected, tx_rx_far_valid, tx_rx_far_session, tx_rx_far_ack, tx_rx_far_limit,
                       tx_rx_nak_request_count, tx_rx_control_request_count, tx_rx_restart_count,
                       tx_rx_restart_echo_valid, tx_rx_restart_echo, tx_rx_far_frames})
  );

  sut_nak_cross u_nak_cross (
    .source_clk          (clk_rx),
    .source_rst          (rst_rx),
    .source_valid        (rx_nak_valid),
    .source_sequence     (rx_nak_sequence),
    .destination_clk     (clk_tx),
    .destination_rst     (rst_tx),
    .destination_valid   (tx_nak_valid),
    .destination_sequence(tx_nak_sequence)
  );

  // Transmit path
  logic        tx_link_up;
  logic [7:0]  tx_session;
  logic [15:0] tx_frames_sent;
  logic [15:0] tx_frames_replayed;
  logic [15:0] tx_naks_received;
  logic [15:0] tx_naks_sent;
  logic [15:0] tx_frames_dropped;

  sut_transmitter u_transmitter (
    .clk                     (clk_tx),
    .rst                     (rst_tx),
    .test_mode               (test_mode),
    .queue_flush             (tx_queue_flush),
    .link_restart            (link_restart),
    .fab_reset               (fab_reset_seen),
    .append_valid            (append_valid),
    .append_destination      (append_destination),
    .append_slot             (append_slot),
    .append_ready            (append_ready),
    .free_valid              (free_valid),
    .free_destination        (free_destination),
    .free_slot               (free_slot),
    .free_ready              (free_ready),
    .queue_rd_en             (queue_rd_en),
    .queue_rd_addr           (queue_rd_addr),
    .queue_rd_data           (queue_rd_data),
    .mac_tx_data             (mac_tx_data),
    .mac_tx_valid            (mac_tx_valid),
    .mac_tx_first            (mac_tx_first),
    .mac_tx_last             (mac_tx_last),
    .mac_tx_empty            (mac_tx_empty),
    .mac_tx_ready            (mac_tx_ready),
    .source_id               (tx_source_id),
    .fill_timeout            (tx_fill_timeout),
    .nearly_full             (tx_nearly_full),
    .replay_timeout          (tx_replay_timeout),
    .control_interval        (tx_control_interval),
    .dest_class              (tx_dest_class),
    .grant_valid             (tx_grant_valid),
    .grant_session           (tx_grant_session),
    .grant_limit             (tx_grant_limit),
    .rx_expected             (tx_rx_expected),
    .rx_far_valid            (tx_rx_far_valid),
    .rx_far_session          (tx_rx_far_session),
    .rx_far_ack              (tx_rx_far_ack),
    .rx_far_limit            (tx_rx_far_limit),
    .rx_nak_request_count    (tx_rx_nak_request_count),
    .rx_control_request_count(tx_rx_control_request_count),
    .rx_restart_count        (tx_rx_restart_count),
    .rx_restart_echo_valid   (tx_rx_restart_echo_valid),
    .rx_restart_echo         (tx_rx_restart_echo),
    .rx_far_frames           (tx_rx_far_frames),
    .nak_valid               (tx_nak_valid),
    .nak_sequence            (tx_nak_sequence),
    .link_up                 (tx_link_up),
    .session                 (tx_session),
    .frames_sent             (tx_frames_sent),
    .frames_replayed         (tx_frames_replayed),
    .naks_received           (tx_naks_received),
    .naks_sent               (tx_naks_sent),
    .frames_dropped          (tx_frames_dropped)
  );

  // Transmitter state and counters to the other clocks
  sut_hold_cross #(
    .WIDTH(9)
  ) u_tx_state_rx (
    .source_clk      (clk_tx),
    .source_rst      (rst_tx),
    .source_data     ({tx_link_up, tx_session}),
    .destination_clk (clk_rx),
    .destination_rst (rst_rx),
    .destination_data({rx_tx_link_up, rx_tx_session})
  );

  sut_hold_cross #(
    .WIDTH(9)
  ) u_tx_state_fab (
    .source_clk      (clk_tx),
    .source_rst      (rst_tx),
    .source_data     ({tx_link_up, tx_session}),
    .destination_clk (clk_fab),
    .destination_rst (rst_fab),
    .destination_data({fab_link_up, fab_session})
  );

  sut_hold_cross #(
    .WIDTH(80)
  ) u_tx_counters_fab (
    .source_clk      (clk_tx),
    .source_rst      (rst_tx),
    .source_data     ({tx_frames_sent, tx_frames_replayed, tx_naks_received, tx_naks_sent, tx_frames_dropped}),
    .destination_clk (clk_fab),
    .destination_rst (rst_fab),
    .destination_data({fab_frames_sent, fab_frames_replayed, fab_naks_received, fab_naks_sent,
                       fab_frames_dropped})
  );

  sut_hold_cross #(
    .WIDTH(41)
  ) u_rx_counters_fab (
    .source_clk      (clk_rx),
    .source_rst      (rst_rx),
    .source_data     ({rx_frames_received, rx_frames_bad, rx_far_valid, rx_far_session}),
    .destination_clk (clk_fab),
    .destination_rst (rst_fab),
    .destination_data({fab_frames_received, fab_frames_bad, fab_far_valid, fab_far_session})
  );

endmodule
