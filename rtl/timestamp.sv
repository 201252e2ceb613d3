// Timestamp counter with its copies for the partitions and the top.
module timestamp
  import trf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  output logic [PORTS-1:0][TIMESTAMP_BITS-1:0]  port_timestamp,
  output logic [TIMESTAMP_BITS-1:0]             core_timestamp
);

  localparam int HALF = TIMESTAMP_BITS / 2;

  logic [HALF-1:0]           count_low;
  logic [HALF-1:0]           count_high;
  logic                      low_full;          // low half is all ones
  logic [TIMESTAMP_BITS-1:0] count;

  // COUNTER
  // The carry into the high half is registered one cycle ahead, so no carry runs
  // through all 48 bits in one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_low <= TIMESTAMP_START[HALF-1:0];
      count_high <= TIMESTAMP_START[TIMESTAMP_BITS-1:HALF];
      low_full <= (TIMESTAMP_START[HALF-1:0] == '1);
    end else begin
      count_low <= count_low + 1'b1;
      low_full <= (count_low == {{(HALF-1){1'b1}}, 1'b0});
      if (low_full) begin
        count_high <= count_high + 1'b1;
      end
    end
  end

  assign count = {count_high, count_low};

  // COPIES
  // The top's copy has the same stage as the partitions' copies and leads their
  // registered inputs by exactly one edge. The reset value continues the count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_timestamp <= {PORTS{TIMESTAMP_START - 1'b1}};
      core_timestamp <= TIMESTAMP_START - 1'b1;
    end else begin
      port_timestamp <= {PORTS{count}};
      core_timestamp <= count;
    end
  end

endmodule
