// Transmit half of the partition: encoder, buffer, calendar and interleaver.
module partition_tx #(
  parameter int CLIENTS = fgmx_pkg::CLIENTS
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    client_tx_valid,
  input  logic [63:0]             client_tx_data,
  input  logic [7:0]              client_tx_control,
  input  logic [4:0]              client_tx_id,
  output logic                    client_tx_ready,
  output logic [CLIENTS-1:0]      client_tx_room,

  input  logic                    line_request_valid,
  input  logic [2:0]              line_request_slot,
  input  logic [7:0]              timing_block,
  input  logic [4:0]              timing_frame,
  output logic                    line_tx_valid,
  output logic [65:0]             line_tx_data,

  input  logic [4:0]              slot_enable,
  input  logic [CLIENTS-1:0][8:0] region_base,
  input  logic [CLIENTS-1:0][9:0] region_size,
  input  logic [CLIENTS-1:0][9:0] start_threshold,
  input  logic [CLIENTS-1:0][9:0] high_mark,
  input  logic [CLIENTS-1:0]      region_flush,
  output logic [CLIENTS-1:0][9:0] fill,
  output logic                    underrun_event,
  output logic [4:0]              underrun_client,
  output logic                    overflow_event,
  output logic [4:0]              overflow_client,

  input  logic                    cal_valid,
  input  logic                    cal_write,
  input  logic [7:0]              cal_word,
  input  logic [63:0]             cal_wdata,
  output logic                    cal_ack,
  output logic [63:0]             cal_rdata
);

  // ENCODER TO BUFFER

  logic               write_ready;
  logic [CLIENTS-1:0] client_flush;
  logic [4:0]         lookahead_client;
  logic               block_valid;
  logic [65:0]        block_data;
  logic [4:0]         block_client;
  logic               block_start;
  logic               block_end;
  logic               block_idle;

  // INTERLEAVER TO CALENDAR AND BUFFER

  logic        calendar_read;
  logic [7:0]  calendar_address;
  logic [59:0] calendar_word;
  logic        read_valid;
  logic [4:0]  read_client;
  logic        read_pop;
  logic        read_error;
  logic [65:0] read_data;

  tx_encoder #(
    .CLIENTS (CLIENTS)
  ) u_encoder (
    .clk               (clk),
    .rst_n             (rst_n),
    .client_tx_valid   (client_tx_valid),
    .client_tx_data    (client_tx_data),
    .client_tx_control (client_tx_control),
    .client_tx_id      (client_tx_id),
    .client_tx_ready   (client_tx_ready),
    .write_ready       (write_ready),
    .client_flush      (client_flush),
    .lookahead_client  (lookahead_client),
    .block_valid       (block_valid),
    .block_data        (block_data),
    .block_client      (block_client),
    .block_start       (block_start),
    .block_end         (block_end),
    .block_idle        (block_idle)
  );

  tx_buffer #(
    .CLIENTS (CLIENTS)
  ) u_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .lookahead_client (lookahead_client),
    .block_valid      (block_valid),
    .block_data       (block_data),
    .block_client     (block_client),
    .block_start      (block_start),
    .block_end        (block_end),
    .block_idle       (block_idle),
    .write_ready      (write_ready),
    .client_flush     (client_flush),
    .client_tx_room   (client_tx_room),
    .read_valid       (read_valid),
    .read_client      (read_client),
    .read_pop         (read_pop),
    .read_error       (read_error),
    .read_data        (read_data),
    .region_base      (region_base),
    .region_size      (region_size),
    .start_threshold  (start_threshold),
    .high_mark        (high_mark),
    .region_flush     (region_flush),
    .fill             (fill),
    .underrun_event   (underrun_event),
    .underrun_client  (underrun_client),
    .overflow_event   (overflow_event),
    .overflow_client  (overflow_client)
  );

  tx_calendar u_calendar (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_valid   (calendar_read),
    .read_address (calendar_address),
    .word         (calendar_word),
    .cal_valid    (cal_valid),
    .cal_write    (cal_write),
    .cal_word     (cal_word),
    .cal_wdata    (cal_wdata),
    .cal_ack      (cal_ack),
    .cal_rdata    (cal_rdata)
  );

  tx_interleaver u_interleaver (
    .clk                (clk),
    .rst_n              (rst_n),
    .line_request_valid (line_request_valid),
    .line_request_slot  (line_request_slot),
    .timing_block       (timing_block),
    .timing_frame       (timing_frame),
    .slot_enable        (slot_enable),
    .calendar_read      (calendar_read),
    .calendar_address   (calendar_address),
    .calendar_word      (calendar_word),
    .read_valid         (read_valid),
    .read_client        (read_client),
    .read_pop           (read_pop),
    .read_error         (read_error),
    .read_data          (read_data),
    .line_tx_valid      (line_tx_valid),
    .line_tx_data       (line_tx_data)
  );

endmodule
