// Register bank of one port on the configuration bus.
module port_config
  import trf_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic                                   cfg_valid,
  input  logic                                   cfg_write,
  input  logic [11:0]                            cfg_addr,
  input  logic [31:0]                            cfg_wdata,
  output logic                                   cfg_ready,
  output logic [31:0]                            cfg_rdata,

  output logic [COMPARATORS-1:0]                 compare_enable,
  output logic [COMPARATORS-1:0]                 range_enable,
  output logic [COMPARATORS-1:0][1:0]            compare_rank,
  output logic [COMPARATORS-1:0][TXN_BITS-1:0]   compare_value,
  output logic [COMPARATORS-1:0][TXN_BITS-1:0]   compare_mask,
  output logic [COMPARATORS-1:0][ADDR_BITS-1:0]  addr_low,
  output logic [COMPARATORS-1:0][ADDR_BITS-1:0]  addr_high,
  output logic [15:0]                            post_count,

  input  logic                                   frozen,
  input  logic                                   stopping,
  input  logic                                   wrapped,
  input  logic [4:0]                             queue_fill,
  input  logic [31:0]                            words_written,
  input  logic [31:0]                            match_count,
  input  logic [31:0]                            record_count,
  input  logic [RANKS-1:0][31:0]                 drop_count
);

  // REGISTER MAP
  localparam int VALUE_LO = 0;                   // words of a comparator
  localparam int VALUE_HI = 1;
  localparam int MASK_LO = 2;
  localparam int MASK_HI = 3;
  localparam int ADDR_LOW = 4;
  localparam int ADDR_HIGH = 5;
  localparam int COMPARE_CONTROL = 6;
  localparam int COMPARE_WORDS = 7;

  localparam logic [11:0] POST_COUNT_ADDR = 12'h400;
  localparam logic [11:0] PORT_STATUS_ADDR = 12'h404;
  localparam logic [11:0] WORDS_WRITTEN_ADDR = 12'h408;
  localparam logic [11:0] MATCHES_ADDR = 12'h40C;
  localparam logic [11:0] RECORDS_ADDR = 12'h410;
  localparam logic [11:0] DROPS_ADDR = 12'h420;

  // REQUEST REGISTERS
  logic        request_valid;
  logic        request_write;
  logic [11:2] request_addr;
  logic [31:0] request_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_addr <= '0;
    end else begin
      request_valid <= cfg_valid;
      request_write <= cfg_write;
      request_addr <= cfg_addr[11:2];
    end
  end

  always_ff @(posedge clk) begin
    request_wdata <= cfg_wdata;
  end

  logic write_strobe;

  assign write_strobe = request_valid && request_write;

  // COMPARATOR REGISTERS
  // One clock gate per word, so the word's flops need no enable mux.
  logic [COMPARATORS-1:0][7:0][31:0] comparator_words;

  for (genvar c = 0; c < COMPARATORS; c++) begin : g_comparator
    logic                     comparator_select;
    logic [COMPARE_WORDS-1:0] word_clk;
    logic [31:0]              value_lo;
    logic [31:0]              value_hi;
    logic [31:0]              mask_lo;
    logic [31:0]              mask_hi;
    logic [ADDR_BITS-1:0]     low;
    logic [ADDR_BITS-1:0]     high;
    logic                     enable;
    logic                     range;
    logic [1:0]               rank;

    assign comparator_select = write_strobe && (request_addr[11:5] == 7'(c));

    for (genvar w = 0; w < COMPARE_WORDS; w++) begin : g_word
      clock_gate u_gate (
        .clk         (clk),
        .enable      (comparator_select && (request_addr[4:2] == 3'(w))),
        .test_enable (scan_en),
        .gated_clk   (word_clk[w])
      );
    end

    always_ff @(posedge word_clk[VALUE_LO] or negedge rst_n) begin
      if (!rst_n) begin
        value_lo <= '0;
      end else begin
        value_lo <= request_wdata;
      end
    end

    always_ff @(posedge word_clk[VALUE_HI] or negedge rst_n) begin
      if (!rst_n) begin
        value_hi <= '0;
      end else begin
        value_hi <= request_wdata;
      end
    end

    always_ff @(posedge word_clk[MASK_LO] or negedge rst_n) begin
      if (!rst_n) begin
        mask_lo <= '0;
      end else begin
        mask_lo <= request_wdata;
      end
    end

    always_ff @(posedge word_clk[MASK_HI] or negedge rst_n) begin
      if (!rst_n) begin
        mask_hi <= '0;
      end else begin
        mask_hi <= request_wdata;
      end
    end

    always_ff @(posedge word_clk[ADDR_LOW] or negedge rst_n) begin
      if (!rst_n) begin
        low <= '0;
      end else begin
        low <= request_wdata[ADDR_BITS-1:0];
      end
    end

    always_ff @(posedge word_clk[ADDR_HIGH] or negedge rst_n) begin
      if (!rst_n) begin
        high <= '0;
      end else begin
        high <= request_wdata[ADDR_BITS-1:0];
      end
    end

    always_ff @(posedge word_clk[COMPARE_CONTROL] or negedge rst_n) begin
      if (!rst_n) begin
        enable <= 1'b0;
        range <= 1'b0;
        rank <= '0;
      end else begin
        enable <= request_wdata[0];
        range <= request_wdata[1];
        rank <= request_wdata[5:4];
      end
    end

    assign compare_value[c] = {value_hi, value_lo};
    assign compare_mask[c] = {mask_hi, mask_lo};
    assign addr_low[c] = low;
    assign addr_high[c] = high;
    assign compare_enable[c] = enable;
    assign range_enable[c] = range;
    assign compare_rank[c] = rank;

    assign comparator_words[c][VALUE_LO] = value_lo;
    assign comparator_words[c][VALUE_HI] = value_hi;
    assign comparator_words[c][MASK_LO] = mask_lo;
    assign comparator_words[c][MASK_HI] = mask_hi;
    assign comparator_words[c][ADDR_LOW] = {{(32 - ADDR_BITS){1'b0}}, low};
    assign comparator_words[c][ADDR_HIGH] = {{(32 - ADDR_BITS){1'b0}}, high};
    assign comparator_words[c][COMPARE_CONTROL] = {26'd0, rank, 2'd0, range, enable};
    assign comparator_words[c][7] = '0;
  end

  // POST COUNT
  logic post_count_clk;

  clock_gate u_post_count_gate (
    .clk         (clk),
    .enable      (write_strobe && (request_addr == POST_COUNT_ADDR[11:2])),
    .test_enable (scan_en),
    .gated_clk   (post_count_clk)
  );

  always_ff @(posedge post_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      post_count <= '0;
    end else begin
      post_count <= request_wdata[15:0];
    end
  end

  // READ SELECT
  // A read takes three edges after the request, so that no path gathers the comparator words from
  // across the band in one cycle: a one-hot comparator select first, then one word from each group
  // of comparators, then the response. The bus allows eight cycles.
  logic                   select_valid;
  logic                   select_read;
  logic [COMPARATORS-1:0] read_select;
  logic [11:2]            read_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_read <= 1'b0;
    end else begin
      select_valid <= request_valid;
      select_read <= request_valid && !request_write;
    end
  end

  // The address is held for the port registers, which are read on the response edge.
  always_ff @(posedge clk) begin
    if (request_valid) begin
      read_addr <= request_addr;
    end
    for (int c = 0; c < COMPARATORS; c++) begin
      read_select[c] <= request_addr[11:5] == 7'(c);
    end
  end

  // GROUP WORDS
  // Each group ors its comparator words under the one-hot select, to avoid a priority chain.
  logic                            response_valid;
  logic                            response_read;
  logic [COMPARE_GROUPS-1:0][31:0] group_read;

  for (genvar g = 0; g < COMPARE_GROUPS; g++) begin : g_group
    logic [31:0] group_word;

    always_comb begin
      group_word = '0;
      for (int c = 0; c < COMPARATORS; c++) begin
        if ((c * COMPARE_GROUPS / COMPARATORS == g) && read_select[c]) begin
          group_word = group_word | comparator_words[c][read_addr[4:2]];
        end
      end
    end

    always_ff @(posedge clk) begin
      group_read[g] <= group_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_read <= 1'b0;
    end else begin
      response_valid <= select_valid;
      response_read <= select_read;
    end
  end

  // RESPONSE
  logic [31:0] port_read;
  logic [31:0] read_word;

  always_comb begin
    port_read = '0;
    if (read_addr[11:4] == DROPS_ADDR[11:4]) begin
      port_read = drop_count[read_addr[3:2]];
    end else begin
      case (read_addr)
        POST_COUNT_ADDR[11:2]:    port_read = {16'd0, post_count};
        PORT_STATUS_ADDR[11:2]:   port_read = {11'd0, queue_fill, 13'd0, wrapped, stopping, frozen};
        WORDS_WRITTEN_ADDR[11:2]: port_read = words_written;
        MATCHES_ADDR[11:2]:       port_read = match_count;
        RECORDS_ADDR[11:2]:       port_read = record_count;
        default:                  port_read = '0;
      endcase
    end
  end

  always_comb begin
    read_word = port_read;
    for (int g = 0; g < COMPARE_GROUPS; g++) begin
      read_word = read_word | group_read[g];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ready <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ready <= response_valid;
      if (response_read) begin
        cfg_rdata <= read_word;
      end else begin
        cfg_rdata <= '0;
      end
    end
  end

endmodule
