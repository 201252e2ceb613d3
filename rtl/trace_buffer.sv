// Trace buffer with its word queue, stop sequence and drain.
module trace_buffer
  import trf_pkg::*;
(
  input  logic                      clk_src,
  input  logic                      clk_div2,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      word_valid,
  input  logic [WORD_BITS-1:0]      word_data,
  input  logic                      packer_empty,
  output logic [4:0]                queue_fill,
  output logic                      capture_stopped,
  output logic                      capture_clear,
  output logic                      flush_request,
  output logic                      frozen,
  output logic                      stopping,
  output logic                      wrapped,
  output logic [31:0]               words_written,
  input  logic [31:0]               drop_count0,
  input  logic [31:0]               drop_count1,
  input  logic [31:0]               drop_count2,
  input  logic [31:0]               drop_count3,
  input  logic [15:0]               post_count,
  input  logic                      freeze,
  input  logic [TIMESTAMP_BITS-1:0] timestamp,
  input  logic                      drain_start,
  output logic                      drain_valid,
  output logic [63:0]               drain_data,
  output logic                      drain_last,
  input  logic                      drain_ready
);

  localparam int ADDRESS_BITS = 9;
  localparam int COUNT_BITS = ADDRESS_BITS + 1;

  // The flush waits four half-rate cycles after the stop, because the last record needs five core
  // cycles from the ranker output register to the packer. This leaves up to four core cycles from
  // capture_stopped to that register.
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;   // four cycles, counted down to zero

  // CAPTURE CLEAR
  // The clear is made on the core clock so a short low phase of freeze is not missed, and it
  // lasts two core cycles so that every half-rate register sees it on one edge.
  logic freeze_previous;
  logic clear_hold;
  logic freeze_fall;

  assign freeze_fall = freeze_previous & ~freeze;

  always_ff @(posedge clk_src or negedge rst_n) begin
    if (!rst_n) begin
      freeze_previous <= 1'b0;
      clear_hold <= 1'b0;
      capture_clear <= 1'b0;
    end else begin
      freeze_previous <= freeze;
      clear_hold <= freeze_fall;
      capture_clear <= freeze_fall | clear_hold;
    end
  end

  // WORD QUEUE
  logic                 queue_empty;
  logic                 buffer_write;
  logic [WORD_BITS-1:0] buffer_wdata;

  word_queue u_word_queue (
    .clk_write   (clk_src),
    .clk_read    (clk_div2),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (capture_clear),
    .write_valid (word_valid),
    .write_data  (word_data),
    .fill        (queue_fill),
    .empty       (queue_empty),
    .read_valid  (buffer_write),
    .read_data   (buffer_wdata)
  );

  // DRAIN CHECK
  // The packer and the queue are checked on the core clock beside them, and the stop sequence reads
  // this one register across the band. Once capture has settled the flag only rises, and its lag of
  // one core cycle only delays frozen.
  logic pipeline_empty;

  always_ff @(posedge clk_src or negedge rst_n) begin
    if (!rst_n) begin
      pipeline_empty <= 1'b1;
    end else begin
      pipeline_empty <= packer_empty & queue_empty;
    end
  end

  // FREEZE CONTROL
  logic                      freeze_control;
  logic                      freeze_taken;
  logic [TIMESTAMP_BITS-1:0] freeze_time;

  typedef enum logic [2:0] {
    STOP_CAPTURE,
    STOP_POST,
    STOP_SETTLE,
    STOP_FLUSH,
    STOP_FROZEN
  } stop_state_t;

  stop_state_t stop_state;

  assign freeze_taken = freeze & ~capture_clear & ~freeze_control & (stop_state == STOP_CAPTURE);

  always_ff @(posedge clk_div2 or negedge rst_n) begin
    if (!rst_n) begin
      freeze_control <= 1'b0;
    end else begin
      freeze_control <= freeze & ~capture_clear;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (freeze_taken) begin
      freeze_time <= timestamp;
    end
  end

  // STOP SEQUENCE
  stop_state_t stop_next;
  logic [15:0] post_remaining;
  logic [1:0]  settle_remaining;

  always_comb begin
    stop_next = stop_state;
    case (stop_state)
      STOP_CAPTURE: begin
        if (freeze_taken) begin
          stop_next = (post_count == 16'd0) ? STOP_SETTLE : STOP_POST;
        end
      end
      STOP_POST: begin
        if (post_remaining == 16'd1) begin
          stop_next = STOP_SETTLE;
        end
      end
      STOP_SETTLE: begin
        if (settle_remaining == 2'd0) begin
          stop_next = STOP_FLUSH;
        end
      end
      STOP_FLUSH: begin
        if (pipeline_empty) begin
          stop_next = STOP_FROZEN;
        end
      end
      default: begin
        stop_next = STOP_FROZEN;
      end
    endcase

    if (capture_clear) begin
      stop_next = STOP_CAPTURE;
    end
  end

  always_ff @(posedge clk_div2 or negedge rst_n) begin
    if (!rst_n) begin
      stop_state <= STOP_CAPTURE;
      post_remaining <= '0;
      settle_remaining <= '0;
    end else begin
      stop_state <= stop_next;

      if (stop_state == STOP_CAPTURE) begin
        post_remaining <= post_count;
      end else begin
        post_remaining <= post_remaining - 16'd1;
      end

      if (stop_state == STOP_SETTLE) begin
        settle_remaining <= settle_remaining - 2'd1;
      end else begin
        settle_remaining <= SETTLE_CYCLES;
      end
    end
  end

  // Capture stays stopped through the clear, so no record enters a pipeline being cleared
  always_ff @(posedge clk_div2 or negedge rst_n) begin
    if (!rst_n) begin
      capture_stopped <= 1'b0;
      flush_request <= 1'b0;
      stopping <= 1'b0;
      frozen <= 1'b0;
    end else begin
      capture_stopped <= capture_clear | (stop_next == STOP_SETTLE) | (stop_next == STOP_FLUSH) | (stop_next == STOP_FROZEN);
      flush_request <= stop_next == STOP_FLUSH;
      stopping <= (stop_next == STOP_POST) | (stop_next == STOP_SETTLE) | (stop_next == STOP_FLUSH);
      frozen <= stop_next == STOP_FROZEN;
    end
  end

  // BUFFER WRITE
  logic [ADDRESS_BITS-1:0] write_address;
  logic                    buffer_full;          // BUFFER_WORDS or more written

  always_ff @(posedge clk_div2 or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      words_written <= '0;
      buffer_full <= 1'b0;
      wrapped <= 1'b0;
    end else if (capture_clear) begin
      write_address <= '0;
      words_written <= '0;
      buffer_full <= 1'b0;
      wrapped <= 1'b0;
    end else if (buffer_write) begin
      write_address <= write_address + 1'b1;
      if (words_written != 32'hFFFF_FFFF) begin
        words_written <= words_written + 32'd1;
      end
      if (write_address == ADDRESS_BITS'(BUFFER_WORDS - 1)) begin
        buffer_full <= 1'b1;
      end
      wrapped <= wrapped | buffer_full;
    end
  end

  // HEADER FIELDS
  logic [COUNT_BITS-1:0]   word_count;
  logic [ADDRESS_BITS-1:0] oldest_address;
  logic [6:0]              segment_offset;
  logic [63:0]             header_word0;
  logic [63:0]             header_word1;
  logic [63:0]             header_word2;
  logic [63:0]             header_word3;

  assign word_count = buffer_full ? COUNT_BITS'(BUFFER_WORDS) : {1'b0, write_address};
  assign oldest_address = buffer_full ? write_address : '0;

  // Segments start on every SEGMENT_WORDS boundary of the buffer address
  assign segment_offset = buffer_full ? 7'd0 - write_address[6:0] : 7'd0;

  assign header_word0 = {24'd0, wrapped, segment_offset, 7'd0, oldest_address, 6'd0, word_count};
  assign header_word1 = {16'd0, freeze_time};
  assign header_word2 = {drop_count1, drop_count0};
  assign header_word3 = {drop_count3, drop_count2};

  // DRAIN CONTROL
  typedef enum logic [1:0] {
    DRAIN_IDLE,
    DRAIN_HEADER,
    DRAIN_LOW,
    DRAIN_HIGH
  } drain_state_t;

  drain_state_t            drain_state;
  logic [1:0]              header_index;
  logic [COUNT_BITS-1:0]   words_left;
  logic                    drain_begin;
  logic                    more_words;
  logic                    low_read;
  logic                    high_read;
  logic [ADDRESS_BITS-1:0] low_read_address;
  logic [ADDRESS_BITS-1:0] high_read_address;

  assign drain_begin = (drain_state == DRAIN_IDLE) & drain_start & frozen;
  assign more_words = words_left > COUNT_BITS'(1);

  // Each half is read again only on the edge that sends it, so a stall never overwrites it
  assign low_read = (drain_begin & (word_count != '0)) | ((drain_state == DRAIN_LOW) & drain_ready & more_words);
  assign high_read = (drain_begin & (word_count != '0)) | ((drain_state == DRAIN_HIGH) & drain_ready & more_words);

  always_ff @(posedge clk_div2 or negedge rst_n) begin
    if (!rst_n) begin
      drain_state <= DRAIN_IDLE;
      header_index <= '0;
      words_left <= '0;
      drain_valid <= 1'b0;
      drain_last <= 1'b0;
    end else if (capture_clear) begin
      drain_state <= DRAIN_IDLE;
      header_index <= '0;
      words_left <= '0;
      drain_valid <= 1'b0;
      drain_last <= 1'b0;
    end else begin
      drain_valid <= 1'b0;
      drain_last <= 1'b0;

      case (drain_state)
        DRAIN_IDLE: begin
          if (drain_begin) begin
            drain_state <= DRAIN_HEADER;
            header_index <= '0;
            words_left <= word_count;
          end
        end
        DRAIN_HEADER: begin
          if (drain_ready) begin
            drain_valid <= 1'b1;
            header_index <= header_index + 2'd1;
            if (header_index == 2'd3) begin
              drain_last <= words_left == '0;
              drain_state <= (words_left == '0) ? DRAIN_IDLE : DRAIN_LOW;
            end
          end
        end
        DRAIN_LOW: begin
          if (drain_ready) begin
            drain_valid <= 1'b1;
            drain_state <= DRAIN_HIGH;
          end
        end
        DRAIN_HIGH: begin
          if (drain_ready) begin
            drain_valid <= 1'b1;
            drain_last <= ~more_words;
            words_left <= words_left - COUNT_BITS'(1);
            drain_state <= more_words ? DRAIN_LOW : DRAIN_IDLE;
          end
        end
        default: begin
          drain_state <= DRAIN_IDLE;
        end
      endcase
    end
  end

  // DRAIN DATA
  logic [63:0] low_word;
  logic [63:0] high_word;
  logic [63:0] header_word;

  always_comb begin
    case (header_index)
      2'd0: header_word = header_word0;
      2'd1: header_word = header_word1;
      2'd2: header_word = header_word2;
      default: header_word = header_word3;
    endcase
  end

  always_ff @(posedge clk_div2) begin
    case (drain_state)
      DRAIN_LOW: drain_data <= low_word;
      DRAIN_HIGH: drain_data <= high_word;
      default: drain_data <= header_word;
    endcase
  end

  // BUFFER READ
  logic low_capture;
  logic high_capture;

  always_ff @(posedge clk_div2 or negedge rst_n) begin
    if (!rst_n) begin
      low_read_address <= '0;
      high_read_address <= '0;
      low_capture <= 1'b0;
      high_capture <= 1'b0;
    end else begin
      low_capture <= low_read;
      high_capture <= high_read;

      if (low_read) begin
        low_read_address <= low_read_address + 1'b1;
      end else if (drain_state == DRAIN_IDLE) begin
        low_read_address <= oldest_address;
      end

      if (high_read) begin
        high_read_address <= high_read_address + 1'b1;
      end else if (drain_state == DRAIN_IDLE) begin
        high_read_address <= oldest_address;
      end
    end
  end

  // BUFFER MACROS
  logic [63:0] low_rdata;
  logic [63:0] high_rdata;

  sram_1p_512x64 u_buffer_low (
    .clk    (clk_div2),
    .enable (buffer_write | low_read),
    .write  (buffer_write),
    .addr   (buffer_write ? write_address : low_read_address),
    .wdata  (buffer_wdata[63:0]),
    .rdata  (low_rdata)
  );

  sram_1p_512x64 u_buffer_high (
    .clk    (clk_div2),
    .enable (buffer_write | high_read),
    .write  (buffer_write),
    .addr   (buffer_write ? write_address : high_read_address),
    .wdata  (buffer_wdata[127:64]),
    .rdata  (high_rdata)
  );

  buffer_port_free : assert property (@(posedge clk_div2) disable iff (!rst_n)
    !(buffer_write && (low_read || high_read)));

  // Read data goes straight from the macro pins into these registers
  always_ff @(posedge clk_div2) begin
    if (low_capture) begin
      low_word <= low_rdata;
    end
    if (high_capture) begin
      high_word <= high_rdata;
    end
  end

endmodule
