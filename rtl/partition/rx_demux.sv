// Receive demultiplexer: finds the owner of each payload block in the calendar and hands it to the queues.
module rx_demux #(
  parameter int CLIENTS = fgmx_pkg::CLIENTS
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    release_valid,
  input  logic [2:0]              release_slot,
  input  logic [4:0]              release_frame,
  input  logic [7:0]              release_number,
  input  logic                    release_start,

  output logic                    calendar_read,
  output logic [7:0]              calendar_word,
  input  logic [63:0]             calendar_data,

  input  logic [CLIENTS-1:0]      error_ready,

  output logic                    owner_block,
  output logic                    owner_error,
  output logic [4:0]              owner_client,
  output logic                    owner_start
);

  import fgmx_pkg::*;

  localparam int HALF_FRAMES = MULTIFRAME_FRAMES / 2;

  // CALENDAR ADDRESS
  // Sub-slot s = 20g + f sits in word 48k + s/10 = 48k + 2g + f/10, field s mod 10 = f mod 10.

  logic [4:0] group;
  logic       upper_half;
  logic [3:0] field;

  assign group = 5'((release_number - 8'd3) >> 3);
  assign upper_half = (release_frame >= 5'(HALF_FRAMES));
  assign field = upper_half ? 4'(release_frame - 5'(HALF_FRAMES)) : release_frame[3:0];

  assign calendar_read = release_valid;
  assign calendar_word = 8'(release_slot) * 8'(CALENDAR_WORDS_PER_SLOT) + {2'b00, group, upper_half};

  // CALENDAR LATENCY

  logic [3:1]      stage_valid;
  logic [3:1][3:0] stage_field;
  logic [3:1]      stage_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], release_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_field <= {stage_field[2:1], field};
    stage_start <= {stage_start[2:1], release_start};
  end

  // ENTRY SELECT

  logic [5:0] entry;

  always_comb begin
    entry = '0;
    for (int j = 0; j < 10; j++) begin
      if (stage_field[3] == 4'(j)) begin
        entry = calendar_data[6*j +: 6];
      end
    end
  end

  logic       entry_valid;
  logic [4:0] entry_client;
  logic       entry_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= stage_valid[3] && entry[5] && (32'(entry[4:0]) < CLIENTS);
    end
  end

  always_ff @(posedge clk) begin
    entry_client <= entry[4:0];
    entry_start <= stage_start[3];
  end

  // ERROR BLOCK CANDIDATE
  // A client waiting to write its error block takes a cycle with no block. The choice is a cycle old,
  // so the queue checks it again.

  logic       candidate_valid;
  logic [4:0] candidate_client;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= |error_ready;
    end
  end

  always_ff @(posedge clk) begin
    candidate_client <= '0;
    for (int c = CLIENTS - 1; c >= 0; c--) begin
      if (error_ready[c]) begin
        candidate_client <= 5'(c);
      end
    end
  end

  // OWNER

  assign owner_block = entry_valid;
  assign owner_error = !entry_valid && candidate_valid;
  assign owner_client = entry_valid ? entry_client : candidate_client;
  assign owner_start = entry_start;

endmodule
