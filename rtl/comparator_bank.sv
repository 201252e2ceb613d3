// Transaction comparators with their compare register and the match output register.
module comparator_bank
  import trf_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic                                   txn_valid,
  input  logic [TXN_BITS-1:0]                    txn,

  input  logic [COMPARATORS-1:0]                 compare_enable,
  input  logic [COMPARATORS-1:0]                 range_enable,
  input  logic [COMPARATORS-1:0][1:0]            compare_rank,
  input  logic [COMPARATORS-1:0][TXN_BITS-1:0]   compare_value,
  input  logic [COMPARATORS-1:0][TXN_BITS-1:0]   compare_mask,
  input  logic [COMPARATORS-1:0][ADDR_BITS-1:0]  addr_low,
  input  logic [COMPARATORS-1:0][ADDR_BITS-1:0]  addr_high,

  output logic                                   cmp_valid,
  output logic [TXN_BITS-1:0]                    cmp_txn,
  output logic [COMPARATORS-1:0]                 cmp_match,
  output logic [1:0]                             cmp_rank,

  output logic [COMPARATORS-1:0]                 match
);

  // COMPARE
  logic [ADDR_BITS-1:0]   txn_addr;
  logic [COMPARATORS-1:0] hit;

  assign txn_addr = txn[ADDR_LSB +: ADDR_BITS];

  for (genvar c = 0; c < COMPARATORS; c++) begin : g_compare
    logic value_equal;
    logic in_range;

    assign value_equal = ((txn ^ compare_value[c]) & compare_mask[c]) == '0;
    assign in_range = (txn_addr >= addr_low[c]) && (txn_addr <= addr_high[c]);
    assign hit[c] = txn_valid && compare_enable[c] && value_equal && (!range_enable[c] || in_range);
  end

  // RANK
  // Thermometer of the ranks reached by any hit, then its count.
  logic [RANKS-1:1] rank_reached;
  logic [1:0]       hit_rank;

  for (genvar r = 1; r < RANKS; r++) begin : g_rank
    logic [COMPARATORS-1:0] at_least;

    for (genvar c = 0; c < COMPARATORS; c++) begin : g_level
      assign at_least[c] = compare_rank[c] >= 2'(r);
    end

    assign rank_reached[r] = |(hit & at_least);
  end

  assign hit_rank[1] = rank_reached[2];
  assign hit_rank[0] = rank_reached[3] || (rank_reached[1] && !rank_reached[2]);

  // COMPARE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_valid <= 1'b0;
      cmp_match <= '0;
      cmp_rank <= '0;
    end else begin
      cmp_valid <= txn_valid;
      cmp_match <= hit;
      cmp_rank <= hit_rank;
    end
  end

  always_ff @(posedge clk) begin
    cmp_txn <= txn;
  end

  // MATCH OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match <= '0;
    end else begin
      match <= cmp_match;
    end
  end

endmodule
