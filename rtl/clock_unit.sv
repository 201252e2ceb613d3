// Clock root, clock divider and reset distribution of the chip.
module clock_unit
  import trf_pkg::*;
(
  input  logic             clk_src,
  input  logic             pclk,
  input  logic             rst_n,
  input  logic             presetn,
  input  logic             test_mode,
  input  logic             scan_en,
  output logic             core_clk,        // top's clk_src
  output logic             core_clk_div2,
  output logic             core_clk_div4,
  output logic [PORTS-1:0] port_clk_src,
  output logic [PORTS-1:0] port_clk_div2,
  output logic             core_rst_n,      // top's core reset
  output logic [PORTS-1:0] port_rst_n,
  output logic             apb_rst_n
);

  logic             core_reset_sync_n;
  logic             core_reset_stage;
  logic [PORTS-1:0] port_reset_stage;
  logic [1:0]       phase_count;
  logic             div2_enable;
  logic             div4_enable;

  // TOP CLOCKS
  clock_gate_group #(
    .WITH_DIV4 (1'b1)
  ) u_group_top (
    .clk_src        (clk_src),
    .stage_clk      (core_clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .div2_enable    (div2_enable),
    .div4_enable    (div4_enable),
    .gated_clk_src  (core_clk),
    .gated_clk_div2 (core_clk_div2),
    .gated_clk_div4 (core_clk_div4)
  );

  // PARTITION CLOCKS
  clock_gate_group u_group_port0 (
    .clk_src        (clk_src),
    .stage_clk      (core_clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .div2_enable    (div2_enable),
    .div4_enable    (1'b0),
    .gated_clk_src  (port_clk_src[0]),
    .gated_clk_div2 (port_clk_div2[0]),
    .gated_clk_div4 ()
  );

  clock_gate_group u_group_port1 (
    .clk_src        (clk_src),
    .stage_clk      (core_clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .div2_enable    (div2_enable),
    .div4_enable    (1'b0),
    .gated_clk_src  (port_clk_src[1]),
    .gated_clk_div2 (port_clk_div2[1]),
    .gated_clk_div4 ()
  );

  clock_gate_group u_group_port2 (
    .clk_src        (clk_src),
    .stage_clk      (core_clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .div2_enable    (div2_enable),
    .div4_enable    (1'b0),
    .gated_clk_src  (port_clk_src[2]),
    .gated_clk_div2 (port_clk_div2[2]),
    .gated_clk_div4 ()
  );

  clock_gate_group u_group_port3 (
    .clk_src        (clk_src),
    .stage_clk      (core_clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .div2_enable    (div2_enable),
    .div4_enable    (1'b0),
    .gated_clk_src  (port_clk_src[3]),
    .gated_clk_div2 (port_clk_div2[3]),
    .gated_clk_div4 ()
  );

  // CORE RESET
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_sync_n)
  );

  // The partitions and the top get one stage each and leave reset on the same edge
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_stage <= 1'b0;
      port_reset_stage <= '0;
    end else begin
      core_reset_stage <= core_reset_sync_n;
      port_reset_stage <= {PORTS{core_reset_sync_n}};
    end
  end

  assign core_rst_n = test_mode ? rst_n : core_reset_stage;
  assign port_rst_n = test_mode ? {PORTS{rst_n}} : port_reset_stage;

  // APB RESET
  reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // PHASE COUNTER
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase_count <= 2'd0;
    end else begin
      phase_count <= phase_count + 2'd1;
    end
  end

  // Both enables pass one stage here and one in every group. Every divided edge then
  // falls on the same clk_src edge across the die. Count 1 opens both gates and count 3
  // only the half-rate one, which keeps every quarter-rate edge on a half-rate edge.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      div2_enable <= 1'b0;
      div4_enable <= 1'b0;
    end else begin
      div2_enable <= phase_count[0];
      div4_enable <= (phase_count == 2'd1);
    end
  end

endmodule
