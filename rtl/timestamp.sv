// Timestamp counter with its copies for the partitions and the top.
module timestamp
  import trf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  output logic [PORTS-1:0][TIMESTAMP_BITS-1:0]  port_timestamp,
  output logic [TIMESTAMP_BITS-1:0]             core_timestamp
);

  localparam int PART = TIMESTAMP_BITS / 3;

  logic [PART-1:0]           count_low;
  logic [PART-1:0]           count_middle;
  logic [PART-1:0]           count_high;
  logic                      low_full;          // low part is all ones
  logic                      middle_full;       // middle part is all ones
  logic [TIMESTAMP_BITS-1:0] count;

  // COUNTER
  // Three 16-bit parts, with the carries out of the low and middle parts registered a
  // cycle ahead, so no carry runs through more than 16 bits in one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_low <= TIMESTAMP_START[PART-1:0];
      count_middle <= TIMESTAMP_START[2*PART-1:PART];
      count_high <= TIMESTAMP_START[TIMESTAMP_BITS-1:2*PART];
      low_full <= (TIMESTAMP_START[PART-1:0] == '1);
      middle_full <= (TIMESTAMP_START[2*PART-1:PART] == '1);
    end else begin
      count_low <= count_low + 1'b1;
      low_full <= (count_low == {{(PART-1){1'b1}}, 1'b0});
      if (low_full) begin
        count_middle <= count_middle + 1'b1;
        middle_full <= (count_middle == {{(PART-1){1'b1}}, 1'b0});
      end
      if (low_full && middle_full) begin
        count_high <= count_high + 1'b1;
      end
    end
  end

  assign count = {count_high, count_middle, count_low};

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
