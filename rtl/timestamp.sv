// Timestamp counter with its copies for the partitions and the top.
module timestamp
  import trf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  output logic [PORTS-1:0][TIMESTAMP_BITS-1:0]  port_timestamp,
  output logic [TIMESTAMP_BITS-1:0]             core_timestamp
);

  logic [TIMESTAMP_BITS-1:0] count;

  // COUNTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= TIMESTAMP_START;
    end else begin
      count <= count + 1'b1;
    end
  end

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
