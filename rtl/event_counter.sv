// Saturating 32-bit event counter, split in halves so that no carry runs through 32 bits.
module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        event_valid,
  output logic [31:0] count
);

  logic [15:0] low;
  logic [15:0] high;
  logic        low_full;            // low half is all ones
  logic        saturated;           // count is all ones

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low <= '0;
      high <= '0;
      low_full <= 1'b0;
      saturated <= 1'b0;
    end else if (clear) begin
      low <= '0;
      high <= '0;
      low_full <= 1'b0;
      saturated <= 1'b0;
    end else if (event_valid && !saturated) begin
      low <= low + 16'd1;
      low_full <= (low == 16'hFFFE);
      saturated <= (high == 16'hFFFF) && (low == 16'hFFFE);
      if (low_full) begin
        high <= high + 16'd1;
      end
    end
  end

  assign count = {high, low};

endmodule
