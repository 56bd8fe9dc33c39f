// Scan-only model of the partition for the top's shift simulation, with two inverting scan stages in each chain.
module fgmx_partition (
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        client_tx_valid,
  input  logic [63:0]                 client_tx_data,
  input  logic [7:0]                  client_tx_control,
  input  logic [4:0]                  client_tx_id,
  output logic                        client_tx_ready,
  output logic [fgmx_pkg::CLIENTS-1:0] client_tx_room,
  output logic                        client_rx_valid,
  output logic [63:0]                 client_rx_data,
  output logic [7:0]                  client_rx_control,
  output logic [4:0]                  client_rx_id,
  input  logic                        client_rx_ready,
  input  logic                        line_request_valid,
  input  logic [2:0]                  line_request_slot,
  input  logic [7:0]                  timing_block,
  input  logic [4:0]                  timing_frame,
  output logic                        line_tx_valid,
  output logic [65:0]                 line_tx_data,
  input  logic                        line_rx_valid,
  input  logic [2:0]                  line_rx_slot,
  input  logic [65:0]                 line_rx_data,
  input  logic                        config_valid,
  input  logic                        config_write,
  input  logic [11:0]                 config_addr,
  input  logic [31:0]                 config_wdata,
  output logic                        config_ack,
  output logic [31:0]                 config_rdata,
  output logic                        config_error,
  input  logic                        scan_en,
  input  logic [3:0]                  scan_in,
  output logic [3:0]                  scan_out
);

  // SCAN STAGES
  logic [3:0] first_stage;
  logic [3:0] second_stage;

  always_ff @(posedge core_clk) begin
    if (scan_en) begin
      first_stage <= ~scan_in;
      second_stage <= ~first_stage;
    end
  end

  assign scan_out = second_stage;

  // FUNCTIONAL OUTPUTS
  assign client_tx_ready = 1'b0;
  assign client_tx_room = '0;
  assign client_rx_valid = 1'b0;
  assign client_rx_data = '0;
  assign client_rx_control = '0;
  assign client_rx_id = '0;
  assign line_tx_valid = 1'b0;
  assign line_tx_data = '0;
  assign config_ack = 1'b0;
  assign config_rdata = '0;
  assign config_error = 1'b0;

endmodule
