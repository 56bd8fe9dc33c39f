`timescale 1ps / 1ps

module reset_xcheck_tb;

  localparam int CLIENTS = fgmx_pkg::CLIENTS;
  localparam int CORE_HIGH_PS = 455;
  localparam int CORE_LOW_PS = 454;
  localparam int REG_HALF_PS = 2000;
  localparam int RESET_PS = 256400;   // the specification's minimum length, released between clock edges
  localparam int CORE_SETTLE_CYCLES = 12;
  localparam int REG_SETTLE_CYCLES = 4;
  localparam int AFTER_CYCLES = 1000;
  localparam int REPORT_LIMIT = 20;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // OBSERVED OUTPUTS
  wire [3:0] line_tx_valid;
  wire line_tx_start;
  wire [7:0] client_tx_ready;
  wire [CLIENTS-1:0] client_tx_room [8];
  wire [7:0] client_rx_valid;
  wire reg_ack;
  wire reg_error;

  // Data outputs are left open, since they may be unknown while their valid is low.
  fgmx_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .line_rx_data(264'b0),
    .line_rx_valid(4'b0),
    .line_rx_start(1'b0),
    .line_tx_data(),
    .line_tx_valid(line_tx_valid),
    .line_tx_start(line_tx_start),
    .client0_tx_valid(1'b0),
    .client0_tx_ready(client_tx_ready[0]),
    .client0_tx_data(64'b0),
    .client0_tx_control(8'b0),
    .client0_tx_id(5'b0),
    .client0_tx_room(client_tx_room[0]),
    .client0_rx_valid(client_rx_valid[0]),
    .client0_rx_ready(1'b1),
    .client0_rx_data(),
    .client0_rx_control(),
    .client0_rx_id(),
    .client1_tx_valid(1'b0),
    .client1_tx_ready(client_tx_ready[1]),
    .client1_tx_data(64'b0),
    .client1_tx_control(8'b0),
    .client1_tx_id(5'b0),
    .client1_tx_room(client_tx_room[1]),
    .client1_rx_valid(client_rx_valid[1]),
    .client1_rx_ready(1'b1),
    .client1_rx_data(),
    .client1_rx_control(),
    .client1_rx_id(),
    .client2_tx_valid(1'b0),
    .client2_tx_ready(client_tx_ready[2]),
    .client2_tx_data(64'b0),
    .client2_tx_control(8'b0),
    .client2_tx_id(5'b0),
    .client2_tx_room(client_tx_room[2]),
    .client2_rx_valid(client_rx_valid[2]),
    .client2_rx_ready(1'b1),
    .client2_rx_data(),
    .client2_rx_control(),
    .client2_rx_id(),
    .client3_tx_valid(1'b0),
    .client3_tx_ready(client_tx_ready[3]),
    .client3_tx_data(64'b0),
    .client3_tx_control(8'b0),
    .client3_tx_id(5'b0),
    .client3_tx_room(client_tx_room[3]),
    .client3_rx_valid(client_rx_valid[3]),
    .client3_rx_ready(1'b1),
    .client3_rx_data(),
    .client3_rx_control(),
    .client3_rx_id(),
    .client4_tx_valid(1'b0),
    .client4_tx_ready(client_tx_ready[4]),
    .client4_tx_data(64'b0),
    .client4_tx_control(8'b0),
    .client4_tx_id(5'b0),
    .client4_tx_room(client_tx_room[4]),
    .client4_rx_valid(client_rx_valid[4]),
    .client4_rx_ready(1'b1),
    .client4_rx_data(),
    .client4_rx_control(),
    .client4_rx_id(),
    .client5_tx_valid(1'b0),
    .client5_tx_ready(client_tx_ready[5]),
    .client5_tx_data(64'b0),
    .client5_tx_control(8'b0),
    .client5_tx_id(5'b0),
    .client5_tx_room(client_tx_room[5]),
    .client5_rx_valid(client_rx_valid[5]),
    .client5_rx_ready(1'b1),
    .client5_rx_data(),
    .client5_rx_control(),
    .client5_rx_id(),
    .client6_tx_valid(1'b0),
    .client6_tx_ready(client_tx_ready[6]),
    .client6_tx_data(64'b0),
    .client6_tx_control(8'b0),
    .client6_tx_id(5'b0),
    .client6_tx_room(client_tx_room[6]),
    .client6_rx_valid(client_rx_valid[6]),
    .client6_rx_ready(1'b1),
    .client6_rx_data(),
    .client6_rx_control(),
    .client6_rx_id(),
    .client7_tx_valid(1'b0),
    .client7_tx_ready(client_tx_ready[7]),
    .client7_tx_data(64'b0),
    .client7_tx_control(8'b0),
    .client7_tx_id(5'b0),
    .client7_tx_room(client_tx_room[7]),
    .client7_rx_valid(client_rx_valid[7]),
    .client7_rx_ready(1'b1),
    .client7_rx_data(),
    .client7_rx_control(),
    .client7_rx_id(),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(16'b0),
    .reg_wdata(32'b0),
    .reg_ack(reg_ack),
    .reg_rdata(),
    .reg_error(reg_error),
    .scan_en(1'b0),
    .scan_in(35'b0),
    .scan_out()
  );

  // CLOCKS
  always begin
    #CORE_LOW_PS core_clk = 1'b1;
    #CORE_HIGH_PS core_clk = 1'b0;
  end

  always #REG_HALF_PS reg_clk = ~reg_clk;

  // CYCLE COUNTS
  int core_cycle = 0;
  int reg_cycle = 0;
  int core_rise_cycle = -1;
  int reg_rise_cycle = -1;
  bit core_checking = 1'b0;
  bit reg_checking = 1'b0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
  end

  // The checks start where the outputs must hold their reset values: 12 core cycles after core_rst_n
  // falls, and from the fourth reg_clk cycle after reg_rst_n falls.
  always @(posedge core_clk) begin
    if (core_cycle >= CORE_SETTLE_CYCLES - 1) begin
      core_checking <= 1'b1;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_cycle >= REG_SETTLE_CYCLES - 1) begin
      reg_checking <= 1'b1;
    end
  end

  // CHECKS
  int failures = 0;
  int core_checks = 0;
  int reg_checks = 0;

  function automatic string phase(input string clock, input int cycle, input int rise_cycle);
    if (rise_cycle < 0) begin
      return $sformatf("%s cycle %0d of reset", clock, cycle);
    end
    return $sformatf("%s cycle %0d after reset", clock, cycle - rise_cycle);
  endfunction

  task automatic report(input string name, input string value, input string where);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("XCHECK FAIL %0t ps %s %s = %s", $time, where, name, value);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_checking) begin
      core_checks++;
      if ($isunknown(line_tx_valid)) report("line_tx_valid", $sformatf("%b", line_tx_valid), phase("core", core_cycle, core_rise_cycle));
      if ($isunknown(line_tx_start)) report("line_tx_start", $sformatf("%b", line_tx_start), phase("core", core_cycle, core_rise_cycle));
      for (int n = 0; n < 8; n++) begin
        if ($isunknown(client_tx_ready[n])) report($sformatf("client%0d_tx_ready", n), $sformatf("%b", client_tx_ready[n]), phase("core", core_cycle, core_rise_cycle));
        if ($isunknown(client_tx_room[n])) report($sformatf("client%0d_tx_room", n), $sformatf("%b", client_tx_room[n]), phase("core", core_cycle, core_rise_cycle));
        if ($isunknown(client_rx_valid[n])) report($sformatf("client%0d_rx_valid", n), $sformatf("%b", client_rx_valid[n]), phase("core", core_cycle, core_rise_cycle));
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_checking) begin
      reg_checks++;
      if ($isunknown(reg_ack)) report("reg_ack", $sformatf("%b", reg_ack), phase("reg", reg_cycle, reg_rise_cycle));
      if ($isunknown(reg_error)) report("reg_error", $sformatf("%b", reg_error), phase("reg", reg_cycle, reg_rise_cycle));
    end
  end

  // RESET SEQUENCE
  // Both resets are low from the start, with every register and memory word unknown, and rise together.
  initial begin
    #RESET_PS;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    core_rise_cycle = core_cycle;
    reg_rise_cycle = reg_cycle;
    $display("XCHECK reset released at %0t ps after %0d core_clk and %0d reg_clk cycles", $time, core_cycle, reg_cycle);
    repeat (AFTER_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    $display("XCHECK %0d core checks, %0d register checks, %0d unknown values", core_checks, reg_checks, failures);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $display("XCHECK END");
    $finish;
  end

endmodule
