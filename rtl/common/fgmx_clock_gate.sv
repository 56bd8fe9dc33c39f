// Integrated clock gate that opens during reset and in scan shift.
module fgmx_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic scan_en,
  output logic gated_clk
);

  // The gate opens while the domain's reset is asserted, so gated registers take their synchronous reset.
  logic open;

  assign open = enable | ~rst_n;

  ICGx1_ASAP7_75t_L u_cell (
    .CLK(clk),
    .ENA(open),
    .SE(scan_en),
    .GCLK(gated_clk)
  );

endmodule
