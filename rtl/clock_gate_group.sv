// Clock gates that feed one region of the die from the clk_src trunk.
module clock_gate_group #(
  parameter bit WITH_DIV4 = 1'b0
) (
  input  logic clk_src,
  input  logic stage_clk,             // top's balanced clk_src
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic div2_enable,
  input  logic div4_enable,
  output logic gated_clk_src,
  output logic gated_clk_div2,
  output logic gated_clk_div4
);

  logic div2_enable_stage;

  // CORE CLOCK
  clock_gate u_gate_src (
    .clk         (clk_src),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_src)
  );

  // HALF RATE
  // The enable stages run on the top's own clk_src tree, not on this group's output, which
  // feeds a partition pin ahead of the partition's tree and would clock them 2 ns early.
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      div2_enable_stage <= 1'b0;
    end else begin
      div2_enable_stage <= div2_enable;
    end
  end

  clock_gate u_gate_div2 (
    .clk         (clk_src),
    .enable      (div2_enable_stage),
    .test_enable (test_mode),
    .gated_clk   (gated_clk_div2)
  );

  // QUARTER RATE
  if (WITH_DIV4) begin : g_div4
    logic div4_enable_stage;

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        div4_enable_stage <= 1'b0;
      end else begin
        div4_enable_stage <= div4_enable;
      end
    end

    clock_gate u_gate_div4 (
      .clk         (clk_src),
      .enable      (div4_enable_stage),
      .test_enable (test_mode),
      .gated_clk   (gated_clk_div4)
    );
  end else begin : g_no_div4
    assign gated_clk_div4 = 1'b0;
  end

endmodule
