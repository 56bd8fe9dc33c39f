// Deskew of the receive slots: each multiframe index is released once every slot has it, in slot order.
module rx_deskew (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [4:0]  slot_enable,
  input  logic [4:0]  frame_locked,

  input  logic        block_valid,
  input  logic [2:0]  block_slot,
  input  logic [64:0] block_data,
  input  logic [4:0]  block_frame,
  input  logic [7:0]  block_number,
  input  logic        block_idle,
  input  logic        block_start,

  output logic        release_valid,
  output logic [2:0]  release_slot,
  output logic [4:0]  release_frame,
  output logic [7:0]  release_number,
  output logic        release_start,
  output logic [64:0] read_data,

  output logic        deskew_error_event
);

  import fgmx_pkg::*;

  localparam int SLOTS = SLOTS_PER_PARTITION;
  localparam int DEPTH = 5;

  // One entry beyond the five blocks a slot may hold: a slot whose oldest block is in the release step can take
  // its next block before that one has left.
  localparam int ENTRIES = DEPTH + 1;

  // A released block's data is read from its entry READ_DELAY cycles after release_valid, when the
  // demultiplexer has looked up its owner. Until then the entry stays occupied.
  localparam int READ_DELAY = 5;

  localparam logic [7:0] LAST_BLOCK = 8'(FRAME_BLOCKS - 1);
  localparam logic [4:0] LAST_FRAME = 5'(MULTIFRAME_FRAMES - 1);
  localparam logic [4:0] HALF_FRAMES = 5'(MULTIFRAME_FRAMES / 2);

  // INDEX ARITHMETIC
  // An index is {frame, block}. A head is behind the release index when it is not later than the last released
  // index, which is the one before it: (head - index) mod 3,900 from 1,949 to 3,899. Only the frame distances
  // around half a multiframe need the block numbers.

  function automatic logic index_behind(input logic [12:0] head, input logic [12:0] index);
    logic [5:0] difference;
    logic [4:0] frame_distance;
    logic [7:0] head_number;
    logic [7:0] index_number;
    difference = {1'b0, head[12:8]} - {1'b0, index[12:8]};
    frame_distance = difference[5] ? difference[4:0] + 5'(MULTIFRAME_FRAMES) : difference[4:0];
    head_number = head[7:0];
    index_number = index[7:0];
    index_behind = ((frame_distance == 5'd0) && (head_number < index_number))
                || ((frame_distance == HALF_FRAMES - 5'd1) && (head_number == LAST_BLOCK) && (index_number == 8'd0))
                || ((frame_distance == HALF_FRAMES) && ({1'b0, head_number} + 9'd1 >= {1'b0, index_number}))
                || (frame_distance > HALF_FRAMES);
  endfunction

  function automatic logic [12:0] next_index(input logic [4:0] frame, input logic [7:0] number);
    logic [4:0] frame_next;
    frame_next = (frame == LAST_FRAME) ? 5'd0 : frame + 5'd1;
    next_index = (number == LAST_BLOCK) ? {frame_next, 8'd0} : {frame, number + 8'd1};
  endfunction

  function automatic logic [2:0] next_entry(input logic [2:0] entry);
    next_entry = (entry == 3'(ENTRIES - 1)) ? 3'd0 : entry + 3'd1;
  endfunction

  // SLOT STATE

  logic [SLOTS-1:0][2:0] count;
  logic [SLOTS-1:0][2:0] read_pointer;
  logic [SLOTS-1:0][2:0] write_pointer;
  logic [SLOTS-1:0][4:0] head_frame;
  logic [SLOTS-1:0][7:0] head_number;

  logic [4:0]       index_frame;    // multiframe index being released
  logic [7:0]       index_number;
  logic [SLOTS-1:0] step_mask;      // slots still to release at this index

  // RELEASE PIPELINE
  // Stage 1 is the release register, stage READ_DELAY + 1 selects the data.

  logic [READ_DELAY+1:1]      stage_valid;
  logic [READ_DELAY+1:1][2:0] stage_slot;
  logic [READ_DELAY+1:1][2:0] stage_entry;

  // TAKING PART
  // The set of slots taking part is registered. A block comes with its own lock state, so the first block
  // of a slot that has just locked is kept.

  logic [SLOTS-1:0] take_part;
  logic [SLOTS-1:0] arrive;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_part <= '0;
    end else begin
      take_part <= slot_enable & frame_locked;
    end
  end

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      arrive[k] = block_valid && (block_slot == 3'(k)) && slot_enable[k];
    end
  end

  // OCCUPANCY
  // Released entries stay occupied until their data read. They are counted per slot as they enter and
  // leave the release pipeline.

  logic [SLOTS-1:0][2:0] pending;
  logic [SLOTS-1:0]      room;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      room[k] = (4'(count[k]) + 4'(pending[k])) < 4'(ENTRIES);
    end
  end

  // HEAD AGAINST THE RELEASE INDEX
  // The flags are registered with the head and the release index that they compare, so they hold for the
  // state of the current cycle.

  logic [SLOTS-1:0] nonempty;
  logic [SLOTS-1:0] equal_flag;
  logic [SLOTS-1:0] behind_flag;
  logic [SLOTS-1:0] stale;
  logic [SLOTS-1:0] waiting;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      nonempty[k] = (count[k] != 3'd0);
      stale[k] = take_part[k] && nonempty[k] && behind_flag[k];
      waiting[k] = take_part[k] && !nonempty[k];
    end
  end

  // EARLIEST HEAD
  // Heads of the slots taking part lie less than half a multiframe after the release index, so their order is
  // that of the frame distance from the index and then of the block number.

  logic [SLOTS-1:0]      holding;
  logic [SLOTS-1:0][4:0] head_distance;
  logic [SLOTS-1:0]      earliest;
  logic [12:0]           earliest_index;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      logic [5:0] difference;
      holding[k] = take_part[k] && nonempty[k];
      difference = {1'b0, head_frame[k]} - {1'b0, index_frame};
      head_distance[k] = difference[5] ? difference[4:0] + 5'(MULTIFRAME_FRAMES) : difference[4:0];
    end
    for (int k = 0; k < SLOTS; k++) begin
      earliest[k] = holding[k];
      for (int j = 0; j < SLOTS; j++) begin
        if ((j != k) && holding[j] && ({head_distance[j], head_number[j]} < {head_distance[k], head_number[k]})) begin
          earliest[k] = 1'b0;
        end
      end
    end
    earliest_index = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (earliest[k]) begin
        earliest_index = {head_frame[k], head_number[k]};
      end
    end
  end

  // RELEASE STEP
  // A step starts when no slot taking part is empty or behind. The start only records the slots that hold
  // the index; they are released one a cycle from the next cycle on, which keeps the start decision out of
  // the pop.

  logic [SLOTS-1:0] active_mask;
  logic             step_active;
  logic             step_start;
  logic [SLOTS-1:0] start_mask;
  logic [SLOTS-1:0] in_step;
  logic [SLOTS-1:0] pop_release;
  logic             jump;

  assign active_mask = step_mask & take_part;
  assign step_active = |active_mask;
  assign pop_release = active_mask & (~active_mask + 1'b1);
  assign step_start = !step_active && !(|waiting) && !(|stale);
  assign start_mask = step_start ? (holding & equal_flag) : '0;
  assign in_step = active_mask | start_mask;

  // When no slot taking part holds the index, as after the slot that held the releases back has left, the index
  // jumps to the earliest head at once and the step starts in the next cycle, so that no block waits for the
  // index to catch up while later ones count against the five.
  assign jump = step_start && (start_mask == '0) && (holding != '0);

  // OVERFLOW
  // A block in the release step no longer counts against the five. Beyond the skew the oldest block is
  // dropped. A slot in the release step must keep its head, and a slot whose entries are all taken, some by
  // blocks waiting for their data read, has nowhere to write, so in those cases the new block is dropped
  // instead and the slot restarts empty.

  logic [SLOTS-1:0] sixth;
  logic [SLOTS-1:0] drop_oldest;
  logic [SLOTS-1:0] reject;
  logic [SLOTS-1:0] write;
  logic [SLOTS-1:0] discard;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      sixth[k] = count[k] >= 3'(DEPTH) + 3'(in_step[k]);
      drop_oldest[k] = arrive[k] && sixth[k] && !in_step[k] && room[k];
      reject[k] = arrive[k] && !drop_oldest[k] && (sixth[k] || !room[k]);
      write[k] = arrive[k] && !reject[k];
      discard[k] = stale[k] || drop_oldest[k];
    end
  end

  // RELEASE INDEX

  logic [SLOTS-1:0] step_mask_next;
  logic             advance;
  logic [SLOTS-1:0] other_part;
  logic             anchor;
  logic [12:0]      index_advanced;

  assign step_mask_next = ((active_mask & ~pop_release) | start_mask) & ~reject;
  assign advance = step_active ? (step_mask_next == '0) : (step_start && (holding == '0));

  // A slot that takes part alone sets the release index from its own blocks.
  always_comb begin
    anchor = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      other_part[k] = |(take_part & ~(SLOTS'(1) << k));
      anchor |= arrive[k] && !other_part[k] && !nonempty[k];
    end
  end

  assign index_advanced = next_index(index_frame, index_number);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_frame <= '0;
      index_number <= '0;
      step_mask <= '0;
    end else begin
      step_mask <= step_mask_next;
      if (anchor) begin
        index_frame <= block_frame;
        index_number <= block_number;
      end else if (jump) begin
        {index_frame, index_number} <= earliest_index;
      end else if (advance) begin
        {index_frame, index_number} <= index_advanced;
      end
    end
  end

  // CHECK ENABLE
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

  // SLOT UPDATE

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic       pop;
    logic [2:0] read_next;
    logic [2:0] remaining;

    assign pop = pop_release[k] || discard[k];
    assign read_next = pop ? next_entry(read_pointer[k]) : read_pointer[k];
    assign remaining = count[k] - 3'(pop);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[k] <= '0;
        read_pointer[k] <= '0;
        write_pointer[k] <= '0;
      end else if (!take_part[k] && !arrive[k]) begin
        count[k] <= '0;
        write_pointer[k] <= read_pointer[k];
      end else if (reject[k]) begin
        count[k] <= '0;
        read_pointer[k] <= read_next;
        write_pointer[k] <= read_next;
      end else begin
        count[k] <= remaining + 3'(write[k]);
        read_pointer[k] <= read_next;
        if (write[k]) begin
          write_pointer[k] <= next_entry(write_pointer[k]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && checks_on) begin
        assert (!(write[k] && (remaining == 3'(ENTRIES)))) else $error("deskew slot overflow");
      end
    end

    // Both heads and both release indices are compared before the pop and the advance are known, since
    // those decide late in the cycle. A rejected block may load the head here, which does no harm because
    // the slot is emptied. Under an anchor every other slot is emptied, and the anchoring slot's head is
    // the new index.
    logic [12:0] head_after_pop;
    logic [12:0] head_kept;
    logic [12:0] head_index;

    assign head_index = {head_frame[k], head_number[k]};
    assign head_after_pop = (arrive[k] && (count[k] == 3'd1)) ? {block_frame, block_number}
                                                             : next_index(head_frame[k], head_number[k]);
    assign head_kept = (arrive[k] && (count[k] == 3'd0)) ? {block_frame, block_number} : head_index;

    // In a jump no slot is in the step, so a block that arrives at a full slot drops the head or empties the
    // slot, and its flag is cleared without waiting for the pop.
    logic full_arrive;

    assign full_arrive = arrive[k] && (count[k] >= 3'(DEPTH));

    logic [1:0] equal_kept;
    logic [1:0] equal_after_pop;
    logic [1:0] behind_kept;
    logic [1:0] behind_after_pop;

    assign equal_kept = {head_kept == index_advanced, head_kept == {index_frame, index_number}};
    assign equal_after_pop = {head_after_pop == index_advanced, head_after_pop == {index_frame, index_number}};
    assign behind_kept = {index_behind(head_kept, index_advanced), index_behind(head_kept, {index_frame, index_number})};
    assign behind_after_pop = {index_behind(head_after_pop, index_advanced),
                               index_behind(head_after_pop, {index_frame, index_number})};

    always_ff @(posedge clk) begin
      {head_frame[k], head_number[k]} <= pop ? head_after_pop : head_kept;
      if (anchor) begin
        equal_flag[k] <= 1'b1;
        behind_flag[k] <= 1'b0;
      end else if (jump) begin
        equal_flag[k] <= earliest[k] && !full_arrive;
        behind_flag[k] <= 1'b0;
      end else if (pop) begin
        equal_flag[k] <= equal_after_pop[advance];
        behind_flag[k] <= behind_after_pop[advance];
      end else begin
        equal_flag[k] <= equal_kept[advance];
        behind_flag[k] <= behind_kept[advance];
      end
    end
  end

  // ENTRIES

  logic [SLOTS-1:0][ENTRIES-1:0]     entry_write;
  logic [SLOTS*ENTRIES-1:0][64:0]    entry_data;  // entry j of slot k at k * ENTRIES + j
  logic [SLOTS*ENTRIES-1:0]          entry_idle;
  logic [SLOTS*ENTRIES-1:0]          entry_start;

  for (genvar k = 0; k < SLOTS; k++) begin : g_row
    for (genvar j = 0; j < ENTRIES; j++) begin : g_entry
      logic        gated_clk;
      logic [64:0] data;
      logic        idle;
      logic        start;

      assign entry_write[k][j] = write[k] && (write_pointer[k] == 3'(j));

      fgmx_clock_gate u_gate (
        .clk       (clk),
        .enable    (entry_write[k][j]),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        data <= block_data;
        idle <= block_idle;
        start <= block_start;
      end

      assign entry_data[k*ENTRIES+j] = data;
      assign entry_idle[k*ENTRIES+j] = idle;
      assign entry_start[k*ENTRIES+j] = start;
    end
  end

  // HEAD FLAGS

  logic head_idle;
  logic head_start;

  always_comb begin
    head_idle = 1'b0;
    head_start = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (pop_release[k] && (read_pointer[k] == 3'(j))) begin
          head_idle |= entry_idle[k*ENTRIES+j];
          head_start |= entry_start[k*ENTRIES+j];
        end
      end
    end
  end

  // RELEASE REGISTER
  // Start, overhead and idle blocks leave here, since the demultiplexer would discard them.

  logic       release_data;
  logic [2:0] pop_slot;

  always_comb begin
    pop_slot = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (pop_release[k]) begin
        pop_slot = 3'(k);
      end
    end
  end

  assign release_data = (|pop_release) && !head_idle && (index_number >= 8'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[READ_DELAY:1], release_data};
    end
  end

  always_ff @(posedge clk) begin
    stage_slot <= {stage_slot[READ_DELAY:1], pop_slot};
    stage_entry <= {stage_entry[READ_DELAY:1], read_pointer[pop_slot]};
    release_frame <= index_frame;
    release_number <= index_number;
    release_start <= head_start;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (!rst_n) begin
        pending[k] <= '0;
      end else begin
        pending[k] <= pending[k] + 3'(release_data && pop_release[k])
                    - 3'(stage_valid[READ_DELAY] && (stage_slot[READ_DELAY] == 3'(k)));
      end
    end
  end

  assign release_valid = stage_valid[1];
  assign release_slot = stage_slot[1];

  // DATA READ

  always_comb begin
    read_data = '0;
    for (int k = 0; k < SLOTS; k++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if ((stage_slot[READ_DELAY+1] == 3'(k)) && (stage_entry[READ_DELAY+1] == 3'(j))) begin
          read_data |= entry_data[k*ENTRIES+j];
        end
      end
    end
  end

  // ERROR EVENT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deskew_error_event <= 1'b0;
    end else begin
      deskew_error_event <= |((drop_oldest & ~stale) | reject);
    end
  end

  // CHECKS

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      for (int k = 0; k < SLOTS; k++) begin
        logic [2:0] in_pipeline;
        in_pipeline = '0;
        for (int i = 1; i <= READ_DELAY; i++) begin
          in_pipeline += 3'(stage_valid[i] && (stage_slot[i] == 3'(k)));
        end
        assert (pending[k] == in_pipeline) else $error("deskew pending count out of step");
        for (int i = 1; i <= READ_DELAY; i++) begin
          assert (!(write[k] && stage_valid[i] && (stage_slot[i] == 3'(k)) && (stage_entry[i] == write_pointer[k])))
            else $error("deskew entry overwritten before its data read");
        end
      end
    end
  end

endmodule
