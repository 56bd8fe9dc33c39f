package fgmx_scoreboard_pkg;

  import fgmx_model_pkg::*;

  // TRANSMIT SCOREBOARD
  // Blocks of one client as they must leave on the line, checked at the client's sub-slots.
  class tx_scoreboard;
    block_t expected [$];
    block_t flushed [$];       // old FIFO contents that a region write may still let out
    bit line_in_packet;
    bit lossy;                 // blocks may be missing (full FIFO)
    bit undefined;             // the client's region breaks the region rule, so its blocks are only counted
    int sent_blocks;
    int stray_blocks;          // blocks of an undefined client out of order
    int underrun_blocks;
    int skipped_blocks;
    int idle_blocks;

    function new();
      clear();
      lossy = 0;
      undefined = 0;
    endfunction

    function void clear();
      expected.delete();
      flushed.delete();
      line_in_packet = 0;
      sent_blocks = 0;
      stray_blocks = 0;
      underrun_blocks = 0;
      skipped_blocks = 0;
      idle_blocks = 0;
    endfunction

    function void push(input block_t block);
      expected.push_back(block);
    endfunction

    function void follow(input block_t block);
      if (is_start(block)) begin
        line_in_packet = 1;
      end else if (is_terminate(block) || is_error(block)) begin
        line_in_packet = 0;
      end
    endfunction

    // True when the block can be the client's next one; nothing changes.
    function bit fits(input block_t block);
      if (undefined) begin
        return 1;
      end
      if (is_idle(block)) begin
        return !line_in_packet || flushed.size() > 0;
      end
      if (expected.size() > 0 && expected[0] == block) begin
        return 1;
      end
      if (flushed.size() > 0 && flushed[0] == block) begin
        return 1;
      end
      if (line_in_packet && is_error(block)) begin
        return 1;
      end
      if (lossy) begin
        foreach (expected[i]) begin
          if (expected[i] == block) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    // Counts a block of an undefined client as in order or stray, and finds its place again after a stray one.
    function void count_undefined(input block_t block);
      if (is_idle(block)) begin
        idle_blocks++;
        return;
      end
      if (expected.size() > 0 && expected[0] == block) begin
        void'(expected.pop_front());
        sent_blocks++;
        return;
      end
      stray_blocks++;
      foreach (expected[i]) begin
        if (expected[i] == block) begin
          for (int j = 0; j <= i; j++) begin
            void'(expected.pop_front());
          end
          return;
        end
      end
    endfunction

    // Takes one line block of the client; returns an empty string or the fault.
    function string take(input block_t block);
      if (undefined) begin
        count_undefined(block);
        return "";
      end
      if (is_idle(block)) begin
        idle_blocks++;
        if (line_in_packet && flushed.size() == 0) begin
          return "idle block inside a packet";
        end
        return "";
      end
      if (flushed.size() > 0 && flushed[0] == block) begin
        void'(flushed.pop_front());
        follow(block);
        return "";
      end
      if (expected.size() > 0 && expected[0] == block) begin
        void'(expected.pop_front());
        sent_blocks++;
        follow(block);
        return "";
      end
      if (line_in_packet && is_error(block)) begin
        underrun_blocks++;
        return "";
      end
      if (lossy) begin
        foreach (expected[i]) begin
          if (expected[i] == block) begin
            skipped_blocks += i;
            for (int j = 0; j <= i; j++) begin
              void'(expected.pop_front());
            end
            sent_blocks++;
            follow(block);
            return "";
          end
        end
      end
      if (expected.size() == 0) begin
        return $sformatf("block %h with none expected", block);
      end
      return $sformatf("block %h where %h was expected", block, expected[0]);
    endfunction
  endclass

  // RECEIVE EXPECTATIONS
  // A block of a slot that leaves the deskew may be missing. A block of a slot that joins it may be missing up
  // to the slot's first delivered block, and every later block of that slot is then required.
  localparam int BLOCK_REQUIRED = 0;
  localparam int BLOCK_MAY_MISS = 1;
  localparam int BLOCK_UNTIL_JOINED = 2;

  // RECEIVE SCOREBOARD
  // Blocks of one client as its words must leave the decoder.
  class rx_scoreboard;
    block_t expected [$];
    int expected_slot [$];     // slot that carries each expected block
    int expected_kind [$];     // BLOCK_REQUIRED or how the block may be missing
    int expected_period [$];   // transmit period of each expected block
    bit lossy;                 // a full queue may drop blocks
    bit strict;                // a drop gives exactly one error word, then the next packet whole
    int skip_packets;          // whole packets that a strict run expects lost after the error word
    bit resync;                // after a drop: words are discarded up to the next start word
    int received_words;
    int lost_blocks;
    int error_words;
    int passed_blocks;         // blocks of a joining or leaving slot that did not arrive

    function new();
      clear();
      lossy = 0;
      strict = 0;
      skip_packets = 0;
    endfunction

    function void clear();
      expected.delete();
      expected_slot.delete();
      expected_kind.delete();
      expected_period.delete();
      resync = 0;
      received_words = 0;
      lost_blocks = 0;
      error_words = 0;
      passed_blocks = 0;
    endfunction

    function void push(input block_t block, input int slot = -1, input int kind = BLOCK_REQUIRED,
                       input int period = -1);
      expected.push_back(block);
      expected_slot.push_back(slot);
      expected_kind.push_back(kind);
      expected_period.push_back(period);
    endfunction

    function void pop_expected();
      void'(expected.pop_front());
      void'(expected_slot.pop_front());
      void'(expected_kind.pop_front());
      void'(expected_period.pop_front());
    endfunction

    // Blocks of the slot already expected may now be missing.
    function void allow_missing(input int slot);
      foreach (expected_slot[i]) begin
        if (expected_slot[i] == slot) begin
          expected_kind[i] = BLOCK_MAY_MISS;
        end
      end
    endfunction

    // Blocks of the slot sent from the given transmit period on are required again.
    function void require_from(input int slot, input int period);
      foreach (expected_slot[i]) begin
        if (expected_slot[i] == slot && expected_period[i] >= period) begin
          expected_kind[i] = BLOCK_REQUIRED;
        end
      end
    endfunction

    function bit waiting();
      foreach (expected_kind[i]) begin
        if (expected_kind[i] == BLOCK_REQUIRED) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Passes the blocks that may be missing ahead of the first one that the word matches. A match of a
    // joining slot's block makes the slot's later blocks required.
    function void pass_missing(input logic [63:0] data, input logic [7:0] control);
      int slot;
      while (expected.size() > 0 && expected_kind[0] != BLOCK_REQUIRED
             && !word_matches(expected[0], data, control)) begin
        pop_expected();
        passed_blocks++;
      end
      if (expected.size() > 0 && expected_kind[0] == BLOCK_UNTIL_JOINED) begin
        slot = expected_slot[0];
        foreach (expected_slot[i]) begin
          if (expected_slot[i] == slot && expected_kind[i] == BLOCK_UNTIL_JOINED) begin
            expected_kind[i] = BLOCK_REQUIRED;
          end
        end
      end
    endfunction

    function bit word_matches(input block_t block, input logic [63:0] data, input logic [7:0] control);
      logic [63:0] expected_data;
      logic [7:0] expected_control;
      decode(block, expected_data, expected_control);
      return expected_data == data && expected_control == control;
    endfunction

    function string take(input logic [63:0] data, input logic [7:0] control);
      logic [63:0] expected_data;
      logic [7:0] expected_control;
      int starts;
      received_words++;
      if (!resync) begin
        pass_missing(data, control);
        if (expected.size() > 0 && word_matches(expected[0], data, control)) begin
          pop_expected();
          return "";
        end
        if (lossy && is_error_word(data, control)) begin
          resync = 1;
          error_words++;
          return "";
        end
        if (expected.size() == 0) begin
          return $sformatf("word %h/%h with none expected", data, control);
        end

        // A word that matches a later block shows the blocks ahead of it lost, and the check goes on from it
        foreach (expected[i]) begin
          if (i > 0 && word_matches(expected[i], data, control)) begin
            decode(expected[0], expected_data, expected_control);
            for (int j = 0; j <= i; j++) begin
              pop_expected();
            end
            return $sformatf("word %h/%h skips %0d expected blocks from %h/%h", data, control, i, expected_data,
                             expected_control);
          end
        end
        decode(expected[0], expected_data, expected_control);
        return $sformatf("word %h/%h where %h/%h was expected", data, control, expected_data, expected_control);
      end
      if (is_error_word(data, control)) begin
        error_words++;
        if (strict) begin
          return "a second error word after a drop";
        end
        return "";
      end
      if (!is_start_word(data, control)) begin
        return $sformatf("word %h/%h after a drop, where a start word was expected", data, control);
      end
      starts = 0;
      foreach (expected[i]) begin
        if (!is_start(expected[i])) begin
          continue;
        end
        if (word_matches(expected[i], data, control) && (!strict || starts == skip_packets)) begin
          lost_blocks += i;
          for (int j = 0; j <= i; j++) begin
            pop_expected();
          end
          resync = 0;
          return "";
        end
        if (strict && starts >= skip_packets) begin
          return $sformatf("start word %h after a drop is not that of packet %0d after the drop", data,
                           skip_packets + 1);
        end
        starts++;
      end
      return $sformatf("start word %h after a drop matches no expected packet", data);
    endfunction

    // Blocks still expected when a drop has not been followed by a start word are lost.
    function void settle();
      if (resync) begin
        lost_blocks += expected.size();
        expected.delete();
        expected_slot.delete();
        expected_kind.delete();
        expected_period.delete();
      end
    endfunction
  endclass

  // CLIENT TRAFFIC SOURCE
  // Words of one client: packets of random length with idle and control words between them.
  class packet_source;
    int partition;
    int client;
    int packet_number;
    int word_index;            // word within the packet, -1 between packets
    int packet_length;
    int gap_left;
    int min_length;
    int max_length;
    int max_gap;
    int control_percent;       // chance of a non-idle control word in a gap
    int fixed_length;          // non-zero: every packet has this length
    bit active;
    bit stopping;              // finish the packet, then send nothing
    bit pause_in_packet;       // hold the packet after pause_after words
    int pause_after;
    bit single_words;          // one non-idle control word at a time, for probing
    bit single_ready;
    int words_sent;
    int packets_sent;

    function new(input int partition_number, input int client_number);
      partition = partition_number;
      client = client_number;
      packet_number = 0;
      word_index = -1;
      packet_length = 0;
      gap_left = 0;
      min_length = 2;
      max_length = 16;
      max_gap = 2;
      control_percent = 10;
      fixed_length = 0;
      active = 0;
      stopping = 0;
      pause_in_packet = 0;
      pause_after = 0;
      single_words = 0;
      single_ready = 0;
      words_sent = 0;
      packets_sent = 0;
    endfunction

    function void restart();
      word_index = -1;
      gap_left = 0;
      stopping = 0;
      pause_in_packet = 0;
      single_ready = 0;
    endfunction

    function logic [63:0] data_word(input int index);
      logic [31:0] mix;
      mix = 32'(packet_number) * 32'h9E37_79B1 ^ 32'(index) * 32'h85EB_CA6B ^ 32'(client) * 32'hC2B2_AE35;
      return {3'(partition), 5'(client), 8'(index), 16'(packet_number), mix};
    endfunction

    function bit has_word();
      if (!active) begin
        return 0;
      end
      if (single_words) begin
        return single_ready;
      end
      if (word_index < 0) begin
        return !stopping;
      end
      if (pause_in_packet && word_index >= pause_after) begin
        return 0;
      end
      return 1;
    endfunction

    function void peek(output logic [63:0] data, output logic [7:0] control);
      int k;
      logic [63:0] body;
      logic [31:0] pattern;
      data = '0;
      if (single_words) begin
        pattern = packet_number + 37 * client;
        for (int i = 1; i < 7; i++) begin
          data[8 * i +: 8] = pattern[i - 1] ? CHAR_ERROR : CHAR_IDLE;
        end
        data[7:0] = pattern[6] ? CHAR_IDLE : CHAR_ERROR;
        data[63:56] = pattern[6] ? CHAR_ERROR : CHAR_IDLE;
        control = 8'hFF;
        return;
      end
      if (word_index < 0 && gap_left > 0) begin
        data = {8{CHAR_IDLE}};
        control = 8'hFF;
        if ((packet_number * 7 + gap_left * 13 + client) % 100 < control_percent) begin
          data[8 * ((packet_number + gap_left) % 7) +: 8] = CHAR_ERROR;
        end
        return;
      end
      if (word_index <= 0) begin
        body = data_word(0);
        data = {body[63:8], CHAR_START};
        control = 8'h01;
        return;
      end
      if (word_index < current_length() - 1) begin
        data = data_word(word_index);
        control = 8'h00;
        return;
      end
      k = (packet_number + client) % 8;
      body = data_word(word_index);
      data = body;
      data[8 * k +: 8] = CHAR_TERMINATE;
      for (int i = k + 1; i < 8; i++) begin
        data[8 * i +: 8] = CHAR_IDLE;
      end
      control = 8'hFF << k;
    endfunction

    function int current_length();
      return packet_length;
    endfunction

    // Moves past the word that peek gave.
    function void advance();
      words_sent++;
      if (single_words) begin
        single_ready = 0;
        packet_number++;
        return;
      end
      if (word_index < 0 && gap_left > 0) begin
        gap_left--;
        return;
      end
      if (word_index < 0) begin
        word_index = 0;
        if (fixed_length > 0) begin
          packet_length = fixed_length;
        end else begin
          packet_length = min_length + ($urandom % (max_length - min_length + 1));
        end
      end
      word_index++;
      if (word_index >= packet_length) begin
        word_index = -1;
        packet_number++;
        packets_sent++;
        gap_left = (max_gap > 0) ? ($urandom % (max_gap + 1)) : 0;
      end
    endfunction
  endclass

endpackage
