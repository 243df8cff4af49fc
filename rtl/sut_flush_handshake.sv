// Two-sided flush handshake
module sut_flush_handshake (
  input  logic write_clk,
  input  logic write_rst,
  output logic write_flush,
  output logic write_clear,
  input  logic read_clk,
  input  logic read_rst,
  input  logic read_busy,
  output logic read_request,
  output logic read_flush,
  output logic read_clear
);

  logic request;
  logic request_sync;
  logic answer;
  logic answer_sync;
  logic wake;
  logic leaving;
  logic wake_sync;

  // Cross each level into the other side
  sut_sync u_request_sync (
    .clk(read_clk),
    .d  (request),
    .q  (request_sync)
  );

  sut_sync u_answer_sync (
    .clk(write_clk),
    .d  (answer),
    .q  (answer_sync)
  );

  sut_sync u_wake_sync (
    .clk(write_clk),
    .d  (wake),
    .q  (wake_sync)
  );

  // Four-phase handshake: the request rises only while the answer is low,
  // the answer only while the request is high, and so on. A reset never cuts
  // a cycle short, so a stale level can't be taken for a new one.
  logic drop;
  logic pending;

  assign drop = request && answer_sync && !write_rst;

  // Clear shared pointers only while the other side is known to be in flush
  // A side's own reset only holds its logic idle. Its pointers keep their
  // values until the other side has answered, so the other side never sees
  // a pointer jump back while it is still running.
  assign write_clear = drop;
  assign read_clear = read_flush && request_sync;
  assign read_request = request_sync;

  // Writing side: raise the request after a reset or when woken, drop it on
  // the answer, leave flush once the answer has fallen
  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      request <= request || !answer_sync;
      pending <= 1'b1;
      write_flush <= 1'b1;
    end else if (drop) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else if (!request && !answer_sync) begin
      if (pending || wake_sync) begin
        request <= 1'b1;
        write_flush <= 1'b1;
      end else begin
        write_flush <= 1'b0;
      end
    end
  end

  // Reading side: answer the request, leave flush a cycle after it falls,
  // then drop the answer
  // The extra cycle covers the skew between this synchronizer and those of
  // the pointers that the flush clears. A reset here raises the wake level
  // and keeps a raised answer, so that the writing side sees the wake before
  // the answer falls and stays in flush for one more cycle. The answer is
  // written as a branch so that four-state simulation leaves reset with a
  // known value.
  // Hold the answer while read_busy is high, so that the receive FIFO can
  // finish the frame that it is delivering. The writing side stays in flush
  // until the answer and writes nothing over that frame.
  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      if (answer || request_sync) begin
        answer <= 1'b1;
      end else begin
        answer <= 1'b0;
      end
      leaving <= 1'b0;
      wake <= 1'b1;
      read_flush <= 1'b1;
    end else if (request_sync) begin
      if (!read_busy) begin
        answer <= 1'b1;
        leaving <= 1'b0;
        wake <= 1'b0;
        read_flush <= 1'b1;
      end
    end else if (answer && !leaving) begin
      leaving <= 1'b1;
    end else if (answer && read_flush && !wake) begin
      read_flush <= 1'b0;
    end else if (answer) begin
      answer <= 1'b0;
      leaving <= 1'b0;
    end
  end

endmodule
