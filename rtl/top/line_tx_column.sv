// Transmit slot requests and returned blocks of the two partitions of one spine column.
module line_tx_column #(
  parameter int COLUMN = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  // No clock gate here uses the scan enable.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic             config_valid,
  input  logic             config_write,
  input  logic [15:0]      config_addr,
  input  logic [6:0]       config_wdata,

  output logic [1:0]       request_valid,
  output logic [1:0][2:0]  request_slot,
  output logic [7:0]       timing_block,
  output logic [4:0]       timing_frame,

  input  logic [1:0]       block_valid,
  input  logic [1:0][65:0] block_data,

  output logic [1:0]       return_valid,
  output logic [1:0][1:0]  return_lane,
  output logic [1:0][65:0] return_data,
  output logic             map_error
);

  // Half 0 is the partition north of the spine (COLUMN), half 1 the one south of it (COLUMN + 4).
  localparam int RETURN_STAGES = 8;

  // LINE CALENDAR AND MULTIFRAME POSITION
  logic [3:0] cycle;

  // The column's reset copy leaves reset COLUMN + 1 cycles after the west end's.
  multiframe_timer #(
    .START_CYCLE(COLUMN + 1)
  ) u_timer (
    .clk(clk),
    .rst_n(rst_n),
    .cycle(cycle),
    .block(timing_block),
    .frame(timing_frame)
  );

  // MAP WRITE SNOOP
  logic       snoop_valid;
  logic [5:0] snoop_position;
  logic [6:0] snoop_entry;

  assign snoop_valid = config_valid
                     & config_write
                     & config_addr[15:8] == 8'h01
                     & config_addr[7:0] < 8'd56;
  assign snoop_position = config_addr[5:0];
  assign snoop_entry = config_wdata[6:0];

  // The config bus reaches the east columns first. Each column holds a map write back by its own
  // column number, so every column changes its copy of the map in the same cycle.
  logic       write_valid;
  logic [5:0] write_position;
  logic [6:0] write_entry;

  if (COLUMN == 0) begin : write_direct
    assign write_valid = snoop_valid;
    assign write_position = snoop_position;
    assign write_entry = snoop_entry;
  end else begin : write_delay
    logic [COLUMN-1:0] delay_valid;
    logic [5:0]        delay_position [COLUMN];
    logic [6:0]        delay_entry [COLUMN];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        delay_valid <= '0;
      end else begin
        delay_valid[COLUMN-1] <= snoop_valid;
        for (int s = 0; s < COLUMN - 1; s++) begin
          delay_valid[s] <= delay_valid[s+1];
        end
      end
    end

    always_ff @(posedge clk) begin
      delay_position[COLUMN-1] <= snoop_position;
      delay_entry[COLUMN-1] <= snoop_entry;
      for (int s = 0; s < COLUMN - 1; s++) begin
        delay_position[s] <= delay_position[s+1];
        delay_entry[s] <= delay_entry[s+1];
      end
    end

    assign write_valid = delay_valid[0];
    assign write_position = delay_position[0];
    assign write_entry = delay_entry[0];
  end

  // MAP COPY
  logic       write_mapped;
  logic [2:0] write_partition;
  logic [2:0] write_local;
  logic [4:0] write_row;

  line_slot_decode u_write_decode (
    .entry(write_entry),
    .mapped(write_mapped),
    .partition(write_partition),
    .local_slot(write_local)
  );

  assign write_row = {write_mapped & write_partition[1:0] == 2'(COLUMN), write_partition[2], write_local};

  logic [4:0] map_row [14][4];

  for (genvar position = 0; position < 56; position++) begin : map_entry
    logic       row_write;
    logic [4:0] row;

    assign row_write = write_valid & write_position == 6'(position);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row <= '0;
      end else if (row_write) begin
        row <= write_row;
      end
    end

    assign map_row[position / 4][position % 4] = row;
  end

  // REQUEST SELECTION
  // In each cycle the lowest lane of a partition is served and its further lanes are extra lanes.
  // A served position whose local slot is not above the last one served in this period breaks the
  // ascending order and issues no request.
  logic [1:0]      any_lane;
  logic [1:0]      extra_lane;
  logic [1:0][1:0] first_lane;
  logic [1:0][2:0] first_slot;
  logic [1:0]      order_violation;
  logic [1:0]      issue;
  logic [1:0][2:0] last_slot;
  logic [1:0]      last_valid;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      any_lane[h] = 1'b0;
      extra_lane[h] = 1'b0;
      first_lane[h] = '0;
      first_slot[h] = '0;
      for (int l = 3; l >= 0; l--) begin
        if (map_row[cycle][l][4] && map_row[cycle][l][3] == h[0]) begin
          extra_lane[h] = any_lane[h];
          any_lane[h] = 1'b1;
          first_lane[h] = 2'(l);
          first_slot[h] = map_row[cycle][l][2:0];
        end
      end
      order_violation[h] = any_lane[h] & last_valid[h] & (cycle != 4'd0) & (first_slot[h] <= last_slot[h]);
      issue[h] = any_lane[h] & ~order_violation[h];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
      last_valid <= '0;
      map_error <= 1'b0;
    end else begin
      request_valid <= issue;
      for (int h = 0; h < 2; h++) begin
        if (issue[h]) begin
          last_valid[h] <= 1'b1;
        end else if (cycle == 4'd0) begin
          last_valid[h] <= 1'b0;
        end
      end
      map_error <= |(extra_lane | order_violation);
    end
  end

  logic [1:0][1:0] request_lane;

  always_ff @(posedge clk) begin
    request_slot <= first_slot;
    request_lane <= first_lane;
    for (int h = 0; h < 2; h++) begin
      if (issue[h]) begin
        last_slot[h] <= first_slot[h];
      end
    end
  end

  // REQUEST LANE RECORD
  logic [1:0]      record_valid [RETURN_STAGES];
  logic [1:0][1:0] record_lane [RETURN_STAGES];

  always_ff @(posedge clk) begin
    record_valid[0] <= request_valid;
    record_lane[0] <= request_lane;
    for (int s = 1; s < RETURN_STAGES; s++) begin
      record_valid[s] <= record_valid[s-1];
      record_lane[s] <= record_lane[s-1];
    end
  end

  // RETURN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= block_valid & record_valid[RETURN_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    return_lane <= record_lane[RETURN_STAGES-1];
    return_data <= block_data;
  end

endmodule
