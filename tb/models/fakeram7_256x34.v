// Simulation model of the fakeram7_256x34 macro: one read or write a cycle, read data valid in the next cycle only.
module fakeram7_256x34 (
  input  wire          clk,
  input  wire          ce_in,
  input  wire          we_in,
  input  wire [7:0]    addr_in,
  input  wire [33:0]   wd_in,
  output reg  [33:0]   rd_out
);

  reg [33:0] mem [0:255];

  // A write replaces the word; the kit's own model ORs it into the old contents.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {34{1'bx}};
    end
  end

endmodule
