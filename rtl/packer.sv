// Packs records into buffer words.
module packer
  import trf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       capture_clear,
  input  logic                       flush_request,
  input  logic                       pack_valid,
  input  logic [RECORD_MAX_BITS-1:0] pack_bits,
  input  logic [6:0]                 pack_length,
  input  logic                       pack_segment_start,
  output logic                       word_valid,
  output logic [WORD_BITS-1:0]       word_data,
  output logic                       packer_empty
);

  localparam int MERGED_BITS = WORD_BITS + RECORD_MAX_BITS;

  // Bits above the fill level are kept at zero, so records and pads merge by OR
  logic [WORD_BITS-1:0]   accumulator;
  logic [6:0]             fill;

  // MERGE
  logic [MERGED_BITS-1:0] merged;
  logic [7:0]             fill_sum;
  logic                   word_complete;

  assign merged = {{RECORD_MAX_BITS{1'b0}}, accumulator} | ({{WORD_BITS{1'b0}}, pack_bits} << fill);
  assign fill_sum = {1'b0, fill} + {1'b0, pack_length};
  assign word_complete = fill_sum[7];

  // PAD
  logic [WORD_BITS-1:0]   pad;
  logic [WORD_BITS-1:0]   padded_word;
  logic                   partial_word;
  logic                   close_word;
  logic                   flush_word;

  // The pad code needs four free bits, a shorter pad stays all zero
  assign pad = (fill <= 7'(WORD_BITS - LEN_BITS)) ? ({{(WORD_BITS - LEN_BITS){1'b0}}, LEN_PAD} << fill) : '0;
  assign padded_word = accumulator | pad;

  assign partial_word = fill != 7'd0;
  assign close_word = pack_valid & pack_segment_start & partial_word;
  assign flush_word = ~pack_valid & flush_request & partial_word;

  // NEXT STATE
  logic                   word_valid_next;
  logic [WORD_BITS-1:0]   word_data_next;
  logic [WORD_BITS-1:0]   accumulator_next;
  logic [6:0]             fill_next;

  always_comb begin
    word_valid_next = 1'b0;
    word_data_next = merged[WORD_BITS-1:0];
    accumulator_next = accumulator;
    fill_next = fill;

    if (close_word) begin
      word_valid_next = 1'b1;
      word_data_next = padded_word;
      accumulator_next = {{(WORD_BITS - RECORD_MAX_BITS){1'b0}}, pack_bits};
      fill_next = pack_length;
    end else if (pack_valid && word_complete) begin
      word_valid_next = 1'b1;
      accumulator_next = {{(WORD_BITS - RECORD_MAX_BITS){1'b0}}, merged[MERGED_BITS-1:WORD_BITS]};
      fill_next = fill_sum[6:0];
    end else if (pack_valid) begin
      accumulator_next = merged[WORD_BITS-1:0];
      fill_next = fill_sum[6:0];
    end else if (flush_word) begin
      word_valid_next = 1'b1;
      word_data_next = padded_word;
      accumulator_next = '0;
      fill_next = '0;
    end
  end

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      fill <= '0;
      word_valid <= 1'b0;
      packer_empty <= 1'b1;
    end else if (capture_clear) begin
      accumulator <= '0;
      fill <= '0;
      word_valid <= 1'b0;
      packer_empty <= 1'b1;
    end else begin
      accumulator <= accumulator_next;
      fill <= fill_next;
      word_valid <= word_valid_next;
      packer_empty <= (fill_next == 7'd0) & ~word_valid_next;
    end
  end

  // Word data is loaded every cycle and only read with word_valid
  always_ff @(posedge clk) begin
    word_data <= word_data_next;
  end

endmodule
