// Per-client transmit FIFOs in two banked macro pairs, with the read decision of each sub-slot.
module tx_buffer #(
  parameter int CLIENTS = fgmx_pkg::CLIENTS
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [4:0]              lookahead_client,
  input  logic                    block_valid,
  input  logic [65:0]             block_data,
  input  logic [4:0]              block_client,
  input  logic                    block_start,
  input  logic                    block_end,
  input  logic                    block_idle,
  output logic                    write_ready,
  output logic [CLIENTS-1:0]      client_flush,
  output logic [CLIENTS-1:0]      client_tx_room,

  input  logic                    read_valid,
  input  logic [4:0]              read_client,
  output logic                    read_pop,
  output logic                    read_error,
  output logic [65:0]             read_data,

  input  logic [CLIENTS-1:0][8:0] region_base,
  input  logic [CLIENTS-1:0][9:0] region_size,
  input  logic [CLIENTS-1:0][9:0] start_threshold,
  input  logic [CLIENTS-1:0][9:0] high_mark,
  input  logic [CLIENTS-1:0]      region_flush,
  output logic [CLIENTS-1:0][9:0] fill,
  output logic                    underrun_event,
  output logic [4:0]              underrun_client,
  output logic                    overflow_event,
  output logic [4:0]              overflow_client
);

  localparam int QUEUE_DEPTH = 4;

  // Three more blocks can be on their way from the client port when ready falls.
  localparam int READY_LIMIT = QUEUE_DEPTH - 3;

  // PER-CLIENT STATE

  logic [CLIENTS-1:0][8:0] read_pointer;
  logic [CLIENTS-1:0]      read_in_packet;
  logic [CLIENTS-1:0][8:0] write_pointer;
  logic [CLIENTS-1:0]      write_out;        // out flag of the last accepted block
  logic [CLIENTS-1:0][9:0] fill_stored;      // blocks in the macro
  logic [CLIENTS-1:0][9:0] space_free;       // region size less blocks accepted
  logic [CLIENTS-1:0][9:0] out_count;        // stored blocks with the out flag

  // FLUSH

  logic [CLIENTS-1:0] flush_now;
  logic [CLIENTS-1:0] flush_last;

  // Reset is applied as a flush of every client, so that the gated rows need no clear of their own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_now <= '1;
      flush_last <= '1;
    end else begin
      flush_now <= region_flush;
      flush_last <= flush_now;
    end
  end

  assign client_flush = flush_now;

  // WRITE CONFIGURATION LOOKUP

  logic [CLIENTS-1:0] accept_select;
  logic [8:0]         accept_base;
  logic [10:0]        accept_delete_space;
  logic [8:0]         accept_limit;
  logic [CLIENTS-1:0] lookahead_select;
  logic [8:0]         lookahead_base;
  logic [9:0]         lookahead_size;
  logic [9:0]         lookahead_high_mark;

  // A client number of CLIENTS or above selects no row, so its word finds no space and overflows.
  always_comb begin
    lookahead_base = '0;
    lookahead_size = '0;
    lookahead_high_mark = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      lookahead_select[c] = (lookahead_client == 5'(c));
      lookahead_base |= region_base[c] & {9{lookahead_select[c]}};
      lookahead_size |= region_size[c] & {10{lookahead_select[c]}};
      lookahead_high_mark |= high_mark[c] & {10{lookahead_select[c]}};
    end
  end

  always_ff @(posedge clk) begin
    accept_select <= lookahead_select;
    accept_base <= lookahead_base;
    accept_delete_space <= {1'b0, lookahead_size} - {1'b0, lookahead_high_mark};
    accept_limit <= lookahead_base + lookahead_size[8:0];
  end

  // WRITE ACCEPT

  logic [9:0] accept_space;
  logic [8:0] accept_pointer;
  logic       accept_out_before;
  logic       accept_out;
  logic       accept_killed;
  logic       accept_word;
  logic       accept_delete;
  logic       accept_full;
  logic       accept;
  logic       accept_overflow;
  logic [8:0] accept_pointer_plus;
  logic [8:0] accept_next_pointer;

  always_comb begin
    accept_space = '0;
    accept_pointer = '0;
    accept_out_before = 1'b0;
    for (int c = 0; c < CLIENTS; c++) begin
      accept_space |= space_free[c] & {10{accept_select[c]}};
      accept_pointer |= write_pointer[c] & {9{accept_select[c]}};
      accept_out_before |= write_out[c] & accept_select[c];
    end
  end

  // The out flag follows the stored stream rather than the encoder, so that a dropped start or
  // terminate block leaves the read side with the packet state that the stored blocks give.
  assign accept_out = accept_out_before ? !block_start : block_end;

  // A word that was in the encoder or here when its client was flushed is discarded.
  assign accept_killed = |(accept_select & (flush_now | flush_last));
  assign accept_word = block_valid && !accept_killed;
  // Fill above the high mark is the same as free space below size minus high mark.
  assign accept_delete = block_idle && !accept_delete_space[10] && ({1'b0, accept_space} < accept_delete_space);
  assign accept_full = (accept_space == 10'd0);
  assign accept = accept_word && !accept_delete && !accept_full;
  assign accept_overflow = accept_word && !accept_delete && accept_full;

  // Pointers and region ends are taken modulo 512, so that a region running past 512 wraps and returns to its base.
  assign accept_pointer_plus = accept_pointer + 9'd1;
  assign accept_next_pointer = (accept_pointer_plus == accept_limit) ? accept_base : accept_pointer_plus;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_event <= 1'b0;
    end else begin
      overflow_event <= accept_overflow;
    end
  end

  always_ff @(posedge clk) begin
    overflow_client <= block_client;
  end

  // HOLDING QUEUE

  logic [QUEUE_DEPTH-1:0][65:0] queue_block;
  logic [QUEUE_DEPTH-1:0][8:0]  queue_address;
  logic [QUEUE_DEPTH-1:0][4:0]  queue_client;
  logic [QUEUE_DEPTH-1:0]       queue_out;
  logic [QUEUE_DEPTH-1:0]       queue_flushed;
  logic [QUEUE_DEPTH-1:0]       queue_live;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic [2:0]  queue_count_next;
  logic        queue_pop;
  logic        head_live;
  logic [8:0]  head_address;
  logic [4:0]  head_client;
  logic        read_conflict;
  logic        land;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic        entry_clock;
    logic [65:0] entry_block;
    logic [8:0]  entry_address;
    logic [4:0]  entry_client;
    logic        entry_out;

    fgmx_clock_gate u_gate (
      .clk       (clk),
      .enable    (accept && (queue_tail == 2'(i))),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_block <= block_data;
      entry_address <= accept_pointer;
      entry_client <= block_client;
      entry_out <= accept_out;
    end

    always_comb begin
      queue_flushed[i] = 1'b0;
      for (int c = 0; c < CLIENTS; c++) begin
        queue_flushed[i] |= flush_now[c] && (entry_client == 5'(c));
      end
    end

    assign queue_block[i] = entry_block;
    assign queue_address[i] = entry_address;
    assign queue_client[i] = entry_client;
    assign queue_out[i] = entry_out;
  end

  assign head_address = queue_address[queue_head];
  assign head_client = queue_client[queue_head];
  assign head_live = (queue_count != 3'd0) && queue_live[queue_head] && !queue_flushed[queue_head];

  // Reads have priority on a bank. An entry whose client was flushed leaves without landing.
  assign land = head_live && !read_conflict;
  assign queue_pop = (queue_count != 3'd0) && (land || !head_live);
  assign queue_count_next = queue_count + 3'(accept) - 3'(queue_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      queue_live <= '0;
      write_ready <= 1'b0;
    end else begin
      queue_head <= queue_head + 2'(queue_pop);
      queue_tail <= queue_tail + 2'(accept);
      queue_count <= queue_count_next;
      write_ready <= (queue_count_next <= 3'(READY_LIMIT));
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (accept && (queue_tail == 2'(i))) begin
          queue_live[i] <= 1'b1;
        end else if ((queue_pop && (queue_head == 2'(i))) || queue_flushed[i]) begin
          queue_live[i] <= 1'b0;
        end
      end
    end
  end

  // LANDING

  logic [CLIENTS-1:0] land_select;
  logic [9:0]         land_stored;
  logic [9:0]         land_outs;
  logic               land_out;

  assign land_out = queue_out[queue_head];

  always_comb begin
    land_stored = '0;
    land_outs = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      land_select[c] = land && (head_client == 5'(c));
      land_stored |= fill_stored[c] & {10{head_client == 5'(c)}};
      land_outs |= out_count[c] & {10{head_client == 5'(c)}};
    end
  end

  // OUT FLAGS

  // One flag for every stored block, set when the client is out of a packet after it, so that
  // the read decision knows the head block before the macro has been read. A clock gate serves
  // each group of 16 flags.
  logic [511:0] out_flags;

  for (genvar g = 0; g < 32; g++) begin : g_flag_group
    logic        group_clock;
    logic [15:0] group_flags;

    fgmx_clock_gate u_gate (
      .clk       (clk),
      .enable    (land && (head_address[8:4] == 5'(g))),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (group_clock)
    );

    always_ff @(posedge group_clock) begin
      for (int i = 0; i < 16; i++) begin
        if (head_address[3:0] == 4'(i)) begin
          group_flags[i] <= land_out;
        end
      end
    end

    assign out_flags[16*g +: 16] = group_flags;
  end

  // READ LOOKUP (EDGE 5)

  logic               lookup_valid;
  logic [CLIENTS-1:0] lookup_select;
  logic [4:0]         lookup_client;
  logic [8:0]         lookup_address;
  logic [8:0]         lookup_base;
  logic [8:0]         lookup_limit;
  logic [9:0]         lookup_threshold;
  logic [CLIENTS-1:0] request_select;
  logic [8:0]         request_pointer;
  logic [8:0]         request_base;
  logic [8:0]         request_size;
  logic [9:0]         request_threshold;
  logic               request_forward;
  logic               decide_pop;
  logic [8:0]         decide_next_pointer;

  always_comb begin
    request_pointer = '0;
    request_base = '0;
    request_size = '0;
    request_threshold = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      request_select[c] = (read_client == 5'(c));
      request_pointer |= read_pointer[c] & {9{request_select[c]}};
      request_base |= region_base[c] & {9{request_select[c]}};
      request_size |= 9'(region_size[c]) & {9{request_select[c]}};
      request_threshold |= start_threshold[c] & {10{request_select[c]}};
    end
  end

  // The request one cycle ahead may pop the same client, and its new pointer is written
  // only at the end of this cycle, so it is forwarded here.
  assign request_forward = lookup_valid && decide_pop && (lookup_client == read_client);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= read_valid;
    end
  end

  // A client being flushed is seen empty from the cycle in which its rows clear.
  always_ff @(posedge clk) begin
    lookup_select <= request_select & ~region_flush;
    lookup_client <= read_client;
    lookup_address <= request_forward ? decide_next_pointer : request_pointer;
    lookup_base <= request_base;
    lookup_limit <= request_base + request_size;
    lookup_threshold <= request_threshold;
  end

  assign read_conflict = lookup_valid && (lookup_address[0] == head_address[0]);

  // READ DECISION (EDGE 6)

  logic [9:0]  decide_stored;
  logic [9:0]  decide_space;
  logic [9:0]  decide_outs;
  logic        decide_in_packet_now;
  logic [31:0] group_head;
  logic        head_out;
  logic        decide_empty;
  logic        decide_start_ready;
  logic        decide_error;
  logic [8:0]  decide_pointer_plus;

  always_comb begin
    decide_stored = '0;
    decide_space = '0;
    decide_outs = '0;
    decide_in_packet_now = 1'b0;
    for (int c = 0; c < CLIENTS; c++) begin
      decide_stored |= fill_stored[c] & {10{lookup_select[c]}};
      decide_space |= space_free[c] & {10{lookup_select[c]}};
      decide_outs |= out_count[c] & {10{lookup_select[c]}};
      decide_in_packet_now |= read_in_packet[c] & lookup_select[c];
    end
  end

  // Head flag, selected within a group of 16 and then across the 32 groups
  for (genvar g = 0; g < 32; g++) begin : g_head_group
    assign group_head[g] = out_flags[16*g + 32'(lookup_address[3:0])];
  end

  assign head_out = group_head[lookup_address[8:4]];

  // Outside a packet a start block waits for its threshold or for a stored block with the out
  // flag, which can only be the end of that packet.
  assign decide_empty = (decide_stored == 10'd0);
  assign decide_start_ready = (decide_stored >= lookup_threshold) || (decide_outs != 10'd0);
  assign decide_pop = lookup_valid && !decide_empty
                   && (decide_in_packet_now || head_out || decide_start_ready);
  assign decide_error = lookup_valid && decide_empty && decide_in_packet_now;

  assign decide_pointer_plus = lookup_address + 9'd1;
  assign decide_next_pointer = (decide_pointer_plus == lookup_limit) ? lookup_base : decide_pointer_plus;

  logic issue_pop;
  logic issue_error;
  logic issue_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pop <= 1'b0;
      issue_error <= 1'b0;
      underrun_event <= 1'b0;
    end else begin
      issue_pop <= decide_pop;
      issue_error <= decide_error;
      underrun_event <= decide_error;
    end
  end

  always_ff @(posedge clk) begin
    issue_bank <= lookup_address[0];
    underrun_client <= lookup_client;
  end

  // ROW UPDATE

  // Each counter has two writers, landing or accept and pop, which move it in opposite
  // directions. Each writer reads the row in its own cycle, and when both hit one row in
  // one cycle the row keeps its value.
  for (genvar c = 0; c < CLIENTS; c++) begin : g_client
    logic pop_hit;
    logic accept_hit;
    logic land_hit;
    logic land_out_hit;
    logic pop_out_hit;
    logic read_clock;
    logic write_clock;
    logic stored_clock;
    logic space_clock;
    logic out_clock;
    logic [8:0] read_pointer_row;
    logic       read_in_packet_row;
    logic [8:0] write_pointer_row;
    logic       write_out_row;
    logic [9:0] fill_stored_row;
    logic [9:0] space_free_row;
    logic [9:0] out_count_row;

    assign pop_hit = decide_pop && lookup_select[c];
    assign accept_hit = accept && accept_select[c];
    assign land_hit = land_select[c];
    assign land_out_hit = land_select[c] && land_out;
    assign pop_out_hit = pop_hit && head_out;

    fgmx_clock_gate u_read_gate (
      .clk       (clk),
      .enable    (flush_now[c] || pop_hit),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (read_clock)
    );

    always_ff @(posedge read_clock) begin
      if (flush_now[c]) begin
        read_pointer_row <= region_base[c];
        read_in_packet_row <= 1'b0;
      end else begin
        read_pointer_row <= decide_next_pointer;
        read_in_packet_row <= !head_out;
      end
    end

    fgmx_clock_gate u_write_gate (
      .clk       (clk),
      .enable    (flush_now[c] || accept_hit),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (write_clock)
    );

    always_ff @(posedge write_clock) begin
      if (flush_now[c]) begin
        write_pointer_row <= region_base[c];
        write_out_row <= 1'b1;
      end else begin
        write_pointer_row <= accept_next_pointer;
        write_out_row <= accept_out;
      end
    end

    fgmx_clock_gate u_stored_gate (
      .clk       (clk),
      .enable    (flush_now[c] || (land_hit ^ pop_hit)),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (stored_clock)
    );

    always_ff @(posedge stored_clock) begin
      if (flush_now[c]) begin
        fill_stored_row <= '0;
      end else if (land_hit) begin
        fill_stored_row <= land_stored + 10'd1;
      end else begin
        fill_stored_row <= decide_stored - 10'd1;
      end
    end

    fgmx_clock_gate u_space_gate (
      .clk       (clk),
      .enable    (flush_now[c] || (accept_hit ^ pop_hit)),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (space_clock)
    );

    always_ff @(posedge space_clock) begin
      if (flush_now[c]) begin
        space_free_row <= region_size[c];
      end else if (accept_hit) begin
        space_free_row <= accept_space - 10'd1;
      end else begin
        space_free_row <= decide_space + 10'd1;
      end
    end

    fgmx_clock_gate u_out_gate (
      .clk       (clk),
      .enable    (flush_now[c] || (land_out_hit ^ pop_out_hit)),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (out_clock)
    );

    always_ff @(posedge out_clock) begin
      if (flush_now[c]) begin
        out_count_row <= '0;
      end else if (land_out_hit) begin
        out_count_row <= land_outs + 10'd1;
      end else begin
        out_count_row <= decide_outs - 10'd1;
      end
    end

    assign read_pointer[c] = read_pointer_row;
    assign read_in_packet[c] = read_in_packet_row;
    assign write_pointer[c] = write_pointer_row;
    assign write_out[c] = write_out_row;
    assign fill_stored[c] = fill_stored_row;
    assign space_free[c] = space_free_row;
    assign out_count[c] = out_count_row;
    assign fill[c] = fill_stored_row;
  end

  // ROOM

  // At least 8 free: three words on their way from the port and four more that the source
  // may send after it sees the bit fall.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      client_tx_room <= '0;
    end else begin
      for (int c = 0; c < CLIENTS; c++) begin
        client_tx_room[c] <= (space_free[c] >= 10'd8);
      end
    end
  end

  // MACROS

  logic [1:0]       bank_read;
  logic [1:0]       bank_write;
  logic [1:0]       bank_enable;
  logic [1:0][7:0]  bank_address;
  logic [1:0][67:0] bank_rdata;
  logic [67:0]      write_word;

  assign write_word = {2'b00, queue_block[queue_head]};

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_read[b] = lookup_valid && (lookup_address[0] == 1'(b));
    assign bank_write[b] = land && (head_address[0] == 1'(b));
    assign bank_enable[b] = bank_read[b] || bank_write[b];
    assign bank_address[b] = bank_read[b] ? lookup_address[8:1] : head_address[8:1];
  end

  fgmx_sram_256x34 u_bank0_low (
    .clk   (clk),
    .ce    (bank_enable[0]),
    .we    (bank_write[0]),
    .addr  (bank_address[0]),
    .wdata (write_word[33:0]),
    .rdata (bank_rdata[0][33:0])
  );

  fgmx_sram_256x34 u_bank0_high (
    .clk   (clk),
    .ce    (bank_enable[0]),
    .we    (bank_write[0]),
    .addr  (bank_address[0]),
    .wdata (write_word[67:34]),
    .rdata (bank_rdata[0][67:34])
  );

  fgmx_sram_256x34 u_bank1_low (
    .clk   (clk),
    .ce    (bank_enable[1]),
    .we    (bank_write[1]),
    .addr  (bank_address[1]),
    .wdata (write_word[33:0]),
    .rdata (bank_rdata[1][33:0])
  );

  fgmx_sram_256x34 u_bank1_high (
    .clk   (clk),
    .ce    (bank_enable[1]),
    .we    (bank_write[1]),
    .addr  (bank_address[1]),
    .wdata (write_word[67:34]),
    .rdata (bank_rdata[1][67:34])
  );

  // READ DATA REGISTER (EDGE 7)

  // The two spare bits of each word are written as zero and never used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [67:0] issue_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pop <= 1'b0;
      read_error <= 1'b0;
    end else begin
      read_pop <= issue_pop;
      read_error <= issue_error;
    end
  end

  assign issue_rdata = issue_bank ? bank_rdata[1] : bank_rdata[0];

  always_ff @(posedge clk) begin
    read_data <= issue_rdata[65:0];
  end

  // CHECKS
  // Checks start once rst_n has been low for eight cycles in a row. The seven registers between the block's reset
  // pin and this one can start low, so a shorter low stretch may be their start values and not a reset.
  logic [2:0] reset_low_cycles = '0;
  logic       checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_low_cycles <= '0;
    end else if (reset_low_cycles != 3'd7) begin
      reset_low_cycles <= reset_low_cycles + 3'd1;
    end else begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(accept && (queue_count == 3'(QUEUE_DEPTH)) && !queue_pop)) else $error("holding queue overflow");
      assert (!(bank_read[0] && bank_write[0]) && !(bank_read[1] && bank_write[1])) else $error("read and write on one bank");
      assert (!(decide_pop && decide_empty)) else $error("pop of an empty FIFO");
      assert (!(accept && (accept_space == 10'd0))) else $error("accept into a full FIFO");
    end
  end

endmodule
