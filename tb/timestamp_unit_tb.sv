// Unit testbench of the timestamp counter across the carries of its parts.
module timestamp_unit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import trf_pkg::*;

  localparam int PART = TIMESTAMP_BITS / 3;
  localparam logic [PART-1:0] ONES = '1;
  localparam int LEADS = 16;               // starting points before each carry
  localparam int ERROR_LIMIT = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [PORTS-1:0][TIMESTAMP_BITS-1:0] port_timestamp;
  logic [TIMESTAMP_BITS-1:0] core_timestamp;

  logic [TIMESTAMP_BITS-1:0] reference;    // counter value
  logic [TIMESTAMP_BITS-1:0] shown;        // value the copies hold
  logic [TIMESTAMP_BITS-1:0] deposit;
  string step;
  longint cycles = 0;
  int loads = 0;
  int errors = 0;

  always #5 clk = ~clk;

  timestamp dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_timestamp (port_timestamp),
    .core_timestamp (core_timestamp)
  );

  // CHECKS
  task automatic mismatch(string name, logic [TIMESTAMP_BITS-1:0] value);
    errors++;
    $error("timestamp mismatch in %s, cycle %0d: %s is %h, expected %h", step, cycles, name, value, shown);
    if (errors >= ERROR_LIMIT) begin
      $display("TIMESTAMP UNIT FAIL: %0d mismatches in %0d cycles", errors, cycles);
      $fatal(1, "stopped after %0d mismatches", errors);
    end
  endtask

  task automatic check();
    if (core_timestamp !== shown)
      mismatch("core_timestamp", core_timestamp);
    for (int port = 0; port < PORTS; port++)
      if (port_timestamp[port] !== shown)
        mismatch($sformatf("port_timestamp[%0d]", port), port_timestamp[port]);
  endtask

  task automatic run(int count);
    repeat (count) begin
      @(posedge clk);
      shown = reference;
      reference = reference + 1'b1;
      cycles++;
      @(negedge clk);
      check();
    end
  endtask

  // DEPOSITS
  // The middle and high parts first carry after 2^16 and 2^32 cycles, far beyond a short run, so the bench
  // writes the part registers at a falling edge to start just ahead of a carry. Each register is forced and
  // released at once, and keeps the value until the counter's next edge. A carry flag is written only together
  // with its own part, to leave the flag of an unwritten part as the counter computed it.
  task automatic load(logic [TIMESTAMP_BITS-1:0] value, string name);
    deposit = value;
    force dut.count_low = deposit[PART-1:0];
    force dut.count_middle = deposit[2*PART-1:PART];
    force dut.count_high = deposit[TIMESTAMP_BITS-1:2*PART];
    force dut.low_full = (deposit[PART-1:0] == ONES);
    force dut.middle_full = (deposit[2*PART-1:PART] == ONES);
    release dut.count_low;
    release dut.count_middle;
    release dut.count_high;
    release dut.low_full;
    release dut.middle_full;
    reference = value;
    loads++;
    step = $sformatf("%s from %h", name, value);
  endtask

  task automatic load_low(logic [PART-1:0] low);
    deposit = {reference[TIMESTAMP_BITS-1:PART], low};
    force dut.count_low = deposit[PART-1:0];
    force dut.low_full = (deposit[PART-1:0] == ONES);
    release dut.count_low;
    release dut.low_full;
    reference = deposit;
    loads++;
  endtask

  function automatic logic [PART-1:0] before_wrap(int lead);
    return PART'((1 << PART) - lead);
  endfunction

  logic [PART-1:0] uppers[5] = '{'0, 1, ONES >> 1, ONES - 1'b1, ONES};

  initial begin
    // RESET
    step = "reset";
    shown = TIMESTAMP_START - 1'b1;
    reference = TIMESTAMP_START;
    repeat (3) @(negedge clk);
    check();
    rst_n = 1'b1;

    // FIRST LOW WRAP FROM RESET
    step = "count from reset";
    run((1 << PART) + 64);

    // LOW CARRY
    foreach (uppers[middle])
      foreach (uppers[high])
        for (int lead = 1; lead <= LEADS; lead++) begin
          load({uppers[high], uppers[middle], before_wrap(lead)}, "low carry");
          run(lead + 8);
        end

    // MIDDLE CARRY AND FULL WRAP
    // Each run passes one low wrap, and the low part is then moved back to 16 cycles before the next one.
    foreach (uppers[high])
      for (int lead = 1; lead <= LEADS; lead++) begin
        load({uppers[high], before_wrap(lead), before_wrap(LEADS)}, "middle carry");
        repeat (lead + 2) begin
          run(LEADS + 8);
          load_low(before_wrap(LEADS));
        end
      end

    // EVERY MIDDLE VALUE
    load({ONES >> 1, PART'(0), before_wrap(2)}, "middle sweep");
    repeat ((1 << PART) + 2) begin
      run(3);
      load_low(before_wrap(2));
    end

    // RESET WHILE COUNTING
    load({ONES, ONES, before_wrap(4)}, "reset while counting");
    run(2);
    rst_n = 1'b0;
    #1;
    shown = TIMESTAMP_START - 1'b1;
    reference = TIMESTAMP_START;
    check();
    @(negedge clk);
    check();
    rst_n = 1'b1;
    run(8);

    if (errors == 0)
      $display("TIMESTAMP UNIT PASS: %0d cycles checked, %0d deposits", cycles, loads);
    else
      $display("TIMESTAMP UNIT FAIL: %0d mismatches in %0d cycles", errors, cycles);
    $finish;
  end

endmodule
