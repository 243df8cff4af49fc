// NAK crossing
module sut_nak_cross (
  input  logic        source_clk,
  input  logic        source_rst,
  input  logic        source_valid,
  input  logic [15:0] source_sequence,
  input  logic        destination_clk,
  input  logic        destination_rst,
  output logic        destination_valid,
  output logic [15:0] destination_sequence
);

  logic        request;
  logic        request_sync;
  logic [15:0] hold;
  logic        pending;
  logic        send;
  logic [15:0] pending_sequence;
  logic        seen;
  logic        acknowledge_sync;

  // Cross the toggle and its echo
  sut_sync u_request_sync (
    .clk(destination_clk),
    .d  (request),
    .q  (request_sync)
  );

  sut_sync u_acknowledge_sync (
    .clk(source_clk),
    .d  (seen),
    .q  (acknowledge_sync)
  );

  // Send at once when idle, else keep the latest as pending
  assign send = !source_rst && request == acknowledge_sync && (source_valid || pending);

  // Keep the toggle through a reset, so that a NAK in flight is seen once
  // Both arms keep its value. The branch is there so that four-state
  // simulation leaves reset with the known value of the echo.
  always_ff @(posedge source_clk) begin
    if (source_rst) begin
      if (request != acknowledge_sync) begin
        request <= !acknowledge_sync;
      end else begin
        request <= acknowledge_sync;
      end
      pending <= 1'b0;
    end else if (send) begin
      request <= !request;
      pending <= 1'b0;
    end else if (source_valid) begin
      pending <= 1'b1;
    end
  end

  always_ff @(posedge source_clk) begin
    if (send) begin
      if (source_valid) begin
        hold <= source_sequence;
      end else begin
        hold <= pending_sequence;
      end
    end
  end

  always_ff @(posedge source_clk) begin
    if (source_valid) begin
      pending_sequence <= source_sequence;
    end
  end

  // Detect the toggle edge and take the sequence with it
  always_ff @(posedge destination_clk) begin
    if (destination_rst) begin
      if (request_sync) begin
        seen <= 1'b1;
      end else begin
        seen <= 1'b0;
      end
      destination_valid <= 1'b0;
    end else begin
      seen <= request_sync;
      destination_valid <= request_sync != seen;
    end
  end

  always_ff @(posedge destination_clk) begin
    if (request_sync != seen) begin
      destination_sequence <= hold;
    end
  end

endmodule
