// Receive path of a partition, from the line blocks of its five slots to the client bus.
module partition_rx #(
  parameter int CLIENTS = fgmx_pkg::CLIENTS
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    line_rx_valid,
  input  logic [2:0]              line_rx_slot,
  input  logic [65:0]             line_rx_data,

  output logic                    client_rx_valid,
  output logic [63:0]             client_rx_data,
  output logic [7:0]              client_rx_control,
  output logic [4:0]              client_rx_id,
  input  logic                    client_rx_ready,

  input  logic [4:0]              slot_enable,
  input  logic [CLIENTS-1:0][8:0] region_base,
  input  logic [CLIENTS-1:0][9:0] region_size,
  input  logic [CLIENTS-1:0]      region_flush,
  output logic [CLIENTS-1:0][9:0] fill,
  output logic [4:0]              frame_locked,
  output logic                    drop_event,
  output logic [4:0]              drop_client,
  output logic                    deskew_error_event,

  input  logic                    cal_valid,
  input  logic                    cal_write,
  input  logic [7:0]              cal_word,
  input  logic [63:0]             cal_wdata,
  output logic                    cal_ack,
  output logic [63:0]             cal_rdata
);

  // FRAME LOCK

  logic        block_valid;
  logic [2:0]  block_slot;
  logic [64:0] block_data;
  logic [4:0]  block_frame;
  logic [7:0]  block_number;
  logic        block_idle;
  logic        block_start;

  rx_frame_lock u_frame_lock (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .line_rx_valid (line_rx_valid),
    .line_rx_slot  (line_rx_slot),
    .line_rx_data  (line_rx_data),
    .block_valid   (block_valid),
    .block_slot    (block_slot),
    .block_data    (block_data),
    .block_frame   (block_frame),
    .block_number  (block_number),
    .block_idle    (block_idle),
    .block_start   (block_start),
    .frame_locked  (frame_locked)
  );

  // DESKEW

  logic        release_valid;
  logic [2:0]  release_slot;
  logic [4:0]  release_frame;
  logic [7:0]  release_number;
  logic        release_start;
  logic [64:0] release_data;

  rx_deskew u_deskew (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .slot_enable        (slot_enable),
    .frame_locked       (frame_locked),
    .block_valid        (block_valid),
    .block_slot         (block_slot),
    .block_data         (block_data),
    .block_frame        (block_frame),
    .block_number       (block_number),
    .block_idle         (block_idle),
    .block_start        (block_start),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .release_frame      (release_frame),
    .release_number     (release_number),
    .release_start      (release_start),
    .read_data          (release_data),
    .deskew_error_event (deskew_error_event)
  );

  // CALENDAR

  logic        calendar_read;
  logic [7:0]  calendar_word;
  logic [63:0] calendar_data;

  rx_calendar u_calendar (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read_valid (calendar_read),
    .read_word  (calendar_word),
    .word       (calendar_data),
    .cal_valid  (cal_valid),
    .cal_write  (cal_write),
    .cal_word   (cal_word),
    .cal_wdata  (cal_wdata),
    .cal_ack    (cal_ack),
    .cal_rdata  (cal_rdata)
  );

  // DEMULTIPLEXER

  logic [CLIENTS-1:0] error_ready;
  logic               owner_block;
  logic               owner_error;
  logic [4:0]         owner_client;
  logic               owner_start;

  rx_demux #(
    .CLIENTS(CLIENTS)
  ) u_demux (
    .clk            (clk),
    .rst_n          (rst_n),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .release_frame  (release_frame),
    .release_number (release_number),
    .release_start  (release_start),
    .calendar_read  (calendar_read),
    .calendar_word  (calendar_word),
    .calendar_data  (calendar_data),
    .error_ready    (error_ready),
    .owner_block    (owner_block),
    .owner_error    (owner_error),
    .owner_client   (owner_client),
    .owner_start    (owner_start)
  );

  // QUEUES

  logic        read_valid;
  logic [4:0]  read_client;
  logic        read_accept;
  logic        read_data_valid;
  logic [64:0] read_data;
  logic [4:0]  read_data_client;

  rx_queue #(
    .CLIENTS(CLIENTS)
  ) u_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .owner_block      (owner_block),
    .owner_error      (owner_error),
    .owner_client     (owner_client),
    .owner_start      (owner_start),
    .write_data       (release_data),
    .read_valid       (read_valid),
    .read_client      (read_client),
    .read_accept      (read_accept),
    .read_data_valid  (read_data_valid),
    .read_data        (read_data),
    .read_data_client (read_data_client),
    .region_base      (region_base),
    .region_size      (region_size),
    .region_flush     (region_flush),
    .fill             (fill),
    .error_ready      (error_ready),
    .drop_event       (drop_event),
    .drop_client      (drop_client)
  );

  // DECODER

  rx_decoder #(
    .CLIENTS(CLIENTS)
  ) u_decoder (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .fill              (fill),
    .region_flush      (region_flush),
    .read_valid        (read_valid),
    .read_client       (read_client),
    .read_accept       (read_accept),
    .read_data_valid   (read_data_valid),
    .read_data         (read_data),
    .read_data_client  (read_data_client),
    .client_rx_valid   (client_rx_valid),
    .client_rx_data    (client_rx_data),
    .client_rx_control (client_rx_control),
    .client_rx_id      (client_rx_id),
    .client_rx_ready   (client_rx_ready)
  );

endmodule
