// Shared sizes and block codes of the sub-slot multiplexer.
package fgmx_pkg;

  // SIZES
  parameter int CLIENTS = 24;
  parameter int SLOTS_PER_PARTITION = 5;
  parameter int PARTITIONS = 8;
  parameter int LINE_LANES = 4;
  parameter int LINE_CYCLES = 14;
  parameter int FRAME_BLOCKS = 195;
  parameter int MULTIFRAME_FRAMES = 20;
  parameter int PAYLOAD_GROUPS = 24;
  parameter int GROUP_BLOCKS = 8;
  parameter int CALENDAR_WORDS_PER_SLOT = 48;
  parameter int BUFFER_BLOCKS = 512;

  // SYNC HEADERS
  parameter logic [1:0] SYNC_DATA = 2'b01;
  parameter logic [1:0] SYNC_CONTROL = 2'b10;

  // BLOCK TYPES
  parameter logic [7:0] TYPE_CONTROL = 8'h1E;
  parameter logic [7:0] TYPE_START = 8'h78;
  parameter logic [7:0] TYPE_FRAME = 8'h4B;

  // 7-BIT CONTROL CODES
  parameter logic [6:0] CODE_IDLE = 7'h00;
  parameter logic [6:0] CODE_ERROR = 7'h1E;

  // CLIENT CHARACTERS
  parameter logic [7:0] CHAR_IDLE = 8'h07;
  parameter logic [7:0] CHAR_START = 8'hFB;
  parameter logic [7:0] CHAR_TERMINATE = 8'hFD;
  parameter logic [7:0] CHAR_ERROR = 8'hFE;

  // FIXED BLOCKS
  parameter logic [65:0] BLOCK_IDLE = {SYNC_CONTROL, 64'h0000_0000_0000_001E};
  parameter logic [65:0] BLOCK_ERROR = {SYNC_CONTROL, {8{CODE_ERROR}}, TYPE_CONTROL};

  // FRAME MARKERS
  parameter logic [7:0] MARK_FRAME = 8'h5A;
  parameter logic [7:0] MARK_START = 8'hA5;
  parameter logic [7:0] MARK_OVERHEAD_1 = 8'h3C;
  parameter logic [7:0] MARK_OVERHEAD_2 = 8'hC3;

  // Terminate block type for a /T/ in lane k.
  function automatic logic [7:0] terminate_type(input logic [2:0] lane);
    case (lane)
      3'd0: terminate_type = 8'h87;
      3'd1: terminate_type = 8'h99;
      3'd2: terminate_type = 8'hAA;
      3'd3: terminate_type = 8'hB4;
      3'd4: terminate_type = 8'hCC;
      3'd5: terminate_type = 8'hD2;
      3'd6: terminate_type = 8'hE1;
      default: terminate_type = 8'hFF;
    endcase
  endfunction

endpackage
