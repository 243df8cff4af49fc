// Holding register crossing, latest value wins
module sut_hold_cross #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             source_clk,
  input  logic             source_rst,
  input  logic [WIDTH-1:0] source_data,
  input  logic             destination_clk,
  input  logic             destination_rst,
  output logic [WIDTH-1:0] destination_data
);

  logic             request;
  logic             request_sync;
  logic [WIDTH-1:0] hold;
  logic             acknowledge;
  logic             acknowledge_sync;

  // Cross the toggle and its echo
  sut_sync u_request_sync (
    .clk(destination_clk),
    .d  (request),
    .q  (request_sync)
  );

  sut_sync u_acknowledge_sync (
    .clk(source_clk),
    .d  (acknowledge),
    .q  (acknowledge_sync)
  );

  // Load the latest value each time the last one has been taken
  // The holding register has no reset, and a reset only restarts the toggle
  // when no transfer is in flight, so neither changes under the
  // destination's sampling edge.
  always_ff @(posedge source_clk) begin
    if (request == acknowledge_sync) begin
      hold <= source_data;
    end
  end

  always_ff @(posedge source_clk) begin
    if (source_rst || request == acknowledge_sync) begin
      request <= !acknowledge_sync;
    end
  end

  // Take the holding register when the toggle moves
  // In reset the echo follows the toggle without taking data. It is written
  // as a branch so that four-state simulation leaves reset with a known echo.
  always_ff @(posedge destination_clk) begin
    if (destination_rst) begin
      if (request_sync) begin
        acknowledge <= 1'b1;
      end else begin
        acknowledge <= 1'b0;
      end
      destination_data <= RESET_VALUE;
    end else if (request_sync != acknowledge) begin
      acknowledge <= request_sync;
      destination_data <= hold;
    end
  end

endmodule
