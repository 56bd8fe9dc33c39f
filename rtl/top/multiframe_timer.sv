// Line calendar cycle and transmit multiframe position kept by each column.
module multiframe_timer #(
  parameter int START_CYCLE = 0     // cycles between the west end's reset release and this copy's
) (
  input  logic       clk,
  input  logic       rst_n,
  output logic [3:0] cycle,
  output logic [7:0] block,
  output logic [4:0] frame
);

  // LINE CALENDAR CYCLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 4'(START_CYCLE);
    end else if (cycle == 4'd13) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 4'd1;
    end
  end

  // BLOCK AND FRAME
  // The position moves on with the requests of cycle 0, and the requests of the first cycle 0 after
  // reset carry multiframe index 0. A copy that leaves reset after that cycle starts at index 0.
  localparam logic [7:0] START_BLOCK = (START_CYCLE == 0) ? 8'd194 : 8'd0;
  localparam logic [4:0] START_FRAME = (START_CYCLE == 0) ? 5'd19 : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block <= START_BLOCK;
      frame <= START_FRAME;
    end else if (cycle == 4'd0) begin
      if (block != 8'd194) begin
        block <= block + 8'd1;
      end else begin
        block <= '0;
        frame <= (frame == 5'd19) ? 5'd0 : frame + 5'd1;
      end
    end
  end

endmodule
