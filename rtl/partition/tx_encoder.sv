// Time-shared 64b/66b encoder with one packet state bit for each client.
module tx_encoder #(
  parameter int CLIENTS = fgmx_pkg::CLIENTS
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               client_tx_valid,
  input  logic [63:0]        client_tx_data,
  input  logic [7:0]         client_tx_control,
  input  logic [4:0]         client_tx_id,
  output logic               client_tx_ready,

  input  logic               write_ready,
  input  logic [CLIENTS-1:0] client_flush,

  output logic [4:0]         lookahead_client,
  output logic               block_valid,
  output logic [65:0]        block_data,
  output logic [4:0]         block_client,
  output logic               block_start,
  output logic               block_end,
  output logic               block_idle
);

  // INPUT REGISTER

  logic        input_valid;
  logic [63:0] input_data;
  logic [7:0]  input_control;
  logic [4:0]  input_client;

  assign client_tx_ready = write_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= client_tx_valid & write_ready;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= client_tx_data;
    input_control <= client_tx_control;
    input_client <= client_tx_id;
  end

  assign lookahead_client = input_client;

  // WORD CLASS

  logic [7:0] lane_idle;
  logic [7:0] lane_error;
  logic [7:0] lane_terminate;
  logic [7:0] terminate_at;
  logic       word_data;
  logic       word_start;
  logic       word_control;
  logic       word_terminate;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lane_idle[i] = input_control[i] && (input_data[8*i +: 8] == fgmx_pkg::CHAR_IDLE);
      lane_error[i] = input_control[i] && (input_data[8*i +: 8] == fgmx_pkg::CHAR_ERROR);
      lane_terminate[i] = input_control[i] && (input_data[8*i +: 8] == fgmx_pkg::CHAR_TERMINATE);
    end
  end

  // T_k: lanes below k data, lane k /T/, lanes above k /I/
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      terminate_at[k] = (input_control == (8'hFF << k))
                     && lane_terminate[k]
                     && ((lane_idle | ~(8'hFE << k)) == 8'hFF);
    end
  end

  assign word_data = (input_control == 8'h00);
  assign word_start = (input_control == 8'h01) && (input_data[7:0] == fgmx_pkg::CHAR_START);
  assign word_control = ((lane_idle | lane_error) == 8'hFF);
  assign word_terminate = |terminate_at;

  // BLOCK PAYLOADS

  logic [63:0] payload_control;
  logic [63:0] payload_start;
  logic [63:0] payload_terminate;
  logic [7:0]  terminate_kind;
  logic [55:0] terminate_lanes;

  always_comb begin
    payload_control[7:0] = fgmx_pkg::TYPE_CONTROL;
    for (int i = 0; i < 8; i++) begin
      payload_control[8 + 7*i +: 7] = lane_error[i] ? fgmx_pkg::CODE_ERROR : fgmx_pkg::CODE_IDLE;
    end
  end

  assign payload_start = {input_data[63:8], fgmx_pkg::TYPE_START};

  // Lanes before the /T/ are the ones marked as data.
  always_comb begin
    terminate_kind = 8'h00;
    for (int k = 0; k < 8; k++) begin
      terminate_kind |= fgmx_pkg::terminate_type(3'(k)) & {8{terminate_at[k]}};
    end
    for (int i = 0; i < 7; i++) begin
      terminate_lanes[8*i +: 8] = input_data[8*i +: 8] & {8{~input_control[i]}};
    end
  end

  assign payload_terminate = {terminate_lanes, terminate_kind};

  // PACKET STATE

  logic [CLIENTS-1:0] in_packet;
  logic [CLIENTS-1:0] input_select;
  logic               current_in_packet;
  logic               next_in_packet;
  logic [65:0]        encoded_block;
  logic               encoded_start;
  logic               encoded_end;
  logic               encoded_idle;

  // A client number of CLIENTS or above has no state and is encoded as out of packet.
  always_comb begin
    current_in_packet = 1'b0;
    for (int c = 0; c < CLIENTS; c++) begin
      input_select[c] = (input_client == 5'(c));
      current_in_packet |= in_packet[c] & input_select[c];
    end
  end

  // The end mark covers every terminate and error block, inside a packet or not, since the read
  // side ends a packet on either.
  always_comb begin
    next_in_packet = 1'b0;
    encoded_block = fgmx_pkg::BLOCK_ERROR;
    encoded_start = 1'b0;
    encoded_end = 1'b1;
    encoded_idle = 1'b0;
    if (!current_in_packet) begin
      if (word_control) begin
        encoded_block = {fgmx_pkg::SYNC_CONTROL, payload_control};
        encoded_end = (lane_error == 8'hFF);
        encoded_idle = (lane_idle == 8'hFF);
      end else if (word_start) begin
        encoded_block = {fgmx_pkg::SYNC_CONTROL, payload_start};
        encoded_start = 1'b1;
        encoded_end = 1'b0;
        next_in_packet = 1'b1;
      end
    end else begin
      if (word_data) begin
        encoded_block = {fgmx_pkg::SYNC_DATA, input_data};
        encoded_end = 1'b0;
        next_in_packet = 1'b1;
      end else if (word_terminate) begin
        encoded_block = {fgmx_pkg::SYNC_CONTROL, payload_terminate};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= '0;
    end else begin
      for (int c = 0; c < CLIENTS; c++) begin
        if (client_flush[c]) begin
          in_packet[c] <= 1'b0;
        end else if (input_valid && input_select[c]) begin
          in_packet[c] <= next_in_packet;
        end
      end
    end
  end

  // OUTPUT REGISTER

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    block_data <= encoded_block;
    block_client <= input_client;
    block_start <= encoded_start;
    block_end <= encoded_end;
    block_idle <= encoded_idle;
  end

endmodule
