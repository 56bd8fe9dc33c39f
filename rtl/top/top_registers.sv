// Block identity, map error flags and the master copies of the line slot maps at the west end.
module top_registers (
  input  logic             clk,
  input  logic             rst_n,
  // No clock gate here uses the scan enable.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic             request_valid,
  input  logic             request_write,
  input  logic [11:0]      request_addr,
  input  logic [6:0]       request_wdata,
  output logic             answer_ack,
  output logic [31:0]      answer_rdata,
  output logic             answer_error,

  input  logic             tx_map_error_event,
  input  logic             rx_map_error_event,
  output logic [55:0][6:0] rx_map
);

  localparam logic [31:0] BLOCK_ID = 32'h4647_4D58;

  // ADDRESS DECODE
  logic select_id;
  logic select_events;
  logic select_tx_map;
  logic select_rx_map;
  logic mapped;

  assign select_id = request_addr == 12'h000;
  assign select_events = request_addr == 12'h001;
  assign select_tx_map = request_addr[11:8] == 4'h1 && request_addr[7:0] < 8'd56;
  assign select_rx_map = request_addr[11:8] == 4'h2 && request_addr[7:0] < 8'd56;
  assign mapped = select_id | select_events | select_tx_map | select_rx_map;

  // SLOT MAPS
  // The transmit map is kept here for reads, and each spine column keeps its own working copy.
  logic [55:0][6:0] tx_map;

  for (genvar position = 0; position < 56; position++) begin : map_entry
    logic       tx_write;
    logic       rx_write;
    logic [6:0] tx_entry;
    logic [6:0] rx_entry;

    assign tx_write = request_valid & request_write & select_tx_map & request_addr[5:0] == 6'(position);
    assign rx_write = request_valid & request_write & select_rx_map & request_addr[5:0] == 6'(position);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tx_entry <= '0;
      end else if (tx_write) begin
        tx_entry <= request_wdata;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rx_entry <= '0;
      end else if (rx_write) begin
        rx_entry <= request_wdata;
      end
    end

    assign tx_map[position] = tx_entry;
    assign rx_map[position] = rx_entry;
  end

  // MAP ERROR FLAGS
  // A set and a clear in one cycle leave the flag set.
  logic [1:0] events;
  logic [1:0] events_clear;

  assign events_clear = {2{request_valid & request_write & select_events}} & request_wdata[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= (events & ~events_clear) | {rx_map_error_event, tx_map_error_event};
    end
  end

  // ANSWER
  logic [31:0] read_value;

  assign read_value = ({32{select_id}} & BLOCK_ID)
                    | ({32{select_events}} & {30'h0, events})
                    | ({32{select_tx_map}} & {25'h0, tx_map[request_addr[5:0]]})
                    | ({32{select_rx_map}} & {25'h0, rx_map[request_addr[5:0]]});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_ack <= 1'b0;
      answer_error <= 1'b0;
    end else begin
      answer_ack <= request_valid;
      answer_error <= request_valid & ~mapped;
    end
  end

  // The answer data is zero outside an answer, so the return bus merges the answers by OR.
  always_ff @(posedge clk) begin
    answer_rdata <= {32{request_valid & ~request_write}} & read_value;
  end

endmodule
