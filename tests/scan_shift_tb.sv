`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int MAX_LENGTH = 4096;

  // PORTS
  logic core_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  fgmx_partition dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .client_tx_valid(1'b0),
    .client_tx_data(64'b0),
    .client_tx_control(8'b0),
    .client_tx_id(5'b0),
    .client_tx_ready(),
    .client_tx_room(),
    .client_rx_valid(),
    .client_rx_data(),
    .client_rx_control(),
    .client_rx_id(),
    .client_rx_ready(1'b0),
    .line_request_valid(1'b0),
    .line_request_slot(3'b0),
    .timing_block(8'b0),
    .timing_frame(5'b0),
    .line_tx_valid(),
    .line_tx_data(),
    .line_rx_valid(1'b0),
    .line_rx_slot(3'b0),
    .line_rx_data(66'b0),
    .config_valid(1'b0),
    .config_write(1'b0),
    .config_addr(12'b0),
    .config_wdata(32'b0),
    .config_ack(),
    .config_rdata(),
    .config_error(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // SHIFT CLOCK
  always #5 core_clk = ~core_clk;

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

    // Every flop of a chain inverts (SDFH has only QN), so a bit sent in cycle c leaves the chain in cycle c + length, inverted when the length is odd.
    for (int cycle = 0; cycle < 3 * longest; cycle++) begin
      @(negedge core_clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k] && cycle < 3 * length[k]) begin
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
