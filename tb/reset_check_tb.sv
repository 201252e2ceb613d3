// Four-state check that no control output is unknown once reset has acted.
module reset_check_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import trf_pkg::*;

  logic clk_src = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [PORTS-1:0] probe_valid = '0;
  logic [PORTS-1:0] probe_ready;
  logic [PORTS-1:0] probe_phase;
  logic readout_valid;
  logic [63:0] readout_data;
  logic readout_phase;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic cross_trigger_out;
  int errors = 0;

  always #3.2258 clk_src = ~clk_src;
  always #10.0 pclk = ~pclk;

  tolosar_trf dut (
    .clk_src           (clk_src),
    .pclk              (pclk),
    .rst_n             (rst_n),
    .presetn           (presetn),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .probe0_valid      (probe_valid[0]),
    .probe0_data       (128'd0),
    .probe0_ready      (probe_ready[0]),
    .probe0_phase      (probe_phase[0]),
    .probe1_valid      (probe_valid[1]),
    .probe1_data       (128'd0),
    .probe1_ready      (probe_ready[1]),
    .probe1_phase      (probe_phase[1]),
    .probe2_valid      (probe_valid[2]),
    .probe2_data       (128'd0),
    .probe2_ready      (probe_ready[2]),
    .probe2_phase      (probe_phase[2]),
    .probe3_valid      (probe_valid[3]),
    .probe3_data       (128'd0),
    .probe3_ready      (probe_ready[3]),
    .probe3_phase      (probe_phase[3]),
    .readout_valid     (readout_valid),
    .readout_data      (readout_data),
    .readout_ready     (1'b1),
    .readout_phase     (readout_phase),
    .apb_sel           (1'b0),
    .apb_enable        (1'b0),
    .apb_write         (1'b0),
    .apb_addr          (16'd0),
    .apb_wdata         (32'd0),
    .apb_rdata         (apb_rdata),
    .apb_ready         (apb_ready),
    .apb_slverr        (apb_slverr),
    .cross_trigger_in  (1'b0),
    .cross_trigger_out (cross_trigger_out)
  );

  // CONTROL OUTPUTS
  function automatic logic [15:0] control_outputs();
    return {probe_ready, probe_phase, readout_valid, readout_phase, apb_ready, apb_slverr, cross_trigger_out,
            3'b000};
  endfunction

  task automatic check_known(string when);
    if ($isunknown(control_outputs())) begin
      $display("RESET CHECK: unknown control output %s: ready %b phase %b readout %b/%b apb %b/%b cross %b", when,
               probe_ready, probe_phase, readout_valid, readout_phase, apb_ready, apb_slverr, cross_trigger_out);
      errors++;
    end
  endtask

  // RESET, THEN WATCH
  initial begin
    repeat (20) @(posedge clk_src);
    check_known("in reset");
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (200) begin
      @(negedge clk_src);
      check_known($sformatf("at %0t", $time));
    end
    if (errors == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL: %0d unknown samples", errors);
    end
    $finish;
  end

endmodule
