// Biberach-SUT package
package sut_pkg;

  // Sizing
  localparam int DESTINATIONS = 8;
  localparam int PORTS = 4;
  localparam int LANES = 4;
  localparam int CLASSES = 8;

  // Widths
  localparam int ENTRY_BITS = 256;
  localparam int DEST_BITS = 5;
  localparam int SLOT_BITS = 7;
  localparam int QUEUE_SLOTS = 128;
  localparam int CLASS_BITS = 3;
  localparam int SEQ_BITS = 16;
  localparam int SESSION_BITS = 8;
  localparam int CREDIT_BITS = 8;
  localparam int REPLAY_BEATS = 256;
  localparam int REPLAY_ADDR_BITS = 8;
  localparam int FRAME_TABLE_ENTRIES = 128;
  localparam int MAX_PAYLOAD_BEATS = 8;
  localparam int DEST_CREDITS = QUEUE_SLOTS / (2 * DESTINATIONS) < 8 ? QUEUE_SLOTS / (2 * DESTINATIONS) : 8;

  // Header fields
  localparam logic [15:0] ETHERTYPE = 16'h88B5;
  localparam logic [7:0] TYPE_DATA = 8'd0;
  localparam logic [7:0] TYPE_CONTROL = 8'd1;
  localparam logic [7:0] TYPE_NAK = 8'd2;
  localparam logic [7:0] TYPE_RESTART = 8'd3;
  localparam logic [4:0] FCS_EMPTY = 5'd28;

  // Register offsets inside a port
  localparam logic [7:0] REG_SOURCE_ID = 8'h00;
  localparam logic [7:0] REG_FILL_TIMEOUT = 8'h01;
  localparam logic [7:0] REG_NEARLY_FULL = 8'h02;
  localparam logic [7:0] REG_REPLAY_TIMEOUT = 8'h03;
  localparam logic [7:0] REG_CONTROL_INTERVAL = 8'h04;
  localparam logic [7:0] REG_NAK_RETRY = 8'h05;
  localparam logic [7:0] REG_INITIAL_CREDIT = 8'h08;
  localparam logic [7:0] REG_DEST_CLASS = 8'h20;
  localparam logic [7:0] REG_LINK_STATUS = 8'h40;
  localparam logic [7:0] REG_FRAMES_SENT = 8'h41;
  localparam logic [7:0] REG_FRAMES_REPLAYED = 8'h42;
  localparam logic [7:0] REG_NAKS_RECEIVED = 8'h43;
  localparam logic [7:0] REG_FRAMES_RECEIVED = 8'h44;
  localparam logic [7:0] REG_FRAMES_BAD = 8'h45;
  localparam logic [7:0] REG_NAKS_SENT = 8'h46;
  localparam logic [7:0] REG_FRAMES_DROPPED_TX = 8'h47;

  // Register defaults
  localparam logic [15:0] DEFAULT_FILL_TIMEOUT = 16'd256;
  localparam logic [7:0] DEFAULT_NEARLY_FULL = 8'd112;
  localparam logic [15:0] DEFAULT_REPLAY_TIMEOUT = 16'd2048;
  localparam logic [15:0] DEFAULT_CONTROL_INTERVAL = 16'd512;
  localparam logic [15:0] DEFAULT_NAK_RETRY = 16'd512;
  localparam logic [6:0] DEFAULT_INITIAL_CREDIT = 7'd64;
  localparam logic [7:0] DEFAULT_DEST_CAP = 8'd128;

endpackage
