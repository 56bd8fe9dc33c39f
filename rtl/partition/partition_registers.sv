// Configuration, status and calendar access of one partition on the config bus.
module partition_registers #(
  parameter int CLIENTS = fgmx_pkg::CLIENTS
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    config_valid,
  input  logic                    config_write,
  input  logic [11:0]             config_addr,
  input  logic [31:0]             config_wdata,
  output logic                    config_ack,
  output logic [31:0]             config_rdata,
  output logic                    config_error,

  output logic [4:0]              tx_slot_enable,
  output logic [4:0]              rx_slot_enable,
  output logic [CLIENTS-1:0][8:0] tx_region_base,
  output logic [CLIENTS-1:0][9:0] tx_region_size,
  output logic [CLIENTS-1:0][9:0] start_threshold,
  output logic [CLIENTS-1:0][9:0] high_mark,
  output logic [CLIENTS-1:0]      tx_region_flush,
  output logic [CLIENTS-1:0][8:0] rx_region_base,
  output logic [CLIENTS-1:0][9:0] rx_region_size,
  output logic [CLIENTS-1:0]      rx_region_flush,

  input  logic [CLIENTS-1:0][9:0] tx_fill,
  input  logic [CLIENTS-1:0][9:0] rx_fill,
  input  logic [4:0]              frame_locked,
  input  logic                    underrun_event,
  input  logic [4:0]              underrun_client,
  input  logic                    overflow_event,
  input  logic [4:0]              overflow_client,
  input  logic                    drop_event,
  input  logic [4:0]              drop_client,
  input  logic                    deskew_error_event,

  output logic                    tx_cal_valid,
  output logic                    tx_cal_write,
  output logic [7:0]              tx_cal_word,
  output logic [63:0]             tx_cal_wdata,
  input  logic                    tx_cal_ack,
  input  logic [63:0]             tx_cal_rdata,
  output logic                    rx_cal_valid,
  output logic                    rx_cal_write,
  output logic [7:0]              rx_cal_word,
  output logic [63:0]             rx_cal_wdata,
  input  logic                    rx_cal_ack,
  input  logic [63:0]             rx_cal_rdata
);

  // REQUEST CAPTURE
  logic        request_valid;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        request_clk;

  // The request row holds its value through a calendar access, so it drives the calendar ports directly.
  fgmx_clock_gate u_request_gate (
    .clk(clk),
    .enable(config_valid),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= config_write;
    request_addr <= config_addr;
    request_wdata <= config_wdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= config_valid;
    end
  end

  // ADDRESS DECODE
  logic       select_slot_enable;
  logic       select_rx_status;
  logic       select_events;
  logic       select_underrun_count;
  logic       select_overflow_count;
  logic       select_drop_count;
  logic       select_underrun_clients;
  logic       select_overflow_clients;
  logic       select_drop_clients;
  logic       select_client;
  logic       select_tx_calendar;
  logic       select_rx_calendar;
  logic       select_calendar;
  logic       mapped;
  logic [4:0] client;
  logic [1:0] client_register;
  logic [7:0] calendar_word;
  logic       calendar_high;

  assign client = request_addr[6:2];
  assign client_register = request_addr[1:0];
  assign calendar_word = request_addr[8:1];
  assign calendar_high = request_addr[0];

  assign select_slot_enable = request_addr == 12'h000;
  assign select_rx_status = request_addr == 12'h001;
  assign select_events = request_addr == 12'h002;
  assign select_underrun_count = request_addr == 12'h004;
  assign select_overflow_count = request_addr == 12'h005;
  assign select_drop_count = request_addr == 12'h006;
  assign select_underrun_clients = request_addr == 12'h008;
  assign select_overflow_clients = request_addr == 12'h009;
  assign select_drop_clients = request_addr == 12'h00A;
  assign select_client = request_addr[11:7] == 5'b00010 && 32'(client) < CLIENTS;
  assign select_tx_calendar = request_addr[11:9] == 3'b010 && calendar_word < 8'd240;
  assign select_rx_calendar = request_addr[11:9] == 3'b011 && calendar_word < 8'd240;
  assign select_calendar = select_tx_calendar | select_rx_calendar;

  assign mapped = select_slot_enable
                | select_rx_status
                | select_events
                | select_underrun_count
                | select_overflow_count
                | select_drop_count
                | select_underrun_clients
                | select_overflow_clients
                | select_drop_clients
                | select_client
                | select_calendar;

  // WRITE STROBES
  logic                write_strobe;
  logic                write_slot_enable;
  logic                write_tx_staging;
  logic                write_rx_staging;
  logic [CLIENTS-1:0]  write_tx_region;
  logic [CLIENTS-1:0]  write_tx_marks;
  logic [CLIENTS-1:0]  write_rx_region;

  assign write_strobe = request_valid & request_write;
  assign write_slot_enable = write_strobe & select_slot_enable;
  assign write_tx_staging = write_strobe & select_tx_calendar & ~calendar_high;
  assign write_rx_staging = write_strobe & select_rx_calendar & ~calendar_high;

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      write_tx_region[c] = write_strobe & select_client & client == 5'(c) & client_register == 2'd0;
      write_tx_marks[c] = write_strobe & select_client & client == 5'(c) & client_register == 2'd1;
      write_rx_region[c] = write_strobe & select_client & client == 5'(c) & client_register == 2'd2;
    end
  end

  // SLOT ENABLE
  logic slot_enable_clk;

  fgmx_clock_gate u_slot_enable_gate (
    .clk(clk),
    .enable(write_slot_enable),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gated_clk(slot_enable_clk)
  );

  always_ff @(posedge slot_enable_clk) begin
    if (!rst_n) begin
      tx_slot_enable <= '0;
      rx_slot_enable <= '0;
    end else begin
      tx_slot_enable <= request_wdata[4:0];
      rx_slot_enable <= request_wdata[12:8];
    end
  end

  // CLIENT REGIONS AND MARKS
  for (genvar c = 0; c < CLIENTS; c++) begin : client_row
    logic tx_region_clk;
    logic tx_marks_clk;
    logic rx_region_clk;

    fgmx_clock_gate u_tx_region_gate (
      .clk(clk),
      .enable(write_tx_region[c]),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .gated_clk(tx_region_clk)
    );

    fgmx_clock_gate u_tx_marks_gate (
      .clk(clk),
      .enable(write_tx_marks[c]),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .gated_clk(tx_marks_clk)
    );

    fgmx_clock_gate u_rx_region_gate (
      .clk(clk),
      .enable(write_rx_region[c]),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .gated_clk(rx_region_clk)
    );

    logic [8:0] tx_base;
    logic [9:0] tx_size;
    logic [9:0] threshold;
    logic [9:0] mark;
    logic [8:0] rx_base;
    logic [9:0] rx_size;

    always_ff @(posedge tx_region_clk) begin
      if (!rst_n) begin
        tx_base <= '0;
        tx_size <= '0;
      end else begin
        tx_base <= request_wdata[8:0];
        tx_size <= request_wdata[25:16];
      end
    end

    always_ff @(posedge tx_marks_clk) begin
      if (!rst_n) begin
        threshold <= '0;
        mark <= '0;
      end else begin
        threshold <= request_wdata[9:0];
        mark <= request_wdata[25:16];
      end
    end

    always_ff @(posedge rx_region_clk) begin
      if (!rst_n) begin
        rx_base <= '0;
        rx_size <= '0;
      end else begin
        rx_base <= request_wdata[8:0];
        rx_size <= request_wdata[25:16];
      end
    end

    assign tx_region_base[c] = tx_base;
    assign tx_region_size[c] = tx_size;
    assign start_threshold[c] = threshold;
    assign high_mark[c] = mark;
    assign rx_region_base[c] = rx_base;
    assign rx_region_size[c] = rx_size;
  end

  // Each flush pulse comes in the first cycle of the new region values.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_region_flush <= '0;
      rx_region_flush <= '0;
    end else begin
      tx_region_flush <= write_tx_region;
      rx_region_flush <= write_rx_region;
    end
  end

  // EVENT COUNTERS
  logic [15:0] underrun_count;
  logic [15:0] overflow_count;
  logic [15:0] drop_count;
  logic        clear_underrun_count;
  logic        clear_overflow_count;
  logic        clear_drop_count;

  assign clear_underrun_count = write_strobe & select_underrun_count;
  assign clear_overflow_count = write_strobe & select_overflow_count;
  assign clear_drop_count = write_strobe & select_drop_count;

  // A clear and an event in one cycle leave a count of one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      underrun_count <= '0;
    end else if (clear_underrun_count) begin
      underrun_count <= 16'(underrun_event);
    end else if (underrun_event && underrun_count != '1) begin
      underrun_count <= underrun_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_count <= '0;
    end else if (clear_overflow_count) begin
      overflow_count <= 16'(overflow_event);
    end else if (overflow_event && overflow_count != '1) begin
      overflow_count <= overflow_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (clear_drop_count) begin
      drop_count <= 16'(drop_event);
    end else if (drop_event && drop_count != '1) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // STICKY BITS
  logic [CLIENTS-1:0] underrun_clients;
  logic [CLIENTS-1:0] overflow_clients;
  logic [CLIENTS-1:0] drop_clients;
  logic [CLIENTS-1:0] underrun_set;
  logic [CLIENTS-1:0] overflow_set;
  logic [CLIENTS-1:0] drop_set;
  logic [CLIENTS-1:0] underrun_clear;
  logic [CLIENTS-1:0] overflow_clear;
  logic [CLIENTS-1:0] drop_clear;
  logic               deskew_error;

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      underrun_set[c] = underrun_event & underrun_client == 5'(c);
      overflow_set[c] = overflow_event & overflow_client == 5'(c);
      drop_set[c] = drop_event & drop_client == 5'(c);
    end
  end

  assign underrun_clear = {CLIENTS{write_strobe & select_underrun_clients}} & request_wdata[CLIENTS-1:0];
  assign overflow_clear = {CLIENTS{write_strobe & select_overflow_clients}} & request_wdata[CLIENTS-1:0];
  assign drop_clear = {CLIENTS{write_strobe & select_drop_clients}} & request_wdata[CLIENTS-1:0];

  // A set and a clear of one bit in one cycle leave the bit set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      underrun_clients <= '0;
      overflow_clients <= '0;
      drop_clients <= '0;
      deskew_error <= 1'b0;
    end else begin
      underrun_clients <= (underrun_clients & ~underrun_clear) | underrun_set;
      overflow_clients <= (overflow_clients & ~overflow_clear) | overflow_set;
      drop_clients <= (drop_clients & ~drop_clear) | drop_set;
      deskew_error <= (deskew_error & ~(write_strobe & select_events & request_wdata[0])) | deskew_error_event;
    end
  end

  // CALENDAR STAGING
  logic [31:0] tx_staging;
  logic [31:0] rx_staging;
  logic        tx_staging_clk;
  logic        rx_staging_clk;

  fgmx_clock_gate u_tx_staging_gate (
    .clk(clk),
    .enable(write_tx_staging),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .gated_clk(tx_staging_clk)
  );

  fgmx_clock_gate u_rx_staging_gate (
    .clk(clk),
    .enable(write_rx_staging),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .gated_clk(rx_staging_clk)
  );

  always_ff @(posedge tx_staging_clk) begin
    tx_staging <= request_wdata;
  end

  always_ff @(posedge rx_staging_clk) begin
    rx_staging <= request_wdata;
  end

  // CALENDAR ACCESS
  logic calendar_start;
  logic calendar_pending;
  logic calendar_done;
  logic [63:0] calendar_rdata;

  // Every calendar read and a write of the high half go to the macro, a write of the low half only stages.
  assign calendar_start = request_valid & select_calendar & (~request_write | calendar_high);
  assign calendar_done = calendar_pending & (request_addr[9] ? rx_cal_ack : tx_cal_ack);
  assign calendar_rdata = request_addr[9] ? rx_cal_rdata : tx_cal_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      calendar_pending <= 1'b0;
      tx_cal_valid <= 1'b0;
      rx_cal_valid <= 1'b0;
    end else begin
      calendar_pending <= calendar_start | (calendar_pending & ~calendar_done);
      tx_cal_valid <= calendar_start & ~request_addr[9];
      rx_cal_valid <= calendar_start & request_addr[9];
    end
  end

  // Bits 63:60 of a calendar word are unused and always read 0.
  assign tx_cal_write = request_write;
  assign tx_cal_word = calendar_word;
  assign tx_cal_wdata = {4'h0, request_wdata[27:0], tx_staging};
  assign rx_cal_write = request_write;
  assign rx_cal_word = calendar_word;
  assign rx_cal_wdata = {4'h0, request_wdata[27:0], rx_staging};

  // READ SELECT
  logic [31:0] client_value;
  logic [31:0] read_value;

  always_comb begin
    case (client_register)
      2'd0: client_value = {6'h0, tx_region_size[client], 7'h0, tx_region_base[client]};
      2'd1: client_value = {6'h0, high_mark[client], 6'h0, start_threshold[client]};
      2'd2: client_value = {6'h0, rx_region_size[client], 7'h0, rx_region_base[client]};
      default: client_value = {6'h0, rx_fill[client], 6'h0, tx_fill[client]};
    endcase
  end

  assign read_value = ({32{select_slot_enable}} & {19'h0, rx_slot_enable, 3'h0, tx_slot_enable})
                    | ({32{select_rx_status}} & {27'h0, frame_locked})
                    | ({32{select_events}} & {31'h0, deskew_error})
                    | ({32{select_underrun_count}} & {16'h0, underrun_count})
                    | ({32{select_overflow_count}} & {16'h0, overflow_count})
                    | ({32{select_drop_count}} & {16'h0, drop_count})
                    | ({32{select_underrun_clients}} & 32'(underrun_clients))
                    | ({32{select_overflow_clients}} & 32'(overflow_clients))
                    | ({32{select_drop_clients}} & 32'(drop_clients))
                    | ({32{select_client}} & client_value);

  // ANSWER
  logic        answer_now;
  logic [31:0] answer_rdata;

  assign answer_now = request_valid & ~calendar_start;

  always_comb begin
    answer_rdata = '0;
    if (answer_now && !request_write) begin
      answer_rdata = read_value;
    end
    if (calendar_done && !request_write) begin
      answer_rdata = calendar_high ? calendar_rdata[63:32] & 32'h0FFF_FFFF : calendar_rdata[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_ack <= 1'b0;
      config_error <= 1'b0;
    end else begin
      config_ack <= answer_now | calendar_done;
      config_error <= answer_now & ~mapped;
    end
  end

  // The answer data is zero outside an answer, so the spine can merge the answers by OR.
  always_ff @(posedge clk) begin
    config_rdata <= answer_rdata;
  end

endmodule
