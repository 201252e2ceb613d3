// Record encoder with the per-channel previous values and segment accounting.
module compressor
  import trf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       capture_clear,
  input  logic                       record_valid,
  input  logic [TXN_BITS-1:0]        record_txn,
  output logic                       pack_valid,
  output logic [RECORD_MAX_BITS-1:0] pack_bits,
  output logic [6:0]                 pack_length,
  output logic                       pack_segment_start
);

  localparam int CHANNELS = 1 << CHANNEL_BITS;
  localparam int COUNT_BITS = 15;                 // up to SEGMENT_BITS

  // Payload bytes up to the highest nonzero byte
  function automatic logic [LEN_BITS-1:0] payload_bytes(input logic [TXN_BITS-1:0] value);
    payload_bytes = '0;
    for (int index = 0; index < TXN_BITS / 8; index++) begin
      if (value[8 * index +: 8] != 8'd0) begin
        payload_bytes = LEN_BITS'(index + 1);
      end
    end
  endfunction

  function automatic logic [6:0] record_bits(input logic [LEN_BITS-1:0] bytes);
    record_bits = 7'(HEADER_BITS) + {bytes[3:0], 3'b000};
  endfunction

  // STAGE 0: TABLE READ
  logic [CHANNEL_BITS-1:0] record_channel;
  logic                    stage1_valid;
  logic [TXN_BITS-1:0]     stage1_txn;
  logic [CHANNEL_BITS-1:0] stage1_channel;
  logic                    forward_hit;
  logic                    table_read_enable;
  logic                    table_write_enable;

  assign record_channel = record_txn[CHANNEL_LSB +: CHANNEL_BITS];
  assign stage1_channel = stage1_txn[CHANNEL_LSB +: CHANNEL_BITS];

  // The previous transaction writes its entry on this edge, so its value is forwarded instead of read
  assign forward_hit = record_valid & stage1_valid & (record_channel == stage1_channel);

  assign table_read_enable = record_valid & ~forward_hit;
  assign table_write_enable = stage1_valid;

  // CHANNEL TABLE
  logic [31:0] table_low_rdata;
  logic [31:0] table_high_rdata;
  logic [31:0] table_low_unused;
  logic [31:0] table_high_unused;

  sram_2p_256x32 u_table_low (
    .a_clk    (clk),
    .a_enable (table_read_enable),
    .a_write  (1'b0),
    .a_addr   (record_channel),
    .a_wdata  (32'd0),
    .a_rdata  (table_low_rdata),
    .b_clk    (clk),
    .b_enable (table_write_enable),
    .b_write  (1'b1),
    .b_addr   (stage1_channel),
    .b_wdata  (stage1_txn[31:0]),
    .b_rdata  (table_low_unused)
  );

  sram_2p_256x32 u_table_high (
    .a_clk    (clk),
    .a_enable (table_read_enable),
    .a_write  (1'b0),
    .a_addr   (record_channel),
    .a_wdata  (32'd0),
    .a_rdata  (table_high_rdata),
    .b_clk    (clk),
    .b_enable (table_write_enable),
    .b_write  (1'b1),
    .b_addr   (stage1_channel),
    .b_wdata  (stage1_txn[63:32]),
    .b_rdata  (table_high_unused)
  );

  table_ports_apart : assert property (@(posedge clk) disable iff (!rst_n)
    !(table_read_enable && table_write_enable && record_channel == stage1_channel));

  // STAGE 1: TABLE DATA
  logic                    stage1_forward;
  logic                    stage2_valid;
  logic                    stage2_forward;
  logic [TXN_BITS-1:0]     stage2_txn;
  logic [TXN_BITS-1:0]     stage2_table_value;
  logic [CHANNEL_BITS-1:0] stage2_channel;

  assign stage2_channel = stage2_txn[CHANNEL_LSB +: CHANNEL_BITS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_forward <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_forward <= 1'b0;
    end else begin
      stage1_valid <= record_valid & ~capture_clear;
      stage1_forward <= forward_hit;
      stage2_valid <= stage1_valid & ~capture_clear;
      stage2_forward <= stage1_forward;
    end
  end

  // Table data goes straight from the macro pins into stage2_table_value
  always_ff @(posedge clk) begin
    stage1_txn <= record_txn;
    stage2_txn <= stage1_txn;
    stage2_table_value <= {table_high_rdata, table_low_rdata};
  end

  // STAGE 2: DIFFERENCE AND LENGTHS
  logic                    stage3_valid;
  logic [TXN_BITS-1:0]     stage3_txn;
  logic [CHANNEL_BITS-1:0] stage3_channel;
  logic [TXN_BITS-1:0]     stage3_difference;
  logic [LEN_BITS-1:0]     stage3_full_bytes;
  logic [LEN_BITS-1:0]     stage3_difference_bytes;
  logic [6:0]              stage3_full_length;
  logic [6:0]              stage3_difference_length;
  logic [COUNT_BITS-1:0]   stage3_full_threshold;     // close level less the full-value record
  logic [COUNT_BITS-1:0]   stage3_difference_threshold;
  logic                    stage3_seen;            // channel already in this segment

  logic [TXN_BITS-1:0]     previous_value;
  logic [TXN_BITS-1:0]     difference;
  logic [LEN_BITS-1:0]     full_bytes;
  logic [LEN_BITS-1:0]     difference_bytes;

  assign stage3_channel = stage3_txn[CHANNEL_LSB +: CHANNEL_BITS];

  // The forwarded value is the transaction now in stage 3
  assign previous_value = stage2_forward ? stage3_txn : stage2_table_value;
  assign difference = stage2_txn ^ previous_value;

  assign full_bytes = payload_bytes(stage2_txn);
  assign difference_bytes = payload_bytes(difference);

  always_ff @(posedge clk) begin
    stage3_txn <= stage2_txn;
    stage3_difference <= difference;
    stage3_full_bytes <= full_bytes;
    stage3_difference_bytes <= difference_bytes;
    stage3_full_length <= record_bits(full_bytes);
    stage3_difference_length <= record_bits(difference_bytes);
    stage3_full_threshold <= COUNT_BITS'(SEGMENT_CLOSE_BITS) - COUNT_BITS'(record_bits(full_bytes));
    stage3_difference_threshold <= COUNT_BITS'(SEGMENT_CLOSE_BITS) - COUNT_BITS'(record_bits(difference_bytes));
  end

  // CHANNEL FLAGS
  logic [CHANNELS-1:0]     channel_valid;
  logic [COUNT_BITS-1:0]   segment_count;
  logic                    segment_full;           // more than SEGMENT_CLOSE_BITS in use
  logic                    segment_close;
  logic                    same_channel;

  assign segment_close = stage3_valid & segment_full;

  // The flag is read one cycle early and corrected for the record encoded on the same edge
  assign same_channel = stage3_valid & (stage3_channel == stage2_channel);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_seen <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid & ~capture_clear;
      stage3_seen <= same_channel | (channel_valid[stage2_channel] & ~segment_close);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_valid <= '0;
    end else if (capture_clear) begin
      channel_valid <= '0;
    end else if (stage3_valid) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        channel_valid[channel] <= (channel_valid[channel] & ~segment_full) | (stage3_channel == CHANNEL_BITS'(channel));
      end
    end
  end

  // STAGE 3: SEGMENT COUNT AND ENCODE
  logic                    full_value;
  logic [LEN_BITS-1:0]     length_bytes;
  logic [6:0]              length_bits;
  logic [6:0]              kept_length;
  logic [COUNT_BITS-1:0]   count_next;
  logic                    full_next;

  assign full_value = segment_full | ~stage3_seen;
  assign length_bits = full_value ? stage3_full_length : stage3_difference_length;
  assign length_bytes = full_value ? stage3_full_bytes : stage3_difference_bytes;

  // The close test compares the count with thresholds made a stage earlier, in parallel with
  // the add, and segment_full selects only at the end. A closing record starts the count
  // afresh, and one record alone can never fill a segment.
  assign kept_length = stage3_seen ? stage3_difference_length : stage3_full_length;
  assign count_next = segment_full ? COUNT_BITS'(stage3_full_length) : segment_count + COUNT_BITS'(kept_length);
  assign full_next = ~segment_full & (stage3_seen ? (segment_count > stage3_difference_threshold)
                                                  : (segment_count > stage3_full_threshold));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_count <= '0;
      segment_full <= 1'b0;
    end else if (capture_clear) begin
      segment_count <= '0;
      segment_full <= 1'b0;
    end else if (stage3_valid) begin
      segment_count <= count_next;
      segment_full <= full_next;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
      pack_length <= '0;
      pack_segment_start <= 1'b0;
    end else begin
      pack_valid <= stage3_valid & ~capture_clear;
      pack_segment_start <= segment_close & ~capture_clear;
      if (stage3_valid) begin
        pack_length <= length_bits;
      end
    end
  end

  always_ff @(posedge clk) begin
    pack_bits[LEN_BITS-1:0] <= length_bytes;
    pack_bits[LEN_BITS] <= full_value;
    pack_bits[HEADER_BITS-1:LEN_BITS+1] <= stage3_channel;
    pack_bits[RECORD_MAX_BITS-1:HEADER_BITS] <= full_value ? stage3_txn : stage3_difference;
  end

endmodule
