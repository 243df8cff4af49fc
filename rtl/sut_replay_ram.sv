// Replay buffer memory, 256 x 256
module sut_replay_ram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // Split the beat over two 128-bit macros
  for (genvar index = 0; index < 2; index++) begin : g_macro
    fakeram_256x128 u_macro (
      .clk   (clk),
      .ce_in (enable),
      .we_in (write_enable),
      .addr_in(address),
      .wd_in (write_data[128*index +: 128]),
      .rd_out(read_data[128*index +: 128])
    );
  end

endmodule
