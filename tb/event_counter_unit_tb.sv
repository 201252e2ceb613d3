// Unit testbench of the saturating event counter across its half carry and at saturation.
module event_counter_unit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [31:0] FULL = '1;
  localparam int LEADS = 16;               // starting points before each carry
  localparam int ERROR_LIMIT = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clear = 1'b0;
  logic event_valid = 1'b0;
  logic [31:0] count;

  logic [31:0] reference;                  // expected count
  logic [31:0] deposit;
  string step;
  longint cycles = 0;
  int loads = 0;
  int errors = 0;

  always #5 clk = ~clk;

  event_counter dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .event_valid (event_valid),
    .count       (count)
  );

  // CHECKS
  task automatic check();
    if (count !== reference) begin
      errors++;
      $error("count mismatch in %s, cycle %0d: count is %h, expected %h", step, cycles, count, reference);
      if (errors >= ERROR_LIMIT) begin
        $display("EVENT COUNTER UNIT FAIL: %0d mismatches in %0d cycles", errors, cycles);
        $fatal(1, "stopped after %0d mismatches", errors);
      end
    end
  endtask

  // Each cycle starts at a falling edge, where the event is driven, and a density of 100 gives an event on
  // every cycle.
  task automatic run(int count_cycles, int density = 100);
    repeat (count_cycles) begin
      event_valid = ($urandom_range(99) < density);
      @(posedge clk);
      if (event_valid && reference != FULL)
        reference = reference + 1'b1;
      cycles++;
      @(negedge clk);
      check();
    end
    event_valid = 1'b0;
  endtask

  task automatic pulse_clear();
    clear = 1'b1;
    event_valid = 1'b1;
    @(posedge clk);
    reference = '0;
    cycles++;
    @(negedge clk);
    clear = 1'b0;
    event_valid = 1'b0;
    check();
  endtask

  // DEPOSITS
  // The high half first counts after 2^16 events and the counter saturates after 2^32, so the bench writes
  // the registers at a falling edge to start just ahead of a carry or of saturation. Each flag is written to
  // the value that the counter keeps for the written count.
  task automatic load(logic [31:0] value, string name);
    deposit = value;
    @(negedge clk);
    force dut.low = deposit[15:0];
    force dut.high = deposit[31:16];
    force dut.low_full = (deposit[15:0] == 16'hFFFF);
    force dut.saturated = (deposit == FULL);
    release dut.low;
    release dut.high;
    release dut.low_full;
    release dut.saturated;
    reference = value;
    loads++;
    step = $sformatf("%s from %h", name, value);
    #1;
    check();
  endtask

  logic [15:0] highs[5] = '{16'h0000, 16'h0001, 16'h7FFF, 16'hFFFE, 16'hFFFF};

  initial begin
    // RESET
    step = "reset";
    reference = '0;
    repeat (3) @(negedge clk);
    check();
    rst_n = 1'b1;

    // FIRST CARRY FROM RESET
    step = "count from reset";
    run((1 << 16) + 64);
    step = "sparse events from reset";
    run(4096, 30);

    // HALF CARRY
    foreach (highs[index])
      if (highs[index] != 16'hFFFF)
        for (int lead = 1; lead <= LEADS; lead++) begin
          load({highs[index], 16'(32'h10000 - lead)}, "half carry");
          run(lead + 8);
          load({highs[index], 16'(32'h10000 - lead)}, "half carry, sparse");
          run(3 * lead + 16, 40);
        end

    // SATURATION
    // Events go on well past the last count, where the counter must hold every bit at one.
    for (int lead = 1; lead <= LEADS; lead++) begin
      load(FULL - lead, "saturation");
      run(lead + 64);
      load(FULL - lead, "saturation, sparse");
      run(3 * lead + 64, 50);
    end
    load(FULL - 32'h10000, "saturation across the last half carry");
    run((1 << 16) + 256);
    load(FULL, "saturated");
    run(1000);
    run(1000, 20);

    // CLEAR
    step = "clear when saturated";
    pulse_clear();
    run(64);
    load({16'hFFFF, 16'hFFF0}, "clear at the last half carry");
    run(8);
    step = "clear near saturation";
    pulse_clear();
    run(64);
    load(32'h0001_FFFF, "clear with the low half full");
    step = "clear with the low half full";
    pulse_clear();
    run(70000);

    // RESET WHILE COUNTING
    load(FULL - 4, "reset while counting");
    run(2);
    rst_n = 1'b0;
    #1;
    reference = '0;
    check();
    @(negedge clk);
    check();
    rst_n = 1'b1;
    run(8);

    if (errors == 0)
      $display("EVENT COUNTER UNIT PASS: %0d cycles checked, %0d deposits", cycles, loads);
    else
      $display("EVENT COUNTER UNIT FAIL: %0d mismatches in %0d cycles", errors, cycles);
    $finish;
  end

endmodule
