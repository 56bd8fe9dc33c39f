package fgmx_model_pkg;

  // SIZES
  localparam int PARTITIONS = 8;
  localparam int LOCAL_SLOTS = 5;
  localparam int SLOTS = 40;
  localparam int CLIENTS = fgmx_pkg::CLIENTS;
  localparam int LANES = 4;
  localparam int PERIOD_CYCLES = 14;
  localparam int POSITIONS = 56;
  localparam int FRAME_BLOCKS = 195;
  localparam int FRAMES = 20;
  localparam int MULTIFRAME_BLOCKS = 3900;
  localparam int GROUPS = 24;
  localparam int GROUP_BLOCKS = 8;
  localparam int SUBSLOTS = 480;
  localparam int SLOT_WORDS = 48;
  localparam int CALENDAR_WORDS = 240;
  localparam int ENTRIES_PER_WORD = 10;

  typedef logic [65:0] block_t;

  // CHARACTERS
  localparam logic [7:0] CHAR_IDLE = 8'h07;
  localparam logic [7:0] CHAR_START = 8'hFB;
  localparam logic [7:0] CHAR_TERMINATE = 8'hFD;
  localparam logic [7:0] CHAR_ERROR = 8'hFE;

  // BLOCK TYPES
  localparam logic [7:0] TYPE_CONTROL = 8'h1E;
  localparam logic [7:0] TYPE_START = 8'h78;
  localparam logic [7:0] TYPE_FRAME = 8'h4B;
  localparam logic [6:0] CODE_IDLE = 7'h00;
  localparam logic [6:0] CODE_ERROR = 7'h1E;

  function automatic logic [7:0] terminate_type(input int k);
    case (k)
      0: return 8'h87;
      1: return 8'h99;
      2: return 8'hAA;
      3: return 8'hB4;
      4: return 8'hCC;
      5: return 8'hD2;
      6: return 8'hE1;
      default: return 8'hFF;
    endcase
  endfunction

  function automatic int terminate_length(input logic [7:0] block_type);
    for (int k = 0; k < 8; k++) begin
      if (terminate_type(k) == block_type) begin
        return k;
      end
    end
    return -1;
  endfunction

  // FIXED BLOCKS
  function automatic block_t idle_block();
    return {2'b10, 64'h0000_0000_0000_001E};
  endfunction

  function automatic block_t error_block();
    /*verilator no_inline_task*/
    block_t block;
    block = {2'b10, 56'h0, TYPE_CONTROL};
    for (int i = 0; i < 8; i++) begin
      block[8 + 7 * i +: 7] = CODE_ERROR;
    end
    return block;
  endfunction

  function automatic block_t frame_start_block(input int frame);
    logic [7:0] number;
    number = 8'(frame);
    return {2'b10, 24'h0, ~number, number, 8'hA5, 8'h5A, TYPE_FRAME};
  endfunction

  function automatic block_t overhead_block(input int which, input int frame);
    logic [7:0] number;
    number = 8'(frame);
    return {2'b10, 32'h0, number, (which == 1) ? 8'h3C : 8'hC3, 8'h5A, TYPE_FRAME};
  endfunction

  // BLOCK CLASSES
  function automatic bit is_idle(input block_t block);
    return block == idle_block();
  endfunction

  function automatic bit is_error(input block_t block);
    return block == error_block();
  endfunction

  function automatic bit is_start(input block_t block);
    return block[65:64] == 2'b10 && block[7:0] == TYPE_START;
  endfunction

  function automatic bit is_terminate(input block_t block);
    return block[65:64] == 2'b10 && terminate_length(block[7:0]) >= 0;
  endfunction

  function automatic bit is_frame_start(input block_t block);
    /*verilator no_inline_task*/
    for (int f = 0; f < FRAMES; f++) begin
      if (block == frame_start_block(f)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // WORD CLASSES
  function automatic logic [7:0] lane(input logic [63:0] data, input int i);
    return data[8 * i +: 8];
  endfunction

  function automatic int terminate_word_length(input logic [63:0] data, input logic [7:0] control);
    /*verilator no_inline_task*/
    for (int k = 0; k < 8; k++) begin
      if (control == (8'hFF << k) && lane(data, k) == CHAR_TERMINATE) begin
        bit rest_idle;
        rest_idle = 1;
        for (int i = k + 1; i < 8; i++) begin
          if (lane(data, i) != CHAR_IDLE) begin
            rest_idle = 0;
          end
        end
        if (rest_idle) begin
          return k;
        end
      end
    end
    return -1;
  endfunction

  function automatic bit is_control_word(input logic [63:0] data, input logic [7:0] control);
    /*verilator no_inline_task*/
    if (control != 8'hFF) begin
      return 0;
    end
    for (int i = 0; i < 8; i++) begin
      if (lane(data, i) != CHAR_IDLE && lane(data, i) != CHAR_ERROR) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit is_start_word(input logic [63:0] data, input logic [7:0] control);
    return control == 8'h01 && lane(data, 0) == CHAR_START;
  endfunction

  function automatic bit is_error_word(input logic [63:0] data, input logic [7:0] control);
    return control == 8'hFF && data == {8{CHAR_ERROR}};
  endfunction

  // ENCODER
  function automatic block_t encode(input logic [63:0] data, input logic [7:0] control, inout bit in_packet);
    /*verilator no_inline_task*/
    block_t block;
    int k;
    block = error_block();
    if (!in_packet) begin
      if (is_control_word(data, control)) begin
        block = {2'b10, 56'h0, TYPE_CONTROL};
        for (int i = 0; i < 8; i++) begin
          block[8 + 7 * i +: 7] = (lane(data, i) == CHAR_IDLE) ? CODE_IDLE : CODE_ERROR;
        end
      end else if (is_start_word(data, control)) begin
        block = {2'b10, data[63:8], TYPE_START};
        in_packet = 1;
      end
    end else begin
      k = terminate_word_length(data, control);
      if (control == 8'h00) begin
        block = {2'b01, data};
      end else if (k >= 0) begin
        block = {2'b10, 56'h0, terminate_type(k)};
        for (int i = 0; i < k; i++) begin
          block[8 * (i + 1) +: 8] = lane(data, i);
        end
        in_packet = 0;
      end else begin
        in_packet = 0;
      end
    end
    return block;
  endfunction

  // DECODER
  function automatic void decode(input block_t block, output logic [63:0] data, output logic [7:0] control);
    /*verilator no_inline_task*/
    logic [63:0] payload;
    int k;
    bit bad;
    payload = block[63:0];
    bad = 0;
    data = '0;
    control = 8'hFF;
    if (block[65:64] == 2'b01) begin
      data = payload;
      control = 8'h00;
    end else if (block[65:64] == 2'b10) begin
      k = terminate_length(payload[7:0]);
      if (payload[7:0] == TYPE_CONTROL) begin
        for (int i = 0; i < 8; i++) begin
          if (payload[8 + 7 * i +: 7] == CODE_IDLE) begin
            data[8 * i +: 8] = CHAR_IDLE;
          end else if (payload[8 + 7 * i +: 7] == CODE_ERROR) begin
            data[8 * i +: 8] = CHAR_ERROR;
          end else begin
            bad = 1;
          end
        end
      end else if (payload[7:0] == TYPE_START) begin
        data = {payload[63:8], CHAR_START};
        control = 8'h01;
      end else if (k >= 0) begin
        for (int i = 0; i < 8; i++) begin
          if (i < k) begin
            data[8 * i +: 8] = payload[8 * (i + 1) +: 8];
          end else if (i == k) begin
            data[8 * i +: 8] = CHAR_TERMINATE;
          end else begin
            data[8 * i +: 8] = CHAR_IDLE;
          end
        end
        control = 8'hFF << k;
      end else begin
        bad = 1;
      end
    end else begin
      bad = 1;
    end
    if (bad) begin
      data = {8{CHAR_ERROR}};
      control = 8'hFF;
    end
  endfunction

  // FRAME AND SUB-SLOT ARITHMETIC
  function automatic int block_of(input int index);
    return index % FRAME_BLOCKS;
  endfunction

  function automatic int frame_of(input int index);
    return index / FRAME_BLOCKS;
  endfunction

  // Returns -1 for the frame start and overhead blocks.
  function automatic int subslot_of(input int index);
    int block;
    block = block_of(index);
    if (block < 3) begin
      return -1;
    end
    return 20 * ((block - 3) / GROUP_BLOCKS) + frame_of(index);
  endfunction

  // Steps from index x forward to index y on the multiframe circle. Index y is later than x when the step lies
  // between 1 and 1,949.
  function automatic int index_step(input int from, input int to);
    return ((to - from) % MULTIFRAME_BLOCKS + MULTIFRAME_BLOCKS) % MULTIFRAME_BLOCKS;
  endfunction

  function automatic int time_position(input int subslot);
    return 24 * (subslot % 20) + subslot / 20;
  endfunction

  function automatic int calendar_word(input int local_slot, input int subslot);
    return SLOT_WORDS * local_slot + subslot / ENTRIES_PER_WORD;
  endfunction

  function automatic int calendar_field(input int subslot);
    return subslot % ENTRIES_PER_WORD;
  endfunction

  // FAR END STREAM
  // The block of a given index in a stream that the bench makes up for a receive slot. Payload places carry a data
  // block with the given payload, or an idle block.
  function automatic block_t far_end_block(input int index, input bit carries_data, input logic [63:0] payload);
    int block_number;
    block_number = block_of(index);
    if (block_number == 0) begin
      return frame_start_block(frame_of(index));
    end
    if (block_number < 3) begin
      return overhead_block(block_number, frame_of(index));
    end
    if (carries_data) begin
      return {2'b01, payload};
    end
    return idle_block();
  endfunction

  // SLOT MAP RULES
  // A map entry is -1 for an unused position, else the slot number (above 39 breaks rule 4).
  function automatic void serve_map(input int map [POSITIONS], input bit transmit, output int served [POSITIONS],
                                    output bit broken);
    /*verilator no_inline_task*/
    int last_slot [PARTITIONS];
    bit seen_slot [64];
    bit cycle_owned [PARTITIONS];
    int slot;
    int partition;
    int position;
    broken = 0;
    for (int q = 0; q < PARTITIONS; q++) begin
      last_slot[q] = -1;
    end
    for (int s = 0; s < 64; s++) begin
      seen_slot[s] = 0;
    end
    for (int cycle = 0; cycle < PERIOD_CYCLES; cycle++) begin
      for (int q = 0; q < PARTITIONS; q++) begin
        cycle_owned[q] = 0;
      end
      for (int l = 0; l < LANES; l++) begin
        position = LANES * cycle + l;
        slot = map[position];
        served[position] = -1;
        if (slot >= 0) begin
          if (slot >= SLOTS) begin
            broken = 1;
          end else begin
            partition = slot / LOCAL_SLOTS;
            if (cycle_owned[partition]) begin
              broken = 1;
            end else if (transmit && slot <= last_slot[partition]) begin
              cycle_owned[partition] = 1;
              broken = 1;
            end else if (!transmit && seen_slot[slot]) begin
              cycle_owned[partition] = 1;
              broken = 1;
            end else begin
              cycle_owned[partition] = 1;
              last_slot[partition] = slot;
              served[position] = slot;
            end
            seen_slot[slot] = 1;
          end
        end
      end
    end
  endfunction

  // CALENDAR WORDS
  // An entry is -1 when unassigned, else the client. An unassigned entry still carries a client number, the
  // shadow, with its valid bit clear.
  function automatic logic [63:0] calendar_value(input int entries [ENTRIES_PER_WORD], input int shadow);
    /*verilator no_inline_task*/
    logic [63:0] value;
    value = '0;
    for (int j = 0; j < ENTRIES_PER_WORD; j++) begin
      if (entries[j] >= 0) begin
        value[6 * j +: 6] = {1'b1, 5'(entries[j])};
      end else begin
        value[6 * j +: 6] = {1'b0, 5'(shadow)};
      end
    end
    return value;
  endfunction

endpackage
