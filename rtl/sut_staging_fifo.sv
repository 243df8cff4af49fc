// Staging FIFO of one port
module sut_staging_fifo
  import sut_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             test_mode,
  input  logic                             flush,

  // Entries of one beat for this port
  input  logic                             write,
  input  logic [LANES-1:0]                 lane_select,
  input  logic [LANES-1:0][1:0]            lane_rank,
  input  logic [2:0]                       write_count,
  input  logic [LANES-1:0][ENTRY_BITS-1:0] lane_data,
  input  logic [LANES-1:0][DEST_BITS-1:0]  lane_destination,
  output logic [3:0]                       level,

  // Head entry
  output logic                             head_valid,
  output logic [DEST_BITS-1:0]             head_destination,
  output logic [ENTRY_BITS-1:0]            head_data,
  input  logic                             pop
);

  localparam int BANKS = 4;
  localparam int SLOTS = 8;
  localparam int WORD_BITS = DEST_BITS + ENTRY_BITS;

  logic [2:0]                      write_pointer;
  logic [SLOTS-1:0]                read_select;
  logic [BANKS-1:0][1:0]           bank_offset;
  logic [BANKS-1:0]                bank_write;
  logic [BANKS-1:0]                bank_row;
  logic [BANKS-1:0][WORD_BITS-1:0] bank_word;
  logic [SLOTS-1:0]                slot_write;
  logic [SLOTS-1:0]                slot_clk;
  logic [WORD_BITS-1:0]            slot_word [SLOTS];
  logic [WORD_BITS-1:0]            head_word;
  logic [2:0]                      stored;
  logic [SLOTS-1:0]                following_select;
  logic [SLOTS-1:0][DEST_BITS-1:0] slot_destination_next;
  logic [DEST_BITS-1:0]            current_destination;
  logic [DEST_BITS-1:0]            following_destination;

  // Place entry k of the beat in bank (write pointer + k) mod 4
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_offset[bank] = 2'(bank) - write_pointer[1:0];
      bank_write[bank] = write && 3'(bank_offset[bank]) < write_count;
      bank_row[bank] = write_pointer[2] ^ (2'(bank) < write_pointer[1:0]);
      bank_word[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_select[lane] && lane_rank[lane] == bank_offset[bank]) begin
          bank_word[bank] = bank_word[bank] | {lane_destination[lane], lane_data[lane]};
        end
      end
    end
  end

  // Slot s is row s/4 of bank s mod 4
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_write[slot] = bank_write[slot % BANKS] && bank_row[slot % BANKS] == 1'(slot / BANKS);
    end
  end

  // Write each slot on its own gated clock, which saves the hold muxes
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    sut_clock_gate u_gate (
      .clk      (clk),
      .enable   (slot_write[slot]),
      .test_mode(test_mode),
      .gated_clk(slot_clk[slot])
    );

    logic [WORD_BITS-1:0] word;

    always_ff @(posedge slot_clk[slot]) begin
      word <= bank_word[slot % BANKS];
    end

    assign slot_word[slot] = word;
    assign slot_destination_next[slot] = slot_write[slot] ? bank_word[slot % BANKS][ENTRY_BITS +: DEST_BITS] : word[ENTRY_BITS +: DEST_BITS];
  end

  // Pointers and level
  assign stored = write ? write_count : 3'd0;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write_pointer <= 3'd0;
      read_select <= SLOTS'(1);
      level <= 4'd0;
    end else begin
      write_pointer <= write_pointer + stored;
      if (pop) begin
        read_select <= following_select;
      end
      level <= level + 4'(stored) - 4'(pop);
    end
  end

  // Read the head through a one-hot select, which maps to wide AND-OR cells
  always_comb begin
    head_word = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      head_word = head_word | (slot_word[slot] & {WORD_BITS{read_select[slot]}});
    end
  end

  // Keep the head destination in a register, so the cap check of the writer starts from a flop
  assign following_select = {read_select[SLOTS-2:0], read_select[SLOTS-1]};

  always_comb begin
    current_destination = '0;
    following_destination = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      current_destination = current_destination | (slot_destination_next[slot] & {DEST_BITS{read_select[slot]}});
      following_destination = following_destination | (slot_destination_next[slot] & {DEST_BITS{following_select[slot]}});
    end
  end

  always_ff @(posedge clk) begin
    head_destination <= pop ? following_destination : current_destination;
  end

  // Head entry
  assign head_valid = level != 4'd0;
  assign head_data = head_word[ENTRY_BITS-1:0];

endmodule
