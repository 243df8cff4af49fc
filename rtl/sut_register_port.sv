// Register port
module sut_register_port
  import sut_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst,

  // Four-phase request from the pins
  input  logic                                     reg_req,
  input  logic                                     reg_write,
  input  logic [11:0]                              reg_addr,
  input  logic [31:0]                              reg_wdata,
  output logic                                     reg_ack,
  output logic [31:0]                              reg_rdata,

  // Top registers
  input  logic [PORTS-1:0][15:0]                   discard_count,
  input  logic [PORTS-1:0]                         credit_error,
  input  logic [PORTS-1:0][7:0]                    queue_level,
  output logic [PORTS-1:0][DESTINATIONS-1:0][7:0]  destination_cap,

  // Partition register buses
  output logic [PORTS-1:0]                         cfg_valid,
  output logic                                     cfg_write,
  output logic [7:0]                               cfg_addr,
  output logic [31:0]                              cfg_wdata,
  input  logic [PORTS-1:0][31:0]                   cfg_rdata
);

  localparam logic [31:0] BLOCK_CONFIG = {20'd0, 4'(PORTS), 8'(DESTINATIONS)};

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    READ,
    PORT_WAIT,
    ACKNOWLEDGE
  } state_t;

  state_t       state;
  logic         request;
  logic         write;
  logic [11:0]  address;
  logic [31:0]  write_data;
  logic [1:0]   wait_count;
  logic         port_space;
  logic [1:0]   port_index;
  logic         cap_space;
  logic [1:0]   cap_port;
  logic [5:0]   cap_destination;
  logic         cap_known;
  logic [31:0]  read_value;
  logic [PORTS*DESTINATIONS-1:0][7:0] caps;
  logic [PORTS-1:0][7:0]        cap_column;
  logic [$clog2(PORTS*DESTINATIONS)-1:0] cap_entry;

  // Bring the request into clk_fab
  sut_sync u_request_sync (
    .clk(clk),
    .d  (reg_req),
    .q  (request)
  );

  // Take the other inputs once the request is seen, since they are held stable while it is high
  always_ff @(posedge clk) begin
    if (state == IDLE && request) begin
      write <= reg_write;
      address <= reg_addr;
      write_data <= reg_wdata;
    end
  end

  // Decode the address
  assign port_space = address[11:10] == 2'b01;
  assign port_index = address[9:8];
  assign cap_space = address[11:8] == 4'h1;
  assign cap_port = address[7:6];
  assign cap_destination = address[5:0];
  assign cap_known = 32'(cap_destination) < DESTINATIONS;
  assign cap_entry = {cap_port, cap_destination[$clog2(DESTINATIONS)-1:0]};

  // Pick the caps of the addressed destination first, to split the read mux over two cycles
  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      cap_column[port] <= caps[{2'(port), cap_destination[$clog2(DESTINATIONS)-1:0]}];
    end
  end

  // Read the top registers
  always_comb begin
    read_value = 32'd0;
    if (address[11:8] == 4'h0) begin
      if (address[7:0] == 8'h00) begin
        read_value = BLOCK_CONFIG;
      end else if (address[7:0] == 8'h01) begin
        read_value = 32'(credit_error);
      end else if (address[7:2] == 6'h01) begin
        read_value = 32'(discard_count[address[1:0]]);
      end else if (address[7:2] == 6'h02) begin
        read_value = 32'(queue_level[address[1:0]]);
      end
    end else if (cap_space && cap_known) begin
      read_value = 32'(cap_column[cap_port]);
    end
  end

  // Handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      reg_ack <= 1'b0;
      cfg_valid <= '0;
      wait_count <= 2'd0;
    end else begin
      cfg_valid <= '0;
      case (state)
        IDLE: begin
          if (request) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (port_space) begin
            cfg_valid[port_index] <= 1'b1;
            wait_count <= 2'd0;
            state <= PORT_WAIT;
          end else begin
            state <= READ;
          end
        end
        READ: begin
          reg_ack <= 1'b1;
          state <= ACKNOWLEDGE;
        end
        PORT_WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            reg_ack <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        default: begin
          if (!request) begin
            reg_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Read data, zero for writes
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_rdata <= 32'd0;
    end else if (state == READ) begin
      reg_rdata <= write ? 32'd0 : read_value;
    end else if (state == PORT_WAIT && wait_count == 2'd2) begin
      reg_rdata <= write ? 32'd0 : cfg_rdata[port_index];
    end
  end

  // Destination caps, port-major
  always_ff @(posedge clk) begin
    if (rst) begin
      caps <= {PORTS*DESTINATIONS{DEFAULT_DEST_CAP}};
    end else if (state == ACCESS && write && cap_space && cap_known) begin
      caps[cap_entry] <= write_data[7:0];
    end
  end

  assign destination_cap = caps;

  // The partition buses share everything but the valid
  assign cfg_write = write;
  assign cfg_addr = address[7:0];
  assign cfg_wdata = write_data;

endmodule
