// Per-client receive queues in two banked macro pairs, where a line write always takes its bank.
module rx_queue #(
  parameter int CLIENTS = fgmx_pkg::CLIENTS
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    owner_block,
  input  logic                    owner_error,
  input  logic [4:0]              owner_client,
  input  logic                    owner_start,
  input  logic [64:0]             write_data,

  input  logic                    read_valid,
  input  logic [4:0]              read_client,
  output logic                    read_accept,
  output logic                    read_data_valid,
  output logic [64:0]             read_data,
  output logic [4:0]              read_data_client,

  input  logic [CLIENTS-1:0][8:0] region_base,
  input  logic [CLIENTS-1:0][9:0] region_size,
  input  logic [CLIENTS-1:0]      region_flush,
  output logic [CLIENTS-1:0][9:0] fill,
  output logic [CLIENTS-1:0]      error_ready,
  output logic                    drop_event,
  output logic [4:0]              drop_client
);

  import fgmx_pkg::*;

  // Drop states of a client after a full queue: waiting for room, room for the error block, then
  // discarding up to the next start block.
  localparam logic [1:0] NORMAL = 2'd0;
  localparam logic [1:0] FULL_WAIT = 2'd1;
  localparam logic [1:0] ERROR_WAIT = 2'd2;
  localparam logic [1:0] DISCARD = 2'd3;

  localparam logic [64:0] ERROR_BLOCK = {1'b1, BLOCK_ERROR[63:0]};

  // PER-CLIENT STATE

  logic [CLIENTS-1:0][8:0] write_offset;
  logic [CLIENTS-1:0][8:0] read_offset;
  logic [CLIENTS-1:0][1:0] drop_state;

  // WRITE LOOKUP
  // The owner's state is read a cycle ahead of the decision. A change made at the edge between by the
  // decision of this cycle is forwarded. A read of the same client in this cycle is only flagged, and the
  // decision takes it into account.

  logic [8:0] lookup_base;
  logic [9:0] lookup_size;
  logic [8:0] lookup_offset;
  logic [9:0] lookup_fill;
  logic [1:0] lookup_state;

  always_comb begin
    lookup_base = '0;
    lookup_size = '0;
    lookup_offset = '0;
    lookup_fill = '0;
    lookup_state = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      if (owner_client == 5'(c)) begin
        lookup_base = region_base[c];
        lookup_size = region_size[c];
        lookup_offset = write_offset[c];
        lookup_fill = fill[c];
        lookup_state = drop_state[c];
      end
    end
  end

  logic       write_block;
  logic       write_error;
  logic [4:0] write_client;
  logic       write_start;
  logic [8:0] write_base;
  logic [9:0] write_size;
  logic [8:0] write_current;
  logic [9:0] write_fill;
  logic [1:0] write_state;

  logic       store;
  logic [1:0] state_next;
  logic [8:0] write_next;
  logic       same_write;
  logic       same_read;
  logic       owner_flush;
  logic       read_since;        // the client was read at the last edge

  assign same_write = (write_block || write_error) && (write_client == owner_client);
  assign same_read = read_accept && (read_client == owner_client);
  assign owner_flush = region_flush[owner_client];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_block <= 1'b0;
      write_error <= 1'b0;
    end else begin
      write_block <= owner_block;
      write_error <= owner_error;
    end
  end

  always_ff @(posedge clk) begin
    write_client <= owner_client;
    write_start <= owner_start;
    write_base <= lookup_base;
    write_size <= lookup_size;
    read_since <= same_read && !owner_flush;
    if (owner_flush) begin
      write_current <= '0;
      write_fill <= '0;
      write_state <= NORMAL;
    end else if (same_write) begin
      write_current <= store ? write_next : lookup_offset;
      write_fill <= store ? lookup_fill + 10'd1 : lookup_fill;
      write_state <= state_next;
    end else begin
      write_current <= lookup_offset;
      write_fill <= lookup_fill;
      write_state <= lookup_state;
    end
  end

  logic       write_candidate;
  logic       write_full;
  logic [8:0] write_address;
  logic [1:0] write_state_now;
  logic [9:0] fill_plus;

  assign write_candidate = write_block || write_error;
  assign write_full = read_since ? (write_fill > write_size) : (write_fill >= write_size);
  assign write_address = write_base + write_current;
  assign write_state_now = (read_since && (write_state == FULL_WAIT)) ? ERROR_WAIT : write_state;
  assign fill_plus = read_since ? write_fill : write_fill + 10'd1;
  assign write_next = (10'(write_current) == (write_size - 10'd1)) ? 9'd0 : write_current + 9'd1;

  // WRITE DECISION

  logic       store_block;
  logic       store_error;
  logic       drop;

  always_comb begin
    store_block = 1'b0;
    store_error = 1'b0;
    drop = 1'b0;
    state_next = write_state_now;
    case (write_state_now)
      NORMAL: begin
        if (write_block && write_full) begin
          drop = 1'b1;
          state_next = FULL_WAIT;
        end else if (write_block) begin
          store_block = 1'b1;
        end
      end
      FULL_WAIT: begin
        drop = write_block;
      end
      ERROR_WAIT: begin
        drop = write_block;
        if (write_candidate && !write_full) begin
          store_error = 1'b1;
          state_next = DISCARD;
        end
      end
      default: begin
        if (write_block && write_start && write_full) begin
          drop = 1'b1;
        end else if (write_block && write_start) begin
          store_block = 1'b1;
          state_next = NORMAL;
        end else begin
          drop = write_block;
        end
      end
    endcase
  end

  assign store = store_block || store_error;

  // READ LOOKUP

  logic [8:0] read_current;
  logic [8:0] read_base;
  logic [9:0] read_size;
  logic [9:0] read_fill;

  always_comb begin
    read_current = '0;
    read_base = '0;
    read_size = '0;
    read_fill = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      if (read_client == 5'(c)) begin
        read_current = read_offset[c];
        read_base = region_base[c];
        read_size = region_size[c];
        read_fill = fill[c];
      end
    end
  end

  logic [8:0] read_address;
  logic [8:0] read_next;
  logic       conflict;

  assign read_address = read_base + read_current;
  assign read_next = (10'(read_current) == (read_size - 10'd1)) ? 9'd0 : read_current + 9'd1;

  // The bank test uses the write candidate, before the full test, to keep the read's path short. A read
  // can then wait for a write that is dropped.
  assign conflict = write_candidate && (write_address[0] == read_address[0]);
  assign read_accept = read_valid && !conflict && !(|region_flush);

  // MACRO PORTS

  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0][7:0]  bank_address;
  logic [64:0]      bank_wdata;
  logic [1:0][67:0] bank_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        bank_write[b] <= store && (write_address[0] == 1'(b));
        bank_enable[b] <= (store && (write_address[0] == 1'(b))) || (read_accept && (read_address[0] == 1'(b)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      bank_address[b] <= (write_candidate && (write_address[0] == 1'(b))) ? write_address[8:1] : read_address[8:1];
    end
    bank_wdata <= store_error ? ERROR_BLOCK : write_data;
  end

  fgmx_sram_256x34 u_bank0_low (
    .clk   (clk),
    .ce    (bank_enable[0]),
    .we    (bank_write[0]),
    .addr  (bank_address[0]),
    .wdata (bank_wdata[33:0]),
    .rdata (bank_rdata[0][33:0])
  );

  fgmx_sram_256x34 u_bank0_high (
    .clk   (clk),
    .ce    (bank_enable[0]),
    .we    (bank_write[0]),
    .addr  (bank_address[0]),
    .wdata ({3'b000, bank_wdata[64:34]}),
    .rdata (bank_rdata[0][67:34])
  );

  fgmx_sram_256x34 u_bank1_low (
    .clk   (clk),
    .ce    (bank_enable[1]),
    .we    (bank_write[1]),
    .addr  (bank_address[1]),
    .wdata (bank_wdata[33:0]),
    .rdata (bank_rdata[1][33:0])
  );

  fgmx_sram_256x34 u_bank1_high (
    .clk   (clk),
    .ce    (bank_enable[1]),
    .we    (bank_write[1]),
    .addr  (bank_address[1]),
    .wdata ({3'b000, bank_wdata[64:34]}),
    .rdata (bank_rdata[1][67:34])
  );

  // READ PIPELINE

  logic [2:1]      read_stage_valid;
  logic [2:1]      read_stage_bank;
  logic [2:1][4:0] read_stage_client;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage_valid <= '0;
      read_data_valid <= 1'b0;
    end else begin
      read_stage_valid <= {read_stage_valid[1], read_accept};
      read_data_valid <= read_stage_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    read_stage_bank <= {read_stage_bank[1], read_address[0]};
    read_stage_client <= {read_stage_client[1], read_client};
    read_data <= read_stage_bank[2] ? bank_rdata[1][64:0] : bank_rdata[0][64:0];
    read_data_client <= read_stage_client[2];
  end

  // PER-CLIENT UPDATE

  logic [9:0] fill_minus;

  assign fill_minus = read_fill - 10'd1;

  for (genvar c = 0; c < CLIENTS; c++) begin : g_client
    logic write_hit;
    logic read_hit;
    logic write_clk;
    logic read_clk;
    logic fill_clk;
    logic [8:0] write_offset_q;
    logic [8:0] read_offset_q;
    logic [9:0] fill_q;
    logic [1:0] state_q;
    logic [1:0] state_written;

    assign write_hit = store && (write_client == 5'(c));
    assign read_hit = read_accept && (read_client == 5'(c));

    fgmx_clock_gate u_write_gate (
      .clk       (clk),
      .enable    (write_hit || region_flush[c]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );

    fgmx_clock_gate u_read_gate (
      .clk       (clk),
      .enable    (read_hit || region_flush[c]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    fgmx_clock_gate u_fill_gate (
      .clk       (clk),
      .enable    ((write_hit != read_hit) || region_flush[c]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (fill_clk)
    );

    always_ff @(posedge write_clk) begin
      if (!rst_n || region_flush[c]) begin
        write_offset_q <= '0;
      end else begin
        write_offset_q <= write_next;
      end
    end

    always_ff @(posedge read_clk) begin
      if (!rst_n || region_flush[c]) begin
        read_offset_q <= '0;
      end else begin
        read_offset_q <= read_next;
      end
    end

    always_ff @(posedge fill_clk) begin
      if (!rst_n || region_flush[c]) begin
        fill_q <= '0;
      end else if (write_hit) begin
        fill_q <= fill_plus;
      end else begin
        fill_q <= fill_minus;
      end
    end

    // Room made by a read in the cycle of a drop still lets the error block go.
    assign state_written = (write_candidate && (write_client == 5'(c))) ? state_next : state_q;

    always_ff @(posedge clk) begin
      if (!rst_n || region_flush[c]) begin
        state_q <= NORMAL;
      end else if ((state_written == FULL_WAIT) && read_hit) begin
        state_q <= ERROR_WAIT;
      end else begin
        state_q <= state_written;
      end
    end

    assign write_offset[c] = write_offset_q;
    assign read_offset[c] = read_offset_q;
    assign fill[c] = fill_q;
    assign drop_state[c] = state_q;
    assign error_ready[c] = (state_q == ERROR_WAIT);
  end

  // DROP EVENT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_event <= 1'b0;
    end else begin
      drop_event <= drop;
    end
  end

  always_ff @(posedge clk) begin
    drop_client <= write_client;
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
      assert (!(read_accept && (read_fill == 10'd0))) else $error("read of an empty receive queue");
      assert (!(store && write_full)) else $error("write to a full receive queue");
      assert (!(bank_write[0] && bank_enable[0] && bank_write[1] && bank_enable[1])) else $error("two writes in one cycle");
    end
  end

endmodule
