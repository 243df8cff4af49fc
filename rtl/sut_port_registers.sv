// Port registers
module sut_port_registers
  import sut_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // Register bus from the top
  input  logic                      cfg_valid,
  input  logic                      cfg_write,
  input  logic [7:0]                cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic [31:0]               cfg_rdata,

  // Settings
  output logic [4:0]                source_id,
  output logic [15:0]               fill_timeout,
  output logic [7:0]                nearly_full,
  output logic [15:0]               replay_timeout,
  output logic [15:0]               control_interval,
  output logic [15:0]               nak_retry,
  output logic [7*CLASSES-1:0]      initial_credit,
  output logic [3*DESTINATIONS-1:0] dest_class,

  // Status and counters, copied from the port clocks
  input  logic                      link_up,
  input  logic [7:0]                session,
  input  logic                      far_valid,
  input  logic [7:0]                far_session,
  input  logic [15:0]               frames_sent,
  input  logic [15:0]               frames_replayed,
  input  logic [15:0]               naks_received,
  input  logic [15:0]               frames_received,
  input  logic [15:0]               frames_bad,
  input  logic [15:0]               naks_sent,
  input  logic [15:0]               frames_dropped
);

  // Register the bus at the partition edge
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [15:0] access_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_write <= cfg_write;
    access_addr <= cfg_addr;
    access_wdata <= cfg_wdata[15:0];
  end

  // Write the settings
  logic write_enable;

  assign write_enable = access_valid && access_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      source_id <= '0;
      fill_timeout <= DEFAULT_FILL_TIMEOUT;
      nearly_full <= DEFAULT_NEARLY_FULL;
      replay_timeout <= DEFAULT_REPLAY_TIMEOUT;
      control_interval <= DEFAULT_CONTROL_INTERVAL;
      nak_retry <= DEFAULT_NAK_RETRY;
    end else if (write_enable) begin
      case (access_addr)
        REG_SOURCE_ID: source_id <= access_wdata[4:0];
        REG_FILL_TIMEOUT: fill_timeout <= access_wdata[15:0];
        REG_NEARLY_FULL: nearly_full <= access_wdata[7:0];
        REG_REPLAY_TIMEOUT: replay_timeout <= access_wdata[15:0];
        REG_CONTROL_INTERVAL: control_interval <= access_wdata[15:0];
        REG_NAK_RETRY: nak_retry <= access_wdata[15:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < CLASSES; index++) begin
      if (rst) begin
        initial_credit[7*index +: 7] <= DEFAULT_INITIAL_CREDIT;
      end else if (write_enable && access_addr == REG_INITIAL_CREDIT + 8'(index)) begin
        initial_credit[7*index +: 7] <= access_wdata[6:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DESTINATIONS; index++) begin
      if (rst) begin
        dest_class[3*index +: 3] <= '0;
      end else if (write_enable && access_addr == REG_DEST_CLASS + 8'(index)) begin
        dest_class[3*index +: 3] <= access_wdata[2:0];
      end
    end
  end

  // Select the read value
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (access_addr)
      REG_SOURCE_ID: read_value[4:0] = source_id;
      REG_FILL_TIMEOUT: read_value[15:0] = fill_timeout;
      REG_NEARLY_FULL: read_value[7:0] = nearly_full;
      REG_REPLAY_TIMEOUT: read_value[15:0] = replay_timeout;
      REG_CONTROL_INTERVAL: read_value[15:0] = control_interval;
      REG_NAK_RETRY: read_value[15:0] = nak_retry;
      REG_LINK_STATUS: begin
        read_value[0] = link_up;
        read_value[15:8] = session;
        read_value[23:16] = far_valid ? far_session : 8'd0;
      end
      REG_FRAMES_SENT: read_value[15:0] = frames_sent;
      REG_FRAMES_REPLAYED: read_value[15:0] = frames_replayed;
      REG_NAKS_RECEIVED: read_value[15:0] = naks_received;
      REG_FRAMES_RECEIVED: read_value[15:0] = frames_received;
      REG_FRAMES_BAD: read_value[15:0] = frames_bad;
      REG_NAKS_SENT: read_value[15:0] = naks_sent;
      REG_FRAMES_DROPPED_TX: read_value[15:0] = frames_dropped;
      default: begin
        for (int index = 0; index < CLASSES; index++) begin
          if (access_addr == REG_INITIAL_CREDIT + 8'(index)) begin
            read_value[6:0] = initial_credit[7*index +: 7];
          end
        end
        for (int index = 0; index < DESTINATIONS; index++) begin
          if (access_addr == REG_DEST_CLASS + 8'(index)) begin
            read_value[2:0] = dest_class[3*index +: 3];
          end
        end
      end
    endcase
  end

  // Answer two cycles after the request and hold until the next read
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_rdata <= '0;
    end else if (access_valid && !access_write) begin
      cfg_rdata <= read_value;
    end
  end

endmodule
