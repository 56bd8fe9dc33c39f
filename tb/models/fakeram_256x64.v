// Simulation model of the fakeram_256x64 macro: one read or write a cycle, read data valid in the next cycle only.
module fakeram_256x64 (
  input  wire          clk,
  input  wire          ce_in,
  input  wire          we_in,
  input  wire [7:0]    addr_in,
  input  wire [63:0]   wd_in,
  output reg  [63:0]   rd_out
);

  reg [63:0] mem [0:255];

  // A write replaces the word; the kit's own model ORs it into the old contents.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
