`timescale 1ns/100fs

module fgmx_tb;

  import fgmx_model_pkg::*;
  import fgmx_scoreboard_pkg::*;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  real core_period_ns = 0.909;
  localparam real REG_PERIOD_NS = 4.0;
  int reg_clk_cycles = 0;                          // 0 for the stated reg_clk, else its period in core cycles
  int fast_reg_clk_cycles = 0;                     // from +reg_clk_cycles

  // LINE PORTS
  logic [263:0] line_rx_data = '0;
  logic [3:0] line_rx_valid = '0;
  logic line_rx_start = 1'b0;
  wire [263:0] line_tx_data;
  wire [3:0] line_tx_valid;
  wire line_tx_start;

  // CLIENT PORTS
  logic [7:0] client_tx_valid = '0;
  wire [7:0] client_tx_ready;
  logic [63:0] client_tx_data [PARTITIONS];
  logic [7:0] client_tx_control [PARTITIONS];
  logic [4:0] client_tx_id [PARTITIONS];
  wire [CLIENTS-1:0] client_tx_room [PARTITIONS];
  wire [7:0] client_rx_valid;
  logic [7:0] client_rx_ready = '0;
  wire [63:0] client_rx_data [PARTITIONS];
  wire [7:0] client_rx_control [PARTITIONS];
  wire [4:0] client_rx_id [PARTITIONS];

  // REGISTER AND SCAN PORTS
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_error;
  logic scan_en = 1'b0;
  logic [34:0] scan_in = '0;
  wire [34:0] scan_out;

  fgmx_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .line_rx_data(line_rx_data),
    .line_rx_valid(line_rx_valid),
    .line_rx_start(line_rx_start),
    .line_tx_data(line_tx_data),
    .line_tx_valid(line_tx_valid),
    .line_tx_start(line_tx_start),
    .client0_tx_valid(client_tx_valid[0]),
    .client0_tx_ready(client_tx_ready[0]),
    .client0_tx_data(client_tx_data[0]),
    .client0_tx_control(client_tx_control[0]),
    .client0_tx_id(client_tx_id[0]),
    .client0_tx_room(client_tx_room[0]),
    .client0_rx_valid(client_rx_valid[0]),
    .client0_rx_ready(client_rx_ready[0]),
    .client0_rx_data(client_rx_data[0]),
    .client0_rx_control(client_rx_control[0]),
    .client0_rx_id(client_rx_id[0]),
    .client1_tx_valid(client_tx_valid[1]),
    .client1_tx_ready(client_tx_ready[1]),
    .client1_tx_data(client_tx_data[1]),
    .client1_tx_control(client_tx_control[1]),
    .client1_tx_id(client_tx_id[1]),
    .client1_tx_room(client_tx_room[1]),
    .client1_rx_valid(client_rx_valid[1]),
    .client1_rx_ready(client_rx_ready[1]),
    .client1_rx_data(client_rx_data[1]),
    .client1_rx_control(client_rx_control[1]),
    .client1_rx_id(client_rx_id[1]),
    .client2_tx_valid(client_tx_valid[2]),
    .client2_tx_ready(client_tx_ready[2]),
    .client2_tx_data(client_tx_data[2]),
    .client2_tx_control(client_tx_control[2]),
    .client2_tx_id(client_tx_id[2]),
    .client2_tx_room(client_tx_room[2]),
    .client2_rx_valid(client_rx_valid[2]),
    .client2_rx_ready(client_rx_ready[2]),
    .client2_rx_data(client_rx_data[2]),
    .client2_rx_control(client_rx_control[2]),
    .client2_rx_id(client_rx_id[2]),
    .client3_tx_valid(client_tx_valid[3]),
    .client3_tx_ready(client_tx_ready[3]),
    .client3_tx_data(client_tx_data[3]),
    .client3_tx_control(client_tx_control[3]),
    .client3_tx_id(client_tx_id[3]),
    .client3_tx_room(client_tx_room[3]),
    .client3_rx_valid(client_rx_valid[3]),
    .client3_rx_ready(client_rx_ready[3]),
    .client3_rx_data(client_rx_data[3]),
    .client3_rx_control(client_rx_control[3]),
    .client3_rx_id(client_rx_id[3]),
    .client4_tx_valid(client_tx_valid[4]),
    .client4_tx_ready(client_tx_ready[4]),
    .client4_tx_data(client_tx_data[4]),
    .client4_tx_control(client_tx_control[4]),
    .client4_tx_id(client_tx_id[4]),
    .client4_tx_room(client_tx_room[4]),
    .client4_rx_valid(client_rx_valid[4]),
    .client4_rx_ready(client_rx_ready[4]),
    .client4_rx_data(client_rx_data[4]),
    .client4_rx_control(client_rx_control[4]),
    .client4_rx_id(client_rx_id[4]),
    .client5_tx_valid(client_tx_valid[5]),
    .client5_tx_ready(client_tx_ready[5]),
    .client5_tx_data(client_tx_data[5]),
    .client5_tx_control(client_tx_control[5]),
    .client5_tx_id(client_tx_id[5]),
    .client5_tx_room(client_tx_room[5]),
    .client5_rx_valid(client_rx_valid[5]),
    .client5_rx_ready(client_rx_ready[5]),
    .client5_rx_data(client_rx_data[5]),
    .client5_rx_control(client_rx_control[5]),
    .client5_rx_id(client_rx_id[5]),
    .client6_tx_valid(client_tx_valid[6]),
    .client6_tx_ready(client_tx_ready[6]),
    .client6_tx_data(client_tx_data[6]),
    .client6_tx_control(client_tx_control[6]),
    .client6_tx_id(client_tx_id[6]),
    .client6_tx_room(client_tx_room[6]),
    .client6_rx_valid(client_rx_valid[6]),
    .client6_rx_ready(client_rx_ready[6]),
    .client6_rx_data(client_rx_data[6]),
    .client6_rx_control(client_rx_control[6]),
    .client6_rx_id(client_rx_id[6]),
    .client7_tx_valid(client_tx_valid[7]),
    .client7_tx_ready(client_tx_ready[7]),
    .client7_tx_data(client_tx_data[7]),
    .client7_tx_control(client_tx_control[7]),
    .client7_tx_id(client_tx_id[7]),
    .client7_tx_room(client_tx_room[7]),
    .client7_rx_valid(client_rx_valid[7]),
    .client7_rx_ready(client_rx_ready[7]),
    .client7_rx_data(client_rx_data[7]),
    .client7_rx_control(client_rx_control[7]),
    .client7_rx_id(client_rx_id[7]),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name = "";
  int failures = 0;
  int core_cycle = 0;
  int cycle_limit = 100000;
  int core_low_cycles = 0;
  int core_high_cycles = 0;
  bit core_reset_acted = 1'b0;
  bit core_live = 1'b0;
  int reg_low_cycles = 0;
  bit reg_reset_acted = 1'b0;
  bit reg_ack_last = 1'b0;
  realtime reg_edge_time = -1.0;
  bit reg_start_now = 1'b0;
  int access_count = 0;
  int access_cycles = 0;

  // CONFIGURATION AS WRITTEN
  int tx_map [POSITIONS];
  int rx_map [POSITIONS];
  logic [4:0] tx_enable [PARTITIONS];
  logic [4:0] rx_enable [PARTITIONS];
  int tx_cal [PARTITIONS][LOCAL_SLOTS][SUBSLOTS];    // -2 unknown, -1 unassigned, else client
  int rx_cal [PARTITIONS][LOCAL_SLOTS][SUBSLOTS];
  int tx_cal_old [PARTITIONS][LOCAL_SLOTS][SUBSLOTS];
  int tx_cal_window [PARTITIONS][CALENDAR_WORDS];   // core cycle until which the old word may still be read
  logic [31:0] tx_staging [PARTITIONS];            // kept through both resets, unknown at power-up
  logic [31:0] rx_staging [PARTITIONS];
  bit tx_staging_known [PARTITIONS];
  bit rx_staging_known [PARTITIONS];
  int tx_size [PARTITIONS][CLIENTS];
  logic [CLIENTS-1:0] no_room [PARTITIONS];        // clients whose room bit must stay low
  int room_settle = 0;

  // TRANSMIT POSITIONS EXPECTED
  bit tx_change_request = 1'b0;
  bit tx_change_done = 1'b0;
  bit rx_map_request = 1'b0;
  int tx_expect [POSITIONS];                       // served and enabled slot, or -1
  int tx_expect_old [POSITIONS];
  int tx_window [POSITIONS];                       // core cycle until which the old entry may still be seen
  bit tx_map_broken = 1'b0;
  int rx_served [POSITIONS];
  bit rx_map_broken = 1'b0;

  // TRANSMIT LINE STATE
  bit tx_phase_known = 1'b0;
  int tx_cycle = 0;
  int tx_period = 0;
  int tx_index = 0;                                // multiframe index n of the current period
  bit start_overdue_reported = 1'b0;
  block_t history_block [SLOTS][16];
  int history_period [SLOTS][16];
  int tx_start_period [SLOTS];                     // period of the slot's last start block

  // RECEIVE LINE MODEL
  int line_rx_slot [POSITIONS];                    // slot that the far end puts at each receive position
  int line_rx_copy [POSITIONS];                    // slot whose block is repeated at a position, to test drops
  int skew [SLOTS];
  bit corrupt_starts [SLOTS];
  int corrupted_starts [SLOTS];
  int delivered_starts [SLOTS];
  bit rx_active [SLOTS];                           // the slot's payload reaches the demultiplexer
  int rx_kind [SLOTS];                             // how the slot's expected blocks may be missing
  int rx_line_period [SLOTS];                      // transmit period of the slot's last block on the receive line
  int rx_cycle = PERIOD_CYCLES - 1;
  int rx_base = -100;
  bit far_stream [SLOTS];                          // the bench makes up the slot's receive stream
  int far_shift [SLOTS];                           // index of that stream less the receive line period
  bit far_data [SLOTS][SUBSLOTS];                  // its sub-slots with data blocks, the others idle
  int far_idle_index [SLOTS][$];                   // indices at which it sends an idle block all the same
  int far_starts_from [SLOTS];                     // receive line period of its first frame start, idle before

  // DESKEW EDGE MONITOR
  // Slot A of a partition carries a made-up stream whose data blocks name their line cycle, and slot B joins it.
  bit edge_check [PARTITIONS];
  int edge_slot [PARTITIONS];                      // slot A
  int edge_sent [PARTITIONS][$];                   // line cycles of slot A's data blocks not yet delivered
  int edge_sent_index [PARTITIONS][$];
  int edge_last [PARTITIONS];                      // line cycle of the last delivered block
  int edge_hold_after [PARTITIONS];                // answer cycle of slot B's join while B takes part, else -1
  int edge_may_from [PARTITIONS][$];               // line cycles whose blocks may be missing
  int edge_may_to [PARTITIONS][$];
  int edge_drop_index [PARTITIONS][$];             // indices of slot A whose data block must be dropped
  int edge_dropped [PARTITIONS];                   // of those, blocks found missing
  int edge_join_index [PARTITIONS];                // slot A's index when the join was written
  int edge_join_cycle [PARTITIONS];
  int edge_held_out [PARTITIONS];                  // blocks delivered while they had to wait
  int edge_lost [PARTITIONS];
  int edge_lost_first [PARTITIONS];                // line cycles of the first and last of those
  int edge_lost_last [PARTITIONS];
  int edge_words [PARTITIONS];

  // CLIENT MODELS
  tx_scoreboard tx_board [PARTITIONS][CLIENTS];
  rx_scoreboard rx_board [PARTITIONS][CLIENTS];
  packet_source source [PARTITIONS][CLIENTS];
  bit encoder_in_packet [PARTITIONS][CLIENTS];
  bit ignore_room [PARTITIONS][CLIENTS];
  real rate [PARTITIONS][CLIENTS];
  real credit [PARTITIONS][CLIENTS];
  int probe_wait [PARTITIONS][CLIENTS];
  bit probing [PARTITIONS];
  bit source_held [PARTITIONS];
  int stray_words [PARTITIONS];                    // words to send for a client number above the range
  logic [76:0] inject_word [PARTITIONS][$];        // client, control and data of words sent ahead of the sources
  bit injecting [PARTITIONS];
  int source_last [PARTITIONS];
  int sink_mode [PARTITIONS];                      // 0 ready, 1 random, 2 held low, 3 for sink_words words
  int sink_percent [PARTITIONS];
  int sink_words [PARTITIONS];                     // words that mode 3 still takes before ready stays low
  bit sink_check [PARTITIONS];
  bit sink_hold [PARTITIONS];
  logic [63:0] sink_held_data [PARTITIONS];
  logic [7:0] sink_held_control [PARTITIONS];
  logic [4:0] sink_held_id [PARTITIONS];

  // RUN PLAN
  int plan_tx_map [POSITIONS];
  int plan_rx_map [POSITIONS];
  int plan_tx_cal [SLOTS][SUBSLOTS];
  int plan_rx_cal [SLOTS][SUBSLOTS];
  bit plan_tx_calendar [SLOTS];
  bit plan_rx_calendar [SLOTS];
  logic [4:0] plan_tx_enable [PARTITIONS];
  logic [4:0] plan_rx_enable [PARTITIONS];
  logic [4:0] plan_lock [PARTITIONS];
  bit plan_client [PARTITIONS][CLIENTS];
  int plan_tx_base [PARTITIONS][CLIENTS];
  int plan_tx_size [PARTITIONS][CLIENTS];
  int plan_threshold [PARTITIONS][CLIENTS];
  int plan_high_mark [PARTITIONS][CLIENTS];
  int plan_rx_base [PARTITIONS][CLIENTS];
  int plan_rx_size [PARTITIONS][CLIENTS];
  bit drain_skip [PARTITIONS][CLIENTS];
  int plan_shadow [PARTITIONS];                    // client number in unassigned calendar entries
  bit plan_register_test [PARTITIONS];
  int expect_overflow [PARTITIONS];
  logic [31:0] expect_overflow_clients [PARTITIONS];
  logic [31:0] expect_events [PARTITIONS];
  logic [31:0] expect_top_events = '0;
  int enable_cycle = 0;

  // THROUGHPUT WINDOW
  bit window_on = 1'b0;
  bit rx_window_on = 1'b0;
  int window_periods = 0;
  int rx_window_periods = 0;
  int window_cycles = 0;
  int rx_window_cycles = 0;
  int tx_blocks [PARTITIONS];
  int rx_blocks [PARTITIONS];

  // FAILURES
  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", core_cycle, message);
    if (failures >= 10) begin
      $display("BENCH FAIL %0d failures, run stopped", failures);
      $finish;
    end
  endfunction

  // CLOCK GENERATION
  // The stated reg_clk edges sit 0.2 ps off the 100 fs grid multiples of the core half period, so the two clocks
  // never share a time step and the bench's processes in the two domains never race.
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // A fast reg_clk rises on falling core_clk edges, so it adds no time step of its own to the simulation.
  initial begin
    #1.2347;
    forever begin
      if (reg_clk_cycles == 0) begin
        #(REG_PERIOD_NS / 2.0);
        reg_clk = ~reg_clk;
      end else begin
        @(negedge core_clk);
        reg_clk = 1'b1;
        repeat (reg_clk_cycles) @(core_clk);
        reg_clk = 1'b0;
        repeat (reg_clk_cycles - 1) @(core_clk);
      end
    end
  end

  // WATCHDOG
  int run_start_cycle = 0;

  always @(posedge core_clk) begin
    if (core_cycle - run_start_cycle > cycle_limit) begin
      fail($sformatf("watchdog: run %s passed %0d core cycles", test_name, cycle_limit));
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // MAP EXPECTATIONS
  function automatic void compute_tx_expect();
    int served [POSITIONS];
    bit broken;
    int slot;
    serve_map(tx_map, 1'b1, served, broken);
    tx_map_broken = broken;
    for (int position = 0; position < POSITIONS; position++) begin
      /*verilator unroll_disable*/
      slot = served[position];
      tx_expect[position] = -1;
      if (slot >= 0 && tx_enable[slot / LOCAL_SLOTS][slot % LOCAL_SLOTS]) begin
        tx_expect[position] = slot;
      end
    end
  endfunction

  function automatic void compute_rx_served();
    bit broken;
    serve_map(rx_map, 1'b0, rx_served, broken);
    rx_map_broken = broken;
  endfunction

  // CORE RESET STATE
  function automatic void clear_core_state();
    for (int position = 0; position < POSITIONS; position++) begin
      /*verilator unroll_disable*/
      tx_map[position] = -1;
      rx_map[position] = -1;
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      /*verilator unroll_disable*/
      tx_enable[p] = '0;
      rx_enable[p] = '0;
      no_room[p] = '1;
      source_held[p] = 1'b0;
      injecting[p] = 1'b0;
      inject_word[p].delete();
      sink_hold[p] = 1'b0;
      probing[p] = 1'b0;
      for (int c = 0; c < CLIENTS; c++) begin
        /*verilator unroll_disable*/
        tx_size[p][c] = 0;
        tx_board[p][c].clear();
        rx_board[p][c].clear();
        source[p][c].active = 1'b0;
        source[p][c].restart();
        encoder_in_packet[p][c] = 1'b0;
        ignore_room[p][c] = 1'b0;
        credit[p][c] = 0.0;
      end
    end
    compute_tx_expect();
    compute_rx_served();
    for (int position = 0; position < POSITIONS; position++) begin
      /*verilator unroll_disable*/
      tx_expect_old[position] = -1;
      tx_window[position] = 0;
    end
    tx_phase_known = 1'b0;
    start_overdue_reported = 1'b0;
    tx_cycle = 0;
    tx_period = 0;
    tx_index = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      /*verilator unroll_disable*/
      rx_active[slot] = 1'b0;
      rx_kind[slot] = BLOCK_REQUIRED;
      rx_line_period[slot] = -1;
      tx_start_period[slot] = -1;
      for (int i = 0; i < 16; i++) begin
        /*verilator unroll_disable*/
        history_period[slot][i] = -1;
      end
    end
  endfunction

  function automatic void check_reset_outputs();
    if (line_tx_valid != 0 || line_tx_start != 0) begin
      fail("line_tx_valid or line_tx_start high during the core reset");
    end
    if (client_tx_ready != 0 || client_rx_valid != 0) begin
      fail("client ready or receive valid high during the core reset");
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      if (client_tx_room[p] != 0) begin
        fail($sformatf("client%0d_tx_room not 0 during the core reset", p));
      end
    end
  endfunction

  // TRANSMIT LINE MONITOR
  function automatic void start_period();
    int ring;
    ring = tx_period % 16;
    for (int slot = 0; slot < SLOTS; slot++) begin
      history_period[slot][ring] = -1;
    end
    window_on = window_periods > 0;
    if (window_on) begin
      window_periods--;
      window_cycles += PERIOD_CYCLES;
    end
  endfunction

  function automatic int calendar_entry(input int partition, input int local_slot, input int subslot,
                                        input block_t block);
    int word;
    int entry;
    int old_entry;
    word = calendar_word(local_slot, subslot);
    entry = tx_cal[partition][local_slot][subslot];
    if (core_cycle < tx_cal_window[partition][word]) begin
      old_entry = tx_cal_old[partition][local_slot][subslot];
      if (old_entry != entry) begin
        if (entry >= 0 && tx_board[partition][entry].fits(block)) begin
          return entry;
        end
        if (entry < 0 && is_idle(block)) begin
          return entry;
        end
        return old_entry;
      end
    end
    return entry;
  endfunction

  // True when the block can be the slot's block of this period; nothing changes.
  function automatic bit tx_block_fits(input int slot, input block_t block);
    int block_number;
    int entry;
    block_number = block_of(tx_index);
    if (block_number == 0) begin
      return block == frame_start_block(frame_of(tx_index));
    end
    if (block_number < 3) begin
      return block == overhead_block(block_number, frame_of(tx_index));
    end
    entry = tx_cal[slot / LOCAL_SLOTS][slot % LOCAL_SLOTS][subslot_of(tx_index)];
    if (entry < 0) begin
      return is_idle(block);
    end
    return tx_board[slot / LOCAL_SLOTS][entry].fits(block);
  endfunction

  function automatic void check_tx_block(input int slot, input block_t block);
    int partition;
    int local_slot;
    int frame;
    int block_number;
    int subslot;
    int client;
    string message;
    partition = slot / LOCAL_SLOTS;
    local_slot = slot % LOCAL_SLOTS;
    history_block[slot][tx_period % 16] = block;
    history_period[slot][tx_period % 16] = tx_period;
    frame = frame_of(tx_index);
    block_number = block_of(tx_index);
    if (block_number == 0) begin
      if (block != frame_start_block(frame)) begin
        fail($sformatf("slot %0d index %0d: %h is not the frame start of frame %0d", slot, tx_index, block, frame));
      end
      return;
    end
    if (block_number < 3) begin
      if (block != overhead_block(block_number, frame)) begin
        fail($sformatf("slot %0d index %0d: %h is not overhead block %0d", slot, tx_index, block, block_number));
      end
      return;
    end
    subslot = subslot_of(tx_index);
    client = calendar_entry(partition, local_slot, subslot, block);
    if (client < 0) begin
      if (!is_idle(block)) begin
        fail($sformatf("slot %0d sub-slot %0d (no client): %h is not idle", slot, subslot, block));
      end
      return;
    end
    message = tx_board[partition][client].take(block);
    if (message != "") begin
      fail($sformatf("slot %0d sub-slot %0d, partition %0d client %0d: %s", slot, subslot, partition, client,
                     message));
    end else if (is_start(block)) begin
      tx_start_period[slot] = tx_period;
    end
  endfunction

  // Pushes what each receive slot will carry for this period into its clients' receive expectations, in slot
  // order, which is the order in which the deskew releases one index.
  function automatic void end_period();
    int ring;
    int subslot;
    int client;
    int slot;
    block_t block;
    ring = tx_period % 16;
    subslot = subslot_of(tx_index);
    if (subslot < 0) begin
      return;
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int k = 0; k < LOCAL_SLOTS; k++) begin
        slot = LOCAL_SLOTS * p + k;
        if (!rx_active[slot]) begin
          continue;
        end
        block = '0;
        if (history_period[slot][ring] == tx_period) begin
          block = history_block[slot][ring];
        end
        client = rx_cal[p][k][subslot];
        if (client == -2) begin
          fail($sformatf("bench: receive calendar of slot %0d not written", slot));
          continue;
        end
        if (client >= 0 && !is_idle(block)) begin
          rx_board[p][client].push(block, slot, rx_kind[slot], tx_period);
        end
      end
    end
  endfunction

  function automatic void monitor_tx_line();
    int position;
    int slot;
    bit in_window;
    block_t block;
    if (line_tx_start) begin
      if (tx_phase_known && tx_cycle != PERIOD_CYCLES - 1) begin
        fail($sformatf("line_tx_start in period cycle %0d", tx_cycle + 1));
      end
      if (!tx_phase_known) begin
        tx_phase_known = 1'b1;
        tx_period = 0;
        tx_index = 0;
        if (core_high_cycles > 33) begin
          fail($sformatf("first line_tx_start %0d cycles after the core reset", core_high_cycles - 1));
        end
      end else begin
        tx_period++;
        tx_index = (tx_index + 1) % MULTIFRAME_BLOCKS;
      end
      tx_cycle = 0;
      start_period();
    end else if (tx_phase_known) begin
      tx_cycle++;
      if (tx_cycle == PERIOD_CYCLES) begin
        fail("line_tx_start missing at the end of a period");
        tx_cycle = 0;
        tx_period++;
        tx_index = (tx_index + 1) % MULTIFRAME_BLOCKS;
        start_period();
      end
    end else begin
      if (core_high_cycles > 34 && !start_overdue_reported) begin
        fail("no line_tx_start within 32 cycles of the core reset");
        start_overdue_reported = 1'b1;
      end
      if (line_tx_valid != 0) begin
        fail("line_tx_valid high before the first line_tx_start");
      end
      return;
    end
    for (int l = 0; l < LANES; l++) begin
      position = LANES * tx_cycle + l;
      slot = tx_expect[position];
      in_window = core_cycle < tx_window[position];
      if (line_tx_valid[l]) begin
        block = line_tx_data[66 * l +: 66];
        if (in_window && tx_expect_old[position] >= 0 && tx_expect_old[position] != slot) begin
          if (slot < 0 || !tx_block_fits(slot, block)) begin
            slot = tx_expect_old[position];
          end
        end
        if (slot < 0) begin
          fail($sformatf("valid block at transmit position %0d, which serves no enabled slot", position));
          continue;
        end
        if (window_on) begin
          tx_blocks[slot / LOCAL_SLOTS]++;
        end
        check_tx_block(slot, block);
      end else if (slot >= 0 && !(in_window && tx_expect_old[position] != slot)) begin
        fail($sformatf("no block at transmit position %0d of slot %0d", position, slot));
      end
    end
    if (tx_cycle == PERIOD_CYCLES - 1) begin
      end_period();
    end
  endfunction

  // RECEIVE LINE MODEL
  // A data block of a made-up stream carries its slot, its index and the cycle in which it is put on the line.
  function automatic block_t far_line_block(input int slot);
    int position;
    int index;
    int subslot;
    int p;
    bit carries;
    position = rx_base + far_shift[slot];
    index = index_step(0, position);
    subslot = subslot_of(index);
    carries = subslot >= 0 && far_data[slot][subslot];
    foreach (far_idle_index[slot][i]) begin
      if (far_idle_index[slot][i] == index) begin
        carries = 1'b0;
      end
    end
    if (block_of(index) == 0 && rx_base < far_starts_from[slot]) begin
      return idle_block();
    end
    p = slot / LOCAL_SLOTS;
    if (carries && edge_check[p] && slot == edge_slot[p]) begin
      edge_sent[p].push_back(core_cycle);
      edge_sent_index[p].push_back(index);
    end
    return far_end_block(index, carries, {8'hA5, 8'(slot), 16'(index), 32'(core_cycle)});
  endfunction

  function automatic void drive_rx_line();
    logic [263:0] data;
    logic [3:0] valid;
    int position;
    int slot;
    int period;
    int ring;
    block_t block;
    rx_cycle = (rx_cycle + 1) % PERIOD_CYCLES;
    if (rx_cycle == 0) begin
      rx_base = tx_phase_known ? tx_period - 1 : -100;
      rx_window_on = rx_window_periods > 0;
      if (rx_window_on) begin
        rx_window_periods--;
        rx_window_cycles += PERIOD_CYCLES;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      data[66 * l +: 66] = {$urandom, $urandom, $urandom};
      valid[l] = 1'b0;
      position = LANES * rx_cycle + l;
      slot = line_rx_slot[position];
      if (slot < 0) begin
        slot = line_rx_copy[position];
      end
      if (slot < 0 || rx_base < 0) begin
        continue;
      end
      if (far_stream[slot]) begin
        data[66 * l +: 66] = far_line_block(slot);
        valid[l] = 1'b1;
        continue;
      end
      period = rx_base - skew[slot];
      ring = period % 16;
      if (period < 0 || history_period[slot][ring] != period) begin
        continue;
      end
      block = history_block[slot][ring];
      if (line_rx_slot[position] >= 0 && is_frame_start(block)) begin
        if (corrupt_starts[slot]) begin
          block[15:8] = 8'h5B;
          corrupted_starts[slot]++;
        end else begin
          delivered_starts[slot]++;
        end
      end
      valid[l] = 1'b1;
      data[66 * l +: 66] = block;
      if (line_rx_slot[position] == slot) begin
        rx_line_period[slot] = period;
      end
      if (rx_window_on && rx_served[position] >= 0) begin
        rx_blocks[rx_served[position] / LOCAL_SLOTS]++;
      end
    end
    line_rx_start <= (rx_cycle == 0);
    line_rx_valid <= valid;
    line_rx_data <= data;
  endfunction

  // CLIENT SOURCES
  function automatic void source_step(input int p);
    int c;
    bit in_packet;
    bit found;
    block_t block;
    logic [63:0] data;
    logic [7:0] control;
    if (client_tx_valid[p] && client_tx_ready[p]) begin
      c = client_tx_id[p];
      if (c >= CLIENTS) begin
        stray_words[p]--;
      end else begin
        // The encoder state goes through a local copy, because Verilator 5.046 loses an inout array element
        // that is passed inside a conditional branch.
        in_packet = encoder_in_packet[p][c];
        block = encode(client_tx_data[p], client_tx_control[p], in_packet);
        encoder_in_packet[p][c] = in_packet;
        if (!is_idle(block)) begin
          tx_board[p][c].push(block);
        end
        if (injecting[p]) begin
          void'(inject_word[p].pop_front());
        end else begin
          source[p][c].advance();
        end
      end
      source_held[p] = 1'b0;
      injecting[p] = 1'b0;
    end
    if (probing[p]) begin
      for (int i = 0; i < CLIENTS; i++) begin
        if (source[p][i].active && source[p][i].single_words && !source[p][i].single_ready
            && !source[p][i].stopping
            && tx_board[p][i].expected.size() == 0 && !(source_held[p] && client_tx_id[p] == 5'(i))) begin
          if (probe_wait[p][i] <= 0) begin
            source[p][i].single_ready = 1'b1;
            probe_wait[p][i] = 1 + $urandom % 23;
          end else begin
            probe_wait[p][i]--;
          end
        end
      end
    end
    for (int i = 0; i < CLIENTS; i++) begin
      if (rate[p][i] > 0.0 && credit[p][i] < 2.0) begin
        credit[p][i] += rate[p][i];
      end
    end
    if (source_held[p]) begin
      return;
    end
    if (stray_words[p] > 0) begin
      source_held[p] = 1'b1;
      client_tx_valid[p] <= 1'b1;
      client_tx_data[p] <= {56'h5A5A_5A5A_5A5A_5A, CHAR_START};
      client_tx_control[p] <= 8'h01;
      client_tx_id[p] <= 5'(31);
      return;
    end
    if (inject_word[p].size() > 0) begin
      source_held[p] = 1'b1;
      injecting[p] = 1'b1;
      client_tx_valid[p] <= 1'b1;
      client_tx_data[p] <= inject_word[p][0][63:0];
      client_tx_control[p] <= inject_word[p][0][71:64];
      client_tx_id[p] <= inject_word[p][0][76:72];
      return;
    end
    found = 1'b0;
    c = 0;
    for (int i = 1; i <= CLIENTS; i++) begin
      c = (source_last[p] + i) % CLIENTS;
      if (!source[p][c].has_word()) begin
        continue;
      end
      if (!client_tx_room[p][c] && !ignore_room[p][c]) begin
        continue;
      end
      if (rate[p][c] > 0.0 && credit[p][c] < 1.0) begin
        continue;
      end
      found = 1'b1;
      break;
    end
    if (!found) begin
      client_tx_valid[p] <= 1'b0;
      client_tx_data[p] <= {$urandom, $urandom};
      client_tx_control[p] <= 8'($urandom);
      client_tx_id[p] <= 5'($urandom);
      return;
    end
    if (rate[p][c] > 0.0) begin
      credit[p][c] -= 1.0;
    end
    source[p][c].peek(data, control);
    source_last[p] = c;
    source_held[p] = 1'b1;
    client_tx_valid[p] <= 1'b1;
    client_tx_data[p] <= data;
    client_tx_control[p] <= control;
    client_tx_id[p] <= 5'(c);
  endfunction

  // DESKEW EDGE CHECKS
  // Slot A's data blocks reach the client in the order of their line cycles. One from before a join or after a
  // leave, outside the windows that the run allows, must not be missing, and while slot B takes part with no block
  // none that came on the line after the join's answer may arrive. One whose index the run names as dropped must be
  // missing.
  function automatic bit edge_required(input int p, input int line);
    foreach (edge_may_from[p][i]) begin
      if (line >= edge_may_from[p][i] && line <= edge_may_to[p][i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit edge_must_drop(input int p, input int index);
    foreach (edge_drop_index[p][i]) begin
      if (edge_drop_index[p][i] == index) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_edge_word(input int p, input int c, input logic [63:0] data, input logic [7:0] control);
    int line;
    int index;
    line = int'(data[31:0]);
    index = int'(data[47:32]);
    if (control == 8'h00 && data[63:56] == 8'hA5 && int'(data[55:48]) == edge_slot[p] + 1) begin
      fail($sformatf("partition %0d client %0d received slot %0d's block of index %0d, on the line in cycle %0d", p, c,
                     edge_slot[p] + 1, index, line));
      return;
    end
    if (control != 8'h00 || data[63:56] != 8'hA5 || int'(data[55:48]) != edge_slot[p]) begin
      fail($sformatf("partition %0d client %0d received word %h/%h, which slot %0d did not carry", p, c, data,
                     control, edge_slot[p]));
      return;
    end
    if (edge_must_drop(p, index)) begin
      fail($sformatf("partition %0d client %0d received slot %0d's block of index %0d, which had to be dropped", p, c,
                     edge_slot[p], index));
      return;
    end
    edge_words[p]++;
    if (line <= edge_last[p]) begin
      fail($sformatf("partition %0d client %0d received slot %0d's block of index %0d again or out of order", p, c,
                     edge_slot[p], index));
      return;
    end
    if (edge_hold_after[p] >= 0 && line > edge_hold_after[p]) begin
      if (edge_held_out[p] == 0) begin
        fail({$sformatf("partition %0d, join after index %0d: client %0d received slot %0d's block of index %0d, ", p,
                        edge_join_index[p], c, edge_slot[p], index),
              $sformatf("on the line in cycle %0d, while slot %0d took part with no block since its join was answered ",
                        line, edge_slot[p] + 1),
              $sformatf("in cycle %0d", edge_hold_after[p])});
      end
      edge_held_out[p]++;
    end
    while (edge_sent[p].size() > 0 && edge_sent[p][0] < line) begin
      if (edge_must_drop(p, edge_sent_index[p][0])) begin
        edge_dropped[p]++;
      end else if (edge_required(p, edge_sent[p][0])) begin
        if (edge_lost[p] == 0) begin
          fail($sformatf("partition %0d client %0d never received slot %0d's block of index %0d (line cycle %0d)", p,
                         c, edge_slot[p], edge_sent_index[p][0], edge_sent[p][0]));
          edge_lost_first[p] = edge_sent[p][0];
        end
        edge_lost[p]++;
        edge_lost_last[p] = edge_sent[p][0];
      end
      void'(edge_sent[p].pop_front());
      void'(edge_sent_index[p].pop_front());
    end
    if (edge_sent[p].size() > 0 && edge_sent[p][0] == line) begin
      void'(edge_sent[p].pop_front());
      void'(edge_sent_index[p].pop_front());
    end
    edge_last[p] = line;
  endfunction

  // CLIENT SINKS
  function automatic void sink_step(input int p);
    string message;
    int c;
    if (client_rx_valid[p]) begin
      if (sink_hold[p] && (client_rx_data[p] != sink_held_data[p] || client_rx_control[p] != sink_held_control[p]
                           || client_rx_id[p] != sink_held_id[p])) begin
        fail($sformatf("client%0d receive word changed while valid and not ready", p));
      end
      if (client_rx_ready[p]) begin
        sink_hold[p] = 1'b0;
        if (sink_words[p] > 0) begin
          sink_words[p]--;
        end
        c = client_rx_id[p];
        if (edge_check[p]) begin
          check_edge_word(p, c, client_rx_data[p], client_rx_control[p]);
        end else if (sink_check[p]) begin
          message = rx_board[p][c].take(client_rx_data[p], client_rx_control[p]);
          if (message != "") begin
            fail($sformatf("partition %0d client %0d receive: %s", p, c, message));
          end
        end
      end else begin
        sink_hold[p] = 1'b1;
        sink_held_data[p] = client_rx_data[p];
        sink_held_control[p] = client_rx_control[p];
        sink_held_id[p] = client_rx_id[p];
      end
    end else if (sink_hold[p]) begin
      fail($sformatf("client%0d_rx_valid fell while ready was low", p));
      sink_hold[p] = 1'b0;
    end
    case (sink_mode[p])
      0: client_rx_ready[p] <= 1'b1;
      1: client_rx_ready[p] <= ($urandom % 100) < sink_percent[p];
      3: client_rx_ready[p] <= sink_words[p] > 0;
      default: client_rx_ready[p] <= 1'b0;
    endcase
  endfunction

  // A map or enable write may show on the line from its request until a few periods after its acknowledge, so
  // a position whose expectation it changes still allows the entry before it in that window.
  function automatic void update_expectations();
    int previous [POSITIONS];
    if (tx_change_done) begin
      for (int position = 0; position < POSITIONS; position++) begin
        if (tx_window[position] == 32'h7FFF_FFFF) begin
          tx_window[position] = core_cycle + 3 * PERIOD_CYCLES + 12;
        end
      end
      tx_change_done = 1'b0;
    end
    if (tx_change_request) begin
      previous = tx_expect;
      compute_tx_expect();
      for (int position = 0; position < POSITIONS; position++) begin
        if (tx_expect[position] != previous[position]) begin
          tx_expect_old[position] = previous[position];
          tx_window[position] = 32'h7FFF_FFFF;
        end
      end
      tx_change_request = 1'b0;
    end
    if (rx_map_request) begin
      compute_rx_served();
      rx_map_request = 1'b0;
    end
  endfunction

  // CORE CYCLE
  always @(posedge core_clk) begin
    core_cycle++;
    update_expectations();
    if (!core_rst_n) begin
      core_high_cycles = 0;
      core_low_cycles++;
      if (core_low_cycles == 1) begin
        clear_core_state();
        client_tx_valid <= '0;
      end
      if (core_low_cycles > 8) begin
        core_reset_acted = 1'b1;
        check_reset_outputs();
      end
      core_live = 1'b0;
      drive_rx_line();
    end else begin
      core_low_cycles = 0;
      core_high_cycles++;
      core_live = core_reset_acted;
      if (core_live) begin
        if (core_high_cycles <= 2) begin
          check_reset_outputs();
        end
        monitor_tx_line();
        drive_rx_line();
        for (int p = 0; p < PARTITIONS; p++) begin
          sink_step(p);
          source_step(p);
          if (core_cycle > room_settle && (client_tx_room[p] & no_room[p]) != 0) begin
            fail($sformatf("client%0d_tx_room %h has a bit of a client without room", p, client_tx_room[p]));
          end
        end
      end
    end
  end

  // REGISTER PORT MONITOR
  // The port is sampled in the middle of each reg_clk cycle.
  always @(negedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_low_cycles++;
      if (reg_low_cycles > 4) begin
        reg_reset_acted = 1'b1;
      end
      if (reg_ack && reg_reset_acted) begin
        if (reg_low_cycles > 3) begin
          fail($sformatf("reg_ack high in reg_clk cycle %0d of reg_rst_n low", reg_low_cycles));
        end else if (!reg_req) begin
          fail($sformatf("reg_ack high in reg_clk cycle %0d of reg_rst_n low without a request", reg_low_cycles));
        end else if (reg_ack_last) begin
          fail("reg_ack high for more than one cycle");
        end
      end
    end else begin
      reg_low_cycles = 0;
      if (reg_ack && !reg_req && reg_reset_acted) begin
        fail("reg_ack high without a request");
      end
      if (reg_ack && reg_ack_last && reg_reset_acted) begin
        fail("reg_ack high for more than one cycle");
      end
    end
    reg_ack_last = reg_ack;
  end

  // REGISTER HOST
  // One process drives the port; the tasks below hand it their requests, which keeps the compiled bench small.
  bit host_pending = 1'b0;
  bit host_write = 1'b0;
  logic [15:0] host_address = '0;
  logic [31:0] host_data = '0;
  logic [31:0] host_read_data = '0;
  bit host_error = 1'b0;
  int host_ack_cycle = 0;

  initial begin : register_host
    int cycles;
    forever begin
      wait (host_pending);
      if ($realtime != reg_edge_time && !reg_start_now) begin
        @(posedge reg_clk);
      end
      reg_start_now = 1'b0;
      reg_req <= 1'b1;
      reg_write <= host_write;
      reg_addr <= host_address;
      reg_wdata <= host_data;
      cycles = 0;
      host_read_data = '0;
      host_error = 1'b1;
      forever begin
        @(negedge reg_clk);
        cycles++;
        if (reg_ack) begin
          host_read_data = reg_rdata;
          host_error = reg_error;
          host_ack_cycle = core_cycle;
          break;
        end
        if (cycles > 65) begin
          fail($sformatf("no reg_ack within 64 cycles for the %s of %h", host_write ? "write" : "read",
                         host_address));
          break;
        end
      end
      @(posedge reg_clk);
      reg_req <= 1'b0;
      reg_edge_time = $realtime;
      access_count++;
      access_cycles += cycles;
      host_pending = 1'b0;
    end
  end

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    host_write = write;
    host_address = address;
    host_data = data;
    host_pending = 1'b1;
    wait (!host_pending);
    read_data = host_read_data;
    error = host_error;
  endtask

  function automatic logic [15:0] partition_address(input int p, input int offset);
    return 16'(((p + 1) << 12) | offset);
  endfunction

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    reg_access(1'b1, address, data, read_data, error);
    if (error) begin
      fail($sformatf("write of %h to %h answered reg_error", data, address));
    end
    if (read_data != 0) begin
      fail($sformatf("write to %h answered read data %h", address, read_data));
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    bit error;
    reg_access(1'b0, address, '0, data, error);
    if (error) begin
      fail($sformatf("read of %h answered reg_error", address));
    end
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read_register(address, data);
    if (data != expected) begin
      fail($sformatf("%s (%h) read %h, expected %h", name, address, data, expected));
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // CONFIGURATION WRITES
  task automatic write_tx_map(input int position, input int slot);
    tx_map[position] = slot;
    tx_change_request = 1'b1;
    write_register(16'h0100 + 16'(position), slot < 0 ? 32'h0 : 32'h40 | 32'(slot));
    tx_change_done = 1'b1;
  endtask

  task automatic write_rx_map(input int position, input int slot);
    write_register(16'h0200 + 16'(position), slot < 0 ? 32'h0 : 32'h40 | 32'(slot));
    rx_map[position] = slot;
    rx_map_request = 1'b1;
  endtask

  task automatic write_slot_enable(input int p, input logic [4:0] transmit, input logic [4:0] receive);
    tx_enable[p] = transmit;
    rx_enable[p] = receive;
    tx_change_request = 1'b1;
    write_register(partition_address(p, 16'h000), {19'b0, receive, 3'b0, transmit});
    tx_change_done = 1'b1;
  endtask

  function automatic bit staged(input int p, input bit receive, input logic [31:0] low);
    if (receive) begin
      return rx_staging_known[p] && rx_staging[p] == low;
    end
    return tx_staging_known[p] && tx_staging[p] == low;
  endfunction

  // Records what a calendar word will hold once its high half is written.
  function automatic void note_calendar_word(input int p, input bit receive, input int word, input logic [63:0] value);
    int local_slot;
    int subslot;
    int entry;
    local_slot = word / SLOT_WORDS;
    if (!receive) begin
      for (int j = 0; j < ENTRIES_PER_WORD; j++) begin
        subslot = ENTRIES_PER_WORD * (word % SLOT_WORDS) + j;
        tx_cal_old[p][local_slot][subslot] = tx_cal[p][local_slot][subslot];
      end
      tx_cal_window[p][word] = 32'h7FFF_FFFF;
    end
    for (int j = 0; j < ENTRIES_PER_WORD; j++) begin
      subslot = ENTRIES_PER_WORD * (word % SLOT_WORDS) + j;
      entry = value[6 * j + 5] ? int'(value[6 * j +: 5]) : -1;
      if (entry >= CLIENTS) begin
        entry = -1;
      end
      if (receive) begin
        rx_cal[p][local_slot][subslot] = entry;
      end else begin
        tx_cal[p][local_slot][subslot] = entry;
      end
    end
  endfunction

  function automatic logic [15:0] calendar_address(input int p, input bit receive, input int word, input bit high);
    return partition_address(p, (receive ? 16'h600 : 16'h400) + 2 * word + int'(high));
  endfunction

  function automatic void note_staging(input int p, input bit receive, input logic [31:0] low);
    if (receive) begin
      rx_staging[p] = low;
      rx_staging_known[p] = 1'b1;
    end else begin
      tx_staging[p] = low;
      tx_staging_known[p] = 1'b1;
    end
  endfunction

  task automatic write_calendar_high(input int p, input bit receive, input int word, input logic [63:0] value);
    note_calendar_word(p, receive, word, value);
    write_register(calendar_address(p, receive, word, 1'b1), value[63:32]);
    if (!receive) begin
      tx_cal_window[p][word] = core_cycle + 40;
    end
  endtask

  task automatic write_calendar_word(input int p, input bit receive, input int word, input logic [63:0] value);
    if (!staged(p, receive, value[31:0])) begin
      write_register(calendar_address(p, receive, word, 1'b0), value[31:0]);
      note_staging(p, receive, value[31:0]);
    end
    write_calendar_high(p, receive, word, value);
  endtask

  task automatic expect_calendar_word(input int p, input bit receive, input int word, input logic [63:0] value);
    expect_register(calendar_address(p, receive, word, 1'b0), value[31:0],
                    $sformatf("partition %0d %s_CAL[%0d] low", p, receive ? "RX" : "TX", word));
    expect_register(calendar_address(p, receive, word, 1'b1), {4'b0, value[59:32]},
                    $sformatf("partition %0d %s_CAL[%0d] high", p, receive ? "RX" : "TX", word));
  endtask

  // CALENDAR WORDS AND STAGING
  // Two words of a slot that the run leaves idle take complementary patterns in both calendars. The low
  // halves go through both staging registers before either high half, with another write in between, so
  // each staging register must keep its own value. Bits 63 to 60 are written as 1 and read back as 0.
  task automatic test_calendar_words(input int p, input int local_slot);
    logic [63:0] pattern [2];
    int word;
    pattern[0] = 64'hFAAA_AAAA_AAAA_AAAA;
    pattern[1] = 64'h5555_5555_5555_5555;
    word = SLOT_WORDS * local_slot;
    for (int i = 0; i < 2; i++) begin
      /*verilator unroll_disable*/
      write_register(calendar_address(p, 1'b0, word + i, 1'b0), pattern[i][31:0]);
      note_staging(p, 1'b0, pattern[i][31:0]);
      write_register(calendar_address(p, 1'b1, word + i, 1'b0), pattern[1 - i][31:0]);
      note_staging(p, 1'b1, pattern[1 - i][31:0]);
      write_register(partition_address(p, 16'h002), 32'h0);
      write_calendar_high(p, 1'b0, word + i, pattern[i]);
      write_calendar_high(p, 1'b1, word + i, pattern[1 - i]);
    end
    for (int i = 0; i < 2; i++) begin
      /*verilator unroll_disable*/
      expect_calendar_word(p, 1'b0, word + i, pattern[i]);
      expect_calendar_word(p, 1'b1, word + i, pattern[1 - i]);
    end
  endtask

  function automatic logic [63:0] plan_word(input int slot, input bit receive, input int local_word);
    int entries [ENTRIES_PER_WORD];
    for (int j = 0; j < ENTRIES_PER_WORD; j++) begin
      /*verilator unroll_disable*/
      entries[j] = receive ? plan_rx_cal[slot][ENTRIES_PER_WORD * local_word + j]
                           : plan_tx_cal[slot][ENTRIES_PER_WORD * local_word + j];
    end
    return calendar_value(entries, plan_shadow[slot / LOCAL_SLOTS]);
  endfunction

  // Words whose low half is already staged go first, over all planned slots of the partition, so most words
  // need only their high half.
  task automatic write_partition_calendar(input int p, input bit receive);
    logic [63:0] values [CALENDAR_WORDS];
    bit pending [CALENDAR_WORDS];
    int left;
    int chosen;
    int slot;
    left = 0;
    for (int w = 0; w < CALENDAR_WORDS; w++) begin
      /*verilator unroll_disable*/
      slot = LOCAL_SLOTS * p + w / SLOT_WORDS;
      pending[w] = receive ? plan_rx_calendar[slot] : plan_tx_calendar[slot];
      values[w] = pending[w] ? plan_word(slot, receive, w % SLOT_WORDS) : '0;
      left += int'(pending[w]);
    end
    while (left > 0) begin
      chosen = -1;
      for (int w = 0; w < CALENDAR_WORDS; w++) begin
        /*verilator unroll_disable*/
        if (pending[w] && (chosen < 0 || staged(p, receive, values[w][31:0]))) begin
          chosen = w;
          if (staged(p, receive, values[w][31:0])) begin
            break;
          end
        end
      end
      write_calendar_word(p, receive, chosen, values[chosen]);
      pending[chosen] = 1'b0;
      left--;
    end
  endtask

  task automatic write_tx_region(input int p, input int c, input int base, input int size);
    if (size >= 8) begin
      no_room[p][c] = 1'b0;
    end
    write_register(partition_address(p, 16'h100 + 4 * c), {6'b0, 10'(size), 7'b0, 9'(base)});
    tx_size[p][c] = size;
    if (size < 8) begin
      room_settle = core_cycle + 16;
      no_room[p][c] = 1'b1;
    end
  endtask

  task automatic write_tx_marks(input int p, input int c, input int threshold, input int high_mark);
    write_register(partition_address(p, 16'h101 + 4 * c), {6'b0, 10'(high_mark), 6'b0, 10'(threshold)});
  endtask

  // The write also ends the client's dropping state.
  task automatic write_rx_region(input int p, input int c, input int base, input int size);
    write_register(partition_address(p, 16'h102 + 4 * c), {6'b0, 10'(size), 7'b0, 9'(base)});
    rx_board[p][c].resync = 1'b0;
  endtask

  // REGISTER CLOCK
  // Reset sequences run on the stated reg_clk. The rest of a run may use the fast one.
  task automatic use_stated_reg_clk();
    reg_clk_cycles = 0;
    repeat (3) @(posedge reg_clk);
  endtask

  task automatic use_fast_reg_clk();
    reg_clk_cycles = fast_reg_clk_cycles;
    repeat (3) @(posedge reg_clk);
  endtask

  // CLIENT REGISTERS
  // Every client register of a partition gets a value of its own and is read back once all its neighbours
  // have been written. Writes to registers whose addresses share low bits with client registers come in
  // between. Planned clients then get their planned values, and the others keep the test values.
  function automatic logic [31:0] client_test_value(input int p, input int c, input int register);
    logic [31:0] mix;
    mix = (32'(p) * 32'd24 + 32'(c) + 32'd1) * 32'h9E37_79B1 + 32'(register) * 32'h7F4A_7C15;
    return mix & ((register == 1) ? 32'h03FF_03FF : 32'h03FF_01FF);
  endfunction

  task automatic test_client_registers(input int p);
    for (int c = 0; c < CLIENTS; c++) begin
      /*verilator unroll_disable*/
      no_room[p][c] = 1'b0;
      for (int r = 0; r < 3; r++) begin
        /*verilator unroll_disable*/
        write_register(partition_address(p, 16'h100 + 4 * c + r), client_test_value(p, c, r));
      end
    end
    write_register(partition_address(p, 16'h002), 32'hFFFF_FFFF);
    write_register(partition_address(p, 16'h00A), 32'hFFFF_FFFF);
    write_register(partition_address(p, 16'h103 + 4 * 7), 32'hFFFF_FFFF);

    // The low half of odd calendar word 2c + 1 has the low address bits of RX_REGION[c]
    for (int c = 0; c < CLIENTS; c++) begin
      /*verilator unroll_disable*/
      write_register(calendar_address(p, 1'b0, 2 * c + 1, 1'b0), 32'h0155_00AA);
      note_staging(p, 1'b0, 32'h0155_00AA);
    end
    for (int c = 0; c < CLIENTS; c++) begin
      /*verilator unroll_disable*/
      for (int r = 0; r < 3; r++) begin
        /*verilator unroll_disable*/
        expect_register(partition_address(p, 16'h100 + 4 * c + r), client_test_value(p, c, r),
                        $sformatf("partition %0d client %0d register %0d", p, c, r));
      end
      expect_register(partition_address(p, 16'h103 + 4 * c), 32'h0, $sformatf("partition %0d FILL[%0d]", p, c));
    end
    for (int c = 0; c < CLIENTS; c++) begin
      /*verilator unroll_disable*/
      if (plan_client[p][c]) begin
        write_tx_region(p, c, plan_tx_base[p][c], plan_tx_size[p][c]);
        write_tx_marks(p, c, plan_threshold[p][c], plan_high_mark[p][c]);
        write_rx_region(p, c, plan_rx_base[p][c], plan_rx_size[p][c]);
      end
    end

    // The last write leaves ones in the partition's request data, which a client register that missed its
    // reset would take when its clock gate opens for the reset.
    write_register(partition_address(p, 16'h002), 32'hFFFF_FFFF);
  endtask

  task automatic expect_receive_regions(input int p, input string when);
    for (int c = 0; c < CLIENTS; c++) begin
      /*verilator unroll_disable*/
      if (plan_client[p][c]) begin
        expect_register(partition_address(p, 16'h102 + 4 * c),
                        {6'b0, 10'(plan_rx_size[p][c]), 7'b0, 9'(plan_rx_base[p][c])},
                        $sformatf("partition %0d RX_REGION[%0d] %s", p, c, when));
      end
    end
  endtask

  task automatic expect_client_registers_clear(input int p);
    for (int c = 0; c < CLIENTS; c++) begin
      /*verilator unroll_disable*/
      for (int r = 0; r < 4; r++) begin
        /*verilator unroll_disable*/
        expect_register(partition_address(p, 16'h100 + 4 * c + r), 32'h0,
                        $sformatf("partition %0d client %0d register %0d after the core reset", p, c, r));
      end
    end
  endtask

  // IDLE DELETION
  // Client c gets a region and no sub-slot, so its FIFO only fills. Idle words are deleted while the fill is
  // above the high mark and stored otherwise, which FILL shows.
  function automatic void inject(input int p, input int c, input logic [63:0] data, input logic [7:0] control);
    inject_word[p].push_back({5'(c), control, data});
  endfunction

  // One packet of length words: a start word, data words and a terminate word with no data lane.
  function automatic void inject_packet(input int p, input int c, input int length, input int number);
    logic [63:0] data;
    for (int i = 0; i < length; i++) begin
      data = {3'(p), 5'(c), 8'(i), 16'(16'hE000 + number), $urandom};
      if (i == 0) begin
        inject(p, c, {data[63:8], CHAR_START}, 8'h01);
      end else if (i == length - 1) begin
        inject(p, c, {{7{CHAR_IDLE}}, CHAR_TERMINATE}, 8'hFF);
      end else begin
        inject(p, c, data, 8'h00);
      end
    end
  endfunction

  task automatic expect_tx_fill(input int p, input int c, input int expected, input string name);
    logic [31:0] data;
    while (inject_word[p].size() > 0 || injecting[p]) begin
      wait_core(1);
    end
    wait_core(12);
    read_register(partition_address(p, 16'h103 + 4 * c), data);
    if (data[9:0] != 10'(expected)) begin
      fail($sformatf("partition %0d FILL[%0d] transmit %0d %s, expected %0d", p, c, data[9:0], name, expected));
    end
  endtask

  task automatic wait_transmitted(input int p, input int limit);
    int deadline;
    bit busy;
    deadline = core_cycle + limit;
    forever begin
      busy = inject_word[p].size() > 0 || injecting[p];
      for (int c = 0; c < CLIENTS; c++) begin
        /*verilator unroll_disable*/
        busy |= tx_board[p][c].expected.size() != 0;
      end
      if (!busy) begin
        break;
      end
      if (core_cycle > deadline) begin
        fail($sformatf("partition %0d still holds transmit blocks", p));
        break;
      end
      wait_core(20);
    end
  endtask

  task automatic test_idle_deletion(input int p, input int c, input int base);
    write_tx_region(p, c, base, 40);
    write_tx_marks(p, c, 0, 8);
    repeat (10) inject(p, c, {{7{CHAR_IDLE}}, CHAR_ERROR}, 8'hFF);
    expect_tx_fill(p, c, 10, "after 10 control words");
    repeat (4) inject(p, c, {8{CHAR_IDLE}}, 8'hFF);
    expect_tx_fill(p, c, 10, "after idle words above the high mark");
    write_tx_marks(p, c, 0, 16);
    repeat (4) inject(p, c, {8{CHAR_IDLE}}, 8'hFF);
    expect_tx_fill(p, c, 14, "after idle words below the high mark");
    write_tx_region(p, c, 0, 0);
    write_tx_marks(p, c, 0, 0);
    tx_board[p][c].clear();
  endtask

  // OUT FLAG
  // Client c's FIFO is emptied to start at one buffer address, first for a control block, after which the
  // client is out of a packet, and then for a start block, after which it is in one. Each time the FIFO then
  // runs dry, and the client's next sub-slots must carry idle blocks out of the packet and error blocks in it.
  task automatic wait_line_blocks(input int p, input int c, input bit in_packet);
    int base;
    int deadline;
    base = in_packet ? tx_board[p][c].underrun_blocks : tx_board[p][c].idle_blocks;
    deadline = core_cycle + 12000;
    while ((in_packet ? tx_board[p][c].underrun_blocks : tx_board[p][c].idle_blocks) < base + 2) begin
      if (core_cycle > deadline) begin
        fail($sformatf("partition %0d client %0d sent no %s blocks from an empty FIFO", p, c,
                       in_packet ? "error" : "idle"));
        break;
      end
      wait_core(PERIOD_CYCLES);
    end
  endtask

  task automatic test_out_flag(input int p, input int c, input int address);
    write_tx_marks(p, c, 0, 0);
    write_tx_region(p, c, address, 16);
    inject(p, c, {{7{CHAR_IDLE}}, CHAR_ERROR}, 8'hFF);
    wait_transmitted(p, 12000);
    wait_line_blocks(p, c, 1'b0);
    write_tx_region(p, c, address, 16);
    inject(p, c, {8'(c), 8'(p), 16'(address), 24'h5A_E1F0, CHAR_START}, 8'h01);
    wait_transmitted(p, 12000);
    wait_line_blocks(p, c, 1'b1);
    inject(p, c, {{7{CHAR_IDLE}}, CHAR_TERMINATE}, 8'hFF);
    wait_transmitted(p, 12000);
  endtask

  function automatic void clear_plan();
    for (int position = 0; position < POSITIONS; position++) begin
      /*verilator unroll_disable*/
      plan_tx_map[position] = -1;
      plan_rx_map[position] = -1;
      line_rx_slot[position] = -1;
      line_rx_copy[position] = -1;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      /*verilator unroll_disable*/
      plan_tx_calendar[slot] = 1'b0;
      plan_rx_calendar[slot] = 1'b0;
      skew[slot] = 0;
      corrupt_starts[slot] = 1'b0;
      far_stream[slot] = 1'b0;
      far_shift[slot] = 0;
      far_idle_index[slot].delete();
      far_starts_from[slot] = -1;
      for (int s = 0; s < SUBSLOTS; s++) begin
        /*verilator unroll_disable*/
        plan_tx_cal[slot][s] = -1;
        plan_rx_cal[slot][s] = -1;
        far_data[slot][s] = 1'b0;
      end
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      /*verilator unroll_disable*/
      plan_tx_enable[p] = '0;
      plan_rx_enable[p] = '0;
      plan_lock[p] = '0;
      expect_overflow[p] = 0;
      expect_overflow_clients[p] = '0;
      expect_events[p] = '0;
      sink_mode[p] = 0;
      sink_percent[p] = 100;
      sink_words[p] = 0;
      sink_check[p] = 1'b1;
      plan_shadow[p] = 1;
      plan_register_test[p] = 1'b0;
      edge_check[p] = 1'b0;
      edge_slot[p] = -1;
      edge_sent[p].delete();
      edge_sent_index[p].delete();
      edge_last[p] = -1;
      edge_hold_after[p] = -1;
      edge_may_from[p].delete();
      edge_may_to[p].delete();
      edge_drop_index[p].delete();
      edge_dropped[p] = 0;
      edge_held_out[p] = 0;
      edge_lost[p] = 0;
      edge_lost_first[p] = -1;
      edge_lost_last[p] = -1;
      edge_words[p] = 0;
      for (int c = 0; c < CLIENTS; c++) begin
        /*verilator unroll_disable*/
        plan_client[p][c] = 1'b0;
        plan_tx_base[p][c] = 0;
        plan_tx_size[p][c] = 0;
        plan_threshold[p][c] = 0;
        plan_high_mark[p][c] = 0;
        plan_rx_base[p][c] = 0;
        plan_rx_size[p][c] = 0;
        drain_skip[p][c] = 1'b0;
        rate[p][c] = 0.0;
      end
    end
    expect_top_events = '0;
  endfunction

  // One slot's transmit and receive positions, with the far end placing it where the receive map says.
  function automatic void plan_slot(input int slot, input int tx_position, input int rx_position);
    int p;
    p = slot / LOCAL_SLOTS;
    plan_tx_map[tx_position] = slot;
    plan_rx_map[rx_position] = slot;
    line_rx_slot[rx_position] = slot;
    plan_tx_enable[p][slot % LOCAL_SLOTS] = 1'b1;
    plan_rx_enable[p][slot % LOCAL_SLOTS] = 1'b1;
    plan_lock[p][slot % LOCAL_SLOTS] = 1'b1;
    plan_tx_calendar[slot] = 1'b1;
    plan_rx_calendar[slot] = 1'b1;
  endfunction

  function automatic void plan_subslot(input int slot, input int subslot, input int client);
    plan_tx_cal[slot][subslot] = client;
    plan_rx_cal[slot][subslot] = client;
  endfunction

  function automatic void plan_clients(input int p, input int count, input int tx_size, input int rx_size,
                                       input int threshold, input int high_mark);
    for (int c = 0; c < count; c++) begin
      /*verilator unroll_disable*/
      plan_client[p][c] = 1'b1;
      plan_tx_base[p][c] = c * tx_size;
      plan_tx_size[p][c] = tx_size;
      plan_rx_base[p][c] = c * rx_size;
      plan_rx_size[p][c] = rx_size;
      plan_threshold[p][c] = threshold;
      plan_high_mark[p][c] = high_mark;
    end
  endfunction

  function automatic void shape_traffic(input int p, input int min_length, input int max_length, input int max_gap);
    for (int c = 0; c < CLIENTS; c++) begin
      /*verilator unroll_disable*/
      source[p][c].min_length = min_length;
      source[p][c].max_length = max_length;
      source[p][c].max_gap = max_gap;
    end
  endfunction

  // BRING-UP
  // Maps and enables go first, so that frame lock runs while the calendars and regions are written. Until the
  // sources start, every payload block is idle, whatever the unwritten calendars hold. Bring-up always follows
  // a core reset, so marks of 0 are left at their reset value.
  task automatic bring_up();
    for (int position = 0; position < POSITIONS; position++) begin
      /*verilator unroll_disable*/
      if (plan_tx_map[position] != -1) begin
        write_tx_map(position, plan_tx_map[position]);
      end
    end
    for (int position = 0; position < POSITIONS; position++) begin
      /*verilator unroll_disable*/
      if (plan_rx_map[position] != -1) begin
        write_rx_map(position, plan_rx_map[position]);
      end
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      /*verilator unroll_disable*/
      if (plan_tx_enable[p] != 0 || plan_rx_enable[p] != 0) begin
        write_slot_enable(p, plan_tx_enable[p], plan_rx_enable[p]);
      end
    end
    enable_cycle = core_cycle;
    for (int p = 0; p < PARTITIONS; p++) begin
      /*verilator unroll_disable*/
      if (plan_register_test[p]) begin
        test_client_registers(p);
      end
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      /*verilator unroll_disable*/
      write_partition_calendar(p, 1'b0);
      write_partition_calendar(p, 1'b1);
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      /*verilator unroll_disable*/
      if (plan_register_test[p]) begin
        continue;
      end
      for (int c = 0; c < CLIENTS; c++) begin
        /*verilator unroll_disable*/
        if (plan_client[p][c]) begin
          write_tx_region(p, c, plan_tx_base[p][c], plan_tx_size[p][c]);
          if (plan_threshold[p][c] != 0 || plan_high_mark[p][c] != 0) begin
            write_tx_marks(p, c, plan_threshold[p][c], plan_high_mark[p][c]);
          end
          write_rx_region(p, c, plan_rx_base[p][c], plan_rx_size[p][c]);
        end
      end
    end
  endtask

  // Lock comes after two frame starts, 5,460 cycles apart; the slots were enabled at the start of bring-up.
  task automatic wait_for_lock();
    logic [31:0] status;
    int deadline;
    deadline = enable_cycle + 4 * FRAME_BLOCKS * PERIOD_CYCLES;
    for (int p = 0; p < PARTITIONS; p++) begin
      /*verilator unroll_disable*/
      if (plan_lock[p] == 0) begin
        continue;
      end
      forever begin
        read_register(partition_address(p, 16'h001), status);
        if (status[4:0] == plan_lock[p]) begin
          break;
        end
        if (core_cycle > deadline) begin
          fail($sformatf("partition %0d RX_STATUS %h, expected %h", p, status, plan_lock[p]));
          break;
        end
        wait_core(60);
      end
      for (int k = 0; k < LOCAL_SLOTS; k++) begin
        /*verilator unroll_disable*/
        if (plan_lock[p][k] && plan_rx_enable[p][k] && rx_cal[p][k][0] != -2
            && !far_stream[LOCAL_SLOTS * p + k]) begin
          rx_active[LOCAL_SLOTS * p + k] = 1'b1;
        end
      end
    end
  endtask

  task automatic start_clients();
    for (int p = 0; p < PARTITIONS; p++) begin
      /*verilator unroll_disable*/
      for (int c = 0; c < CLIENTS; c++) begin
        /*verilator unroll_disable*/
        if (plan_client[p][c]) begin
          source[p][c].restart();
          source[p][c].active = 1'b1;
        end
      end
    end
  endtask

  function automatic bit client_busy(input int p, input int c);
    if (drain_skip[p][c]) begin
      return 1'b0;
    end
    if (source[p][c].active && source[p][c].has_word()) begin
      return 1'b1;
    end
    if (tx_board[p][c].expected.size() != 0 && !tx_board[p][c].lossy) begin
      return 1'b1;
    end
    return rx_board[p][c].waiting() && (!rx_board[p][c].resync || rx_board[p][c].strict);
  endfunction

  // Sources finish their packets, then every expected block must arrive.
  task automatic drain(input int limit);
    int deadline;
    bit busy;
    for (int p = 0; p < PARTITIONS; p++) begin
      /*verilator unroll_disable*/
      for (int c = 0; c < CLIENTS; c++) begin
        /*verilator unroll_disable*/
        source[p][c].stopping = 1'b1;
      end
    end
    deadline = core_cycle + limit;
    forever begin
      busy = 1'b0;
      for (int p = 0; p < PARTITIONS; p++) begin
        /*verilator unroll_disable*/
        for (int c = 0; c < CLIENTS; c++) begin
          /*verilator unroll_disable*/
          busy |= client_busy(p, c);
        end
      end
      if (!busy) begin
        break;
      end
      if (core_cycle > deadline) begin
        for (int p = 0; p < PARTITIONS; p++) begin
          /*verilator unroll_disable*/
          for (int c = 0; c < CLIENTS; c++) begin
            /*verilator unroll_disable*/
            if (client_busy(p, c)) begin
              fail($sformatf("drain: partition %0d client %0d still holds %0d transmit and %0d receive blocks", p,
                             c, tx_board[p][c].expected.size(), rx_board[p][c].expected.size()));
            end
          end
        end
        break;
      end
      wait_core(30);
    end
    wait_core(60);
  endtask

  // Counters and sticky bits against what the line and the client buses showed.
  task automatic check_partition(input int p);
    int underruns;
    int drops;
    logic [31:0] underrun_clients;
    logic [31:0] drop_clients;
    underruns = 0;
    drops = 0;
    underrun_clients = '0;
    drop_clients = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      /*verilator unroll_disable*/
      rx_board[p][c].settle();
      underruns += tx_board[p][c].underrun_blocks;
      drops += rx_board[p][c].lost_blocks;
      if (tx_board[p][c].underrun_blocks > 0) begin
        underrun_clients[c] = 1'b1;
      end
      if (rx_board[p][c].lost_blocks > 0 || rx_board[p][c].error_words > 0) begin
        drop_clients[c] = 1'b1;
      end
    end
    expect_register(partition_address(p, 16'h004), underruns > 16'hFFFF ? 32'hFFFF : 32'(underruns),
               $sformatf("partition %0d TX_UNDERRUN_COUNT", p));
    expect_register(partition_address(p, 16'h008), underrun_clients, $sformatf("partition %0d TX_UNDERRUN_CLIENTS", p));
    expect_register(partition_address(p, 16'h005), 32'(expect_overflow[p]), $sformatf("partition %0d TX_OVERFLOW_COUNT", p));
    expect_register(partition_address(p, 16'h009), expect_overflow_clients[p],
               $sformatf("partition %0d TX_OVERFLOW_CLIENTS", p));
    expect_register(partition_address(p, 16'h006), drops > 16'hFFFF ? 32'hFFFF : 32'(drops),
               $sformatf("partition %0d RX_DROP_COUNT", p));
    expect_register(partition_address(p, 16'h00A), drop_clients, $sformatf("partition %0d RX_DROP_CLIENTS", p));
    expect_register(partition_address(p, 16'h002), expect_events[p], $sformatf("partition %0d EVENTS", p));
    expect_register(partition_address(p, 16'h001), {27'b0, plan_lock[p]}, $sformatf("partition %0d RX_STATUS", p));
  endtask

  task automatic check_partitions();
    for (int p = 0; p < PARTITIONS; p++) begin
      /*verilator unroll_disable*/
      if (plan_tx_enable[p] != 0 || plan_rx_enable[p] != 0) begin
        check_partition(p);
      end
    end
    expect_register(16'h0001, expect_top_events, "TOP_EVENTS");
  endtask

  task automatic finish_run();
    wait_core(20);
    $display("FIGURE cycles %0d", core_cycle);
    $display("register accesses %0d, %0d reg_clk cycles on average", access_count,
             access_count > 0 ? access_cycles / access_count : 0);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  endtask

  // POWER-UP
  task automatic power_up();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #262.0;
    reg_rst_n = 1'b1;
    #3.3;
    core_rst_n = 1'b1;
    #40.0;
    @(posedge reg_clk);
  endtask

  function automatic void init_bench();
    for (int p = 0; p < PARTITIONS; p++) begin
      /*verilator unroll_disable*/
      client_tx_data[p] = '0;
      client_tx_control[p] = '0;
      client_tx_id[p] = '0;
      source_last[p] = 0;
      stray_words[p] = 0;
      tx_staging_known[p] = 1'b0;
      rx_staging_known[p] = 1'b0;
      tx_blocks[p] = 0;
      rx_blocks[p] = 0;
      for (int c = 0; c < CLIENTS; c++) begin
        /*verilator unroll_disable*/
        tx_board[p][c] = new();
        rx_board[p][c] = new();
        source[p][c] = new(p, c);
        probe_wait[p][c] = 0;
        credit[p][c] = 0.0;
      end
      for (int k = 0; k < LOCAL_SLOTS; k++) begin
        /*verilator unroll_disable*/
        for (int s = 0; s < SUBSLOTS; s++) begin
          /*verilator unroll_disable*/
          tx_cal[p][k][s] = -2;
          rx_cal[p][k][s] = -2;
          tx_cal_old[p][k][s] = -2;
        end
      end
      for (int w = 0; w < CALENDAR_WORDS; w++) begin
        /*verilator unroll_disable*/
        tx_cal_window[p][w] = 0;
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      /*verilator unroll_disable*/
      corrupted_starts[slot] = 0;
      delivered_starts[slot] = 0;
    end
    clear_plan();
    clear_core_state();
  endfunction

  // THROUGHPUT FIGURE
  task automatic measure_throughput(input int periods);
    int least;
    int figure;
    for (int p = 0; p < PARTITIONS; p++) begin
      /*verilator unroll_disable*/
      tx_blocks[p] = 0;
      rx_blocks[p] = 0;
    end
    window_cycles = 0;
    rx_window_cycles = 0;
    window_periods = periods;
    rx_window_periods = periods;
    wait_core(PERIOD_CYCLES * (periods + 3));
    least = 32'h7FFF_FFFF;
    for (int p = 0; p < PARTITIONS; p++) begin
      /*verilator unroll_disable*/
      if (plan_tx_enable[p] == 0) begin
        continue;
      end
      if (tx_blocks[p] != LOCAL_SLOTS * periods || rx_blocks[p] != LOCAL_SLOTS * periods) begin
        fail($sformatf("partition %0d moved %0d transmit and %0d receive blocks in %0d periods, expected %0d", p,
                       tx_blocks[p], rx_blocks[p], periods, LOCAL_SLOTS * periods));
      end
      least = (tx_blocks[p] < least) ? tx_blocks[p] : least;
      least = (rx_blocks[p] < least) ? rx_blocks[p] : least;
    end
    figure = (least * 1000) / (PERIOD_CYCLES * periods);
    if (window_cycles != PERIOD_CYCLES * periods || rx_window_cycles != PERIOD_CYCLES * periods) begin
      fail("throughput window out of step");
    end
    $display("FIGURE blocks_per_kcycle %0d", figure);
  endtask

  // WORKLOAD
  // Every slot in both maps, every sub-slot assigned by the spreading rule, all clients of every partition in
  // regions of 21 blocks. With +partitions=N only the first N partitions carry it, which is enough where one
  // partition is the design under test. Even clients send as fast as their room allows, with marks of 0, so a packet leaves
  // as soon as its start block is stored. Odd clients send short packets at 70% of their share, so their FIFOs
  // run dry between packets, and a start block waits until its packet is complete, so they never underrun. Some
  // of them delete idle blocks above a high mark of 3. Sinks of odd partitions take 80% of the cycles. At the
  // end, client 9's FIFO of partition 0 is moved to start at buffer address 194 for the out flag test.
  task automatic run_workload();
    int tx_lanes [PERIOD_CYCLES];
    int rx_lanes [PERIOD_CYCLES];
    int tx_at;
    int rx_at;
    int slot;
    int partitions;
    cycle_limit = 400_000;
    partitions = PARTITIONS;
    void'($value$plusargs("partitions=%d", partitions));
    clear_plan();
    for (int c = 0; c < PERIOD_CYCLES; c++) begin
      /*verilator unroll_disable*/
      tx_lanes[c] = 0;
      rx_lanes[c] = 0;
    end
    for (int q = 0; q < partitions; q++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < LOCAL_SLOTS; k++) begin
        /*verilator unroll_disable*/
        slot = LOCAL_SLOTS * q + k;
        tx_at = 2 * k + q % 4;
        rx_at = (tx_at + 5) % PERIOD_CYCLES;
        plan_slot(slot, LANES * tx_at + tx_lanes[tx_at], LANES * rx_at + rx_lanes[rx_at]);
        tx_lanes[tx_at]++;
        rx_lanes[rx_at]++;
        skew[slot] = (3 * q + k) % 3;
        for (int s = 0; s < SUBSLOTS; s++) begin
          /*verilator unroll_disable*/
          plan_subslot(slot, s, (LOCAL_SLOTS * time_position(s) + k) % CLIENTS);
        end
      end
      plan_clients(q, CLIENTS, 21, 21, 0, 0);
      shape_traffic(q, 2, 24, 2);
      for (int c = 1; c < CLIENTS; c += 2) begin
        /*verilator unroll_disable*/
        plan_threshold[q][c] = 12;
        plan_high_mark[q][c] = (c % 3 == 1) ? 3 : 0;
        source[q][c].max_length = 12;
        rate[q][c] = 0.7 * 800.0 / (FRAME_BLOCKS * FRAMES * PERIOD_CYCLES);
      end
      if (q % 2 == 1) begin
        sink_mode[q] = 1;
        sink_percent[q] = 80;
      end
    end
    power_up();
    bring_up();
    wait_for_lock();
    start_clients();
    measure_throughput(140);
    drain(20000);
    for (int q = 0; q < partitions; q++) begin
      /*verilator unroll_disable*/
      for (int c = 0; c < CLIENTS; c++) begin
        /*verilator unroll_disable*/
        if (plan_threshold[q][c] >= source[q][c].max_length && tx_board[q][c].underrun_blocks != 0) begin
          fail($sformatf("partition %0d client %0d underran %0d times with packets that start complete", q, c,
                         tx_board[q][c].underrun_blocks));
        end
      end
    end
    test_out_flag(0, 9, 194);
    check_partitions();
  endtask

  // PEAK
  // Partition 2 has its five slots in consecutive cycles each way, and the far end skews them by up to 55
  // cycles, slot 13 last. Probe clients own the same two groups of every frame in all five slots and write
  // single control blocks into their empty FIFOs at random moments while those five reads arrive one a cycle.
  // Status and region reads in mid-traffic leave addresses on the configuration bus whose low bits name a
  // receive region.
  task automatic run_peak();
    int q;
    cycle_limit = 200_000;
    clear_plan();
    for (int k = 0; k < LOCAL_SLOTS; k++) begin
      /*verilator unroll_disable*/
      plan_slot(10 + k, LANES * (3 + k), LANES * (8 + k) + 1);
      skew[10 + k] = (k + 1) % 5;
      for (int s = 0; s < SUBSLOTS; s++) begin
        /*verilator unroll_disable*/
        q = time_position(s);
        if (q % 2 == 0) begin
          plan_subslot(10 + k, s, (q % 24) / 2 % 6);
        end else begin
          plan_subslot(10 + k, s, 8 + (5 * q + k) % 16);
        end
      end
    end
    plan_clients(2, 24, 16, 16, 4, 4);
    for (int c = 6; c < 8; c++) begin
      plan_client[2][c] = 1'b0;
    end
    shape_traffic(2, 2, 12, 2);
    for (int c = 0; c < 6; c++) begin
      /*verilator unroll_disable*/
      source[2][c].single_words = 1'b1;
    end
    power_up();
    bring_up();
    wait_for_lock();
    start_clients();
    probing[2] = 1'b1;
    wait_core(600);
    expect_register(partition_address(2, 16'h002), 32'h0, "EVENTS of partition 2 in mid-traffic");
    expect_receive_regions(2, "in mid-traffic");
    wait_core(1000);
    for (int c = 0; c < 6; c++) begin
      /*verilator unroll_disable*/
      if (source[2][c].words_sent < 5) begin
        fail($sformatf("probe client %0d sent only %0d words", c, source[2][c].words_sent));
      end
    end
    drain(8000);
    expect_receive_regions(2, "after the traffic");
    check_partitions();
  endtask

  // RECEIVE SLOT JOIN AND LEAVE
  // Around a write of a slot's receive enable its blocks may be missing. A slot that joins is expected from a
  // few periods before the write, so that blocks already on their way are covered, and from its first
  // delivered block on every block of it is required. The write starts in the given receive line cycle.
  task automatic join_receive_slot(input int slot, input int phase);
    int p;
    p = slot / LOCAL_SLOTS;
    rx_kind[slot] = BLOCK_UNTIL_JOINED;
    rx_active[slot] = 1'b1;
    wait_core((skew[slot] + 2) * PERIOD_CYCLES);
    while (rx_cycle != phase) begin
      wait_core(1);
    end
    write_slot_enable(p, tx_enable[p], rx_enable[p] | 5'(1 << (slot % LOCAL_SLOTS)));
    rx_kind[slot] = BLOCK_REQUIRED;
  endtask

  task automatic leave_receive_slot(input int slot);
    int p;
    p = slot / LOCAL_SLOTS;
    rx_kind[slot] = BLOCK_MAY_MISS;
    for (int c = 0; c < CLIENTS; c++) begin
      /*verilator unroll_disable*/
      rx_board[p][c].allow_missing(slot);
    end
    write_slot_enable(p, tx_enable[p], rx_enable[p] & ~5'(1 << (slot % LOCAL_SLOTS)));
    wait_core((skew[slot] + 2) * PERIOD_CYCLES);
    rx_active[slot] = 1'b0;
    rx_kind[slot] = BLOCK_REQUIRED;
  endtask

  // RESET TASKS
  // Answers to requests made while the core is in reset come from the register side itself.
  task automatic expect_reset_answer(input bit write, input logic [15:0] address);
    logic [31:0] data;
    bit error;
    int start;
    start = access_cycles;
    reg_access(write, address, 32'h0000_0015, data, error);
    if (!error || data != 0) begin
      fail($sformatf("%s of %h during the core reset answered error %0d data %h", write ? "write" : "read",
                     address, error, data));
    end
    if (access_cycles - start > 9) begin
      fail($sformatf("answer during the core reset took %0d cycles", access_cycles - start - 1));
    end
  endtask

  // RESET_CORE
  // Partition 0's client registers carry their own values, its calendars and staging registers hold test
  // patterns, and traffic runs when the core reset falls with a request in flight. Register accesses around
  // the reset use the stated reg_clk. After the reset every register of the map reads 0, the memories and
  // staging registers keep their contents, and a restart of the transmit side on the kept calendars sends no
  // stale block. The receive map stays empty after the reset, so any word delivered then is a stale one.
  // Before the reset, two slots that are locked but not enabled for receive join the deskew in traffic:
  // - Slot 30 carries slot 31's calendar 13 cycles behind it. It joins twice, with the writes 7 cycles apart
  //   in the period, and each time a block whose index slot 31 has already released must be discarded, so
  //   every index still reaches the clients in slot order.
  // - Slot 2 sends idle payload 74 cycles behind slot 0, beyond the deskew's reach. While it takes part no
  //   block of slot 0 may come out, and slot 0's blocks come back once it leaves.
  task automatic run_reset_core();
    logic [31:0] data;
    logic [31:0] calendar_low;
    logic [63:0] word_value;
    bit error;
    int q;
    realtime fall_time;
    realtime release_time;
    cycle_limit = 200_000;
    clear_plan();
    plan_slot(0, 4, 30);
    plan_slot(2, 24, 44);
    plan_slot(30, 12, 5);
    plan_slot(31, 22, 9);
    skew[2] = 5;
    skew[30] = 3;
    skew[31] = 2;
    plan_rx_enable[0][2] = 1'b0;
    plan_rx_enable[6][0] = 1'b0;
    plan_rx_calendar[2] = 1'b0;
    for (int s = 0; s < SUBSLOTS; s++) begin
      /*verilator unroll_disable*/
      q = time_position(s);
      plan_subslot(0, s, q % 4);
      plan_subslot(30, s, (q % 24) % 8);
      plan_subslot(31, s, (q % 24) % 8);
    end
    plan_clients(0, 4, 32, 64, 8, 16);
    plan_clients(6, 8, 32, 32, 8, 12);
    plan_register_test[0] = 1'b1;
    shape_traffic(0, 2, 30, 2);
    shape_traffic(6, 2, 30, 2);
    sink_mode[6] = 1;
    sink_percent[6] = 60;
    power_up();
    bring_up();
    test_calendar_words(0, 4);
    wait_for_lock();
    start_clients();
    wait_core(600);

    // Slot 30 joins behind slot 31, leaves and joins again
    join_receive_slot(30, 0);
    wait_core(20 * PERIOD_CYCLES);
    leave_receive_slot(30);
    wait_core(5 * PERIOD_CYCLES);
    join_receive_slot(30, 7);
    wait_core(20 * PERIOD_CYCLES);

    // Slot 2 joins beyond the reach of slot 0 and leaves again
    rx_kind[0] = BLOCK_MAY_MISS;
    for (int c = 0; c < CLIENTS; c++) begin
      /*verilator unroll_disable*/
      rx_board[0][c].allow_missing(0);
    end
    write_slot_enable(0, tx_enable[0], rx_enable[0] | 5'b00100);
    wait_core(2 * PERIOD_CYCLES);
    rx_active[0] = 1'b0;
    wait_core(60 * PERIOD_CYCLES);
    rx_active[0] = 1'b1;
    wait_core(8 * PERIOD_CYCLES);
    leave_receive_slot(2);
    rx_kind[0] = BLOCK_REQUIRED;
    wait_core(200);
    read_register(partition_address(0, 16'h400 + 2 * 7), calendar_low);
    write_register(partition_address(0, 16'h400 + 2 * 7), 32'h6186_1861);
    note_staging(0, 1'b0, 32'h6186_1861);
    use_stated_reg_clk();

    // Request in flight when the core reset falls
    fork
      begin
        reg_access(1'b0, partition_address(6, 16'h101), '0, data, error);
        if (error && data != 0) begin
          fail("read cut by the core reset answered reg_error with data");
        end
        if (!error && data != {16'd12, 16'd8}) begin
          fail($sformatf("read cut by the core reset answered TX_MARKS[0] %h", data));
        end
      end
      begin
        @(posedge reg_clk);
        @(posedge reg_clk);
        #0.7;
        core_rst_n = 1'b0;
        fall_time = $realtime;
      end
    join
    if ($realtime > fall_time + 9 * REG_PERIOD_NS) begin
      fail("a request in flight got its answer more than 8 cycles after the core reset fell");
    end

    // Requests during the core reset
    repeat (3) @(posedge reg_clk);
    expect_reset_answer(1'b0, 16'h0000);
    expect_reset_answer(1'b1, 16'h0100 + 10);
    expect_reset_answer(1'b1, partition_address(0, 16'h101 + 4 * 5));
    expect_reset_answer(1'b0, partition_address(7, 16'h400));

    // Release at the minimum length, with a write that starts in the first reg_clk cycle after it
    if ($realtime < fall_time + 64 * REG_PERIOD_NS) begin
      #(fall_time + 64 * REG_PERIOD_NS - $realtime);
    end
    core_rst_n = 1'b1;
    release_time = $realtime;
    reg_start_now = 1'b1;
    reg_access(1'b1, partition_address(0, 16'h101 + 4 * 9), 32'h0005_0006, data, error);
    if (error && data != 0) begin
      fail("the first request after the core reset answered reg_error with data");
    end
    if ($realtime < release_time + 9 * REG_PERIOD_NS + 0.5) begin
      #(release_time + 9 * REG_PERIOD_NS + 0.5 - $realtime);
    end
    reg_edge_time = -1.0;
    expect_register(partition_address(0, 16'h101 + 4 * 9), error ? 32'h0 : 32'h0005_0006,
               "TX_MARKS written in the first cycle after the core reset");
    use_fast_reg_clk();

    // Nothing survives but the memories
    expect_register(16'h0000, 32'h4647_4D58, "ID");
    expect_register(16'h0100 + 4, 32'h0, "TX_MAP[4] after the core reset");
    expect_register(16'h0200 + 9, 32'h0, "RX_MAP[9] after the core reset");
    expect_register(16'h0100 + 10, 32'h0, "TX_MAP[10] written during the core reset");
    expect_register(16'h0001, 32'h0, "TOP_EVENTS after the core reset");
    for (int p = 0; p < PARTITIONS; p += 6) begin
      /*verilator unroll_disable*/
      expect_register(partition_address(p, 16'h000), 32'h0, "SLOT_ENABLE after the core reset");
      expect_register(partition_address(p, 16'h001), 32'h0, "RX_STATUS after the core reset");
      expect_register(partition_address(p, 16'h100), 32'h0, "TX_REGION[0] after the core reset");
      expect_register(partition_address(p, 16'h102), 32'h0, "RX_REGION[0] after the core reset");
    end
    expect_client_registers_clear(0);
    expect_register(partition_address(0, 16'h400 + 2 * 7), calendar_low, "TX_CAL[7] low after the core reset");
    expect_calendar_word(0, 1'b0, SLOT_WORDS * 4, 64'hFAAA_AAAA_AAAA_AAAA);
    expect_calendar_word(0, 1'b1, SLOT_WORDS * 4, 64'h5555_5555_5555_5555);
    word_value = plan_word(0, 1'b0, 47);
    write_calendar_high(0, 1'b0, 47, {word_value[63:32], 32'h6186_1861});
    expect_register(partition_address(0, 16'h400 + 2 * 47), 32'h6186_1861,
                    "TX_CAL[47] low from the staging register kept through the core reset");
    write_calendar_word(0, 1'b0, 47, plan_word(0, 1'b0, 47));

    // Restart on the kept calendars, transmit side only
    for (int slot = 0; slot < SLOTS; slot++) begin
      /*verilator unroll_disable*/
      plan_tx_calendar[slot] = 1'b0;
      plan_rx_calendar[slot] = 1'b0;
    end
    for (int position = 0; position < POSITIONS; position++) begin
      /*verilator unroll_disable*/
      plan_rx_map[position] = -1;
    end
    plan_register_test[0] = 1'b0;
    plan_lock[0] = '0;
    plan_lock[6] = '0;
    plan_rx_enable[0] = '0;
    plan_rx_enable[6] = '0;
    bring_up();
    start_clients();
    wait_core(800);
    drain(6000);
    check_partitions();
  endtask

  // RESET_REG
  // A write and a read are each cut by reg_rst_n in every cycle of their transfer while traffic runs. The
  // request stays on the port until its reg_ack or the end of the third reset cycle, in which an answer may
  // still come.
  task automatic reg_transfer_with_reset(input bit write, input logic [15:0] address, input logic [31:0] value,
                                         input int offset, output bit answered, output logic [31:0] read_data,
                                         output bit error);
    answered = 1'b0;
    read_data = '0;
    error = 1'b0;
    if ($realtime != reg_edge_time) begin
      @(posedge reg_clk);
    end
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= value;
    for (int i = 0; i < offset + 3; i++) begin
      if (i == offset) begin
        #0.7;
        reg_rst_n = 1'b0;
      end
      @(negedge reg_clk);
      if (reg_ack && !answered) begin
        answered = 1'b1;
        read_data = reg_rdata;
        error = reg_error;
      end
      @(posedge reg_clk);
      if (answered) begin
        reg_req <= 1'b0;
      end
    end
    reg_req <= 1'b0;
    repeat (61) @(posedge reg_clk);
    #0.7;
    reg_rst_n = 1'b1;
    reg_start_now = 1'b1;
  endtask

  // A TX_REGION write to client 5 of partition 0, the column furthest from the register port, is cut by reg_rst_n
  // at delay ns into cycle offset of its transfer, while the client sends a control word in every core_clk cycle.
  // The write empties the FIFO, and an answered write has done so before its reg_ack, so a word taken after the
  // edge that ends the reg_ack cycle must still be in the FIFO. So must every word taken after the reset.
  localparam int REGION_SIZE = 128;
  localparam int REGION_WORDS = 72;

  task automatic region_write_with_reset(input int offset, input real delay, output bit answered);
    logic [31:0] data;
    realtime fall_time;
    realtime answer_end;
    int taken;
    int kept;
    int fill;
    answered = 1'b0;
    answer_end = 0.0;
    fall_time = 0.0;
    taken = 0;
    kept = 0;
    if ($realtime != reg_edge_time) begin
      @(posedge reg_clk);
    end
    repeat (REGION_WORDS) inject(0, 5, {{7{CHAR_IDLE}}, CHAR_ERROR}, 8'hFF);
    reg_req <= 1'b1;
    reg_write <= 1'b1;
    reg_addr <= partition_address(0, 16'h100 + 4 * 5);
    reg_wdata <= {6'b0, 10'(REGION_SIZE), 16'b0};
    fork
      begin
        for (int i = 0; i < offset + 3; i++) begin
          if (i == offset) begin
            #(delay);
            reg_rst_n = 1'b0;
            fall_time = $realtime;
          end
          @(negedge reg_clk);
          answered |= reg_ack;
          @(posedge reg_clk);
          if (answered && answer_end == 0.0) begin
            answer_end = $realtime;
          end
          if (answered) begin
            reg_req <= 1'b0;
          end
        end
        reg_req <= 1'b0;
      end
      begin
        repeat (REGION_WORDS + 40) begin
          @(posedge core_clk);
          if (client_tx_valid[0] && client_tx_ready[0] && client_tx_id[0] == 5'd5) begin
            taken++;
            kept += int'(answer_end != 0.0);
          end
        end
      end
    join
    #(fall_time + 64 * REG_PERIOD_NS - $realtime);
    reg_rst_n = 1'b1;
    reg_edge_time = -1.0;

    // Words after the reset
    repeat (4) inject(0, 5, {{7{CHAR_IDLE}}, CHAR_ERROR}, 8'hFF);
    while (inject_word[0].size() > 0 || injecting[0]) begin
      wait_core(1);
    end
    wait_core(12);
    read_register(partition_address(0, 16'h103 + 4 * 5), data);
    fill = int'(data[9:0]);
    if (fill > taken + 4 || fill < kept + 4) begin
      fail($sformatf("region write cut %0.1f ns into cycle %0d, answered %0d: FILL %0d, words %0d, after reg_ack %0d",
                     delay, offset, answered, fill, taken, kept));
    end
    write_register(partition_address(0, 16'h100 + 4 * 5), {6'b0, 10'(REGION_SIZE), 16'b0});
    tx_board[0][5].clear();
  endtask

  task automatic run_reset_reg();
    logic [31:0] data;
    logic [31:0] previous;
    logic [15:0] marks;
    logic [31:0] answer;
    bit answered;
    bit error;
    int late_answers;
    int length;
    int q;
    cycle_limit = 200_000;
    late_answers = 0;
    clear_plan();
    plan_slot(16, 17, 46);
    for (int s = 0; s < SUBSLOTS; s++) begin
      /*verilator unroll_disable*/
      q = time_position(s);
      plan_subslot(16, s, (q % 24) % 3);
    end
    plan_clients(3, 3, 32, 64, 8, 16);
    shape_traffic(3, 2, 40, 2);
    power_up();
    bring_up();
    wait_for_lock();
    start_clients();
    use_stated_reg_clk();
    marks = partition_address(7, 16'h101 + 4 * 3);
    write_register(marks, 32'h0001_0001);
    length = access_cycles;
    read_register(marks, data);
    length = access_cycles - length;
    previous = 32'h0001_0001;
    $display("partition 7 read takes %0d reg_clk cycles", length);
    for (int offset = 0; offset < length; offset++) begin
      logic [31:0] value;
      logic [31:0] settled;
      value = {6'b0, 10'(offset + 2), 6'b0, 10'(offset + 2)};
      settled = {6'b0, 10'(500 + offset), 6'b0, 10'(600 + offset)};
      reg_transfer_with_reset(1'b1, marks, value, offset, answered, answer, error);
      late_answers += int'(answered);
      read_register(marks, data);
      if (data != value && (data != previous || (answered && !error))) begin
        fail($sformatf("write cut by reg_rst_n in cycle %0d, answered %0d error %0d: TX_MARKS reads %h", offset,
                       answered, error, data));
      end
      if (answered && answer != 0) begin
        fail($sformatf("write cut by reg_rst_n in cycle %0d answered read data %h", offset, answer));
      end
      write_register(marks, settled);
      reg_transfer_with_reset(1'b0, partition_address(7, 16'h103), '0, offset, answered, answer, error);
      late_answers += int'(answered);
      if (answered && answer != 0) begin
        fail($sformatf("read of FILL[0] cut by reg_rst_n in cycle %0d answered %h", offset, answer));
      end
      expect_register(16'h0000, 32'h4647_4D58, $sformatf("ID after a read cut in cycle %0d", offset));
      expect_register(marks, settled, $sformatf("TX_MARKS after a read cut in cycle %0d", offset));
      previous = settled;
    end

    $display("%0d of %0d cut transfers answered after reg_rst_n fell", late_answers, 2 * length);

    // Region writes cut early and late in each cycle
    write_tx_region(0, 5, 0, REGION_SIZE);
    length = access_cycles;
    write_tx_region(0, 5, 0, REGION_SIZE);
    length = access_cycles - length;
    late_answers = 0;
    for (int offset = 0; offset < length + 2; offset++) begin
      region_write_with_reset(offset, 0.7, answered);
      late_answers += int'(answered);
      region_write_with_reset(offset, 3.3, answered);
      late_answers += int'(answered);
    end
    $display("%0d of %0d cut region writes answered after reg_rst_n fell", late_answers, 2 * (length + 2));

    // A reset with no transfer, and the configuration after all of them
    @(posedge reg_clk);
    #0.7;
    reg_rst_n = 1'b0;
    repeat (64) @(posedge reg_clk);
    #0.7;
    reg_rst_n = 1'b1;
    reg_start_now = 1'b1;
    expect_register(16'h0100 + 17, 32'h40 | 32'd16, "TX_MAP[17] after reg_rst_n");
    expect_register(16'h0200 + 46, 32'h40 | 32'd16, "RX_MAP[46] after reg_rst_n");
    expect_register(partition_address(3, 16'h000), 32'h0000_0202, "SLOT_ENABLE after reg_rst_n");
    expect_register(partition_address(3, 16'h100 + 4 * 2), {16'd32, 16'd64}, "TX_REGION[2] after reg_rst_n");
    expect_register(partition_address(3, 16'h101 + 4 * 2), {16'd16, 16'd8}, "TX_MARKS[2] after reg_rst_n");
    expect_register(partition_address(3, 16'h001), 32'h0000_0002, "RX_STATUS after reg_rst_n");
    expect_register(partition_address(3, 16'h600 + 2 * 60 + 1), plan_word(16, 1'b1, 12) >> 32,
               "RX_CAL[60] high after reg_rst_n");

    // Unmapped and read-only addresses
    reg_access(1'b1, 16'h9000, 32'h1234_5678, data, error);
    if (!error) begin
      fail("write to selector 9 answered without reg_error");
    end
    reg_access(1'b0, 16'hF123, 32'h0, data, error);
    if (!error || data != 0) begin
      fail("read of selector 15 answered without reg_error or with data");
    end
    reg_access(1'b0, partition_address(3, 16'h003), 32'h0, data, error);
    if (!error || data != 0) begin
      fail("read of the gap at partition address 0x003 answered without reg_error");
    end
    for (int c = CLIENTS; c < 32; c++) begin
      /*verilator unroll_disable*/
      if (c != CLIENTS && c != 31) begin
        continue;
      end
      reg_access(1'b1, partition_address(3, 16'h100 + 4 * c), {16'd8, 16'd200}, data, error);
      if (!error) begin
        fail($sformatf("write to TX_REGION of client %0d answered without reg_error", c));
      end
      reg_access(1'b0, partition_address(3, 16'h103 + 4 * c), 32'h0, data, error);
      if (!error || data != 0) begin
        fail($sformatf("read of FILL of client %0d answered error %0d data %h", c, error, data));
      end
    end
    expect_register(partition_address(3, 16'h100), {16'd32, 16'd0}, "TX_REGION[0] after writes to unmapped clients");
    reg_access(1'b1, 16'h0000, 32'h0, data, error);
    if (error) begin
      fail("write to ID answered reg_error");
    end
    expect_register(16'h0000, 32'h4647_4D58, "ID after a write");
    drain(10000);
    check_partitions();
  endtask

  // RESET_BOTH
  // Two random slots with random positions, calendars, regions and marks carry random traffic, some of it sent
  // past the room bits, and a partition that the run does not use holds its own values in every client
  // register. Both resets fall together at the minimum length with a request in flight and rise in a random
  // order. Every register then reads 0, and the same two slots restart on their kept calendars and lock again.
  task automatic run_reset_both();
    bit answered;
    int first;
    int second;
    int spare;
    int tx_at;
    int rx_at;
    int choice;
    logic [31:0] data;
    cycle_limit = 200_000;
    clear_plan();

    // Random slots, positions, calendars and regions
    first = $urandom % 20;
    second = 20 + $urandom % 20;
    spare = (first / LOCAL_SLOTS == 1) ? 0 : 1;
    tx_at = $urandom % 6;
    rx_at = $urandom % 14;
    plan_slot(first, LANES * tx_at + $urandom % 4, LANES * rx_at + $urandom % 4);
    plan_slot(second, LANES * (tx_at + 1 + $urandom % 7) + $urandom % 4,
              LANES * ((rx_at + 1 + $urandom % 12) % 14) + $urandom % 4);
    skew[first] = $urandom % 5;
    // Each client owns at least two groups of every frame
    for (int g = 0; g < GROUPS; g++) begin
      /*verilator unroll_disable*/
      choice = (g < 12) ? g % 6 : int'($urandom % 7) - 1;
      for (int f = 0; f < FRAMES; f++) begin
        /*verilator unroll_disable*/
        plan_subslot(first, 20 * g + f, choice);
      end
      choice = (g < 12) ? 5 - g % 6 : int'($urandom % 7) - 1;
      for (int f = 0; f < FRAMES; f++) begin
        /*verilator unroll_disable*/
        plan_subslot(second, 20 * g + f, choice);
      end
    end
    plan_clients(first / LOCAL_SLOTS, 6, 16 + 8 * ($urandom % 8), 64, 1 + $urandom % 12, $urandom % 20);
    plan_clients(second / LOCAL_SLOTS, 6, 16 + 8 * ($urandom % 8), 64, 1 + $urandom % 12, $urandom % 20);
    shape_traffic(first / LOCAL_SLOTS, 2, 2 + $urandom % 40, 3);
    shape_traffic(second / LOCAL_SLOTS, 2, 2 + $urandom % 40, 3);
    plan_register_test[spare] = 1'b1;
    for (int p = 0; p < PARTITIONS; p++) begin
      /*verilator unroll_disable*/
      sink_check[p] = 1'b0;
      sink_mode[p] = 1;
      sink_percent[p] = 20 + $urandom % 80;
    end
    $display("random start: slots %0d and %0d", first, second);
    power_up();
    bring_up();
    start_clients();
    for (int p = 0; p < PARTITIONS; p++) begin
      /*verilator unroll_disable*/
      for (int c = 0; c < CLIENTS; c++) begin
        /*verilator unroll_disable*/
        if (plan_client[p][c] && $urandom % 2 == 0) begin
          ignore_room[p][c] = 1'b1;
          tx_board[p][c].lossy = 1'b1;
        end
      end
    end
    wait_core(500 + $urandom % 1000);
    use_stated_reg_clk();

    // Both resets together at the minimum length, with a request in flight, released in a random order
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= 1'b0;
    reg_addr <= partition_address(second / LOCAL_SLOTS, 16'h103);
    repeat ($urandom % 6) @(posedge reg_clk);
    #1.1;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    answered = 1'b0;
    repeat (3) begin
      @(negedge reg_clk);
      answered |= reg_ack;
      @(posedge reg_clk);
      if (answered) begin
        reg_req <= 1'b0;
      end
    end
    reg_req <= 1'b0;
    repeat (62) @(posedge reg_clk);
    if ($urandom % 2 == 0) begin
      #0.9;
      reg_rst_n = 1'b1;
      #($urandom % 40);
      core_rst_n = 1'b1;
    end else begin
      #0.9;
      core_rst_n = 1'b1;
      #($urandom % 40);
      reg_rst_n = 1'b1;
    end
    reg_edge_time = -1.0;
    repeat (10) @(posedge reg_clk);
    use_fast_reg_clk();

    // Reset values, and no stale block for a while
    expect_register(16'h0100 + 16'(LANES * tx_at), 32'h0, "TX_MAP after both resets");
    for (int p = 0; p < PARTITIONS; p++) begin
      /*verilator unroll_disable*/
      expect_register(partition_address(p, 16'h000), 32'h0, "SLOT_ENABLE after both resets");
      expect_register(partition_address(p, 16'h005), 32'h0, "TX_OVERFLOW_COUNT after both resets");
    end
    expect_register(partition_address(first / LOCAL_SLOTS, 16'h100), 32'h0, "TX_REGION[0] after both resets");
    expect_register(partition_address(first / LOCAL_SLOTS, 16'h103), 32'h0, "FILL[0] after both resets");
    expect_client_registers_clear(spare);

    // Clean restart of the same slots on their kept calendars
    for (int slot = 0; slot < SLOTS; slot++) begin
      /*verilator unroll_disable*/
      plan_tx_calendar[slot] = 1'b0;
      plan_rx_calendar[slot] = 1'b0;
    end
    plan_register_test[spare] = 1'b0;
    plan_clients(first / LOCAL_SLOTS, 6, 32, 64, 8, 16);
    plan_clients(second / LOCAL_SLOTS, 6, 32, 64, 8, 16);
    shape_traffic(first / LOCAL_SLOTS, 2, 16, 2);
    shape_traffic(second / LOCAL_SLOTS, 2, 16, 2);
    for (int p = 0; p < PARTITIONS; p++) begin
      /*verilator unroll_disable*/
      sink_check[p] = 1'b1;
      for (int c = 0; c < CLIENTS; c++) begin
        /*verilator unroll_disable*/
        tx_board[p][c].lossy = 1'b0;
      end
    end
    bring_up();
    wait_for_lock();
    start_clients();
    wait_core(1000);
    drain(10000);
    check_partitions();
  endtask

  // CONFIG_TRAFFIC
  task automatic wait_client_quiet(input int p, input int c, input int limit);
    int deadline;
    deadline = core_cycle + limit;
    source[p][c].stopping = 1'b1;
    while (source[p][c].has_word() || (source_held[p] && client_tx_id[p] == 5'(c))
           || tx_board[p][c].expected.size() != 0 || rx_board[p][c].waiting()) begin
      if (core_cycle > deadline) begin
        fail($sformatf("partition %0d client %0d did not go quiet", p, c));
        break;
      end
      wait_core(20);
    end
  endtask

  task automatic run_config_traffic();
    int subslot;
    int word;
    int field;
    int owner;
    int next_owner;
    logic [31:0] data;
    int h;
    cycle_limit = 200_000;
    clear_plan();
    plan_slot(20, 5, 8);
    plan_slot(21, 21, 28);
    plan_slot(22, 37, 44);
    skew[20] = 1;
    skew[22] = 2;

    // Some of slot 22's sub-slots name client 31, which the partition does not have, so they stay unassigned.
    // Clients 7, 15, 16 and 23 send 40-word packets at 60% of their share of slot 22, so their FIFOs run dry
    // inside packets and their heads are often data blocks below the start threshold. Client 23 is the last
    // bit of TX_UNDERRUN_CLIENTS.
    for (int s = 0; s < SUBSLOTS; s++) begin
      /*verilator unroll_disable*/
      h = time_position(s) % 24;
      plan_subslot(20, s, h % 5);
      plan_subslot(21, s, (h + 1) % 5);
      plan_subslot(22, s, (h % 8 == 2) ? 23 : (h % 2 == 0) ? 5 : (h % 8 == 1) ? 15 : (h % 8 == 3) ? 7
                                           : (h % 8 == 7) ? 16 : (CLIENTS < 32 ? 31 : -1));
      plan_tx_cal[23][s] = (h % 3 == 0) ? 4 : -1;
    end
    plan_tx_calendar[23] = 1'b1;
    plan_clients(4, 6, 32, 48, 8, 16);
    shape_traffic(4, 2, 20, 2);
    for (int i = 0; i < 4; i++) begin
      /*verilator unroll_disable*/
      h = (i == 0) ? 7 : (i == 1) ? 15 : (i == 2) ? 16 : 23;
      plan_client[4][h] = 1'b1;
      plan_tx_base[4][h] = 224 + 32 * i;
      plan_tx_size[4][h] = 32;
      plan_threshold[4][h] = 8;
      plan_high_mark[4][h] = 16;
      plan_rx_base[4][h] = 288 + 32 * i;
      plan_rx_size[4][h] = 32;
      source[4][h].fixed_length = 40;
      rate[4][h] = 0.6 * 24.0 / (FRAME_BLOCKS * PERIOD_CYCLES);
    end
    sink_mode[4] = 1;
    sink_percent[4] = 85;
    power_up();
    bring_up();
    wait_for_lock();
    start_clients();
    source[4][7].active = 1'b0;
    source[4][15].active = 1'b0;
    source[4][16].active = 1'b0;
    source[4][23].active = 1'b0;
    wait_core(400);

    // Sub-slot in progress moved to another client: transmit off, receive moved, transmit on
    subslot = subslot_of(tx_index);
    while (subslot < 0) begin
      wait_core(PERIOD_CYCLES);
      subslot = subslot_of(tx_index);
    end
    word = calendar_word(0, subslot);
    field = calendar_field(subslot);
    owner = plan_tx_cal[20][subslot];
    next_owner = (owner + 2) % 5;
    $display("moving slot 20 sub-slot %0d from client %0d to client %0d", subslot, owner, next_owner);
    for (int j = 0; j < ENTRIES_PER_WORD; j++) begin
      /*verilator unroll_disable*/
      if (j == field) begin
        plan_tx_cal[20][ENTRIES_PER_WORD * (word % SLOT_WORDS) + j] = -1;
      end
    end
    write_calendar_word(4, 1'b0, word, plan_word(20, 1'b0, word % SLOT_WORDS));
    wait_core(5 * PERIOD_CYCLES);
    plan_rx_cal[20][subslot] = next_owner;
    write_calendar_word(4, 1'b1, word, plan_word(20, 1'b1, word % SLOT_WORDS));
    wait_core(5 * PERIOD_CYCLES);
    plan_tx_cal[20][subslot] = next_owner;
    write_calendar_word(4, 1'b0, word, plan_word(20, 1'b0, word % SLOT_WORDS));
    wait_core(300);

    // Marks during traffic
    write_tx_marks(4, 1, 12, 20);
    wait_core(100);
    write_tx_marks(4, 1, 8, 16);

    // Transmit region of client 2 moved during traffic; its old blocks may still leave until the write lands
    source[4][2].stopping = 1'b1;
    while (source[4][2].has_word() || (source_held[4] && client_tx_id[4] == 5'd2)) begin
      wait_core(1);
    end
    tx_board[4][2].flushed = tx_board[4][2].expected;
    tx_board[4][2].expected.delete();
    write_tx_region(4, 2, 384, 64);
    wait_core(40);
    tx_board[4][2].flushed.delete();
    tx_board[4][2].line_in_packet = 1'b0;
    read_register(partition_address(4, 16'h103 + 4 * 2), data);
    if (data[9:0] != 0) begin
      fail($sformatf("FILL[2] transmit %0d after its region was written", data[9:0]));
    end
    source[4][2].stopping = 1'b0;

    // Receive region of client 3 moved while it is quiet
    wait_client_quiet(4, 3, 20000);
    write_rx_region(4, 3, 448, 64);
    read_register(partition_address(4, 16'h103 + 4 * 3), data);
    if (data[25:16] != 0) begin
      fail($sformatf("FILL[3] receive %0d after its region was written", data[25:16]));
    end
    source[4][3].stopping = 1'b0;

    // Clears and unrelated map writes during traffic
    write_register(partition_address(4, 16'h004), 32'h0);
    expect_register(partition_address(4, 16'h004), 32'h0, "TX_UNDERRUN_COUNT after a clear");
    write_register(partition_address(4, 16'h005), 32'h0);
    expect_register(partition_address(4, 16'h005), 32'h0, "TX_OVERFLOW_COUNT after a clear");
    write_register(partition_address(4, 16'h006), 32'h0);
    expect_register(partition_address(4, 16'h006), 32'h0, "RX_DROP_COUNT after a clear");
    write_register(16'h0001, 32'h3);
    expect_register(16'h0001, 32'h0, "TOP_EVENTS after a clear");
    for (int i = 0; i < 4; i++) begin
      /*verilator unroll_disable*/
      h = (i == 0) ? 7 : (i == 1) ? 15 : (i == 2) ? 16 : 23;
      source[4][h].restart();
      source[4][h].active = 1'b1;
    end

    // Writes to read-only registers whose low address bits match a map entry
    write_register(partition_address(4, 16'h103 + 4 * 7), 32'h0000_007F);
    write_register(partition_address(1, 16'h103 + 4 * 7), 32'h0000_0045);
    write_register(partition_address(4, 16'h001), 32'h0000_007F);
    expect_register(16'h0100 + 31, 32'h0, "TX_MAP[31] after writes to FILL[7]");
    expect_register(16'h0200 + 31, 32'h0, "RX_MAP[31] after writes to FILL[7]");
    expect_register(partition_address(4, 16'h001), 32'h0000_0007, "RX_STATUS after a write");
    write_tx_map(55, -1);
    write_rx_map(8, 20);
    wait_core(100);

    // A new transmit slot joins during traffic; the far end puts it where the receive map has nothing
    line_rx_slot[55] = 23;
    write_tx_map(50, 23);
    write_slot_enable(4, 5'b01111, 5'b00111);
    wait_core(800);

    // Transmit slot 22 off for a while: its receive side sees empty lanes, so its payload turns into errors
    write_slot_enable(4, 5'b01011, 5'b00111);
    wait_core(300);
    write_slot_enable(4, 5'b01111, 5'b00111);
    wait_core(1500);
    drain(15000);
    check_partitions();
  endtask

  // MAP_ERRORS
  task automatic run_map_errors();
    logic [31:0] data;
    int h;
    cycle_limit = 400_000;
    clear_plan();

    // Transmit map: an extra lane, a falling slot number, a slot mapped twice and a slot above 39
    plan_tx_map[8] = 5;
    plan_tx_map[9] = 6;
    plan_tx_map[16] = 8;
    plan_tx_map[36] = 7;
    plan_tx_map[44] = 9;
    plan_tx_map[52] = 9;
    plan_tx_map[30] = 45;

    // Receive map: an extra lane, a slot mapped twice and a slot above 39, each with a block on the line
    plan_rx_map[1] = 5;
    plan_rx_map[2] = 8;
    plan_rx_map[24] = 9;
    plan_rx_map[40] = 9;
    plan_rx_map[50] = 50;
    line_rx_slot[1] = 5;
    line_rx_slot[2] = 8;
    line_rx_slot[24] = 9;
    line_rx_copy[40] = 9;
    line_rx_copy[50] = 5;
    plan_tx_enable[1] = 5'b11111;
    plan_rx_enable[1] = 5'b11001;
    plan_lock[1] = 5'b10001;
    for (int slot = 5; slot < 10; slot++) begin
      /*verilator unroll_disable*/
      plan_tx_calendar[slot] = 1'b1;
    end
    plan_rx_calendar[5] = 1'b1;
    plan_rx_calendar[8] = 1'b1;
    plan_rx_calendar[9] = 1'b1;
    for (int s = 0; s < SUBSLOTS; s++) begin
      /*verilator unroll_disable*/
      h = time_position(s) % 24;
      plan_subslot(5, s, (h % 2 == 0) ? 0 : -1);
      plan_subslot(9, s, (h % 2 == 0) ? 1 : -1);
      plan_subslot(8, s, (h % 2 == 1) ? 2 : -1);
      plan_subslot(7, s, (h % 2 == 0) ? 3 : -1);
      plan_subslot(6, s, (h % 2 == 1) ? 4 : -1);
    end
    plan_clients(1, 5, 32, 64, 8, 16);
    shape_traffic(1, 2, 20, 2);
    drain_skip[1][3] = 1'b1;
    drain_skip[1][4] = 1'b1;
    drain_skip[1][2] = 1'b1;
    expect_top_events = 32'h3;
    power_up();
    bring_up();
    expect_calendar_word(1, 1'b0, SLOT_WORDS * 3 + 2, plan_word(8, 1'b0, 2));
    expect_calendar_word(1, 1'b1, SLOT_WORDS * 4 + 3, plan_word(9, 1'b1, 3));
    wait_for_lock();
    start_clients();
    wait_core(600);
    expect_register(16'h0001, 32'h3, "TOP_EVENTS with broken maps");
    write_register(16'h0001, 32'h3);
    wait_core(3 * PERIOD_CYCLES);
    expect_register(16'h0001, 32'h3, "TOP_EVENTS cleared while the maps are still broken");
    expect_register(partition_address(1, 16'h001), 32'h11, "RX_STATUS with broken maps");
    if (source[1][3].words_sent == 0 || source[1][4].words_sent == 0) begin
      fail("clients of unserved slots sent nothing");
    end

    // Maps repaired; rules may break between the writes
    wait_client_quiet(1, 2, 20000);
    write_tx_map(9, -1);
    write_tx_map(52, -1);
    write_tx_map(30, -1);
    write_tx_map(12, 6);
    write_tx_map(16, 7);
    write_tx_map(36, 8);
    line_rx_copy[40] = -1;
    line_rx_copy[50] = -1;
    write_rx_map(40, -1);
    write_rx_map(50, -1);
    line_rx_slot[2] = -1;
    write_rx_map(2, -1);
    line_rx_slot[14] = 8;
    write_rx_map(14, 8);
    wait_core(3 * PERIOD_CYCLES);
    write_register(16'h0001, 32'h3);
    wait_core(10 * PERIOD_CYCLES);
    expect_register(16'h0001, 32'h0, "TOP_EVENTS after the maps were repaired");
    expect_top_events = 32'h0;
    drain_skip[1][3] = 1'b0;
    drain_skip[1][4] = 1'b0;
    drain_skip[1][2] = 1'b0;
    plan_lock[1] = 5'b11001;
    enable_cycle = core_cycle;
    wait_for_lock();
    source[1][2].stopping = 1'b0;
    wait_core(800);
    drain(30000);
    check_partitions();
  endtask

  // RELOCK
  // Slot 3 loses lock to corrupt start blocks, fails once to confirm and finds it again while slots 0 and 1
  // carry traffic, so the deskew of partition 0 loses and regains a member. Partition 7 has two idle slots 6 blocks apart, which the
  // deskew cannot hold, so no block of the leading slot 38 may reach the demultiplexer. Its frame start and
  // overhead blocks are its only blocks that are not idle, and one let through in place of a block 6 indices
  // earlier would fall in the last group of a frame. There slot 38's receive calendar names client 0, which has
  // no queue, so the block would count as a drop.
  task automatic run_relock();
    int base;
    logic [31:0] status;
    int h;
    cycle_limit = 200_000;
    clear_plan();
    plan_slot(0, 8, 13);
    plan_slot(1, 20, 27);
    plan_slot(3, 41, 6);
    skew[0] = 3;
    skew[1] = 2;
    for (int s = 0; s < SUBSLOTS; s++) begin
      /*verilator unroll_disable*/
      h = time_position(s) % 24;
      plan_subslot(0, s, (h % 2 == 0) ? 0 : -1);
      plan_subslot(1, s, (h % 2 == 0) ? 0 : 2);
      plan_subslot(3, s, (h % 2 == 0) ? 1 : 2);
    end
    plan_clients(0, 3, 32, 128, 8, 16);
    shape_traffic(0, 2, 30, 2);
    plan_slot(37, 11, 18);
    plan_slot(38, 35, 45);
    plan_tx_calendar[37] = 1'b0;
    plan_rx_calendar[37] = 1'b0;
    plan_tx_calendar[38] = 1'b0;
    plan_rx_calendar[38] = 1'b0;
    skew[37] = 6;
    expect_events[7] = 32'h1;
    power_up();
    bring_up();
    write_calendar_word(7, 1'b1, SLOT_WORDS * 3 + 46, {4'b0, {ENTRIES_PER_WORD{6'b100000}}});
    write_calendar_word(7, 1'b1, SLOT_WORDS * 3 + 47, {4'b0, {ENTRIES_PER_WORD{6'b100000}}});
    wait_for_lock();
    start_clients();
    wait_core(300);

    // Loss after three corrupt start blocks in a row, not after two
    wait_client_quiet(0, 1, 20000);
    wait_client_quiet(0, 2, 20000);
    rx_active[3] = 1'b0;
    base = corrupted_starts[3];
    corrupt_starts[3] = 1'b1;
    while (corrupted_starts[3] < base + 2) begin
      wait_core(50);
    end
    wait_core(100);
    expect_register(partition_address(0, 16'h001), 32'h0B, "RX_STATUS after two corrupt start blocks");
    while (corrupted_starts[3] < base + 3) begin
      wait_core(50);
    end
    wait_core(100);
    expect_register(partition_address(0, 16'h001), 32'h03, "RX_STATUS after three corrupt start blocks");

    // A good start block then a corrupt one leave the slot hunting
    corrupt_starts[3] = 1'b0;
    base = delivered_starts[3];
    while (delivered_starts[3] < base + 1) begin
      wait_core(50);
    end
    corrupt_starts[3] = 1'b1;
    base = corrupted_starts[3];
    while (corrupted_starts[3] < base + 1) begin
      wait_core(50);
    end

    // Relock after two good start blocks
    corrupt_starts[3] = 1'b0;
    base = delivered_starts[3];
    while (delivered_starts[3] < base + 1) begin
      wait_core(50);
    end
    wait_core(100);
    expect_register(partition_address(0, 16'h001), 32'h03, "RX_STATUS after one good start block");
    while (delivered_starts[3] < base + 2) begin
      wait_core(50);
    end
    wait_core(100);
    expect_register(partition_address(0, 16'h001), 32'h0B, "RX_STATUS after two good start blocks");
    rx_active[3] = 1'b1;
    source[0][1].stopping = 1'b0;
    source[0][2].stopping = 1'b0;
    wait_core(600);

    // The deskew error stays while the skew does
    write_register(partition_address(7, 16'h002), 32'h1);
    wait_core(100);
    expect_register(partition_address(7, 16'h002), 32'h1, "EVENTS of partition 7 after a clear");
    drain(20000);
    check_partitions();
  endtask


  // LEADING SLOT BEYOND THE DESKEW
  // Slot 4 of partition 0 carries idle payload 8 blocks behind slot 2, beyond the deskew's reach. While it takes
  // part, slot 2 overflows, and since its oldest block is never the one being released, the oldest is dropped
  // and the slot keeps its 5 newest blocks. When slot 4 leaves, those are released with every later block. The
  // enable writes start in the cycle after a block of slot 2 is on the receive line and land before their
  // reg_ack. With the fast reg_clk that is within 27 cycles, so at most one more block of slot 2 arrives first,
  // and the 4 newest blocks on the line before the write must arrive.
  function automatic int line_rx_cycle(input int slot);
    for (int position = 0; position < POSITIONS; position++) begin
      /*verilator unroll_disable*/
      if (line_rx_slot[position] == slot) begin
        return position / LANES;
      end
    end
    return 0;
  endfunction

  task automatic wait_after_line_block(input int slot);
    while (rx_cycle != (line_rx_cycle(slot) + 1) % PERIOD_CYCLES) begin
      wait_core(1);
    end
  endtask

  task automatic lead_beyond_deskew(input int periods);
    int newest;
    rx_kind[2] = BLOCK_MAY_MISS;
    for (int c = 0; c < CLIENTS; c++) begin
      /*verilator unroll_disable*/
      rx_board[0][c].allow_missing(2);
    end
    wait_after_line_block(2);
    write_slot_enable(0, tx_enable[0], rx_enable[0] | 5'b10000);
    wait_core(periods * PERIOD_CYCLES);

    wait_after_line_block(2);
    newest = rx_line_period[2];
    for (int c = 0; c < CLIENTS; c++) begin
      /*verilator unroll_disable*/
      rx_board[0][c].require_from(2, newest - 3);
    end
    rx_kind[2] = BLOCK_REQUIRED;
    write_slot_enable(0, tx_enable[0], rx_enable[0] & 5'b01111);
    if (rx_line_period[2] > newest + 1) begin
      fail("bench: more than one block of slot 2 reached the line during the receive enable write");
    end
    wait_core(12 * PERIOD_CYCLES);
  endtask

  // ERROR BLOCK AHEAD OF A START BLOCK
  // Client 2 owns every sub-slot of slot 2 and client 1 every sub-slot of slot 1, so each block of client 2
  // reaches the demultiplexer right after slot 1's block of the same index. Client 1 has no receive queue, so
  // its blocks are dropped and the decoder reads client 2 alone. With the sink stopped, client 2 sends a packet
  // of 13 words into a receive queue of 4 blocks, which overflows, and then a packet of 3 words. The sink
  // restarts a given number of cycles after the second packet's start block is on the receive line, and the
  // queue then has room. If the error block finds a cycle with no block before the start block, the second
  // packet arrives whole behind one error word. If not, the start block takes the error block's place or is
  // dropped, and the second packet is lost. Exactly one error word arrives either way.
  int overflow_episodes = 0;

  // Stops the sink of partition 0, sends the two packets of an episode from client 2, and returns a given number
  // of cycles after the second packet's start block is on the receive line, with the client's error words so far.
  task automatic overflow_until(input int delay, output int errors);
    int sent;
    int line_cycle;
    int deadline;
    sink_mode[0] = 2;
    wait_core(2);
    sent = tx_board[0][2].sent_blocks;
    errors = rx_board[0][2].error_words;
    inject_packet(0, 2, 13, 2 * overflow_episodes);
    inject_packet(0, 2, 3, 2 * overflow_episodes + 1);
    overflow_episodes++;
    deadline = core_cycle + 4000;
    while (tx_board[0][2].sent_blocks < sent + 14 && core_cycle < deadline) begin
      wait_core(1);
    end
    if (core_cycle >= deadline) begin
      fail("partition 0 client 2: the overflow packets did not leave on the line");
    end

    // Against the start block's receive line cycle
    while (!(rx_cycle == 0 && rx_base == tx_start_period[2] + skew[2] - 2)) begin
      wait_core(1);
    end
    line_cycle = core_cycle + 2 * PERIOD_CYCLES + line_rx_cycle(2);
    if (line_cycle + delay <= core_cycle) begin
      fail($sformatf("bench: a sink action %0d cycles after the start block is already past", delay));
    end
    wait_core(line_cycle + delay - core_cycle);
  endtask

  task automatic start_block_episode(input int delay, output bit kept);
    int errors;
    overflow_until(delay, errors);
    sink_mode[0] = 0;
    while (tx_board[0][2].expected.size() != 0) begin
      wait_core(1);
    end
    wait_core((skew[2] + 2) * PERIOD_CYCLES + 40);

    // Outcome
    if (rx_board[0][2].error_words != errors + 1) begin
      fail($sformatf("partition 0 client 2: %0d error words after an overflow, sink restarted at %0d",
                     rx_board[0][2].error_words - errors, delay));
    end
    kept = !rx_board[0][2].resync;
    if (rx_board[0][2].resync) begin
      rx_board[0][2].settle();
      rx_board[0][2].resync = 1'b0;
    end else if (rx_board[0][2].expected.size() != 0) begin
      fail($sformatf("partition 0 client 2: packet behind the error word incomplete, sink restarted at %0d",
                     delay));
    end
  endtask

  // START BLOCK INTO A QUEUE THAT THE ERROR BLOCK FILLED
  // An episode as above, but at the last restart that keeps the packet the sink takes one word and stops again.
  // That read makes room for the error block alone, which takes the free cycle ahead of the start block, so the
  // start block finds the queue full. By the interface specification (Receive, Queue full) the start block is
  // then dropped and counted and the dropping state stays, so the second packet is lost and, once the sink
  // restarts, a third packet arrives whole. The client gets exactly one error word in the episode.
  task automatic start_block_into_full_queue(input int delay);
    int sent;
    int errors;
    int deadline;
    logic [31:0] fill;
    rx_board[0][2].skip_packets = 1;
    overflow_until(delay, errors);
    sink_words[0] = 1;
    sink_mode[0] = 3;
    while (tx_board[0][2].expected.size() != 0) begin
      wait_core(1);
    end
    wait_core((skew[2] + 2) * PERIOD_CYCLES + 40);

    // Queue full again
    read_register(partition_address(0, 16'h103 + 4 * 2), fill);
    if (sink_words[0] != 0) begin
      fail("bench: the sink of partition 0 did not take its single word");
    end
    if (fill[25:16] != 10'd4) begin
      fail($sformatf("bench: after one word the receive queue of partition 0 client 2 holds %0d of 4 blocks",
                     fill[25:16]));
    end

    // Sink restart and a third packet
    sink_mode[0] = 0;
    wait_core(60);
    sent = tx_board[0][2].sent_blocks;
    inject_packet(0, 2, 3, 2 * overflow_episodes);
    overflow_episodes++;
    deadline = core_cycle + 4000;
    while (tx_board[0][2].sent_blocks < sent + 3 && core_cycle < deadline) begin
      wait_core(1);
    end
    if (core_cycle >= deadline) begin
      fail("partition 0 client 2: the packet after the overflow did not leave on the line");
    end
    wait_core((skew[2] + 2) * PERIOD_CYCLES + 40);

    // Outcome
    if (rx_board[0][2].error_words != errors + 1) begin
      fail($sformatf("partition 0 client 2: %0d error words for a start block that met a full queue",
                     rx_board[0][2].error_words - errors));
    end
    if (rx_board[0][2].resync || rx_board[0][2].expected.size() != 0) begin
      fail("partition 0 client 2: the packet after a start block met a full queue did not arrive whole");
    end
    rx_board[0][2].skip_packets = 0;
  endtask

  // The restart cycle at which the error block stops finding a free cycle ahead of the start block depends on
  // latencies that the specification leaves open, so it is searched for. With client 1 quiet its blocks are
  // idle, and the cycle ahead of the start block has no block. At the last restart that keeps the second
  // packet the error block takes exactly that cycle. With client 1 sending, the same restart finds that cycle
  // taken by client 1's block, so the error block cannot come ahead of the start block and the second packet
  // must be lost.
  task automatic test_error_ahead_of_start();
    int early;
    int late;
    int middle;
    bit kept;
    write_rx_region(0, 2, 128, 4);
    rx_board[0][2].lossy = 1'b1;
    rx_board[0][2].strict = 1'b1;
    early = -16;
    late = 36;
    start_block_episode(early, kept);
    if (!kept) begin
      fail($sformatf("partition 0 client 2: packet lost with the sink restarted at %0d", early));
    end
    start_block_episode(late, kept);
    if (kept) begin
      fail($sformatf("partition 0 client 2: packet kept with the sink restarted at %0d", late));
    end
    while (late - early > 1) begin
      middle = (early + late) / 2;
      start_block_episode(middle, kept);
      if (kept) begin
        early = middle;
      end else begin
        late = middle;
      end
    end
    $display("partition 0 client 2: the last sink restart that keeps the packet is %0d cycles after its start block",
             early);
    start_block_into_full_queue(early);

    // Client 1 sending
    source[0][1].restart();
    source[0][1].active = 1'b1;
    wait_core(8 * PERIOD_CYCLES);
    start_block_episode(early, kept);
    if (kept) begin
      fail($sformatf("partition 0 client 2: packet kept behind a block of client 1, sink restarted at %0d", early));
    end
    source[0][1].stopping = 1'b1;
  endtask

  // BACKPRESSURE
  // Partition 6 carries 23 clients on its five slots, skewed by up to 52 cycles with slot 32 last, with
  // receive queues of 12 blocks. Slot 34 transmits at position 46. Odd clients send at 70% of their share and
  // wait for complete packets. A short stop of the sink fits in the queues; a long one overflows every
  // client's queue. Client 23 has no sub-slot and shows the idle deletion at its high mark.
  task automatic run_backpressure();
    int lost;
    int clients;
    cycle_limit = 200_000;
    clients = CLIENTS - 1;
    clear_plan();
    for (int k = 0; k < LOCAL_SLOTS; k++) begin
      /*verilator unroll_disable*/
      plan_slot(30 + k, LANES * ((k == 4) ? 11 : 2 * k + 1) + 2, LANES * (2 * k) + 3);
      skew[30 + k] = (k == 0) ? 1 : (k == 1) ? 2 : (k == 2) ? 4 : (k == 3) ? 3 : 0;
      for (int s = 0; s < SUBSLOTS; s++) begin
        /*verilator unroll_disable*/
        plan_subslot(30 + k, s, (LOCAL_SLOTS * (time_position(s) % 24) + k) % clients);
      end
    end
    plan_clients(6, clients, 20, 12, 0, 0);
    shape_traffic(6, 4, 40, 1);
    for (int c = 1; c < clients; c += 2) begin
      /*verilator unroll_disable*/
      plan_threshold[6][c] = 12;
      source[6][c].max_length = 12;
      rate[6][c] = 0.7 * 5.0 * 192.0 / (195.0 * 14.0 * clients);
    end
    power_up();
    bring_up();
    wait_for_lock();
    start_clients();
    test_idle_deletion(6, clients, 464);
    wait_core(300);

    // Short stop: the queues hold it all, and the line keeps its bank while the decoder catches up
    sink_mode[6] = 2;
    wait_core(150);
    sink_mode[6] = 0;
    wait_core(300);
    expect_register(partition_address(6, 16'h006), 32'h0, "RX_DROP_COUNT after a short stop");

    // Long stop: the queues overflow and every loss is counted and marked
    for (int c = 0; c < clients; c++) begin
      /*verilator unroll_disable*/
      rx_board[6][c].lossy = 1'b1;
    end
    sink_mode[6] = 2;
    wait_core(1500);
    sink_mode[6] = 0;
    wait_core(800);
    drain(20000);
    check_partitions();
    lost = 0;
    for (int c = 0; c < clients; c += 2) begin
      /*verilator unroll_disable*/
      lost += rx_board[6][c].lost_blocks;
      if (rx_board[6][c].lost_blocks == 0 && rx_board[6][c].error_words == 0) begin
        fail($sformatf("client %0d lost nothing in the long stop", c));
      end
    end
    $display("blocks dropped in the long stop by even clients: %0d", lost);

    // Recovery of every client: a packet of 16 words into a queue of 4 blocks while the sink is stopped, a
    // pause, and a short packet that must arrive whole behind exactly one error word
    for (int c = 0; c < clients; c++) begin
      /*verilator unroll_disable*/
      write_rx_region(6, c, 12 * c, 4);
      rx_board[6][c].strict = 1'b1;
    end
    sink_mode[6] = 2;
    for (int c = 0; c < clients; c++) begin
      /*verilator unroll_disable*/
      inject_packet(6, c, 16, 1);
    end
    wait_transmitted(6, 8000);
    wait_core(150);
    sink_mode[6] = 0;
    wait_core(400);
    for (int c = 0; c < clients; c++) begin
      /*verilator unroll_disable*/
      inject_packet(6, c, 3, 2);
    end
    drain(8000);
    check_partitions();
    for (int c = 0; c < clients; c++) begin
      /*verilator unroll_disable*/
      if (rx_board[6][c].resync || rx_board[6][c].expected.size() != 0) begin
        fail($sformatf("client %0d did not recover from the overflow", c));
      end
    end
  endtask

  // MULTISLOT
  // Client 7 owns the same sub-slots in three slots, the receive map orders the slots 27, 25, 26 and the far
  // end delays them by 3, 0 and 4 blocks.
  task automatic run_multislot();
    int h;
    cycle_limit = 200_000;
    clear_plan();
    plan_slot(25, 5, 21);
    plan_slot(26, 26, 51);
    plan_slot(27, 40, 8);
    skew[25] = 3;
    skew[27] = 4;
    for (int s = 0; s < SUBSLOTS; s++) begin
      /*verilator unroll_disable*/
      h = time_position(s) % 24;
      for (int k = 0; k < 3; k++) begin
        /*verilator unroll_disable*/
        plan_subslot(25 + k, s, (h % 3 == 0) ? 7 : (h + k) % 4);
      end
    end
    plan_clients(5, 8, 32, 64, 8, 16);
    for (int c = 4; c < 7; c++) begin
      plan_client[5][c] = 1'b0;
    end
    shape_traffic(5, 2, 30, 2);
    sink_mode[5] = 1;
    sink_percent[5] = 70;
    power_up();
    bring_up();
    wait_for_lock();
    start_clients();
    wait_core(2500);
    drain(20000);
    check_partitions();
    if (tx_board[5][7].sent_blocks < 100) begin
      fail($sformatf("client 7 moved only %0d blocks", tx_board[5][7].sent_blocks));
    end
  endtask

  // LONG_PACKETS
  // One client on all 480 sub-slots of slot 15 sends 1,500-byte packets at 98% of the slot's payload rate,
  // and its sink takes 70% of the cycles. A last stop of the sink overflows its receive queue. Meanwhile
  // partition 0 shows a slot that leads beyond the deskew and error blocks that meet start blocks.
  task automatic run_long_packets();
    int deadline;
    cycle_limit = 200_000;
    clear_plan();
    plan_slot(15, 33, 10);
    for (int s = 0; s < SUBSLOTS; s++) begin
      /*verilator unroll_disable*/
      plan_subslot(15, s, 14);
    end
    plan_client[3][14] = 1'b1;
    plan_tx_base[3][14] = 100;
    plan_tx_size[3][14] = 128;
    plan_threshold[3][14] = 16;
    plan_high_mark[3][14] = 24;
    plan_rx_base[3][14] = 37;
    plan_rx_size[3][14] = 40;
    plan_shadow[3] = 9;
    source[3][14].fixed_length = 188;
    source[3][14].max_gap = 2;
    source[3][14].control_percent = 0;
    rate[3][14] = 0.98 * 192.0 / (195.0 * 14.0);
    sink_mode[3] = 1;
    sink_percent[3] = 70;

    // Partition 0: client 1 on slot 1 with no receive queue, client 2 on slot 2, and slot 4 locked with idle
    // payload but not enabled for receive
    plan_slot(1, 8, 4);
    plan_slot(2, 24, 21);
    plan_slot(4, 36, 41);
    skew[1] = 1;
    skew[2] = 3;
    skew[4] = 11;
    plan_rx_enable[0][4] = 1'b0;
    plan_rx_calendar[4] = 1'b0;
    for (int s = 0; s < SUBSLOTS; s++) begin
      /*verilator unroll_disable*/
      plan_subslot(1, s, 1);
      plan_subslot(2, s, 2);
    end
    plan_clients(0, 3, 16, 64, 0, 0);
    plan_client[0][0] = 1'b0;
    plan_rx_size[0][1] = 0;
    shape_traffic(0, 2, 30, 0);
    power_up();
    bring_up();
    wait_for_lock();
    start_clients();
    source[0][1].active = 1'b0;
    source[0][2].active = 1'b0;

    // Client 1 of partition 0 receives nothing, so all its blocks count as lost
    rx_board[0][1].lossy = 1'b1;
    rx_board[0][1].resync = 1'b1;

    deadline = core_cycle + 12000;
    while (source[3][14].packets_sent < 2 && core_cycle < deadline) begin
      wait_core(100);
    end

    // A last packet shorter than the start threshold
    source[3][14].fixed_length = 3;
    while (source[3][14].packets_sent < 3 && core_cycle < deadline + 2000) begin
      wait_core(10);
    end
    if (source[3][14].packets_sent < 3) begin
      fail("the long packets were not all sent");
    end

    // Receive queue overflow in a long packet
    source[3][14].fixed_length = 188;
    rx_board[3][14].lossy = 1'b1;
    sink_mode[3] = 2;
    wait_core(1000);
    sink_mode[3] = 1;
    source[3][14].stopping = 1'b1;

    // Partition 0: slot 2 leads slot 4 beyond the deskew twice, with the leave three blocks later the second time
    source[0][2].restart();
    source[0][2].active = 1'b1;
    wait_core(10 * PERIOD_CYCLES);
    expect_events[0] = 32'h1;
    lead_beyond_deskew(16);
    lead_beyond_deskew(19);
    wait_client_quiet(0, 2, 4000);
    test_error_ahead_of_start();
    drain(8000);
    check_partitions();
    if (rx_board[3][14].lost_blocks == 0) begin
      fail("the stop of the sink dropped nothing");
    end
  endtask

  // UNDERRUN
  // Partition 7's client registers are tested first. Client 2's FIFO runs dry inside a packet, client 20
  // fills its FIFO with no sub-slot, client 5 shows the idle deletion, and a last stop of the sink overflows
  // client 2's receive queue.
  task automatic run_underrun();
    int deadline;
    int h;
    logic [31:0] data;
    cycle_limit = 200_000;
    clear_plan();
    plan_slot(35, 44, 13);
    for (int s = 0; s < SUBSLOTS; s++) begin
      /*verilator unroll_disable*/
      h = time_position(s) % 24;
      plan_tx_cal[35][s] = (h % 2 == 0) ? 2 : -1;
      plan_rx_cal[35][s] = (h % 2 == 0) ? 2 : 20;
    end
    plan_client[7][2] = 1'b1;
    plan_tx_base[7][2] = 0;
    plan_tx_size[7][2] = 64;
    plan_threshold[7][2] = 4;
    plan_high_mark[7][2] = 8;
    plan_rx_base[7][2] = 0;
    plan_rx_size[7][2] = 24;
    plan_client[7][20] = 1'b1;
    plan_tx_base[7][20] = 256;
    plan_tx_size[7][20] = 16;
    plan_threshold[7][20] = 4;
    plan_high_mark[7][20] = 8;
    plan_rx_base[7][20] = 256;
    plan_rx_size[7][20] = 64;
    source[7][2].fixed_length = 40;
    source[7][2].pause_in_packet = 1'b1;
    source[7][2].pause_after = 10;
    plan_shadow[7] = 2;
    plan_register_test[7] = 1'b1;
    power_up();
    bring_up();
    wait_for_lock();
    start_clients();
    source[7][20].active = 1'b0;
    source[7][2].pause_in_packet = 1'b1;

    // A FIFO that runs dry inside a packet
    deadline = core_cycle + 8000;
    while (tx_board[7][2].underrun_blocks < 3 && core_cycle < deadline) begin
      wait_core(50);
    end
    if (tx_board[7][2].underrun_blocks < 3) begin
      fail("no error block from a FIFO that ran dry inside a packet");
    end
    source[7][2].pause_in_packet = 1'b0;
    source[7][2].fixed_length = 0;
    wait_core(300);
    wait_client_quiet(7, 2, 20000);
    test_idle_deletion(7, 5, 320);

    // A full FIFO with no sub-slot: 30 words into 16 blocks
    ignore_room[7][20] = 1'b1;
    tx_board[7][20].lossy = 1'b1;
    source[7][20].fixed_length = 30;
    source[7][20].max_gap = 0;
    source[7][20].restart();
    source[7][20].active = 1'b1;
    wait_core(3);
    source[7][20].stopping = 1'b1;
    wait_core(200);
    if (client_tx_room[7][20]) begin
      fail("room bit of a full FIFO is high");
    end
    read_register(partition_address(7, 16'h103 + 4 * 20), data);
    if (data[9:0] != 16) begin
      fail($sformatf("FILL[20] transmit %0d with a full FIFO of 16", data[9:0]));
    end
    expect_register(partition_address(7, 16'h005), 32'd14, "TX_OVERFLOW_COUNT after 30 words into 16 blocks");
    expect_register(partition_address(7, 16'h009), 32'h0010_0000, "TX_OVERFLOW_CLIENTS");
    expect_overflow[7] = 14;
    expect_overflow_clients[7] = 32'h0010_0000;
    ignore_room[7][20] = 1'b0;

    // A word for client 31, which the partition does not have, counts without a client bit
    if (CLIENTS < 32) begin
      stray_words[7] = 1;
      while (stray_words[7] > 0) begin
        wait_core(1);
      end
      wait_core(12);
      expect_register(partition_address(7, 16'h005), 32'd15, "TX_OVERFLOW_COUNT after a word for client 31");
      expect_register(partition_address(7, 16'h009), 32'h0010_0000, "TX_OVERFLOW_CLIENTS after a word for client 31");
      expect_overflow[7] = 15;
    end

    // The stored blocks leave in order once client 20 gets sub-slots
    for (int s = 0; s < SUBSLOTS; s++) begin
      /*verilator unroll_disable*/
      if (plan_tx_cal[35][s] < 0) begin
        plan_tx_cal[35][s] = 20;
      end
    end
    for (int w = 0; w < SLOT_WORDS; w++) begin
      /*verilator unroll_disable*/
      if ((w / 2) % 2 == 1) begin
        write_calendar_word(7, 1'b0, w, plan_word(35, 1'b0, w));
      end
    end
    deadline = core_cycle + 8000;
    while (tx_board[7][20].sent_blocks < 16 && core_cycle < deadline) begin
      wait_core(50);
    end
    if (tx_board[7][20].sent_blocks < 16 || tx_board[7][20].skipped_blocks != 0) begin
      fail($sformatf("full FIFO gave %0d blocks with %0d skipped", tx_board[7][20].sent_blocks,
                     tx_board[7][20].skipped_blocks));
    end
    source[7][20].restart();
    source[7][20].fixed_length = 0;
    source[7][2].stopping = 1'b0;
    wait_core(300);

    // Receive queue overflow
    rx_board[7][2].lossy = 1'b1;
    sink_mode[7] = 2;
    wait_core(1200);
    sink_mode[7] = 0;
    wait_core(300);
    drain(15000);
    if (tx_board[7][20].skipped_blocks != 14) begin
      fail($sformatf("%0d blocks of client 20 missing on the line, 14 overflowed",
                     tx_board[7][20].skipped_blocks));
    end
    check_partitions();
  endtask

  // REGION_WRAP
  // Client 1's transmit region of 25 blocks from 496 runs past 512, so it wraps onto addresses 0 to 8, which no
  // other region uses. Client 2 stores a packet of 50 words at 32 to 81 while it owns no sub-slot, and client 1
  // then sends 36 short packets, many times its region, through every sub-slot of slot 0. Once the slot's calendar
  // is handed to client 2, its stored blocks must leave unchanged. Client 1's blocks are not defined, so they are
  // only counted.
  localparam int WRAP_CLIENT = 1;
  localparam int STORED_CLIENT = 2;
  localparam int STORED_WORDS = 50;

  task automatic run_region_wrap();
    logic [31:0] data;
    logic [63:0] word;
    int deadline;
    cycle_limit = 40_000;
    clear_plan();
    plan_tx_map[4] = 0;
    plan_tx_calendar[0] = 1'b1;
    for (int s = 0; s < SUBSLOTS; s++) begin
      /*verilator unroll_disable*/
      plan_tx_cal[0][s] = WRAP_CLIENT;
    end
    plan_client[0][WRAP_CLIENT] = 1'b1;
    plan_tx_base[0][WRAP_CLIENT] = 496;
    plan_tx_size[0][WRAP_CLIENT] = 25;
    plan_threshold[0][WRAP_CLIENT] = 1;
    plan_high_mark[0][WRAP_CLIENT] = 64;
    plan_client[0][STORED_CLIENT] = 1'b1;
    plan_tx_base[0][STORED_CLIENT] = 32;
    plan_tx_size[0][STORED_CLIENT] = 64;
    plan_threshold[0][STORED_CLIENT] = 1;
    plan_high_mark[0][STORED_CLIENT] = 64;
    tx_board[0][WRAP_CLIENT].undefined = 1'b1;
    power_up();
    bring_up();

    // Client 2's packet, stored while the slot is off
    for (int i = 0; i < STORED_WORDS; i++) begin
      /*verilator unroll_disable*/
      word = {8'hC0, 8'(STORED_CLIENT), 40'h0, 8'(i)};
      if (i == 0) begin
        inject(0, STORED_CLIENT, {word[63:8], CHAR_START}, 8'h01);
      end else begin
        inject(0, STORED_CLIENT, word, 8'h00);
      end
    end
    expect_tx_fill(0, STORED_CLIENT, STORED_WORDS, "after its packet");

    // Client 1's packets of 2 to 13 words
    write_slot_enable(0, 5'b00001, 5'b00000);
    source[0][WRAP_CLIENT].restart();
    source[0][WRAP_CLIENT].active = 1'b1;
    deadline = core_cycle + 12000;
    while (source[0][WRAP_CLIENT].packets_sent < 36 && core_cycle < deadline) begin
      source[0][WRAP_CLIENT].fixed_length = 2 + (5 * source[0][WRAP_CLIENT].packets_sent) % 12;
      wait_core(1);
    end
    source[0][WRAP_CLIENT].stopping = 1'b1;
    if (source[0][WRAP_CLIENT].packets_sent < 36) begin
      fail($sformatf("bench: client %0d sent %0d of its 36 packets", WRAP_CLIENT,
                     source[0][WRAP_CLIENT].packets_sent));
    end
    wait_core(25 * PERIOD_CYCLES + 100);

    // Calendar handed to client 2 while the slot is off, and its terminate word
    write_slot_enable(0, 5'b00000, 5'b00000);
    for (int s = 0; s < SUBSLOTS; s++) begin
      /*verilator unroll_disable*/
      plan_tx_cal[0][s] = STORED_CLIENT;
    end
    for (int w = 0; w < SLOT_WORDS; w++) begin
      /*verilator unroll_disable*/
      write_calendar_word(0, 1'b0, w, plan_word(0, 1'b0, w));
    end
    inject(0, STORED_CLIENT, {{7{CHAR_IDLE}}, CHAR_TERMINATE}, 8'hFF);
    expect_tx_fill(0, STORED_CLIENT, STORED_WORDS + 1, "with its terminate block");
    wait_core(60);

    // Client 2's blocks out
    write_slot_enable(0, 5'b00001, 5'b00000);
    deadline = core_cycle + (STORED_WORDS + 10) * PERIOD_CYCLES + 400;
    while (tx_board[0][STORED_CLIENT].expected.size() != 0 && core_cycle < deadline) begin
      wait_core(PERIOD_CYCLES);
    end
    if (tx_board[0][STORED_CLIENT].sent_blocks != STORED_WORDS + 1) begin
      fail($sformatf("client %0d: %0d of its %0d stored blocks left unchanged after client %0d's region wrapped",
                     STORED_CLIENT, tx_board[0][STORED_CLIENT].sent_blocks, STORED_WORDS + 1, WRAP_CLIENT));
    end
    read_register(partition_address(0, 16'h008), data);
    if (data[STORED_CLIENT]) begin
      fail($sformatf("TX_UNDERRUN_CLIENTS %h marks client %0d", data, STORED_CLIENT));
    end
    read_register(partition_address(0, 16'h009), data);
    if (data[STORED_CLIENT]) begin
      fail($sformatf("TX_OVERFLOW_CLIENTS %h marks client %0d", data, STORED_CLIENT));
    end
    expect_register(partition_address(0, 16'h103 + 4 * STORED_CLIENT), 32'h0,
                    $sformatf("FILL[%0d] after its packet left", STORED_CLIENT));
    $display("client %0d's region runs past 512, so its blocks are not checked: %0d left in order, %0d out of order",
             WRAP_CLIENT, tx_board[0][WRAP_CLIENT].sent_blocks, tx_board[0][WRAP_CLIENT].stray_blocks);
  endtask

  // DESKEW_EVERY_SLOT
  // Every local slot of every partition carries a stream that the bench makes up, with data for client 7 in a few
  // groups. The slots form a slow group and a fast group whose far ends run 4 blocks ahead, and the fast group's
  // receive positions follow the slow group's in the period, so the two stay within 56 cycles. In frame 2 of the
  // slow group the slow slots leave and the fast slots take part alone, and the slow slots then join while their
  // far ends are about 4 blocks behind the last released index: their first blocks must be discarded without an
  // event. Near the end of frame 2 the fast slots leave and join again just after their own frame boundary, while
  // the release index is still in frame 2, so their first blocks are later than it and must be kept. A second
  // pass after a reset swaps the groups, so each slot joins once behind and once ahead of the release index.
  // Partitions run the same events, each 4 periods after the one before.
  localparam int EVERY_CLIENT = 7;
  localparam int EVERY_LEAD = 4;                   // blocks that the fast group runs ahead
  localparam int EVERY_SPACING = 4;                // periods between the events of consecutive partitions
  localparam int EVERY_FIRST_START [2] = '{180, 110};  // receive line period of partition 0's first slow frame start
  localparam int EVERY_FRAME = 2;                  // slow group's frame of the events
  localparam int EVERY_LEAVE_BLOCK = 8;
  localparam int EVERY_BEHIND_BLOCK = 48;
  localparam int EVERY_AHEAD_LEAVE_BLOCK = 150;
  localparam int EVERY_MAY = PERIOD_CYCLES;        // cycles about an enable write in which a block may or may not count
  localparam int EVERY_HELD = 6 * PERIOD_CYCLES;   // cycles before a leave whose blocks may still be held

  localparam int EVERY_FORBIDDEN = 0;
  localparam int EVERY_REQUIRED = 1;
  localparam int EVERY_EITHER = 2;

  localparam int EVERY_LEAVE = 0;
  localparam int EVERY_JOIN_AHEAD = 1;
  localparam int EVERY_JOIN_BEHIND = 2;

  bit every_on = 1'b0;
  logic [4:0] every_fast [PARTITIONS];
  int every_cycle [SLOTS];                         // receive line cycle of each slot
  bit every_initial [SLOTS];                       // the slot takes part from bring-up
  int every_sent_slot [PARTITIONS][$];             // data blocks on the receive line
  int every_sent_index [PARTITIONS][$];
  int every_sent_line [PARTITIONS][$];
  int every_got [int];                             // deliveries by slot and index
  int every_last_key [PARTITIONS];
  int every_words [PARTITIONS];
  int every_events [SLOTS];                        // enable writes that changed the slot
  int every_kind [SLOTS][4];
  int every_start [SLOTS][4];
  int every_answer [SLOTS][4];
  int every_low [SLOTS][4];                        // join behind: its blocks up to here must be discarded
  int every_high [SLOTS][4];                       // and those above here must be kept

  function automatic int every_key(input int slot, input int index);
    return 4096 * slot + index;
  endfunction

  // Receive line and client monitor
  always @(posedge core_clk) begin
    logic [65:0] block;
    int p;
    int slot;
    int index;
    int key;
    if (every_on && core_live) begin
      for (int l = 0; l < LANES; l++) begin
        /*verilator unroll_disable*/
        block = line_rx_data[66 * l +: 66];
        if (line_rx_valid[l] && block[65:64] == 2'b01 && block[63:56] == 8'hA5) begin
          slot = int'(block[55:48]);
          p = slot / LOCAL_SLOTS;
          every_sent_slot[p].push_back(slot);
          every_sent_index[p].push_back(int'(block[47:32]));
          every_sent_line[p].push_back(int'(block[31:0]));
        end
      end
      for (int q = 0; q < PARTITIONS; q++) begin
        /*verilator unroll_disable*/
        if (client_rx_valid[q] && client_rx_ready[q]) begin
          if (client_rx_control[q] != 8'h00 || client_rx_data[q][63:56] != 8'hA5
              || int'(client_rx_data[q][55:48]) / LOCAL_SLOTS != q || client_rx_id[q] != 5'(EVERY_CLIENT)) begin
            fail($sformatf("partition %0d client %0d received word %h/%h, which no slot of the partition carried", q,
                           client_rx_id[q], client_rx_data[q], client_rx_control[q]));
            continue;
          end
          slot = int'(client_rx_data[q][55:48]);
          index = int'(client_rx_data[q][47:32]);
          key = LOCAL_SLOTS * index + slot % LOCAL_SLOTS;
          if (key <= every_last_key[q]) begin
            fail({$sformatf("partition %0d received slot %0d's block of index %0d out of order, ", q, slot, index),
                  $sformatf("after index %0d of slot %0d", every_last_key[q] / LOCAL_SLOTS,
                            LOCAL_SLOTS * q + every_last_key[q] % LOCAL_SLOTS)});
          end
          every_last_key[q] = key;
          every_words[q]++;
          if (every_got.exists(every_key(slot, index))) begin
            every_got[every_key(slot, index)]++;
          end else begin
            every_got[every_key(slot, index)] = 1;
          end
        end
      end
    end
  end

  // Index of the slot's newest block on the receive line
  function automatic int every_line_index(input int slot);
    return (rx_cycle >= every_cycle[slot] ? rx_base : rx_base - 1) + far_shift[slot];
  endfunction

  // Whether a data block of a slot, on the line in a given cycle, must reach the client, must not, or either
  function automatic int every_class(input int slot, input int line, input int index);
    int verdict;
    verdict = every_initial[slot] ? EVERY_REQUIRED : EVERY_FORBIDDEN;
    for (int i = 0; i < every_events[slot]; i++) begin
      /*verilator unroll_disable*/
      if (every_kind[slot][i] == EVERY_LEAVE) begin
        if (line < every_start[slot][i] - EVERY_HELD) begin
          return verdict;
        end
        if (line <= every_answer[slot][i] + EVERY_MAY) begin
          return EVERY_EITHER;
        end
        verdict = EVERY_FORBIDDEN;
      end else begin
        if (line < every_start[slot][i] - EVERY_MAY) begin
          return verdict;
        end
        if (every_kind[slot][i] == EVERY_JOIN_AHEAD) begin
          if (line <= every_answer[slot][i] + EVERY_MAY) begin
            return EVERY_EITHER;
          end
          verdict = EVERY_REQUIRED;
        end else if (index <= every_low[slot][i]) begin
          verdict = EVERY_FORBIDDEN;
        end else if (index <= every_high[slot][i]) begin
          verdict = EVERY_EITHER;
        end else begin
          verdict = EVERY_REQUIRED;
        end
      end
    end
    return verdict;
  endfunction

  // Waits for the cycle of the receive line period in which partition p's slow group sends the given index
  task automatic every_wait(input int p, input int index, input int cycle, input string what);
    int period;
    int slow;
    slow = every_fast[p][0] ? LOCAL_SLOTS - 1 : 0;
    period = index - far_shift[LOCAL_SLOTS * p + slow];
    if (rx_base > period || (rx_base == period && rx_cycle > cycle)) begin
      fail($sformatf("bench: partition %0d's %s is late", p, what));
      return;
    end
    while (!(rx_base == period && rx_cycle == cycle)) begin
      wait_core(1);
    end
  endtask

  // One enable write for partition p, noted for each slot that it changes
  task automatic every_enable(input int p, input logic [4:0] receive, input bit behind);
    logic [4:0] previous;
    int start;
    int low;
    int high;
    int slot;
    int event_number;
    previous = rx_enable[p];
    start = core_cycle;
    low = 32'h7FFF_FFFF;
    high = -1;
    for (int k = 0; k < LOCAL_SLOTS; k++) begin
      /*verilator unroll_disable*/
      if (previous[k]) begin
        low = every_line_index(LOCAL_SLOTS * p + k) < low ? every_line_index(LOCAL_SLOTS * p + k) : low;
      end
    end
    write_slot_enable(p, 5'b00000, receive);
    for (int k = 0; k < LOCAL_SLOTS; k++) begin
      /*verilator unroll_disable*/
      if (previous[k] && receive[k]) begin
        high = every_line_index(LOCAL_SLOTS * p + k) > high ? every_line_index(LOCAL_SLOTS * p + k) : high;
      end
    end
    for (int k = 0; k < LOCAL_SLOTS; k++) begin
      /*verilator unroll_disable*/
      slot = LOCAL_SLOTS * p + k;
      event_number = every_events[slot];
      if (previous[k] != receive[k] && event_number < 4) begin
        every_kind[slot][event_number] = !receive[k] ? EVERY_LEAVE : behind ? EVERY_JOIN_BEHIND : EVERY_JOIN_AHEAD;
        every_start[slot][event_number] = start;
        every_answer[slot][event_number] = core_cycle;
        every_low[slot][event_number] = low - 2;
        every_high[slot][event_number] = high + 1;
        every_events[slot] = event_number + 1;
      end
    end
  endtask

  // Every data block that came on the line up to the given cycle against what the client received
  task automatic every_check_delivery(input int last_line, input int pass);
    int slot;
    int count;
    int verdict;
    int required;
    int missing;
    int forbidden;
    int discarded;
    int key;
    for (int p = 0; p < PARTITIONS; p++) begin
      /*verilator unroll_disable*/
      required = 0;
      missing = 0;
      forbidden = 0;
      discarded = 0;
      foreach (every_sent_slot[p][i]) begin
        /*verilator unroll_disable*/
        if (every_sent_line[p][i] > last_line) begin
          break;
        end
        slot = every_sent_slot[p][i];
        key = every_key(slot, every_sent_index[p][i]);
        count = every_got.exists(key) ? every_got[key] : 0;
        verdict = every_class(slot, every_sent_line[p][i], every_sent_index[p][i]);
        required += int'(verdict == EVERY_REQUIRED);
        discarded += int'(verdict == EVERY_FORBIDDEN);
        if (count > 1) begin
          fail($sformatf("pass %0d: partition %0d received slot %0d's block of index %0d %0d times", pass, p, slot,
                         every_sent_index[p][i], count));
        end else if (verdict == EVERY_REQUIRED && count == 0) begin
          if (missing == 0) begin
            fail($sformatf("pass %0d: partition %0d never received slot %0d's block of index %0d (line cycle %0d)",
                           pass, p, slot, every_sent_index[p][i], every_sent_line[p][i]));
          end
          missing++;
        end else if (verdict == EVERY_FORBIDDEN && count == 1) begin
          if (forbidden == 0) begin
            fail({$sformatf("pass %0d: partition %0d received slot %0d's block of index %0d ", pass, p, slot,
                            every_sent_index[p][i]),
                  $sformatf("(line cycle %0d), which had to be discarded", every_sent_line[p][i])});
          end
          forbidden++;
        end
      end
      $display("pass %0d partition %0d: %0d data blocks delivered, %0d required, %0d to be discarded, %0d missing, %s",
               pass, p, every_words[p], required, discarded, missing,
               $sformatf("%0d delivered that had to be discarded", forbidden));
    end
  endtask

  // Receive calendar words of the data groups, from the given group to the last, for every slot of every partition
  task automatic every_calendar(input int words [$], input int first, input int last,
                                input int entries [ENTRIES_PER_WORD]);
    for (int i = first; i <= last; i++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PARTITIONS; p++) begin
        /*verilator unroll_disable*/
        for (int k = 0; k < LOCAL_SLOTS; k++) begin
          /*verilator unroll_disable*/
          write_calendar_word(p, 1'b1, words[4 * k + i], calendar_value(entries, plan_shadow[p]));
        end
      end
    end
  endtask

  task automatic every_pass(input int pass, input logic [4:0] fast);
    int slot;
    int order;
    int position;
    int base;
    int words [$];
    int entries [ENTRIES_PER_WORD];
    int frame_base;
    clear_plan();
    every_got.delete();
    for (int p = 0; p < PARTITIONS; p++) begin
      /*verilator unroll_disable*/
      every_fast[p] = fast;
      every_last_key[p] = -1;
      every_words[p] = 0;
      every_sent_slot[p].delete();
      every_sent_index[p].delete();
      every_sent_line[p].delete();
      base = EVERY_FIRST_START[pass] + EVERY_SPACING * p;

      // Slow slots first in the period, two cycles apart, partitions p and p + 4 interleaved on lane p mod 4
      order = 0;
      for (int group = 0; group < 2; group++) begin
        /*verilator unroll_disable*/
        for (int k = 0; k < LOCAL_SLOTS; k++) begin
          /*verilator unroll_disable*/
          if (fast[k] != group[0]) begin
            continue;
          end
          slot = LOCAL_SLOTS * p + k;
          every_cycle[slot] = p % LANES + p / LANES + 2 * order;
          position = LANES * every_cycle[slot] + p % LANES;
          plan_rx_map[position] = slot;
          line_rx_slot[position] = slot;
          far_stream[slot] = 1'b1;
          far_shift[slot] = FRAME_BLOCKS - base + (fast[k] ? EVERY_LEAD : 0);
          every_initial[slot] = !fast[k];
          every_events[slot] = 0;
          order++;
        end
      end
      plan_rx_enable[p] = ~fast;
      plan_lock[p] = 5'b11111;
      plan_client[p][EVERY_CLIENT] = 1'b1;
      plan_rx_size[p][EVERY_CLIENT] = 64;
      sink_check[p] = 1'b0;
    end

    // Data around the joins: groups 5 and 6 of frame 2, group 23 of frame 2 and group 0 of frame 3
    for (int k = 0; k < LOCAL_SLOTS; k++) begin
      /*verilator unroll_disable*/
      edge_data(k, EVERY_FRAME, 5, 6, words);
      edge_data(k, EVERY_FRAME, GROUPS - 1, GROUPS - 1, words);
      edge_data(k, EVERY_FRAME + 1, 0, 0, words);
    end
    for (int j = 0; j < ENTRIES_PER_WORD; j++) begin
      /*verilator unroll_disable*/
      entries[j] = EVERY_CLIENT;
    end

    power_up();
    bring_up();
    if (rx_base > EVERY_FIRST_START[pass] - EVERY_LEAD - 2) begin
      fail($sformatf("bench: bring-up ended in receive period %0d, after partition 0's first frame start", rx_base));
    end
    every_on = 1'b1;
    if (pass == 0) begin
      every_calendar(words, 0, 3, entries);
    end
    frame_base = EVERY_FRAME * FRAME_BLOCKS;

    // Slow slots leave and fast slots take part alone
    for (int p = 0; p < PARTITIONS; p++) begin
      /*verilator unroll_disable*/
      every_wait(p, frame_base + EVERY_LEAVE_BLOCK, 0, "leave of the slow slots");
      every_enable(p, fast, 1'b0);
    end

    // Slow slots join behind the last released index
    for (int p = 0; p < PARTITIONS; p++) begin
      /*verilator unroll_disable*/
      every_wait(p, frame_base + EVERY_BEHIND_BLOCK, 0, "join behind");
      every_enable(p, 5'b11111, 1'b1);
    end

    // Fast slots leave, then join ahead across their frame boundary
    for (int p = 0; p < PARTITIONS; p++) begin
      /*verilator unroll_disable*/
      every_wait(p, frame_base + EVERY_AHEAD_LEAVE_BLOCK, 0, "leave of the fast slots");
      every_enable(p, ~fast, 1'b0);
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      /*verilator unroll_disable*/
      every_wait(p, frame_base + FRAME_BLOCKS - EVERY_LEAD, 0, "join ahead");
      every_enable(p, 5'b11111, 1'b0);
    end

    wait_core(40 * PERIOD_CYCLES);
    every_check_delivery(core_cycle - 8 * PERIOD_CYCLES, pass);
    check_partitions();
    every_on = 1'b0;
  endtask

  task automatic run_deskew_every_slot();
    cycle_limit = 40_000;
    every_pass(0, 5'b11100);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_core(2);
    every_pass(1, 5'b00011);
  endtask

  // DESKEW_HALF_EDGE
  // Slot A (local slot 0) of every partition is enabled for receive alone and carries a stream that the bench
  // makes up, with data for client 4 in a few sub-slots. Slot B (local slot 1) is locked and carries the same
  // stream 1,949 indices ahead, at the receive line cycle two before A's. B joins soon after a block of A, so that
  // B's next block is 1,950 indices after the last one released, which is not later. Every block of B is then
  // discarded, A's blocks wait and overflow with deskew_error, and no block of either slot reaches the client until
  // B leaves. B carries data for the client too.
  // The first join follows A's block 109 of frame 2, where the release index and B's head are 10 frames apart, and
  // the second follows block 194, where they are 9 frames apart. Where the write lands within its access is not
  // specified, so each partition starts it at another cycle after A's block.
  localparam int EDGE_CLIENT = 4;
  localparam int EDGE_AHEAD = 1949;
  localparam int EDGE_SPACING = 4;                  // periods between the joins of consecutive partitions
  localparam int EDGE_FIRST_PERIOD = 380;           // receive line period of partition 0's first join
  localparam int EDGE_FIRST_INDEX = 2 * FRAME_BLOCKS + 109;
  localparam int EDGE_SECOND_INDEX = 2 * FRAME_BLOCKS + 194;
  localparam int EDGE_HOLD = 8;                     // periods that B takes part at least

  function automatic int edge_line_cycle(input int p);
    return 2 + p;
  endfunction

  // Cycles from A's block on the line to the start of B's enable write
  function automatic int edge_offset(input int p);
    case (p)
      0: return -1;
      1: return 0;
      2: return 2;
      3: return 3;
      4: return 4;
      5: return 5;
      6: return 7;
      default: return 8;
    endcase
  endfunction

  task automatic edge_round(input int index);
    logic [31:0] data;
    int period;
    for (int p = 0; p < PARTITIONS; p++) begin
      /*verilator unroll_disable*/
      period = index - far_shift[LOCAL_SLOTS * p];
      if (rx_base > period - 1 || (rx_base == period - 1 && rx_cycle >= edge_line_cycle(p))) begin
        fail($sformatf("bench: partition %0d's join after index %0d is late", p, index));
        return;
      end
      while (!(rx_base == period - 1 && rx_cycle == edge_line_cycle(p))) begin
        wait_core(1);
      end
      wait_core(PERIOD_CYCLES + edge_offset(p));
      edge_join_index[p] = index;
      edge_may_from[p].push_back(core_cycle - 2 * PERIOD_CYCLES);
      edge_may_to[p].push_back(32'h7FFF_FFFF);
      edge_held_out[p] = 0;
      write_slot_enable(p, 5'b00000, 5'b00011);
      edge_hold_after[p] = core_cycle;
      edge_join_cycle[p] = core_cycle;
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      /*verilator unroll_disable*/
      if (core_cycle < edge_join_cycle[p] + EDGE_HOLD * PERIOD_CYCLES) begin
        wait_core(edge_join_cycle[p] + EDGE_HOLD * PERIOD_CYCLES - core_cycle);
      end
      read_register(partition_address(p, 16'h002), data);
      if (!data[0]) begin
        fail($sformatf("partition %0d, join after index %0d: deskew_error not set %0d cycles after slot %0d joined",
                       p, index, core_cycle - edge_join_cycle[p], LOCAL_SLOTS * p + 1));
      end
      edge_hold_after[p] = -1;
      write_slot_enable(p, 5'b00000, 5'b00001);
      edge_may_to[p][edge_may_to[p].size() - 1] = core_cycle + PERIOD_CYCLES;
    end

    // deskew_error cleared once every slot A releases on its own again
    wait_core(EDGE_HOLD * PERIOD_CYCLES);
    for (int p = 0; p < PARTITIONS; p++) begin
      /*verilator unroll_disable*/
      write_register(partition_address(p, 16'h002), 32'h1);
    end
  endtask

  // Gives data blocks to a range of groups of one frame in the slot's stream in every partition, and notes their
  // calendar words.
  function automatic void edge_data(input int local_slot, input int frame, input int first, input int last,
                                    inout int words [$]);
    for (int g = first; g <= last; g++) begin
      /*verilator unroll_disable*/
      words.push_back(calendar_word(local_slot, 20 * g + frame));
      for (int p = 0; p < PARTITIONS; p++) begin
        /*verilator unroll_disable*/
        far_data[LOCAL_SLOTS * p + local_slot][20 * g + frame] = 1'b1;
      end
    end
  endfunction

  task automatic run_deskew_half_edge();
    int slot;
    int position;
    int entries [ENTRIES_PER_WORD];
    int words [$];
    cycle_limit = 40_000;
    clear_plan();
    for (int p = 0; p < PARTITIONS; p++) begin
      /*verilator unroll_disable*/
      slot = LOCAL_SLOTS * p;
      position = LANES * edge_line_cycle(p) + p % LANES;
      plan_rx_map[position] = slot;
      line_rx_slot[position] = slot;
      position = LANES * (edge_line_cycle(p) - 2) + p % LANES;
      plan_rx_map[position] = slot + 1;
      line_rx_slot[position] = slot + 1;
      far_stream[slot] = 1'b1;
      far_stream[slot + 1] = 1'b1;
      far_shift[slot] = EDGE_FIRST_INDEX - EDGE_FIRST_PERIOD - EDGE_SPACING * p;
      far_shift[slot + 1] = far_shift[slot] + EDGE_AHEAD;
      plan_rx_enable[p] = 5'b00001;
      plan_lock[p] = 5'b00011;
      plan_client[p][EDGE_CLIENT] = 1'b1;
      plan_rx_size[p][EDGE_CLIENT] = 64;
      sink_check[p] = 1'b0;
      edge_check[p] = 1'b1;
      edge_slot[p] = slot;
    end

    // Data around each join. A carries it in groups 11 to 14 and 21 to 23 of frame 2 and in group 0 of frame 3,
    // B in the groups that it sends while it takes part.
    edge_data(0, 2, 11, 14, words);
    edge_data(0, 2, 21, 23, words);
    edge_data(0, 3, 0, 0, words);
    edge_data(1, 12, 13, 17, words);
    edge_data(1, 12, 23, 23, words);
    edge_data(1, 13, 0, 3, words);
    for (int j = 0; j < ENTRIES_PER_WORD; j++) begin
      /*verilator unroll_disable*/
      entries[j] = EDGE_CLIENT;
    end
    power_up();
    bring_up();
    for (int p = 0; p < PARTITIONS; p++) begin
      /*verilator unroll_disable*/
      foreach (words[i]) begin
        /*verilator unroll_disable*/
        write_calendar_word(p, 1'b1, words[i], calendar_value(entries, plan_shadow[p]));
      end
    end
    wait_for_lock();
    for (int p = 0; p < PARTITIONS; p++) begin
      /*verilator unroll_disable*/
      expect_register(partition_address(p, 16'h002), 32'h0, $sformatf("partition %0d EVENTS before any join", p));
    end

    edge_round(EDGE_FIRST_INDEX);
    edge_round(EDGE_SECOND_INDEX);
    wait_core(10 * PERIOD_CYCLES);

    // Blocks from outside the joins that never arrived
    for (int p = 0; p < PARTITIONS; p++) begin
      /*verilator unroll_disable*/
      foreach (edge_sent[p][i]) begin
        /*verilator unroll_disable*/
        if (edge_sent[p][i] < core_cycle - 10 * PERIOD_CYCLES && edge_required(p, edge_sent[p][i])) begin
          fail($sformatf("partition %0d client %0d never received slot %0d's block of index %0d (line cycle %0d)", p,
                         EDGE_CLIENT, edge_slot[p], edge_sent_index[p][i], edge_sent[p][i]));
          break;
        end
      end
      $display("partition %0d: %0d data blocks of slot %0d delivered", p, edge_words[p], edge_slot[p]);
    end
    check_partitions();
  endtask

  // DESKEW_JOIN
  // Partition 0's slots 0, 1 and 2 (A, B and C) take each index 55 cycles apart from A to C, 54 from A to B and 1
  // from B to C: A at receive line cycle 1, B at cycle 13 three blocks behind A, and C at cycle 0 four blocks
  // behind A. Client 3 owns every sub-slot of A and C and sends packets, and B carries idle payload from a stream
  // that the bench makes up. B's receive enable is cleared and set again 48 times, each write 84 to 97 cycles after
  // the last, with the setting writes started in every cycle of the line period in turn. The slots stay within 4
  // blocks, so no join may raise deskew_error or cost the client a block.
  localparam int JOIN_CLIENT = 3;
  localparam int JOINS = 48;
  localparam int JOIN_GAP = 84;

  task automatic wait_write_phase(input int since, input int phase);
    if (core_cycle < since + JOIN_GAP) begin
      wait_core(since + JOIN_GAP - core_cycle);
    end
    while (rx_cycle != phase) begin
      wait_core(1);
    end
  endtask

  task automatic run_deskew_join();
    logic [31:0] data;
    int last_write;
    int phase;
    bit error_seen;
    cycle_limit = 40_000;
    clear_plan();
    plan_slot(0, 8, 4);
    plan_slot(2, 42, 2);
    skew[0] = 1;
    skew[2] = 5;
    plan_rx_map[53] = 1;
    line_rx_slot[53] = 1;
    far_stream[1] = 1'b1;
    far_shift[1] = -4;
    plan_rx_enable[0][1] = 1'b1;
    plan_lock[0][1] = 1'b1;
    for (int s = 0; s < SUBSLOTS; s++) begin
      /*verilator unroll_disable*/
      plan_subslot(0, s, JOIN_CLIENT);
      plan_subslot(2, s, JOIN_CLIENT);
    end
    plan_client[0][JOIN_CLIENT] = 1'b1;
    plan_tx_size[0][JOIN_CLIENT] = 48;
    plan_rx_size[0][JOIN_CLIENT] = 64;
    shape_traffic(0, 2, 30, 2);
    power_up();
    bring_up();
    wait_for_lock();
    start_clients();
    wait_core(300);

    error_seen = 1'b0;
    last_write = core_cycle;
    for (int turn = 0; turn < JOINS; turn++) begin
      /*verilator unroll_disable*/
      wait_write_phase(last_write, (3 * turn + 9) % PERIOD_CYCLES);
      last_write = core_cycle;
      write_slot_enable(0, tx_enable[0], rx_enable[0] & 5'b11101);

      phase = (5 * turn) % PERIOD_CYCLES;
      wait_write_phase(last_write, phase);
      last_write = core_cycle;
      write_slot_enable(0, tx_enable[0], rx_enable[0] | 5'b00010);

      // deskew_error after this join
      if (!error_seen) begin
        wait_core(last_write + 50 - core_cycle);
        read_register(partition_address(0, 16'h002), data);
        if (data[0]) begin
          error_seen = 1'b1;
          fail($sformatf("deskew_error set by join %0d of slot 1, its enable written from receive line cycle %0d",
                         turn + 1, phase));
        end
      end
    end
    drain(10000);
    check_partitions();
  endtask

  // DESKEW_DROP_OLDEST
  // Partition 0's slots 1 and 2 (A and C) take part in the deskew, and slot 0 (B) is locked but not enabled. All
  // three carry streams that the bench makes up: A at receive line cycle 1 with data for client 6 in every payload
  // block, C at cycle 3 four blocks behind A, and B at cycle 7 five blocks behind A with idle payload. A thus holds
  // five blocks from its own block to C's block of the same period, which completes the earliest index.
  // In each episode B joins after C's block of index m - 3 and before C's block m. Every block of B is behind the
  // last released index and is discarded, so B holds back the release of each index that C completes while it takes
  // part, and A's next block arrives as A's sixth while A's oldest is not being released. Only that oldest block may
  // be dropped, with deskew_error. B stays past A's block m + 5, which costs A its block m, and leaves before A's
  // block m + 8. Where each write lands within its access is not specified, so B may first hold back index m - 2 or
  // m - 1 and may stay until A's block m + 6 or m + 7, each costing A its oldest block once more. A sends idle blocks
  // at those four indices, so the client must miss exactly A's block m and receive every other one in order.
  localparam int DROP_CLIENT = 6;
  localparam int DROP_EPISODES = 6;
  localparam int DROP_SLOT_A = 1;
  localparam int DROP_SLOT_B = 0;
  localparam int DROP_SLOT_C = 2;
  localparam int DROP_CYCLE_A = 1;
  localparam int DROP_CYCLE_B = 7;
  localparam int DROP_CYCLE_C = 3;
  localparam int DROP_UNSURE = 6;                  // cycles after a block in which a join or leave may count for it

  task automatic run_deskew_drop_oldest();
    logic [4:0] steady;
    logic [4:0] joined;
    int period;
    int index;
    int origin;
    int join_start;
    int join_answer;
    int leave_first;
    int leave_last;
    int leave_start;
    logic [31:0] data;
    cycle_limit = 40_000;
    clear_plan();
    steady = 5'(1 << DROP_SLOT_A) | 5'(1 << DROP_SLOT_C);
    joined = steady | 5'(1 << DROP_SLOT_B);
    plan_rx_map[LANES * DROP_CYCLE_A] = DROP_SLOT_A;
    line_rx_slot[LANES * DROP_CYCLE_A] = DROP_SLOT_A;
    plan_rx_map[LANES * DROP_CYCLE_B] = DROP_SLOT_B;
    line_rx_slot[LANES * DROP_CYCLE_B] = DROP_SLOT_B;
    plan_rx_map[LANES * DROP_CYCLE_C] = DROP_SLOT_C;
    line_rx_slot[LANES * DROP_CYCLE_C] = DROP_SLOT_C;
    far_stream[DROP_SLOT_A] = 1'b1;
    far_stream[DROP_SLOT_B] = 1'b1;
    far_stream[DROP_SLOT_C] = 1'b1;
    far_shift[DROP_SLOT_A] = 1000;
    far_shift[DROP_SLOT_B] = far_shift[DROP_SLOT_A] - 5;
    far_shift[DROP_SLOT_C] = far_shift[DROP_SLOT_A] - 4;
    plan_rx_enable[0] = steady;
    plan_lock[0] = joined;
    plan_rx_calendar[DROP_SLOT_A] = 1'b1;
    for (int s = 0; s < SUBSLOTS; s++) begin
      /*verilator unroll_disable*/
      plan_rx_cal[DROP_SLOT_A][s] = DROP_CLIENT;
    end
    plan_client[0][DROP_CLIENT] = 1'b1;
    plan_rx_size[0][DROP_CLIENT] = 64;
    sink_check[0] = 1'b0;
    edge_check[0] = 1'b1;
    edge_slot[0] = DROP_SLOT_A;
    power_up();
    bring_up();
    wait_for_lock();
    wait_core(6 * PERIOD_CYCLES);
    expect_register(partition_address(0, 16'h002), 32'h0, "partition 0 EVENTS before any join");
    for (int s = 0; s < SUBSLOTS; s++) begin
      /*verilator unroll_disable*/
      far_data[DROP_SLOT_A][s] = 1'b1;
    end
    wait_core(4 * PERIOD_CYCLES);

    for (int episode = 0; episode < DROP_EPISODES; episode++) begin
      /*verilator unroll_disable*/

      // Index m, with m - 2 to m + 5 in the payload of one frame
      period = rx_base + 8;
      index = index_step(0, period + far_shift[DROP_SLOT_C] + 3);
      while (block_of(index) < 5 || block_of(index) > FRAME_BLOCKS - 6) begin
        period++;
        index = index_step(0, period + far_shift[DROP_SLOT_C] + 3);
      end
      for (int k = 1; k <= 2; k++) begin
        /*verilator unroll_disable*/
        far_idle_index[DROP_SLOT_A].push_back(index_step(0, index - k));
        far_idle_index[DROP_SLOT_A].push_back(index_step(0, index + k));
      end
      edge_drop_index[0].push_back(index);

      // Join after C's block m - 3, answered by C's block m
      while (!(rx_base == period && rx_cycle == DROP_CYCLE_C)) begin
        wait_core(1);
      end
      origin = core_cycle;
      wait_core(DROP_UNSURE + 1 + 2 * episode);
      join_start = core_cycle;
      write_slot_enable(0, 5'b00000, joined);
      join_answer = core_cycle;
      if (join_answer > origin + 3 * PERIOD_CYCLES) begin
        fail($sformatf("bench: episode %0d's join answered in cycle %0d, after slot %0d's block of index %0d", episode,
                       join_answer, DROP_SLOT_C, index));
      end

      // Leave after A's block m + 5, answered 6 cycles ahead of A's block m + 8, so that the index that B held
      // back is being released when that block arrives
      leave_first = origin + 4 * PERIOD_CYCLES - (DROP_CYCLE_C - DROP_CYCLE_A) + DROP_UNSURE + 1;
      leave_last = origin + 7 * PERIOD_CYCLES - (DROP_CYCLE_C - DROP_CYCLE_A) - DROP_UNSURE;
      wait_core(leave_first + 3 * (DROP_EPISODES - 1 - episode) / 2 - core_cycle);
      leave_start = core_cycle;
      write_slot_enable(0, 5'b00000, steady);
      if (core_cycle > leave_last) begin
        fail($sformatf("bench: episode %0d's leave answered in cycle %0d, later than cycle %0d", episode, core_cycle,
                       leave_last));
      end
      $display("episode %0d: slot %0d's block of index %0d in cycle %0d, slot %0d joins in cycles %0d to %0d %s",
               episode, DROP_SLOT_C, index_step(0, index - 3), origin, DROP_SLOT_B, join_start, join_answer,
               $sformatf("and leaves in %0d to %0d, slot %0d must drop index %0d", leave_start, core_cycle,
                         DROP_SLOT_A, index));

      // deskew_error set, then cleared for the next episode
      wait_core(8 * PERIOD_CYCLES);
      read_register(partition_address(0, 16'h002), data);
      if (!data[0]) begin
        fail($sformatf("partition 0: deskew_error not set after slot %0d's block of index %0d arrived as its sixth",
                       DROP_SLOT_A, index_step(0, index + 5)));
      end
      write_register(partition_address(0, 16'h002), 32'h1);
      expect_register(partition_address(0, 16'h002), 32'h0, "partition 0 EVENTS after its clear");
    end

    // Blocks that never arrived, and the dropped ones found missing
    wait_core(10 * PERIOD_CYCLES);
    foreach (edge_sent[0][i]) begin
      /*verilator unroll_disable*/
      if (edge_sent[0][i] < core_cycle - 10 * PERIOD_CYCLES && !edge_must_drop(0, edge_sent_index[0][i])) begin
        fail($sformatf("partition 0 client %0d never received slot %0d's block of index %0d (line cycle %0d)",
                       DROP_CLIENT, DROP_SLOT_A, edge_sent_index[0][i], edge_sent[0][i]));
        break;
      end
    end
    if (edge_dropped[0] != DROP_EPISODES) begin
      fail($sformatf("partition 0: %0d of slot %0d's %0d blocks to drop found missing", edge_dropped[0], DROP_SLOT_A,
                     DROP_EPISODES));
    end
    $display("partition 0: %0d data blocks of slot %0d delivered, %0d dropped as required, %0d lost", edge_words[0],
             DROP_SLOT_A, edge_dropped[0], edge_lost[0]);
    check_partitions();
  endtask

  // DESKEW_LOCK_BEHIND
  // Local slot 0 (A) of every partition takes part in the deskew with a stream that the bench makes up. Local slot 3
  // (J) is enabled from the start, but its far end sends no frame start before frame F - 1, so J locks at a known
  // block, its frame start of frame F, in receive line cycle 13. A runs 3 blocks ahead of J and sends in cycle 4 or
  // 6, more than 6 cycles before J, so the last index released before J takes part is A's block 3 of frame F. J's
  // blocks 0 to 3 of frame F are therefore not later than it and must be discarded, and A's blocks wait for J's block
  // 4. In the next period J's receive position moves to cycle 0, where its far end sends the same stream, so J gets
  // two blocks in consecutive cycles while it is still behind if the map write lands in either of the two periods
  // that follow. Both slots carry data for client 7 in groups 0 and 1 of frame F. Every data block of A must arrive,
  // J's block 3 must not, and from block 4 on every data block of J must arrive after A's block of the same index.
  // Partitions 0 to 3 run first, and partitions 4 to 7 use the same receive positions one frame later.
  localparam int LOCK_SLOT_A = 0;
  localparam int LOCK_SLOT_J = 3;
  localparam int LOCK_AHEAD = 3;                   // blocks that A runs ahead of J
  localparam int LOCK_FIRST_PERIOD = 460;          // receive line period of partition 0's lock
  localparam int LOCK_SPACING = 8;                 // periods between the locks of a group's partitions
  localparam int LOCK_GROUP_GAP = 290;             // periods between the two groups
  localparam int LOCK_FRAME = 3;                   // frame F of the first group

  function automatic int lock_period(input int p);
    return LOCK_FIRST_PERIOD + LOCK_GROUP_GAP * (p / LANES) + LOCK_SPACING * (p % LANES);
  endfunction

  function automatic int lock_first_kept(input int p);
    return (LOCK_FRAME + p / LANES) * FRAME_BLOCKS + LOCK_AHEAD + 1;
  endfunction

  task automatic lock_wait(input int period, input int cycle, input string what);
    if (rx_base > period || (rx_base == period && rx_cycle > cycle)) begin
      fail($sformatf("bench: %s is late", what));
      return;
    end
    while (!(rx_base == period && rx_cycle == cycle)) begin
      wait_core(1);
    end
  endtask

  // J's receive position, cycle 13 before the move and cycle 0 after it, on lane p mod 4
  task automatic lock_place_j(input int p);
    int slot;
    slot = LOCAL_SLOTS * p + LOCK_SLOT_J;
    line_rx_slot[LANES * (PERIOD_CYCLES - 1) + p % LANES] = slot;
    line_rx_slot[p % LANES] = slot;
    far_stream[slot] = 1'b1;
    far_shift[slot] = (LOCK_FRAME + p / LANES) * FRAME_BLOCKS - lock_period(p);
    far_starts_from[slot] = lock_period(p) - FRAME_BLOCKS;
    for (int g = 0; g < 2; g++) begin
      /*verilator unroll_disable*/
      far_data[slot][20 * g + LOCK_FRAME + p / LANES] = 1'b1;
    end
  endtask

  task automatic lock_check_delivery();
    int slot;
    int index;
    int count;
    int required;
    int missing;
    int forbidden;
    bit must;
    bit checked [int];
    for (int p = 0; p < PARTITIONS; p++) begin
      /*verilator unroll_disable*/
      required = 0;
      missing = 0;
      forbidden = 0;
      foreach (every_sent_slot[p][i]) begin
        /*verilator unroll_disable*/
        slot = every_sent_slot[p][i];
        index = every_sent_index[p][i];

        // J's far end sends each block at both of its positions
        if (checked.exists(every_key(slot, index))) begin
          continue;
        end
        checked[every_key(slot, index)] = 1'b1;
        count = every_got.exists(every_key(slot, index)) ? every_got[every_key(slot, index)] : 0;
        must = slot % LOCAL_SLOTS == LOCK_SLOT_A || index >= lock_first_kept(p);
        required += int'(must);
        if (count > 1) begin
          fail($sformatf("partition %0d received slot %0d's block of index %0d %0d times", p, slot, index, count));
        end else if (must && count == 0) begin
          if (missing == 0) begin
            fail($sformatf("partition %0d never received slot %0d's block of index %0d (line cycle %0d)", p, slot,
                           index, every_sent_line[p][i]));
          end
          missing++;
        end else if (!must && count == 1) begin
          if (forbidden == 0) begin
            fail($sformatf("partition %0d received slot %0d's block of index %0d, which was behind when it arrived", p,
                           slot, index));
          end
          forbidden++;
        end
      end
      $display("partition %0d: %0d data blocks delivered, %0d required, %0d missing, %0d delivered %s", p,
               every_words[p], required, missing, forbidden, "that had to be discarded");
    end
  endtask

  task automatic run_deskew_lock_behind();
    int slot;
    int position;
    int period;
    int words [$];
    int entries [ENTRIES_PER_WORD];
    cycle_limit = 40_000;
    clear_plan();
    every_got.delete();
    for (int p = 0; p < PARTITIONS; p++) begin
      /*verilator unroll_disable*/
      every_last_key[p] = -1;
      every_words[p] = 0;
      every_sent_slot[p].delete();
      every_sent_index[p].delete();
      every_sent_line[p].delete();
      slot = LOCAL_SLOTS * p + LOCK_SLOT_A;
      position = LANES * (4 + 2 * (p / LANES)) + p % LANES;
      plan_rx_map[position] = slot;
      line_rx_slot[position] = slot;
      far_stream[slot] = 1'b1;
      far_shift[slot] = (LOCK_FRAME + p / LANES) * FRAME_BLOCKS - lock_period(p) + LOCK_AHEAD;
      for (int g = 0; g < 2; g++) begin
        /*verilator unroll_disable*/
        far_data[slot][20 * g + LOCK_FRAME + p / LANES] = 1'b1;
        for (int k = 0; k < 2; k++) begin
          /*verilator unroll_disable*/
          words.push_back(CALENDAR_WORDS * p
                          + calendar_word(k == 0 ? LOCK_SLOT_A : LOCK_SLOT_J, 20 * g + LOCK_FRAME + p / LANES));
        end
      end
      if (p < LANES) begin
        lock_place_j(p);
        plan_rx_map[LANES * (PERIOD_CYCLES - 1) + p] = LOCAL_SLOTS * p + LOCK_SLOT_J;
      end
      plan_rx_enable[p] = 5'(1 << LOCK_SLOT_A) | 5'(1 << LOCK_SLOT_J);
      plan_lock[p] = p < LANES ? 5'(1 << LOCK_SLOT_A) : 5'b00000;
      plan_client[p][EVERY_CLIENT] = 1'b1;
      plan_rx_size[p][EVERY_CLIENT] = 64;
      sink_check[p] = 1'b0;
    end
    for (int j = 0; j < ENTRIES_PER_WORD; j++) begin
      /*verilator unroll_disable*/
      entries[j] = EVERY_CLIENT;
    end
    power_up();
    bring_up();
    every_on = 1'b1;
    foreach (words[i]) begin
      /*verilator unroll_disable*/
      write_calendar_word(words[i] / CALENDAR_WORDS, 1'b1, words[i] % CALENDAR_WORDS,
                          calendar_value(entries, plan_shadow[words[i] / CALENDAR_WORDS]));
    end
    wait_for_lock();

    for (int group = 0; group < 2; group++) begin
      /*verilator unroll_disable*/

      // J locks, and its position moves to cycle 0 in the next period
      for (int p = LANES * group; p < LANES * group + LANES; p++) begin
        /*verilator unroll_disable*/
        period = lock_period(p);
        lock_wait(period + 1, 1, $sformatf("partition %0d's receive map write", p));
        write_rx_map(p % LANES, LOCAL_SLOTS * p + LOCK_SLOT_J);
        if (rx_base > period + 2) begin
          fail($sformatf("bench: partition %0d's receive map write answered in period %0d, %s", p, rx_base,
                         "too late for two blocks behind the release index"));
        end
        $display("partition %0d: slot %0d locked in receive period %0d, %s %0d cycle %0d", p,
                 LOCAL_SLOTS * p + LOCK_SLOT_J, period, "its map write answered in period", rx_base, rx_cycle);
        plan_lock[p] = 5'(1 << LOCK_SLOT_A) | 5'(1 << LOCK_SLOT_J);
      end

      // Cycle 13 freed once J's data has arrived
      lock_wait(lock_period(LANES * group + LANES - 1) + 24, 0, "release of the old receive positions");
      for (int p = LANES * group; p < LANES * group + LANES; p++) begin
        /*verilator unroll_disable*/
        write_rx_map(LANES * (PERIOD_CYCLES - 1) + p % LANES, -1);
        if (group == 0) begin
          write_slot_enable(p, 5'b00000, 5'(1 << LOCK_SLOT_A));
          write_rx_map(p % LANES, -1);
          lock_place_j(p + LANES);
          write_rx_map(LANES * (PERIOD_CYCLES - 1) + p % LANES, LOCAL_SLOTS * (p + LANES) + LOCK_SLOT_J);
        end
      end
      if (group == 0 && rx_base > lock_period(LANES) - FRAME_BLOCKS - 2) begin
        fail($sformatf("bench: receive positions of the second group written in period %0d, too late", rx_base));
      end
    end

    // Map violations while each J had two positions, cleared
    wait_core(2 * PERIOD_CYCLES);
    write_register(16'h0001, 32'h2);
    wait_core(10 * PERIOD_CYCLES);
    lock_check_delivery();
    check_partitions();
    every_on = 1'b0;
  endtask

  // DESKEW_LEAD_LEAVE
  // Local slot 2 (S) of every partition takes part in the deskew with a stream that the bench makes up, with data
  // for client 7 in groups 0 and 1 of frames 2 and 3. Local slot 0 (Y) is locked, with idle payload 10 blocks behind
  // S and two receive line cycles before it in the period. Y joins 18 periods before S's block 8 of frame 3 and holds
  // back every release, so S keeps its 5 newest blocks and drops its oldest at each new one. Y leaves with a write
  // that starts a few cycles before that block is on the line and is answered no later than S's next block, which
  // therefore is not a sixth. S then releases its oldest block, block 3 or 4 of frame 3 as the write lands before or
  // after block 8, with every later one. Block 3 is idle, so every data block of S must arrive. Around the leave the
  // release index moves from frame 2 into frame 3, where the blocks that S keeps already are.
  localparam int LEAD_SLOT_S = 2;
  localparam int LEAD_SLOT_Y = 0;
  localparam int LEAD_BEHIND = 10;                 // blocks that Y runs behind S
  localparam int LEAD_FRAME = 2;
  localparam int LEAD_LAST_BLOCK = 8;              // S's block of frame 3 that arrives last while Y takes part
  localparam int LEAD_FIRST_PERIOD = 470;          // receive line period of that block in partition 0
  localparam int LEAD_SPACING = 20;                // periods between the partitions
  localparam int LEAD_JOIN = 18;                   // periods from Y's join to that block

  function automatic int lead_period(input int p);
    return LEAD_FIRST_PERIOD + LEAD_SPACING * p;
  endfunction

  function automatic int lead_cycle(input int p);
    return 3 + 5 * (p / LANES);
  endfunction

  // Cycles from S's block 8 of frame 3 on the line to the start of the leave write. The write takes longer to reach
  // the columns further west, so those start earlier.
  function automatic int lead_offset(input int p);
    case (p)
      0: return -5;
      1: return -4;
      2: return -3;
      3: return -2;
      4: return -6;
      5: return -5;
      6: return -2;
      default: return -1;
    endcase
  endfunction

  task automatic lead_check_delivery();
    int slot;
    int index;
    int count;
    int missing;
    for (int p = 0; p < PARTITIONS; p++) begin
      /*verilator unroll_disable*/
      missing = 0;
      foreach (every_sent_slot[p][i]) begin
        /*verilator unroll_disable*/
        slot = every_sent_slot[p][i];
        index = every_sent_index[p][i];
        count = every_got.exists(every_key(slot, index)) ? every_got[every_key(slot, index)] : 0;
        if (count > 1) begin
          fail($sformatf("partition %0d received slot %0d's block of index %0d %0d times", p, slot, index, count));
        end else if (count == 0) begin
          if (missing == 0) begin
            fail($sformatf("partition %0d never received slot %0d's block of index %0d (line cycle %0d)", p, slot,
                           index, every_sent_line[p][i]));
          end
          missing++;
        end
      end
      $display("partition %0d: %0d data blocks of slot %0d delivered, %0d of those on the line missing", p,
               every_words[p], LOCAL_SLOTS * p + LEAD_SLOT_S, missing);
    end
  endtask

  task automatic run_deskew_lead_leave();
    int slot;
    int position;
    int start;
    int origin;
    logic [31:0] data;
    int entries [ENTRIES_PER_WORD];
    cycle_limit = 40_000;
    clear_plan();
    every_got.delete();
    for (int p = 0; p < PARTITIONS; p++) begin
      /*verilator unroll_disable*/
      every_last_key[p] = -1;
      every_words[p] = 0;
      every_sent_slot[p].delete();
      every_sent_index[p].delete();
      every_sent_line[p].delete();
      for (int k = 0; k < 2; k++) begin
        /*verilator unroll_disable*/
        slot = LOCAL_SLOTS * p + (k == 0 ? LEAD_SLOT_S : LEAD_SLOT_Y);
        position = LANES * (lead_cycle(p) - 2 * k) + p % LANES;
        plan_rx_map[position] = slot;
        line_rx_slot[position] = slot;
        far_stream[slot] = 1'b1;
        far_shift[slot] = (LEAD_FRAME + 1) * FRAME_BLOCKS + LEAD_LAST_BLOCK - lead_period(p) - k * LEAD_BEHIND;
      end
      far_idle_index[LOCAL_SLOTS * p + LEAD_SLOT_S].push_back((LEAD_FRAME + 1) * FRAME_BLOCKS + LEAD_LAST_BLOCK - 5);
      for (int f = LEAD_FRAME; f <= LEAD_FRAME + 1; f++) begin
        /*verilator unroll_disable*/
        for (int g = 0; g < 2; g++) begin
          /*verilator unroll_disable*/
          far_data[LOCAL_SLOTS * p + LEAD_SLOT_S][20 * g + f] = 1'b1;
        end
      end
      plan_rx_enable[p] = 5'(1 << LEAD_SLOT_S);
      plan_lock[p] = 5'(1 << LEAD_SLOT_S) | 5'(1 << LEAD_SLOT_Y);
      plan_client[p][EVERY_CLIENT] = 1'b1;
      plan_rx_size[p][EVERY_CLIENT] = 64;
      sink_check[p] = 1'b0;
    end
    for (int j = 0; j < ENTRIES_PER_WORD; j++) begin
      /*verilator unroll_disable*/
      entries[j] = EVERY_CLIENT;
    end
    power_up();
    bring_up();
    every_on = 1'b1;
    for (int p = 0; p < PARTITIONS; p++) begin
      /*verilator unroll_disable*/
      for (int g = 0; g < 2; g++) begin
        /*verilator unroll_disable*/
        write_calendar_word(p, 1'b1, calendar_word(LEAD_SLOT_S, 20 * g + LEAD_FRAME),
                            calendar_value(entries, plan_shadow[p]));
      end
    end
    wait_for_lock();

    for (int p = 0; p < PARTITIONS; p++) begin
      /*verilator unroll_disable*/
      lock_wait(lead_period(p) - LEAD_JOIN, 0, $sformatf("partition %0d's join", p));
      write_slot_enable(p, 5'b00000, 5'(1 << LEAD_SLOT_S) | 5'(1 << LEAD_SLOT_Y));

      // Leave answered before S's next block is on the line
      start = lead_cycle(p) + lead_offset(p);
      lock_wait(lead_period(p) + (start < 0 ? -1 : 0), (start + PERIOD_CYCLES) % PERIOD_CYCLES,
                $sformatf("partition %0d's leave", p));
      origin = core_cycle - start + lead_cycle(p);
      write_slot_enable(p, 5'b00000, 5'(1 << LEAD_SLOT_S));
      if (host_ack_cycle > origin + PERIOD_CYCLES) begin
        fail($sformatf("bench: partition %0d's leave answered in cycle %0d, after slot %0d's next block in cycle %0d",
                       p, host_ack_cycle, LOCAL_SLOTS * p + LEAD_SLOT_S, origin + PERIOD_CYCLES));
      end
      $display("partition %0d: leave written in cycles %0d to %0d, slot %0d's block %0d of frame %0d in cycle %0d", p,
               origin + start - lead_cycle(p), host_ack_cycle, LOCAL_SLOTS * p + LEAD_SLOT_S, LEAD_LAST_BLOCK,
               LEAD_FRAME + 1, origin);
    end

    // deskew_error from the overflows, then cleared
    wait_core(10 * PERIOD_CYCLES);
    for (int p = 0; p < PARTITIONS; p++) begin
      /*verilator unroll_disable*/
      read_register(partition_address(p, 16'h002), data);
      if (!data[0]) begin
        fail($sformatf("partition %0d: deskew_error not set after slot %0d overflowed", p,
                       LOCAL_SLOTS * p + LEAD_SLOT_S));
      end
      write_register(partition_address(p, 16'h002), 32'h1);
    end
    wait_core(30 * PERIOD_CYCLES);
    lead_check_delivery();
    check_partitions();
    every_on = 1'b0;
  endtask

  // DESKEW_LONG_HOLD
  // Local slot 0 (A) of partitions 7 and 0 takes part in the deskew alone, with a stream that the bench makes up and
  // data for client 5 in every payload block. Local slot 3 (B) is locked, with idle payload 556 blocks behind A, two
  // receive line cycles before it in the period. B joins after A's block j and takes part for 320 periods. Every
  // block of B is behind the last released index and is discarded, so A holds its five newest blocks and drops its
  // oldest at each new one. B leaves after A's block k, and A, now alone, must release the five blocks that it
  // holds. None of A's later blocks is a sixth, so every data block of A from k - 3 on must arrive, and deskew_error
  // must stay clear once EVENTS is cleared 100 cycles after the leave. Where each write lands within its access is
  // not specified, so A's blocks j + 1, j + 2, k - 5 and k - 4 may arrive or not, and those in between must not.
  // Partition 0 runs the same events a period or two after partition 7.
  localparam int HOLD_CLIENT = 5;
  localparam int HOLD_SLOT_A = 0;
  localparam int HOLD_SLOT_B = 3;
  localparam int HOLD_CYCLE_A = 9;
  localparam int HOLD_CYCLE_B = 7;
  localparam int HOLD_BEHIND = 556;                // blocks that B runs behind A
  localparam int HOLD_PERIODS = 320;               // periods that B takes part
  localparam int HOLD_ALONE = 20;                  // periods in which A sends data alone before the join
  localparam int HOLD_CLEAR = 100;                 // cycles from the leave's answer to the EVENTS clear
  localparam int HOLD_UNSURE = 6;                  // cycles after a block in which a join or leave may count for it
  localparam int HOLD_PARTITION [2] = '{7, 0};

  task automatic run_deskew_long_hold();
    int p;
    int slot_a;
    int slot_b;
    int origin;
    int distance;
    int index;
    int join_period [2];
    int join_index [2];
    int leave_period;
    int leave_index [2];
    int leave_answer [2];
    int drops [2];
    logic [31:0] data;
    cycle_limit = 40_000;
    clear_plan();
    for (int i = 0; i < 2; i++) begin
      /*verilator unroll_disable*/
      p = HOLD_PARTITION[i];
      slot_a = LOCAL_SLOTS * p + HOLD_SLOT_A;
      slot_b = LOCAL_SLOTS * p + HOLD_SLOT_B;
      plan_rx_map[LANES * HOLD_CYCLE_A + 1 - i] = slot_a;
      line_rx_slot[LANES * HOLD_CYCLE_A + 1 - i] = slot_a;
      plan_rx_map[LANES * HOLD_CYCLE_B + i] = slot_b;
      line_rx_slot[LANES * HOLD_CYCLE_B + i] = slot_b;
      far_stream[slot_a] = 1'b1;
      far_stream[slot_b] = 1'b1;
      far_shift[slot_a] = 1000;
      far_shift[slot_b] = far_shift[slot_a] - HOLD_BEHIND;
      plan_rx_enable[p] = 5'(1 << HOLD_SLOT_A);
      plan_lock[p] = 5'(1 << HOLD_SLOT_A) | 5'(1 << HOLD_SLOT_B);
      plan_rx_calendar[slot_a] = 1'b1;
      for (int s = 0; s < SUBSLOTS; s++) begin
        /*verilator unroll_disable*/
        plan_rx_cal[slot_a][s] = HOLD_CLIENT;
      end
      plan_client[p][HOLD_CLIENT] = 1'b1;
      plan_rx_size[p][HOLD_CLIENT] = 64;
      sink_check[p] = 1'b0;
      edge_check[p] = 1'b1;
      edge_slot[p] = slot_a;
    end
    power_up();
    bring_up();
    wait_for_lock();
    wait_core(6 * PERIOD_CYCLES);
    for (int i = 0; i < 2; i++) begin
      /*verilator unroll_disable*/
      p = HOLD_PARTITION[i];
      expect_register(partition_address(p, 16'h002), 32'h0, $sformatf("partition %0d EVENTS before the join", p));
      for (int s = 0; s < SUBSLOTS; s++) begin
        /*verilator unroll_disable*/
        far_data[LOCAL_SLOTS * p + HOLD_SLOT_A][s] = 1'b1;
      end
    end
    wait_core(HOLD_ALONE * PERIOD_CYCLES);

    // Join after A's block j
    for (int i = 0; i < 2; i++) begin
      /*verilator unroll_disable*/
      p = HOLD_PARTITION[i];
      slot_a = LOCAL_SLOTS * p + HOLD_SLOT_A;
      while (rx_cycle != HOLD_CYCLE_A) begin
        wait_core(1);
      end
      origin = core_cycle;
      join_period[i] = rx_base;
      join_index[i] = index_step(0, rx_base + far_shift[slot_a]);
      wait_core(HOLD_UNSURE + 2);
      edge_may_from[p].push_back(origin + 1);
      edge_may_to[p].push_back(origin + 2 * PERIOD_CYCLES);
      write_slot_enable(p, 5'b00000, 5'(1 << HOLD_SLOT_A) | 5'(1 << HOLD_SLOT_B));
      edge_hold_after[p] = host_ack_cycle;
      if (host_ack_cycle >= origin + 2 * PERIOD_CYCLES) begin
        fail($sformatf("bench: partition %0d's join answered in cycle %0d, too late after index %0d", p,
                       host_ack_cycle, join_index[i]));
      end
      $display("partition %0d: slot %0d joins after slot %0d's block of index %0d in cycle %0d, answered in cycle %0d",
               p, LOCAL_SLOTS * p + HOLD_SLOT_B, slot_a, join_index[i], origin, host_ack_cycle);
    end

    // deskew_error from A's overflows
    wait_core(20 * PERIOD_CYCLES);
    for (int i = 0; i < 2; i++) begin
      /*verilator unroll_disable*/
      p = HOLD_PARTITION[i];
      read_register(partition_address(p, 16'h002), data);
      if (!data[0]) begin
        fail($sformatf("partition %0d: deskew_error not set while slot %0d held the release back", p,
                       LOCAL_SLOTS * p + HOLD_SLOT_B));
      end
    end

    // Leave after A's block k, with k - 5 to k in the payload of one frame
    for (int i = 0; i < 2; i++) begin
      /*verilator unroll_disable*/
      p = HOLD_PARTITION[i];
      slot_a = LOCAL_SLOTS * p + HOLD_SLOT_A;
      leave_period = join_period[i] + HOLD_PERIODS;
      while (block_of(index_step(0, leave_period + far_shift[slot_a])) < 8) begin
        leave_period++;
      end
      lock_wait(leave_period, HOLD_CYCLE_A, $sformatf("partition %0d's leave", p));
      origin = core_cycle;
      leave_index[i] = index_step(0, rx_base + far_shift[slot_a]);
      wait_core(HOLD_UNSURE + 2);
      edge_hold_after[p] = -1;
      edge_may_from[p].push_back(origin - 5 * PERIOD_CYCLES);
      edge_may_to[p].push_back(origin - 4 * PERIOD_CYCLES);
      drops[i] = 0;
      distance = index_step(join_index[i], leave_index[i]);
      for (int step = 3; step <= distance - 6; step++) begin
        /*verilator unroll_disable*/
        index = index_step(0, join_index[i] + step);
        edge_drop_index[p].push_back(index);
        drops[i] += int'(block_of(index) >= 3);
      end
      write_slot_enable(p, 5'b00000, 5'(1 << HOLD_SLOT_A));
      leave_answer[i] = host_ack_cycle;
      if (host_ack_cycle >= origin + 2 * PERIOD_CYCLES) begin
        fail($sformatf("bench: partition %0d's leave answered in cycle %0d, too late after index %0d", p,
                       host_ack_cycle, leave_index[i]));
      end
      $display("partition %0d: slot %0d leaves after slot %0d's block of index %0d in cycle %0d, answered in cycle %0d",
               p, LOCAL_SLOTS * p + HOLD_SLOT_B, slot_a, leave_index[i], origin, host_ack_cycle);
    end

    // EVENTS cleared, then no more overflow
    for (int i = 0; i < 2; i++) begin
      /*verilator unroll_disable*/
      p = HOLD_PARTITION[i];
      if (core_cycle > leave_answer[i] + HOLD_CLEAR) begin
        fail($sformatf("bench: partition %0d's EVENTS clear is late", p));
      end else begin
        wait_core(leave_answer[i] + HOLD_CLEAR - core_cycle);
      end
      write_register(partition_address(p, 16'h002), 32'h1);
    end
    wait_core(40 * PERIOD_CYCLES);
    for (int i = 0; i < 2; i++) begin
      /*verilator unroll_disable*/
      p = HOLD_PARTITION[i];
      read_register(partition_address(p, 16'h002), data);
      if (data[0]) begin
        fail($sformatf("partition %0d: deskew_error set again after its clear %0d cycles after slot %0d's leave %s",
                       p, HOLD_CLEAR, LOCAL_SLOTS * p + HOLD_SLOT_B,
                       $sformatf("was answered, so slot %0d still took blocks as sixths", LOCAL_SLOTS * p + HOLD_SLOT_A)));
        write_register(partition_address(p, 16'h002), 32'h1);
      end
    end

    // Blocks that never arrived, against those that had to be dropped
    wait_core(10 * PERIOD_CYCLES);
    for (int i = 0; i < 2; i++) begin
      /*verilator unroll_disable*/
      p = HOLD_PARTITION[i];
      slot_a = LOCAL_SLOTS * p + HOLD_SLOT_A;
      foreach (edge_sent[p][j]) begin
        /*verilator unroll_disable*/
        if (edge_sent[p][j] < core_cycle - 10 * PERIOD_CYCLES && !edge_must_drop(p, edge_sent_index[p][j])
            && edge_required(p, edge_sent[p][j])) begin
          if (edge_lost[p] == 0) begin
            edge_lost_first[p] = edge_sent[p][j];
          end
          edge_lost[p]++;
          edge_lost_last[p] = edge_sent[p][j];
        end
      end
      if (edge_lost[p] > 0) begin
        fail($sformatf("partition %0d: client %0d lost %0d data blocks of slot %0d, on the line %0d to %0d %s", p,
                       HOLD_CLIENT, edge_lost[p], slot_a, edge_lost_first[p] - leave_answer[i],
                       edge_lost_last[p] - leave_answer[i],
                       $sformatf("cycles after the answer of slot %0d's leave, which followed index %0d",
                                 LOCAL_SLOTS * p + HOLD_SLOT_B, leave_index[i])));
      end
      if (edge_dropped[p] != drops[i]) begin
        fail($sformatf("partition %0d: %0d of slot %0d's %0d data blocks that had to be dropped were found missing",
                       p, edge_dropped[p], slot_a, drops[i]));
      end
      $display("partition %0d: %0d data blocks of slot %0d delivered, %0d dropped as required, %0d lost", p,
               edge_words[p], slot_a, edge_dropped[p], edge_lost[p]);
    end
    check_partitions();
  endtask

  // DESKEW_LEAVE_ORDER
  // Partitions 0 and 6 carry made-up streams with data for client 7 in two groups of frame 2 for each of three
  // rounds. In each round the slots that remain in the deskew hold blocks a fixed number apart, and the earliest of
  // them, E, is numbered above a slot that leads it. In partition 0 local slot 3 is E and local slot 1 leads by 3. In
  // partition 6 local slot 4 is E and local slots 2 and 0 lead by 1 and 3. Partition 0 then replaces slot 3 by local
  // slot 0, and local slot 1 is E with slot 0 3 blocks ahead. A late slot, locked with idle payload 300 blocks behind,
  // joins 20 periods before E's block 7 of the first group and holds back every release, so the others keep their
  // five newest blocks. It leaves right after that block. No slot then holds the release index, and E holds the
  // earliest oldest block, so E's blocks are released first, and each later index in slot order. Where the leave
  // lands within its access is not specified. A data block that came on the line 7 periods or more before the write
  // must have been dropped. One that came less than 5 periods, plus the 6 cycle allowance, before the answer must
  // arrive, or less than 4 periods for a slot that leads E, whose oldest block becomes a sixth when its next block
  // comes before E's earlier ones are released.
  localparam int ORDER_FRAME = 2;
  localparam int ORDER_PERIOD = 500;               // receive line period of partition 0's first leave
  localparam int ORDER_SPACING = 6;                // periods from there to partition 6's leave
  localparam int ORDER_JOIN = 20;                  // periods from a join of the late slot to its leave
  localparam int ORDER_BEHIND = 300;               // blocks that the late slot runs behind the stream of lead 0
  localparam int ORDER_UNSURE = 6;                 // cycles after the leave in which it may still count
  localparam int ORDER_PARTITION [2] = '{0, 6};
  localparam int ORDER_LATE [2] = '{4, 1};
  localparam int ORDER_LEAD [2][LOCAL_SLOTS] = '{'{6, 3, -1, 0, -1}, '{3, -1, 1, -1, 0}};  // -1 for no stream

  // Rounds in the order of their leaves, the first two from bring-up in partitions 0 and 6
  localparam int ORDER_ROUNDS = 3;
  localparam int ORDER_OF [ORDER_ROUNDS] = '{0, 1, 0};               // entry of ORDER_PARTITION
  localparam logic [4:0] ORDER_REMAIN [ORDER_ROUNDS] = '{5'b01010, 5'b10101, 5'b00011};
  localparam int ORDER_EARLIEST [ORDER_ROUNDS] = '{3, 4, 1};
  localparam int ORDER_BLOCK [ORDER_ROUNDS] = '{10, 10, 50};         // E's block of the frame before the leave

  int order_start [ORDER_ROUNDS];
  int order_answer [ORDER_ROUNDS];

  function automatic int order_slot(input int r, input int local_slot);
    return LOCAL_SLOTS * ORDER_PARTITION[ORDER_OF[r]] + local_slot;
  endfunction

  function automatic int order_leave_period(input int r);
    return ORDER_FRAME * FRAME_BLOCKS + ORDER_BLOCK[r] - far_shift[order_slot(r, ORDER_EARLIEST[r])];
  endfunction

  function automatic int order_first_group(input int r);
    return (ORDER_BLOCK[r] - 3) / GROUP_BLOCKS;
  endfunction

  // Round whose data groups hold a block of partition p, or -1
  function automatic int order_round(input int p, input int index);
    int group;
    group = (block_of(index) - 3) / GROUP_BLOCKS;
    for (int r = 0; r < ORDER_ROUNDS; r++) begin
      if (ORDER_PARTITION[ORDER_OF[r]] == p && frame_of(index) == ORDER_FRAME && block_of(index) >= 3
          && (group == order_first_group(r) || group == order_first_group(r) + 1)) begin
        return r;
      end
    end
    return -1;
  endfunction

  function automatic int order_class(input int r, input int local_slot, input int line);
    int lead;
    int boundary;
    if (line <= order_start[r] - 7 * PERIOD_CYCLES) begin
      return EVERY_FORBIDDEN;
    end
    lead = ORDER_LEAD[ORDER_OF[r]][local_slot] - ORDER_LEAD[ORDER_OF[r]][ORDER_EARLIEST[r]];
    boundary = order_answer[r] + ORDER_UNSURE - (lead > 0 ? 4 : 5) * PERIOD_CYCLES;
    return line > boundary ? EVERY_REQUIRED : EVERY_EITHER;
  endfunction

  task automatic order_join(input int r);
    int p;
    p = ORDER_PARTITION[ORDER_OF[r]];
    lock_wait(order_leave_period(r) - ORDER_JOIN, 0, $sformatf("partition %0d's join", p));
    write_slot_enable(p, 5'b00000, ORDER_REMAIN[r] | 5'(1 << ORDER_LATE[ORDER_OF[r]]));
  endtask

  task automatic order_leave(input int r);
    int p;
    p = ORDER_PARTITION[ORDER_OF[r]];
    lock_wait(order_leave_period(r), 1 + 2 * ORDER_EARLIEST[r], $sformatf("partition %0d's leave", p));
    order_start[r] = core_cycle;
    write_slot_enable(p, 5'b00000, ORDER_REMAIN[r]);
    order_answer[r] = host_ack_cycle;

    // E's block two before its newest must be held wherever the write lands
    if (order_start[r] - 2 * PERIOD_CYCLES <= order_answer[r] + ORDER_UNSURE - 5 * PERIOD_CYCLES) begin
      fail($sformatf("bench: partition %0d's leave answered in cycle %0d, too late after slot %0d's block in %s", p,
                     order_answer[r], order_slot(r, ORDER_EARLIEST[r]), $sformatf("cycle %0d", order_start[r])));
    end
    $display("round %0d: slot %0d leaves after slot %0d's block %0d of frame %0d in cycle %0d, answered in %s", r,
             order_slot(r, ORDER_LATE[ORDER_OF[r]]), order_slot(r, ORDER_EARLIEST[r]), ORDER_BLOCK[r], ORDER_FRAME,
             order_start[r], $sformatf("cycle %0d", order_answer[r]));
  endtask

  task automatic order_check_delivery();
    int p;
    int r;
    int slot;
    int index;
    int count;
    int verdict;
    int delivered [ORDER_ROUNDS];
    int required [ORDER_ROUNDS];
    int missing [ORDER_ROUNDS];
    int forbidden [ORDER_ROUNDS];
    for (int i = 0; i < ORDER_ROUNDS; i++) begin
      delivered[i] = 0;
      required[i] = 0;
      missing[i] = 0;
      forbidden[i] = 0;
    end
    for (int i = 0; i < 2; i++) begin
      /*verilator unroll_disable*/
      p = ORDER_PARTITION[i];
      foreach (every_sent_slot[p][j]) begin
        /*verilator unroll_disable*/
        slot = every_sent_slot[p][j];
        index = every_sent_index[p][j];
        r = order_round(p, index);
        if (r < 0) begin
          fail($sformatf("bench: partition %0d sent slot %0d's data block of index %0d in no round", p, slot, index));
          continue;
        end
        count = every_got.exists(every_key(slot, index)) ? every_got[every_key(slot, index)] : 0;
        verdict = order_class(r, slot % LOCAL_SLOTS, every_sent_line[p][j]);
        delivered[r] += count;
        required[r] += int'(verdict == EVERY_REQUIRED);
        if (count > 1) begin
          fail($sformatf("partition %0d received slot %0d's block of index %0d %0d times", p, slot, index, count));
        end else if (verdict == EVERY_REQUIRED && count == 0) begin
          if (missing[r] == 0) begin
            fail({$sformatf("partition %0d never received slot %0d's block of index %0d (line cycle %0d), ", p, slot,
                            index, every_sent_line[p][j]),
                  $sformatf("held or taken after slot %0d's leave, written in cycles %0d to %0d",
                            order_slot(r, ORDER_LATE[ORDER_OF[r]]), order_start[r], order_answer[r])});
          end
          missing[r]++;
        end else if (verdict == EVERY_FORBIDDEN && count == 1) begin
          if (forbidden[r] == 0) begin
            fail($sformatf("partition %0d received slot %0d's block of index %0d (line cycle %0d), which was a sixth",
                           p, slot, index, every_sent_line[p][j]));
          end
          forbidden[r]++;
        end
      end
    end
    for (int i = 0; i < ORDER_ROUNDS; i++) begin
      $display("round %0d: %0d data blocks delivered, %0d required, %0d missing, %0d delivered that were dropped", i,
               delivered[i], required[i], missing[i], forbidden[i]);
    end
  endtask

  task automatic run_deskew_leave_order();
    int p;
    int slot;
    int base;
    logic [31:0] data;
    int entries [ENTRIES_PER_WORD];
    cycle_limit = 40_000;
    clear_plan();
    every_got.delete();
    for (int i = 0; i < 2; i++) begin
      /*verilator unroll_disable*/
      p = ORDER_PARTITION[i];
      every_last_key[p] = -1;
      every_words[p] = 0;
      every_sent_slot[p].delete();
      every_sent_index[p].delete();
      every_sent_line[p].delete();

      // Lead 0 sends block ORDER_BLOCK[i] of the frame in period ORDER_PERIOD + ORDER_SPACING * i
      base = ORDER_FRAME * FRAME_BLOCKS + ORDER_BLOCK[i] - ORDER_PERIOD - ORDER_SPACING * i;
      for (int k = 0; k < LOCAL_SLOTS; k++) begin
        /*verilator unroll_disable*/
        if (ORDER_LEAD[i][k] < 0 && k != ORDER_LATE[i]) begin
          continue;
        end
        slot = LOCAL_SLOTS * p + k;
        plan_rx_map[LANES * (1 + 2 * k) + p % LANES] = slot;
        line_rx_slot[LANES * (1 + 2 * k) + p % LANES] = slot;
        far_stream[slot] = 1'b1;
        far_shift[slot] = k == ORDER_LATE[i] ? base - ORDER_BEHIND : base + ORDER_LEAD[i][k];
        plan_lock[p][k] = 1'b1;
      end
      plan_rx_enable[p] = ORDER_REMAIN[i];
      plan_client[p][EVERY_CLIENT] = 1'b1;
      plan_rx_size[p][EVERY_CLIENT] = 64;
      sink_check[p] = 1'b0;
    end
    for (int r = 0; r < ORDER_ROUNDS; r++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < LOCAL_SLOTS; k++) begin
        /*verilator unroll_disable*/
        for (int g = order_first_group(r); g <= order_first_group(r) + 1 && ORDER_REMAIN[r][k]; g++) begin
          /*verilator unroll_disable*/
          far_data[order_slot(r, k)][20 * g + ORDER_FRAME] = 1'b1;
        end
      end
    end
    for (int j = 0; j < ENTRIES_PER_WORD; j++) begin
      /*verilator unroll_disable*/
      entries[j] = EVERY_CLIENT;
    end
    power_up();
    bring_up();
    every_on = 1'b1;
    for (int r = 0; r < ORDER_ROUNDS; r++) begin
      /*verilator unroll_disable*/
      p = ORDER_PARTITION[ORDER_OF[r]];
      for (int k = 0; k < LOCAL_SLOTS; k++) begin
        /*verilator unroll_disable*/
        for (int g = order_first_group(r); g <= order_first_group(r) + 1 && ORDER_REMAIN[r][k]; g++) begin
          /*verilator unroll_disable*/
          write_calendar_word(p, 1'b1, calendar_word(k, 20 * g + ORDER_FRAME), calendar_value(entries, plan_shadow[p]));
        end
      end
    end
    wait_for_lock();

    // Late slots join, then leave after E's block
    order_join(0);
    order_join(1);
    order_leave(0);
    order_leave(1);

    // Partition 0 again, with slot 0 in place of slot 3
    lock_wait(order_leave_period(2) - ORDER_JOIN - 2, 0, "partition 0's change of slots");
    write_slot_enable(ORDER_PARTITION[ORDER_OF[2]], 5'b00000, ORDER_REMAIN[2]);
    order_join(2);
    order_leave(2);

    // deskew_error from the overflows, then cleared
    wait_core(10 * PERIOD_CYCLES);
    for (int i = 0; i < 2; i++) begin
      /*verilator unroll_disable*/
      p = ORDER_PARTITION[i];
      read_register(partition_address(p, 16'h002), data);
      if (!data[0]) begin
        fail($sformatf("partition %0d: deskew_error not set after slot %0d held the release back", p,
                       LOCAL_SLOTS * p + ORDER_LATE[i]));
      end
      write_register(partition_address(p, 16'h002), 32'h1);
    end
    wait_core(20 * PERIOD_CYCLES);
    order_check_delivery();
    check_partitions();
    every_on = 1'b0;
  endtask

  // RUN SELECTION
  // +test names one test or several separated by commas. Each of them starts from its own power-up, so the
  // bench's own state is set up afresh in a core and register reset between them.
  function automatic void split_names(input string names, output string tests [$]);
    int first;
    first = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        tests.push_back(names.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  task automatic run_test(input string name);
    test_name = name;
    run_start_cycle = core_cycle;
    reg_clk_cycles = fast_reg_clk_cycles;
    $display("run %s, core_clk period %0.3f ns", test_name, core_period_ns);
    case (test_name)
      "workload": run_workload();
      "peak": run_peak();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "reset_both": run_reset_both();
      "config_traffic": run_config_traffic();
      "map_errors": run_map_errors();
      "relock": run_relock();
      "backpressure": run_backpressure();
      "multislot": run_multislot();
      "long_packets": run_long_packets();
      "underrun": run_underrun();
      "deskew_every_slot": run_deskew_every_slot();
      "region_wrap": run_region_wrap();
      "deskew_half_edge": run_deskew_half_edge();
      "deskew_join": run_deskew_join();
      "deskew_drop_oldest": run_deskew_drop_oldest();
      "deskew_lock_behind": run_deskew_lock_behind();
      "deskew_lead_leave": run_deskew_lead_leave();
      "deskew_long_hold": run_deskew_long_hold();
      "deskew_leave_order": run_deskew_leave_order();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
  endtask

  initial begin
    string names;
    string tests [$];
    init_bench();
    if (!$value$plusargs("test=%s", names)) begin
      names = "workload";
    end
    void'($value$plusargs("reg_clk_cycles=%d", fast_reg_clk_cycles));
    split_names(names, tests);
    foreach (tests[i]) begin
      if (i > 0) begin
        core_rst_n = 1'b0;
        reg_rst_n = 1'b0;
        wait_core(2);
        init_bench();
      end
      run_test(tests[i]);
    end
    finish_run();
  end

endmodule
