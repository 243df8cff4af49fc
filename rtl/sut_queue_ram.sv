// Port queue memory, 128 x 256
module sut_queue_ram (
  input  logic         wclk,
  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [255:0] write_data,
  input  logic         rclk,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [255:0] read_data
);

  // Split the entry over four 64-bit macros, mask tied high
  for (genvar index = 0; index < 4; index++) begin : g_macro
    fakeregfile_128x64 u_macro (
      .wclk     (wclk),
      .wen_in   (write_enable),
      .waddr_in (write_address),
      .wdata_in (write_data[64*index +: 64]),
      .wmask_in ({64{1'b1}}),
      .rclk     (rclk),
      .ren_in   (read_enable),
      .raddr_in (read_address),
      .rdata_out(read_data[64*index +: 64])
    );
  end

endmodule
