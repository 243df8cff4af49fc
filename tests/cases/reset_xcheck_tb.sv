// Reset X-check bench
`timescale 1ns/1fs

module reset_xcheck_tb;

  localparam real FAB_PERIOD = 1.0;
  localparam real TX_PERIOD = 0.941176;
  localparam real RX_PERIOD = 0.941082;

  // Start sampling while the resets are still asserted. A register that has lost its reset
  // but loads from known inputs every cycle is unknown only in that part of the run.
  localparam real RESET_TIME = 40.0;
  localparam real CHECK_START = 20.0;
  localparam real CHECK_TIME = 1000.0;
  localparam real SAMPLE_STEP = 0.1;

  localparam int PORT_COUNT = 4;
  localparam int OUTPUTS = 5 + 8 * PORT_COUNT;

  // Clocks and resets
  logic clk_fab = 1'b0;
  logic [PORT_COUNT-1:0] clk_tx = '0;
  logic [PORT_COUNT-1:0] clk_rx = '0;
  logic rst_fab_n = 1'b0;
  logic [PORT_COUNT-1:0] rst_tx_n = '0;
  logic [PORT_COUNT-1:0] rst_rx_n = '0;

  // Outputs
  logic fab_tready;
  logic [3:0] fab_credit;
  logic [31:0] fab_destination_credit;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;
  logic [PORT_COUNT-1:0][255:0] mac_tx_data;
  logic [PORT_COUNT-1:0] mac_tx_valid;
  logic [PORT_COUNT-1:0] mac_tx_first;
  logic [PORT_COUNT-1:0] mac_tx_last;
  logic [PORT_COUNT-1:0][4:0] mac_tx_empty;
  logic [PORT_COUNT-1:0][255:0] rxt_data;
  logic [PORT_COUNT-1:0] rxt_valid;
  logic [PORT_COUNT-1:0] rxt_last;
  logic [PORT_COUNT-1:0][2:0] rxt_class;
  logic [PORT_COUNT-1:0][4:0] rxt_source;

  // Check state
  string output_name [OUTPUTS];
  logic [OUTPUTS-1:0] seen_unknown = '0;
  real first_unknown [OUTPUTS];
  int sample_count = 0;
  int unknown_count = 0;
  int beat_count [PORT_COUNT];

  // Run the clocks at their periods with unrelated phases
  initial begin
    #0.13;
    forever #(FAB_PERIOD / 2) clk_fab = !clk_fab;
  end

  for (genvar port = 0; port < PORT_COUNT; port++) begin : g_clock
    initial begin
      #(0.21 + 0.17 * port);
      forever #(TX_PERIOD / 2) clk_tx[port] = !clk_tx[port];
    end

    initial begin
      #(0.37 + 0.11 * port);
      forever #(RX_PERIOD / 2) clk_rx[port] = !clk_rx[port];
    end

    // Count the beats sent after reset, which shows that the transmit outputs moved
    initial begin
      beat_count[port] = 0;
      forever begin
        @(posedge clk_tx[port]);
        if (mac_tx_valid[port] === 1'b1) begin
          beat_count[port]++;
        end
      end
    end
  end

  biberach_sut dut (
    .clk_fab            (clk_fab),
    .rst_fab_n          (rst_fab_n),

    // Fabric ingress
    .fab_tdata          (1024'd0),
    .fab_tuser          (32'd0),
    .fab_tvalid         (1'b0),
    .fab_tready         (fab_tready),
    .fab_credit         (fab_credit),
    .fab_destination_credit   (fab_destination_credit),

    // Port 0
    .clk_tx0            (clk_tx[0]),
    .clk_rx0            (clk_rx[0]),
    .rst_tx0_n          (rst_tx_n[0]),
    .rst_rx0_n          (rst_rx_n[0]),
    .mac_tx0_data       (mac_tx_data[0]),
    .mac_tx0_valid      (mac_tx_valid[0]),
    .mac_tx0_first      (mac_tx_first[0]),
    .mac_tx0_last       (mac_tx_last[0]),
    .mac_tx0_empty      (mac_tx_empty[0]),
    .mac_tx0_ready      (1'b1),
    .mac_rx0_data       (256'd0),
    .mac_rx0_valid      (1'b0),
    .mac_rx0_first      (1'b0),
    .mac_rx0_last       (1'b0),
    .mac_rx0_empty      (5'd0),
    .mac_rx0_error      (1'b0),
    .rxt0_data          (rxt_data[0]),
    .rxt0_valid         (rxt_valid[0]),
    .rxt0_last          (rxt_last[0]),
    .rxt0_class         (rxt_class[0]),
    .rxt0_source        (rxt_source[0]),
    .rxt0_credit_valid  (1'b0),
    .rxt0_credit_class  (3'd0),

    // Port 1
    .clk_tx1            (clk_tx[1]),
    .clk_rx1            (clk_rx[1]),
    .rst_tx1_n          (rst_tx_n[1]),
    .rst_rx1_n          (rst_rx_n[1]),
    .mac_tx1_data       (mac_tx_data[1]),
    .mac_tx1_valid      (mac_tx_valid[1]),
    .mac_tx1_first      (mac_tx_first[1]),
    .mac_tx1_last       (mac_tx_last[1]),
    .mac_tx1_empty      (mac_tx_empty[1]),
    .mac_tx1_ready      (1'b1),
    .mac_rx1_data       (256'd0),
    .mac_rx1_valid      (1'b0),
    .mac_rx1_first      (1'b0),
    .mac_rx1_last       (1'b0),
    .mac_rx1_empty      (5'd0),
    .mac_rx1_error      (1'b0),
    .rxt1_data          (rxt_data[1]),
    .rxt1_valid         (rxt_valid[1]),
    .rxt1_last          (rxt_last[1]),
    .rxt1_class         (rxt_class[1]),
    .rxt1_source        (rxt_source[1]),
    .rxt1_credit_valid  (1'b0),
    .rxt1_credit_class  (3'd0),

    // Port 2
    .clk_tx2            (clk_tx[2]),
    .clk_rx2            (clk_rx[2]),
    .rst_tx2_n          (rst_tx_n[2]),
    .rst_rx2_n          (rst_rx_n[2]),
    .mac_tx2_data       (mac_tx_data[2]),
    .mac_tx2_valid      (mac_tx_valid[2]),
    .mac_tx2_first      (mac_tx_first[2]),
    .mac_tx2_last       (mac_tx_last[2]),
    .mac_tx2_empty      (mac_tx_empty[2]),
    .mac_tx2_ready      (1'b1),
    .mac_rx2_data       (256'd0),
    .mac_rx2_valid      (1'b0),
    .mac_rx2_first      (1'b0),
    .mac_rx2_last       (1'b0),
    .mac_rx2_empty      (5'd0),
    .mac_rx2_error      (1'b0),
    .rxt2_data          (rxt_data[2]),
    .rxt2_valid         (rxt_valid[2]),
    .rxt2_last          (rxt_last[2]),
    .rxt2_class         (rxt_class[2]),
    .rxt2_source        (rxt_source[2]),
    .rxt2_credit_valid  (1'b0),
    .rxt2_credit_class  (3'd0),

    // Port 3
    .clk_tx3            (clk_tx[3]),
    .clk_rx3            (clk_rx[3]),
    .rst_tx3_n          (rst_tx_n[3]),
    .rst_rx3_n          (rst_rx_n[3]),
    .mac_tx3_data       (mac_tx_data[3]),
    .mac_tx3_valid      (mac_tx_valid[3]),
    .mac_tx3_first      (mac_tx_first[3]),
    .mac_tx3_last       (mac_tx_last[3]),
    .mac_tx3_empty      (mac_tx_empty[3]),
    .mac_tx3_ready      (1'b1),
    .mac_rx3_data       (256'd0),
    .mac_rx3_valid      (1'b0),
    .mac_rx3_first      (1'b0),
    .mac_rx3_last       (1'b0),
    .mac_rx3_empty      (5'd0),
    .mac_rx3_error      (1'b0),
    .rxt3_data          (rxt_data[3]),
    .rxt3_valid         (rxt_valid[3]),
    .rxt3_last          (rxt_last[3]),
    .rxt3_class         (rxt_class[3]),
    .rxt3_source        (rxt_source[3]),
    .rxt3_credit_valid  (1'b0),
    .rxt3_credit_class  (3'd0),

    // Register port
    .reg_req            (1'b0),
    .reg_ack            (reg_ack),
    .reg_write          (1'b0),
    .reg_addr           (12'd0),
    .reg_wdata          (32'd0),
    .reg_rdata          (reg_rdata),

    // Scan
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (8'd0),
    .scan_out           (scan_out)
  );

  // Flag every control output that holds an X or Z bit
  function automatic logic [OUTPUTS-1:0] unknown_outputs();
    logic [OUTPUTS-1:0] flags;
    flags[0] = $isunknown(fab_tready);
    flags[1] = $isunknown(reg_ack);
    flags[2] = $isunknown(scan_out);
    for (int port = 0; port < PORT_COUNT; port++) begin
      flags[3 + 8 * port] = $isunknown(mac_tx_valid[port]);
      flags[4 + 8 * port] = $isunknown(mac_tx_first[port]);
      flags[5 + 8 * port] = $isunknown(mac_tx_last[port]);
      flags[6 + 8 * port] = $isunknown(mac_tx_empty[port]);
      flags[7 + 8 * port] = $isunknown(rxt_valid[port]);
      flags[8 + 8 * port] = $isunknown(rxt_last[port]);
      flags[9 + 8 * port] = $isunknown(rxt_class[port]);
      flags[10 + 8 * port] = $isunknown(rxt_source[port]);
    end
    flags[OUTPUTS-2] = $isunknown(fab_credit);
    flags[OUTPUTS-1] = $isunknown(fab_destination_credit);
    return flags;
  endfunction

  // Name the outputs in the order of the flags
  initial begin
    output_name[0] = "fab_tready";
    output_name[1] = "reg_ack";
    output_name[2] = "scan_out";
    for (int port = 0; port < PORT_COUNT; port++) begin
      output_name[3 + 8 * port] = $sformatf("mac_tx%0d_valid", port);
      output_name[4 + 8 * port] = $sformatf("mac_tx%0d_first", port);
      output_name[5 + 8 * port] = $sformatf("mac_tx%0d_last", port);
      output_name[6 + 8 * port] = $sformatf("mac_tx%0d_empty", port);
      output_name[7 + 8 * port] = $sformatf("rxt%0d_valid", port);
      output_name[8 + 8 * port] = $sformatf("rxt%0d_last", port);
      output_name[9 + 8 * port] = $sformatf("rxt%0d_class", port);
      output_name[10 + 8 * port] = $sformatf("rxt%0d_source", port);
    end
    output_name[OUTPUTS-2] = "fab_credit";
    output_name[OUTPUTS-1] = "fab_destination_credit";
  end

  // Release the resets one domain at a time
  initial begin
    $display("xcheck: every reset asserted");
    #(RESET_TIME);
    rst_fab_n = 1'b1;
    for (int port = 0; port < PORT_COUNT; port++) begin
      #0.7;
      rst_tx_n[port] = 1'b1;
      #0.7;
      rst_rx_n[port] = 1'b1;
    end
    $display("xcheck: every reset released at %0.1f ns", $realtime);
  end

  // Sample the outputs from late in the reset to the end of the run
  initial begin
    logic [OUTPUTS-1:0] flags;
    #(CHECK_START);
    $display("xcheck: sampling %0d control outputs every %0.1f ns from %0.1f ns", OUTPUTS, SAMPLE_STEP, $realtime);
    while ($realtime < RESET_TIME + CHECK_TIME) begin
      flags = unknown_outputs();
      for (int index = 0; index < OUTPUTS; index++) begin
        if (flags[index] && !seen_unknown[index]) begin
          seen_unknown[index] = 1'b1;
          first_unknown[index] = $realtime;
        end
      end
      sample_count++;
      #(SAMPLE_STEP);
    end

    // Report each unknown output and the totals
    for (int index = 0; index < OUTPUTS; index++) begin
      if (seen_unknown[index]) begin
        unknown_count++;
        $display("xcheck: unknown %s, first seen at %0.3f ns, %s at the end", output_name[index],
                 first_unknown[index], flags[index] ? "still unknown" : "known");
      end
    end
    for (int port = 0; port < PORT_COUNT; port++) begin
      $display("xcheck: port %0d sent %0d beats after reset", port, beat_count[port]);
    end
    $display("xcheck: %0d samples up to %0.1f ns", sample_count, $realtime);
    $display("xcheck: checks done, %0d outputs checked, %0d unknown", OUTPUTS, unknown_count);
    $finish;
  end

endmodule
