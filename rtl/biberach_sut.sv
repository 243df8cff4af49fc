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
  output logic [3:0]    fab_credit,
  output logic [PORTS*DESTINATIONS-1:0] fab_destination_credit,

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

  logic                                     rst_fab;
  logic [PORTS-1:0]                         port_queue_ready;
  logic [PORTS-1:0]                         queue_ready;
  logic [PORTS-1:0]                         tx_reset_pin_n;
  logic [PORTS-1:0]                         tx_reset;
  logic [PORTS-1:0]                         tx_reset_seen;
  logic [PORTS-1:0]                         tx_hold;
  logic [PORTS-1:0]                         tx_hold_flushed;
  logic [PORTS-1:0]                         credit_error;
  logic [PORTS-1:0]                         slot_error;
  logic [PORTS-1:0]                         destination_error;

  logic                                     beat_valid;
  logic [LANES-1:0][ENTRY_BITS-1:0]         beat_data;
  logic [LANES-1:0][DEST_BITS-1:0]          beat_destination;
  logic [PORTS-1:0][LANES-1:0]              beat_lane_port;
  logic [LANES-1:0][1:0]                    beat_lane_rank;
  logic [PORTS-1:0][2:0]                    beat_port_count;
  logic [PORTS-1:0][2:0]                    beat_port_invalid;
  logic                                     beat_pop;

  logic [PORTS-1:0]                         head_valid;
  logic [PORTS-1:0][DEST_BITS-1:0]          head_destination;
  logic [PORTS-1:0][ENTRY_BITS-1:0]         head_data;
  logic [PORTS-1:0]                         head_pop;
  logic [PORTS-1:0]                         writer_dropped;
  logic [PORTS-1:0][15:0]                   discard_count;
  logic [PORTS-1:0][7:0]                    queue_level;
  logic [PORTS-1:0][DESTINATIONS-1:0][7:0]  destination_cap;
  logic [PORTS-1:0]                         freed_valid;
  logic [PORTS-1:0][DEST_BITS-1:0]          freed_destination;

  logic [PORTS-1:0]                         write_enable;
  logic [PORTS-1:0][SLOT_BITS-1:0]          write_address;
  logic [PORTS-1:0][ENTRY_BITS-1:0]         write_data;
  logic [PORTS-1:0]                         append_valid;
  logic [PORTS-1:0][DEST_BITS-1:0]          append_destination;
  logic [PORTS-1:0][SLOT_BITS-1:0]          append_slot;
  logic [PORTS-1:0]                         free_valid;
  logic [PORTS-1:0][DEST_BITS-1:0]          free_destination;
  logic [PORTS-1:0][SLOT_BITS-1:0]          free_slot;

  logic [PORTS-1:0]                         clk_tx_queue;
  logic [PORTS-1:0]                         queue_rd_en;
  logic [PORTS-1:0][SLOT_BITS-1:0]          queue_rd_addr;
  logic [PORTS-1:0][ENTRY_BITS-1:0]         queue_rd_data;

  logic [PORTS-1:0]                         cfg_valid;
  logic                                     cfg_write;
  logic [7:0]                               cfg_addr;
  logic [31:0]                              cfg_wdata;
  logic [PORTS-1:0][31:0]                   cfg_rdata;

  // Fabric reset
  sut_reset_sync u_reset_fab (
    .clk      (clk_fab),
    .rst_n    (rst_fab_n),
    .test_mode(test_mode),
    .rst      (rst_fab)
  );

  // Bring each port's transmit reset into clk_fab. The pin clears the reset synchronizer at once,
  // which keeps even a short pulse for two edges, and the second synchronizer makes its assertion
  // synchronous, because the level feeds the crossbar and the writers as data.
  assign tx_reset_pin_n = {rst_tx3_n, rst_tx2_n, rst_tx1_n, rst_tx0_n};

  for (genvar port = 0; port < PORTS; port++) begin : g_tx_reset
    sut_reset_sync u_reset (
      .clk      (clk_fab),
      .rst_n    (tx_reset_pin_n[port]),
      .test_mode(test_mode),
      .rst      (tx_reset[port])
    );

    sut_sync u_seen (
      .clk(clk_fab),
      .d  (tx_reset[port]),
      .q  (tx_reset_seen[port])
    );
  end

  // Hold a port off the fabric from its transmit reset until its queue has been through a flush.
  // The partition starts that flush only on a clk_txP edge, so with clk_txP stopped its own queue
  // ready stays high, and the hold alone keeps entries and credits away from the port.
  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      tx_hold <= tx_reset_seen;
      tx_hold_flushed <= '0;
    end else begin
      tx_hold <= tx_reset_seen | (tx_hold & ~(tx_hold_flushed & port_queue_ready));
      tx_hold_flushed <= tx_hold & (tx_hold_flushed | ~port_queue_ready);
    end
  end

  // Register each partition's queue ready once at the top. It reaches the writer's clock gate and
  // the crossbar across the die, and one cycle of lag is harmless: a flushing partition drops appends.
  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      queue_ready <= '0;
    end else begin
      queue_ready <= port_queue_ready & ~tx_reset_seen & ~tx_hold;
    end
  end

  // Fabric ingress
  sut_fabric_ingress u_fabric_ingress (
    .clk              (clk_fab),
    .rst              (rst_fab),
    .test_mode        (test_mode),
    .fab_tdata        (fab_tdata),
    .fab_tuser        (fab_tuser),
    .fab_tvalid       (fab_tvalid),
    .fab_tready       (fab_tready),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_destination (beat_destination),
    .beat_lane_port   (beat_lane_port),
    .beat_lane_rank   (beat_lane_rank),
    .beat_port_count  (beat_port_count),
    .beat_port_invalid(beat_port_invalid),
    .beat_pop         (beat_pop)
  );

  // Crossbar and staging FIFOs
  sut_crossbar u_crossbar (
    .clk              (clk_fab),
    .rst              (rst_fab),
    .test_mode        (test_mode),
    .queue_ready      (queue_ready),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_destination (beat_destination),
    .beat_lane_port   (beat_lane_port),
    .beat_lane_rank   (beat_lane_rank),
    .beat_port_count  (beat_port_count),
    .beat_port_invalid(beat_port_invalid),
    .beat_pop         (beat_pop),
    .head_valid       (head_valid),
    .head_destination (head_destination),
    .head_data        (head_data),
    .head_pop         (head_pop),
    .writer_dropped   (writer_dropped),
    .slot_credit      (fab_credit),
    .credit_error     (slot_error),
    .discard_count    (discard_count)
  );

  // Queue writers
  for (genvar port = 0; port < PORTS; port++) begin : g_writer
    sut_queue_writer u_queue_writer (
      .clk                     (clk_fab),
      .rst                     (rst_fab),
      .test_mode               (test_mode),
      .queue_ready             (queue_ready[port]),
      .head_valid              (head_valid[port]),
      .head_destination        (head_destination[port]),
      .head_data               (head_data[port]),
      .head_pop                (head_pop[port]),
      .write_enable            (write_enable[port]),
      .write_address           (write_address[port]),
      .write_data              (write_data[port]),
      .queue_append_valid      (append_valid[port]),
      .queue_append_destination(append_destination[port]),
      .queue_append_slot       (append_slot[port]),
      .queue_free_valid        (free_valid[port]),
      .queue_free_destination  (free_destination[port]),
      .queue_free_slot         (free_slot[port]),
      .freed_valid             (freed_valid[port]),
      .freed_destination       (freed_destination[port]),
      .level                   (queue_level[port]),
      .dropped                 (writer_dropped[port])
    );

    sut_destination_credit u_destination_credit (
      .clk               (clk_fab),
      .rst               (rst_fab),
      .queue_ready       (queue_ready[port]),
      .destination_cap   (destination_cap[port]),
      .take              (beat_pop),
      .take_lane         (beat_lane_port[port]),
      .take_destination  (beat_destination),
      .freed_valid       (freed_valid[port]),
      .freed_destination (freed_destination[port]),
      .destination_credit(fab_destination_credit[DESTINATIONS*port +: DESTINATIONS]),
      .credit_error      (destination_error[port])
    );
  end

  assign credit_error = slot_error | destination_error;

  // Register port
  sut_register_port u_register_port (
    .clk            (clk_fab),
    .rst            (rst_fab),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .discard_count  (discard_count),
    .credit_error   (credit_error),
    .queue_level    (queue_level),
    .destination_cap(destination_cap),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata)
  );

  // Port 0
  sut_port u_port0 (
    .clk_fab                 (clk_fab),
    .clk_tx                  (clk_tx0),
    .clk_rx                  (clk_rx0),
    .rst_fab_n               (rst_fab_n),
    .rst_tx_n                (rst_tx0_n),
    .rst_rx_n                (rst_rx0_n),
    .clk_tx_queue            (clk_tx_queue[0]),
    .mac_tx_data             (mac_tx0_data),
    .mac_tx_valid            (mac_tx0_valid),
    .mac_tx_first            (mac_tx0_first),
    .mac_tx_last             (mac_tx0_last),
    .mac_tx_empty            (mac_tx0_empty),
    .mac_tx_ready            (mac_tx0_ready),
    .mac_rx_data             (mac_rx0_data),
    .mac_rx_valid            (mac_rx0_valid),
    .mac_rx_first            (mac_rx0_first),
    .mac_rx_last             (mac_rx0_last),
    .mac_rx_empty            (mac_rx0_empty),
    .mac_rx_error            (mac_rx0_error),
    .rxt_data                (rxt0_data),
    .rxt_valid               (rxt0_valid),
    .rxt_last                (rxt0_last),
    .rxt_class               (rxt0_class),
    .rxt_source              (rxt0_source),
    .rxt_credit_valid        (rxt0_credit_valid),
    .rxt_credit_class        (rxt0_credit_class),
    .queue_rd_en             (queue_rd_en[0]),
    .queue_rd_addr           (queue_rd_addr[0]),
    .queue_rd_data           (queue_rd_data[0]),
    .queue_append_valid      (append_valid[0]),
    .queue_append_destination(append_destination[0]),
    .queue_append_slot       (append_slot[0]),
    .queue_free_valid        (free_valid[0]),
    .queue_free_destination  (free_destination[0]),
    .queue_free_slot         (free_slot[0]),
    .queue_ready             (port_queue_ready[0]),
    .cfg_valid               (cfg_valid[0]),
    .cfg_write               (cfg_write),
    .cfg_addr                (cfg_addr),
    .cfg_wdata               (cfg_wdata),
    .cfg_rdata               (cfg_rdata[0]),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in[1:0]),
    .scan_out                (scan_out[1:0])
  );

  sut_queue_ram u_queue_ram0 (
    .wclk         (clk_fab),
    .write_enable (write_enable[0]),
    .write_address(write_address[0]),
    .write_data   (write_data[0]),
    .rclk         (clk_tx_queue[0]),
    .read_enable  (queue_rd_en[0]),
    .read_address (queue_rd_addr[0]),
    .read_data    (queue_rd_data[0])
  );

  // Port 1
  sut_port u_port1 (
    .clk_fab                 (clk_fab),
    .clk_tx                  (clk_tx1),
    .clk_rx                  (clk_rx1),
    .rst_fab_n               (rst_fab_n),
    .rst_tx_n                (rst_tx1_n),
    .rst_rx_n                (rst_rx1_n),
    .clk_tx_queue            (clk_tx_queue[1]),
    .mac_tx_data             (mac_tx1_data),
    .mac_tx_valid            (mac_tx1_valid),
    .mac_tx_first            (mac_tx1_first),
    .mac_tx_last             (mac_tx1_last),
    .mac_tx_empty            (mac_tx1_empty),
    .mac_tx_ready            (mac_tx1_ready),
    .mac_rx_data             (mac_rx1_data),
    .mac_rx_valid            (mac_rx1_valid),
    .mac_rx_first            (mac_rx1_first),
    .mac_rx_last             (mac_rx1_last),
    .mac_rx_empty            (mac_rx1_empty),
    .mac_rx_error            (mac_rx1_error),
    .rxt_data                (rxt1_data),
    .rxt_valid               (rxt1_valid),
    .rxt_last                (rxt1_last),
    .rxt_class               (rxt1_class),
    .rxt_source              (rxt1_source),
    .rxt_credit_valid        (rxt1_credit_valid),
    .rxt_credit_class        (rxt1_credit_class),
    .queue_rd_en             (queue_rd_en[1]),
    .queue_rd_addr           (queue_rd_addr[1]),
    .queue_rd_data           (queue_rd_data[1]),
    .queue_append_valid      (append_valid[1]),
    .queue_append_destination(append_destination[1]),
    .queue_append_slot       (append_slot[1]),
    .queue_free_valid        (free_valid[1]),
    .queue_free_destination  (free_destination[1]),
    .queue_free_slot         (free_slot[1]),
    .queue_ready             (port_queue_ready[1]),
    .cfg_valid               (cfg_valid[1]),
    .cfg_write               (cfg_write),
    .cfg_addr                (cfg_addr),
    .cfg_wdata               (cfg_wdata),
    .cfg_rdata               (cfg_rdata[1]),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in[3:2]),
    .scan_out                (scan_out[3:2])
  );

  sut_queue_ram u_queue_ram1 (
    .wclk         (clk_fab),
    .write_enable (write_enable[1]),
    .write_address(write_address[1]),
    .write_data   (write_data[1]),
    .rclk         (clk_tx_queue[1]),
    .read_enable  (queue_rd_en[1]),
    .read_address (queue_rd_addr[1]),
    .read_data    (queue_rd_data[1])
  );

  // Port 2
  sut_port u_port2 (
    .clk_fab                 (clk_fab),
    .clk_tx                  (clk_tx2),
    .clk_rx                  (clk_rx2),
    .rst_fab_n               (rst_fab_n),
    .rst_tx_n                (rst_tx2_n),
    .rst_rx_n                (rst_rx2_n),
    .clk_tx_queue            (clk_tx_queue[2]),
    .mac_tx_data             (mac_tx2_data),
    .mac_tx_valid            (mac_tx2_valid),
    .mac_tx_first            (mac_tx2_first),
    .mac_tx_last             (mac_tx2_last),
    .mac_tx_empty            (mac_tx2_empty),
    .mac_tx_ready            (mac_tx2_ready),
    .mac_rx_data             (mac_rx2_data),
    .mac_rx_valid            (mac_rx2_valid),
    .mac_rx_first            (mac_rx2_first),
    .mac_rx_last             (mac_rx2_last),
    .mac_rx_empty            (mac_rx2_empty),
    .mac_rx_error            (mac_rx2_error),
    .rxt_data                (rxt2_data),
    .rxt_valid               (rxt2_valid),
    .rxt_last                (rxt2_last),
    .rxt_class               (rxt2_class),
    .rxt_source              (rxt2_source),
    .rxt_credit_valid        (rxt2_credit_valid),
    .rxt_credit_class        (rxt2_credit_class),
    .queue_rd_en             (queue_rd_en[2]),
    .queue_rd_addr           (queue_rd_addr[2]),
    .queue_rd_data           (queue_rd_data[2]),
    .queue_append_valid      (append_valid[2]),
    .queue_append_destination(append_destination[2]),
    .queue_append_slot       (append_slot[2]),
    .queue_free_valid        (free_valid[2]),
    .queue_free_destination  (free_destination[2]),
    .queue_free_slot         (free_slot[2]),
    .queue_ready             (port_queue_ready[2]),
    .cfg_valid               (cfg_valid[2]),
    .cfg_write               (cfg_write),
    .cfg_addr                (cfg_addr),
    .cfg_wdata               (cfg_wdata),
    .cfg_rdata               (cfg_rdata[2]),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in[5:4]),
    .scan_out                (scan_out[5:4])
  );

  sut_queue_ram u_queue_ram2 (
    .wclk         (clk_fab),
    .write_enable (write_enable[2]),
    .write_address(write_address[2]),
    .write_data   (write_data[2]),
    .rclk         (clk_tx_queue[2]),
    .read_enable  (queue_rd_en[2]),
    .read_address (queue_rd_addr[2]),
    .read_data    (queue_rd_data[2])
  );

  // Port 3
  sut_port u_port3 (
    .clk_fab                 (clk_fab),
    .clk_tx                  (clk_tx3),
    .clk_rx                  (clk_rx3),
    .rst_fab_n               (rst_fab_n),
    .rst_tx_n                (rst_tx3_n),
    .rst_rx_n                (rst_rx3_n),
    .clk_tx_queue            (clk_tx_queue[3]),
    .mac_tx_data             (mac_tx3_data),
    .mac_tx_valid            (mac_tx3_valid),
    .mac_tx_first            (mac_tx3_first),
    .mac_tx_last             (mac_tx3_last),
    .mac_tx_empty            (mac_tx3_empty),
    .mac_tx_ready            (mac_tx3_ready),
    .mac_rx_data             (mac_rx3_data),
    .mac_rx_valid            (mac_rx3_valid),
    .mac_rx_first            (mac_rx3_first),
    .mac_rx_last             (mac_rx3_last),
    .mac_rx_empty            (mac_rx3_empty),
    .mac_rx_error            (mac_rx3_error),
    .rxt_data                (rxt3_data),
    .rxt_valid               (rxt3_valid),
    .rxt_last                (rxt3_last),
    .rxt_class               (rxt3_class),
    .rxt_source              (rxt3_source),
    .rxt_credit_valid        (rxt3_credit_valid),
    .rxt_credit_class        (rxt3_credit_class),
    .queue_rd_en             (queue_rd_en[3]),
    .queue_rd_addr           (queue_rd_addr[3]),
    .queue_rd_data           (queue_rd_data[3]),
    .queue_append_valid      (append_valid[3]),
    .queue_append_destination(append_destination[3]),
    .queue_append_slot       (append_slot[3]),
    .queue_free_valid        (free_valid[3]),
    .queue_free_destination  (free_destination[3]),
    .queue_free_slot         (free_slot[3]),
    .queue_ready             (port_queue_ready[3]),
    .cfg_valid               (cfg_valid[3]),
    .cfg_write               (cfg_write),
    .cfg_addr                (cfg_addr),
    .cfg_wdata               (cfg_wdata),
    .cfg_rdata               (cfg_rdata[3]),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in[7:6]),
    .scan_out                (scan_out[7:6])
  );

  sut_queue_ram u_queue_ram3 (
    .wclk         (clk_fab),
    .write_enable (write_enable[3]),
    .write_address(write_address[3]),
    .write_data   (write_data[3]),
    .rclk         (clk_tx_queue[3]),
    .read_enable  (queue_rd_en[3]),
    .read_address (queue_rd_addr[3]),
    .read_data    (queue_rd_data[3])
  );

endmodule
