// Shifts a random pattern through every scan chain and compares each scan output with its input.
module scan_shift_tb #(
  parameter int CHAINS = 4,
  parameter int CYCLES = 2048
);

  timeunit 1ns;
  timeprecision 10ps;

  localparam time PERIOD = 40ns;
  localparam time STROBE = 19ns;   // scan output read just before the rising edge
  localparam int  REPORTED = 5;    // mismatches printed per chain

  logic              clk = 1'b0;
  logic              reset_n = 1'b1;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [31:0]       chain_length [CHAINS];
  logic [CHAINS-1:0] applied [CYCLES];
  int                checked [CHAINS];
  int                mismatches [CHAINS];
  int                unknowns [CHAINS];
  int                first_bad [CHAINS];

  scan_shift_dut dut (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CHAIN LENGTHS
  string lengths_file;
  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file))
      $fatal(1, "SCAN SHIFT FAIL: no +lengths=FILE");
    foreach (chain_length[chain])
      chain_length[chain] = 'x;
    $readmemh(lengths_file, chain_length);
    foreach (chain_length[chain])
      if ($isunknown(chain_length[chain]) || chain_length[chain] == 0 || chain_length[chain] >= CYCLES)
        $fatal(1, "SCAN SHIFT FAIL: chain %0d has no usable length in %s", chain, lengths_file);
  end

  // SHIFT AND COMPARE
  // Scan inputs change after the falling edge and outputs are read before the rising one, so the bit
  // applied in cycle k leaves a chain of length L in cycle k + L.
  initial begin
    int failed;
    int length;
    logic expected;

    foreach (checked[chain]) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_bad[chain] = -1;
    end
    #(PERIOD);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = 1'($urandom());
      applied[cycle] = scan_in;
      #(STROBE);

      for (int chain = 0; chain < CHAINS; chain++) begin
        length = int'(chain_length[chain]);
        if (cycle >= length) begin
          expected = applied[cycle - length][chain];
          checked[chain]++;
          if ($isunknown(scan_out[chain]) || scan_out[chain] !== expected) begin
            if ($isunknown(scan_out[chain]))
              unknowns[chain]++;
            else
              mismatches[chain]++;
            if (first_bad[chain] < 0)
              first_bad[chain] = cycle;
            if (mismatches[chain] + unknowns[chain] <= REPORTED)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end

      #(PERIOD / 2 - STROBE);
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
    end

    // SUMMARY
    failed = 0;
    $display("%5s %7s %8s %10s %8s %10s", "chain", "length", "checked", "mismatches", "unknown", "first bad");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d %7d %8d %10d %8d %10s", chain, chain_length[chain], checked[chain], mismatches[chain],
               unknowns[chain], first_bad[chain] < 0 ? "-" : $sformatf("%0d", first_bad[chain]));
      if (mismatches[chain] != 0 || unknowns[chain] != 0 || checked[chain] == 0)
        failed++;
    end
    if (failed != 0)
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, CYCLES);
    $finish;
  end

endmodule
