`timescale 1ns / 1ps

module scan_shift_top_tb;

  localparam int CHAINS = 35;
  localparam int MAX_LENGTH = 8192;

  // PORTS
  // The tester drives both clock ports at 100 MHz in shift mode. Functional inputs are left open. The scan ports are
  // connected as 35-bit buses from scan_ports.svh, which the script writes once it finds them so declared.
  logic shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  fgmx_top dut (
    `include "scan_ports.svh"
    .core_clk(shift_clk),
    .reg_clk(shift_clk),
    .core_rst_n(1'b1),
    .reg_rst_n(1'b1),
    .scan_en(1'b1)
  );

  // SHIFT CLOCK
  always #5 shift_clk = ~shift_clk;

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest;
  bit sent [CHAINS][3*MAX_LENGTH];
  int errors [CHAINS];
  int checked [CHAINS];
  int total_errors;

  initial begin
    string name;
    int seed;
    int value;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      name = $sformatf("length%0d=%%d", k);
      if (!$value$plusargs(name, value)) begin
        $display("SCAN FAIL no length for chain %0d", k);
        $finish;
      end
      length[k] = value;
      if (length[k] < 1 || length[k] > MAX_LENGTH) begin
        $display("SCAN FAIL chain %0d length %0d out of range", k, length[k]);
        $finish;
      end
      longest = (length[k] > longest) ? length[k] : longest;
      errors[k] = 0;
      checked[k] = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Every scan stage inverts, so a bit sent in cycle c leaves the chain in cycle c + length, inverted when the length
    // is odd. Every chain is checked until the longest has shifted three times its length.
    for (int cycle = 0; cycle < 3 * longest; cycle++) begin
      @(negedge shift_clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k]) begin
          checked[k]++;
          if (scan_out[k] !== (sent[k][cycle - length[k]] ^ length[k][0])) begin
            if (errors[k] < 5) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", k, cycle, scan_out[k], sent[k][cycle - length[k]] ^ length[k][0]);
            end
            errors[k]++;
          end
        end
        sent[k][cycle] = $urandom_range(1, 0);
        scan_in[k] = sent[k][cycle];
      end
    end

    // VERDICT
    total_errors = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: length %0d, %0d bits checked, %0d errors", k, length[k], checked[k], errors[k]);
      total_errors += errors[k];
    end
    if (total_errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
