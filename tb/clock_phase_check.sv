// Phase check of the divided clocks, at the phase outputs and at every clock gate group.
package clock_phase_pkg;

  // GROUPS
  localparam int GROUPS = 6;
  localparam int GROUP_TOP = 4;            // top's half-rate clock
  localparam int GROUP_QUARTER = 5;        // top's quarter-rate clock
  localparam int NO_GROUP = -1;            // register gates and the gates that pass clk_src
  localparam int SOURCE_LIMIT = 32;

  typedef enum int {KIND_GATE, KIND_PARTITION, KIND_MERGE_HALF, KIND_MERGE_QUARTER} kind_t;

  // SOURCES
  int      source_count = 0;
  string   source_name [SOURCE_LIMIT];
  int      source_group [SOURCE_LIMIT];
  bit      source_pin [SOURCE_LIMIT];      // a clock pin rather than a phase output
  int      rise_count [SOURCE_LIMIT];
  realtime rise_time [SOURCE_LIMIT];
  string   unplaced [$];

  function automatic string group_name(input int group);
    if (group < GROUP_TOP)
      return $sformatf("u_group_port%0d clk_div2", group);
    return (group == GROUP_TOP) ? "u_group_top clk_div2" : "u_group_top clk_div4";
  endfunction

  function automatic int find(input string text, input string part);
    for (int i = text.len() - part.len(); i >= 0; i--) begin
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    end
    return -1;
  endfunction

  function automatic int port_digit(input string text, input string part);
    int at;
    at = find(text, part);
    if (at < 0 || at + part.len() >= text.len())
      return -1;
    if (text[at + part.len()] >= "0" && text[at + part.len()] <= "3")
      return text[at + part.len()] - "0";
    return -1;
  endfunction

  // A bound probe learns its group from the instance path alone. The divider's gates keep their RTL names
  // in every netlist that has them as cells, and a partition is u_portN or u_u_portN.
  function automatic int place(input string path, input kind_t kind);
    case (kind)
      KIND_MERGE_HALF:
        return GROUP_TOP;
      KIND_MERGE_QUARTER:
        return GROUP_QUARTER;
      KIND_PARTITION:
        return port_digit(path, "_port");
      default: begin
        if (find(path, "u_clock_unit") < 0 || find(path, "u_gate_src") >= 0)
          return NO_GROUP;
        if (find(path, "u_group_top") >= 0) begin
          if (find(path, "u_gate_div4") >= 0)
            return GROUP_QUARTER;
          if (find(path, "u_gate_div2") >= 0)
            return GROUP_TOP;
        end else if (find(path, "u_gate_div2") >= 0) begin
          return port_digit(path, "u_group_port");
        end
        return -2;
      end
    endcase
  endfunction

  function automatic int add(input string name, input int group, input bit pin);
    if (source_count == SOURCE_LIMIT) begin
      unplaced.push_back(name);
      return -1;
    end
    source_name[source_count] = name;
    source_group[source_count] = group;
    source_pin[source_count] = pin;
    rise_count[source_count] = 0;
    rise_time[source_count] = 0.0;
    source_count++;
    return source_count - 1;
  endfunction

  function automatic int add_pin(input string path, input kind_t kind);
    int group;
    group = place(path, kind);
    if (group == NO_GROUP)
      return -1;
    if (group < 0) begin
      unplaced.push_back(path);
      return -1;
    end
    return add(path, group, 1'b1);
  endfunction

  function automatic void note_rise(input int source, input realtime now);
    if (source < 0)
      return;
    rise_count[source]++;
    rise_time[source] = now;
  endfunction

  function automatic void clear_rises();
    for (int s = 0; s < source_count; s++)
      rise_count[s] = 0;
  endfunction

endpackage

// One clock pin of a gate, a partition or the merge buffer's SRAM.
module clock_phase_probe #(
  parameter clock_phase_pkg::kind_t KIND = clock_phase_pkg::KIND_GATE
) (
  input wire clock
);

  timeunit 1ns;
  timeprecision 1ps;

  int source = -1;

  initial
    source = clock_phase_pkg::add_pin($sformatf("%m"), KIND);

  always @(posedge clock)
    clock_phase_pkg::note_rise(source, $realtime);

