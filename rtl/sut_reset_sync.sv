// Reset synchronizer
module sut_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] stage;

  // Assert at once, release two edges after the pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Take the reset straight from the pin in test mode, so scan controls it
  assign rst = test_mode ? !rst_n : !stage[1];

endmodule