endmodule

module clock_phase_check (
  input wire       clk_src,
  input wire       rst_n,
  input wire [3:0] probe_phase,
  input wire       readout_phase
);

  timeunit 1ns;
  timeprecision 1ps;

  import clock_phase_pkg::*;

  localparam int FIRST_RISE_LIMIT = 16;    // clk_src edges from the rst_n release
  localparam int MESSAGE_LIMIT = 20;

  // PHASE OUTPUTS
  // Each toggle register changes on the rising edge of its clock, so a change of a phase output stands for
  // a rise of the partition's clk_div2 or of the top's clk_div4. Changes made by the reset are left out.
  for (genvar p = 0; p < 4; p++) begin : g_probe_phase
    int source;

    initial
      source = add($sformatf("probe%0d_phase", p), p, 1'b0);

    always @(probe_phase[p])
      if (rst_n === 1'b1)
        note_rise(source, $realtime);
  end

  int readout_source;

  initial
    readout_source = add("readout_phase", GROUP_QUARTER, 1'b0);

  always @(readout_phase)
    if (rst_n === 1'b1)
      note_rise(readout_source, $realtime);

  // STATE
  realtime edge_time;
  bit      rst_n_at_edge;
  bit      rst_n_before;           // at the last falling edge of clk_src
  bit      judging;
  bit      pins_wanted;
  bit      present [GROUPS];
  int      half_reference;         // group whose half-rate edges clk_div4 must fall on
  int      failures;
  int      edges_after_release;
  bit      started [GROUPS];
  int      edges_since_rise [GROUPS];
  int      period [GROUPS];

  initial begin
    edge_time = -1.0;
    rst_n_at_edge = 1'b0;
    rst_n_before = 1'b1;
    judging = 1'b0;
    pins_wanted = $test$plusargs("clock_phase_pins");
    half_reference = GROUP_TOP;
    failures = 0;
    foreach (period[g]) begin
      period[g] = (g == GROUP_QUARTER) ? 4 : 2;
      present[g] = 1'b0;
    end
    restart();
  end

  function automatic void restart();
    edges_after_release = 0;
    foreach (started[g]) begin
      started[g] = 1'b0;
      edges_since_rise[g] = 0;
    end
  endfunction

  function automatic void fail(input string message);
    failures++;
    if (failures <= MESSAGE_LIMIT)
      $error("clock phase: %s", message);
  endfunction

  // SOURCES FOUND
  // Judging starts at the first rst_n assertion, which stops the divider from any start state. The clock pins
  // are there only when the bench is built with the probes bound, and they must all be found then.
  function automatic void take_sources();
    for (int s = 0; s < source_count; s++)
      present[source_group[s]] = 1'b1;
    foreach (unplaced[i])
      fail($sformatf("clock pin %s has no gate group", unplaced[i]));
    for (int g = 0; g < GROUPS; g++) begin
      bit pin_found;
      pin_found = 1'b0;
      for (int s = 0; s < source_count; s++)
        pin_found |= (source_group[s] == g && source_pin[s]);
      if (pins_wanted && !pin_found)
        fail($sformatf("no clock pin found for %s", group_name(g)));
    end
    half_reference = present[GROUP_TOP] ? GROUP_TOP : 0;
    if (pins_wanted)
      for (int s = 0; s < source_count; s++)
        $display("NOTE %0t: clock phase source %s, %s", $realtime, source_name[s], group_name(source_group[s]));
    if (present[GROUP_TOP])
      $display("NOTE %0t: clock phase check on %0d phase outputs and clock pins", $realtime, source_count);
    else
      $display("NOTE %0t: clock phase check on the %0d phase outputs; %s", $realtime, source_count,
               "u_group_top clk_div2 has no output and is judged only with the clock pins bound");
  endfunction

  always @(negedge rst_n)
    if (!judging) begin
      judging = 1'b1;
      clear_rises();
      take_sources();
    end

  always @(posedge clk_src) begin
    edge_time = $realtime;
    rst_n_at_edge = rst_n;
  end

  // Rises are gathered from one falling edge of clk_src to the next, so every rise belongs to the rising
  // edge between them and must fall exactly on it.
  always @(negedge clk_src) begin : judge
    bit    rose [GROUPS];
    bit    seen [GROUPS];
    string first_source [GROUPS];
    bit    half_same;

    foreach (rose[g]) begin
      rose[g] = 1'b0;
      seen[g] = 1'b0;
    end

    // RISES AT EVERY SOURCE
    for (int s = 0; s < source_count; s++) begin
      int      count;
      realtime time_of_rise;
      int      group;
      count = rise_count[s];
      time_of_rise = rise_time[s];
      group = source_group[s];
      rise_count[s] = 0;
      if (judging && count > 1)
        fail($sformatf("%s rose %0d times in one clk_src cycle", source_name[s], count));
      if (judging && count > 0 && time_of_rise != edge_time)
        fail($sformatf("%s rose at %0t, off the clk_src rising edge at %0t", source_name[s], time_of_rise,
                       edge_time));
      if (!seen[group]) begin
        seen[group] = 1'b1;
        rose[group] = (count > 0);
        first_source[group] = source_name[s];
      end else if (judging && rose[group] != (count > 0)) begin
        fail($sformatf("%s and %s of %s differ at %0t", first_source[group], source_name[s], group_name(group),
                       edge_time));
      end
    end

    if (!judging) begin
      restart();
    end else if (!rst_n_before) begin
      // STOPPED IN RESET
      foreach (rose[g])
        if (rose[g])
          fail($sformatf("%s rose at %0t while rst_n was low", group_name(g), edge_time));
      restart();
    end else if (!rst_n_at_edge || !rst_n) begin
      restart();
    end else begin
      edges_after_release++;

      // SAME HALF-RATE EDGE EVERYWHERE
      half_same = 1'b1;
      for (int g = 0; g <= GROUP_TOP; g++)
        if (present[g])
          half_same &= (rose[g] == rose[half_reference]);
      if (!half_same)
        fail($sformatf("half-rate edges differ at %0t: ports 0 to 3 %b%b%b%b, top %s", edge_time, rose[0], rose[1],
                       rose[2], rose[3], present[GROUP_TOP] ? (rose[GROUP_TOP] ? "1" : "0") : "unseen"));
      if (rose[GROUP_QUARTER] && !rose[half_reference])
        fail($sformatf("u_group_top clk_div4 rose at %0t off a half-rate edge", edge_time));

      // PHASE KEPT FROM THE FIRST RISE ON
      for (int g = 0; g < GROUPS; g++) begin
        if (!present[g])
          continue;
        if (!started[g]) begin
          if (rose[g]) begin
            started[g] = 1'b1;
            edges_since_rise[g] = 0;
            if (edges_after_release > FIRST_RISE_LIMIT)
              fail($sformatf("%s first rose %0d clk_src edges after rst_n rose", group_name(g), edges_after_release));
          end else if (edges_after_release == FIRST_RISE_LIMIT + 1) begin
            fail($sformatf("%s did not rise within %0d clk_src edges of rst_n rising", group_name(g),
                           FIRST_RISE_LIMIT));
          end
        end else begin
          edges_since_rise[g]++;
          if (rose[g] != (edges_since_rise[g] == period[g]))
            fail($sformatf("%s %s at %0t, %0d clk_src edges after its last rise", group_name(g),
                           rose[g] ? "rose" : "did not rise", edge_time, edges_since_rise[g]));
          if (rose[g])
            edges_since_rise[g] = 0;
        end
      end
    end

    rst_n_before = rst_n;
  end

endmodule
