diff -ruN a/tb/tolosar_trf_tb.sv b/tb/tolosar_trf_tb.sv
--- a/tb/tolosar_trf_tb.sv	2026-12-25 02:40:02.405009902 +0000
+++ b/tb/tolosar_trf_tb.sv	2026-12-25 03:45:23.242087863 +0000
@@ -19,6 +19,7 @@
   localparam logic [11:0] REG_TIMESTAMP_HI = 12'h064;
   localparam logic [11:0] REG_TRIGGER_TIME_LO = 12'h068;
   localparam logic [11:0] REG_TRIGGER_TIME_HI = 12'h06C;
+  localparam logic [11:0] REG_LEVEL_MASK_EXT = 12'h080;
   localparam logic [11:0] REG_POST_COUNT = 12'h400;
   localparam logic [11:0] REG_PORT_STATUS = 12'h404;
   localparam logic [11:0] REG_WORDS_WRITTEN = 12'h408;
@@ -36,6 +37,12 @@
   localparam int WORD_ADDR_HIGH = 5;
   localparam int WORD_CONTROL = 6;
 
+  // level masks as one vector, with LEVEL_MASK_EXT above LO and HI
+  localparam int LEVEL_BITS = 64 + 2 * PORTS;
+  localparam int EXT_COMPARATORS = (COMPARATORS > 18) ? 2 : ((COMPARATORS > 16) ? COMPARATORS - 16 : 0);
+  localparam logic [1:0] EXT_PAIR = 2'((1 << EXT_COMPARATORS) - 1);
+  localparam logic [31:0] EXT_FIELD = 32'({PORTS{EXT_PAIR}});
+
   localparam real PCLK_PERIOD = 20.0;
   localparam real PCLK_START = 3.7;
   localparam int APB_TIMEOUT_CYCLES = 400;
@@ -228,12 +235,13 @@
   logic [31:0] level_mask_lo [TRIGGER_LEVELS];
   logic [31:0] level_mask_hi [TRIGGER_LEVELS];
   logic [31:0] level_control [TRIGGER_LEVELS];
+  logic [31:0] level_mask_ext [TRIGGER_LEVELS];
   match_t      match_log [PORTS][$];
   longint      beats_taken [PORTS];
-  logic [63:0] second_half_hits;
+  logic [LEVEL_BITS-1:0] second_half_hits;
   longint      second_half_time;
-  int          second_half_port [64];
-  int          second_half_index [64];
+  int          second_half_port [LEVEL_BITS];
+  int          second_half_index [LEVEL_BITS];
 
   // sequencer reference
   int          reference_level;
@@ -360,6 +368,7 @@
       level_mask_lo[l] = '0;
       level_mask_hi[l] = '0;
       level_control[l] = '0;
+      level_mask_ext[l] = '0;
     end
   endfunction
 
@@ -579,12 +588,12 @@
 
   // Takes the beats at a half-rate edge, feeds the reference sequencer and offers the next beats.
   function automatic void sequence_edge();
-    logic [63:0] hits_first;
-    logic [63:0] hits_second;
-    int          first_port [64];
-    int          first_index [64];
-    int          second_port [64];
-    int          second_index [64];
+    logic [LEVEL_BITS-1:0] hits_first;
+    logic [LEVEL_BITS-1:0] hits_second;
+    int          first_port [LEVEL_BITS];
+    int          first_index [LEVEL_BITS];
+    int          second_port [LEVEL_BITS];
+    int          second_index [LEVEL_BITS];
     longint      second_time;
 
     // second halves of the beats taken at the last edge come one core cycle after their first halves
@@ -601,16 +610,18 @@
           logic [COMPARATORS-1:0] hits [2];
           int                     index [2];
           take_beat(p, probe_data[p], hits, index);
-          for (int c = 0; c < 16 && c < COMPARATORS; c++) begin
+          for (int c = 0; c < 16 + EXT_COMPARATORS && c < COMPARATORS; c++) begin
+            int position;
+            position = level_position(p, c);
             if (hits[0][c]) begin
-              hits_first[16 * p + c] = 1'b1;
-              first_port[16 * p + c] = p;
-              first_index[16 * p + c] = index[0];
+              hits_first[position] = 1'b1;
+              first_port[position] = p;
+              first_index[position] = index[0];
             end
             if (hits[1][c]) begin
-              second_half_hits[16 * p + c] = 1'b1;
-              second_half_port[16 * p + c] = p;
-              second_half_index[16 * p + c] = index[1];
+              second_half_hits[position] = 1'b1;
+              second_half_port[position] = p;
+              second_half_index[position] = index[1];
             end
           end
           probe_valid[p] = 1'b0;
@@ -629,11 +640,12 @@
 
     // one level step at most in each core cycle
     if (!fired && trigger_control[2:0] != 3'd0 && trigger_control[2:0] <= 3'(TRIGGER_LEVELS)) begin
-      logic [63:0] mask;
-      logic [63:0] by_first;
-      logic [63:0] by_second;
+      logic [LEVEL_BITS-1:0] mask;
+      logic [LEVEL_BITS-1:0] by_first;
+      logic [LEVEL_BITS-1:0] by_second;
       bit          by_cross;
-      mask = {level_mask_hi[reference_level], level_mask_lo[reference_level]};
+      mask = {level_mask_ext[reference_level][2*PORTS-1:0], level_mask_hi[reference_level],
+              level_mask_lo[reference_level]};
       by_first = hits_first & mask;
       by_second = hits_second & mask;
       by_cross = cross_in_before && level_control[reference_level][0];
@@ -667,8 +679,8 @@
     end
   endfunction
 
-  function automatic int lowest_set(input logic [63:0] vector);
-    for (int i = 0; i < 64; i++) begin
+  function automatic int lowest_set(input logic [LEVEL_BITS-1:0] vector);
+    for (int i = 0; i < LEVEL_BITS; i++) begin
       if (vector[i])
         return i;
     end
@@ -843,6 +855,8 @@
           level_mask_hi[l] = data;
         if (offset == REG_LEVEL_CONTROL + 12'(16 * l))
           level_control[l] = data & 32'h1;
+        if (offset == REG_LEVEL_MASK_EXT + 12'(4 * l))
+          level_mask_ext[l] = data & EXT_FIELD;
       end
     end else if (target <= PORTS) begin
       int p;
@@ -945,17 +959,29 @@
     write_register({4'd0, REG_TRIGGER_CONTROL}, {23'd0, cross_out, 5'd0, 3'(levels)});
   endtask
 
-  task automatic set_level(input int level, input logic [63:0] mask, input bit cross_in);
+  // LEVEL_MASK_EXT is written only when it changes, so that a level without comparators 16 and 17 costs no
+  // more accesses than before.
+  task automatic set_level(input int level, input logic [LEVEL_BITS-1:0] mask, input bit cross_in);
     logic [31:0] data [3];
     data[0] = mask[31:0];
     data[1] = mask[63:32];
     data[2] = {31'd0, cross_in};
     for (int i = 0; i < level_words; i++)
       write_register({4'd0, REG_LEVEL_MASK_LO + 12'(16 * level + 4 * i)}, data[i]);
+    if (32'(mask[LEVEL_BITS-1:64]) != level_mask_ext[level])
+      set_level_ext(level, 32'(mask[LEVEL_BITS-1:64]));
+  endtask
+
+  task automatic set_level_ext(input int level, input logic [31:0] data);
+    write_register({4'd0, REG_LEVEL_MASK_EXT + 12'(4 * level)}, data);
   endtask
 
-  function automatic logic [63:0] level_bit(input int p, input int c);
-    return 64'd1 << (16 * p + c);
+  function automatic int level_position(input int p, input int c);
+    return (c < 16) ? 16 * p + c : 64 + 2 * p + c - 16;
+  endfunction
+
+  function automatic logic [LEVEL_BITS-1:0] level_bit(input int p, input int c);
+    return LEVEL_BITS'(1) << level_position(p, c);
   endfunction
 
   // An arm takes effect unless the trigger has fired and STATUS.drained is still 0. Traffic must be quiet.
@@ -2557,6 +2583,176 @@
     wait_cycles(30);
   endtask
 
+  // COMPARATORS 16 AND 17
+  logic [63:0] ext_value [PORTS][2];
+  logic [63:0] alias_value [PORTS][2];
+
+  task automatic set_ext_comparators();
+    for (int p = 0; p < port_count; p++)
+      for (int i = 0; i < 2; i++) begin
+        ext_value[p][i] = random64() & ~64'h1;
+        set_comparator(p, 16 + i, ext_value[p][i], '1, random_below(RANKS));
+      end
+  endtask
+
+  // Each capture waits for one of the eight comparators at every level, shifted by one from capture to capture,
+  // so that each of them meets every level once. The ordinary comparator that a wrong bit index would pick and
+  // the comparator of the next level come first and must not move the sequence.
+  task automatic ext_levels_alone();
+    wait_cycles(10);
+    arm();
+    clear_all_comparators();
+    set_ext_comparators();
+    for (int p = 0; p < port_count; p++)
+      for (int i = 0; i < 2; i++) begin
+        alias_value[p][i] = random64() & ~64'h1;
+        set_comparator(p, i, alias_value[p][i], '1, random_below(RANKS));
+      end
+
+    for (int shift = 0; shift < 2 * PORTS; shift++) begin
+      if (shift > 0) begin
+        wait_cycles(10);
+        arm();
+      end
+      for (int l = 0; l < level_count; l++) begin
+        int e;
+        e = (shift + l) % (2 * PORTS);
+        set_level(l, level_bit(e / 2, 16 + e % 2), 1'b0);
+      end
+      set_trigger(4, shift[0]);
+      for (int l = 0; l < level_count; l++) begin
+        int e;
+        int next;
+        e = (shift + l) % (2 * PORTS);
+        next = (shift + l + 1) % (2 * PORTS);
+        sequence_event(e / 2, alias_value[e / 2][e % 2]);
+        sequence_event(next / 2, ext_value[next / 2][next % 2]);
+        check_level($sformatf("after the events before comparator %0d of port %0d at level %0d", 16 + e % 2, e / 2,
+                              l));
+        sequence_event(e / 2, ext_value[e / 2][e % 2]);
+        if (l < level_count - 1)
+          check_level($sformatf("after comparator %0d of port %0d at level %0d", 16 + e % 2, e / 2, l));
+      end
+      drain_and_check();
+    end
+  endtask
+
+  // Four levels with comparator 16 or 17 at one of them and ordinary comparators at the others. The events of
+  // the later levels come first, and the event of the level just left is repeated before each step.
+  task automatic ext_in_sequences();
+    for (int ext_level = 0; ext_level < level_count; ext_level++) begin
+      int          port_of [TRIGGER_LEVELS];
+      int          comparator_of [TRIGGER_LEVELS];
+      logic [63:0] value_of [TRIGGER_LEVELS];
+      wait_cycles(10);
+      arm();
+      clear_all_comparators();
+      for (int l = 0; l < level_count; l++) begin
+        if (l == ext_level) begin
+          port_of[l] = PORTS - 1 - ext_level;
+          comparator_of[l] = 17 - ext_level % 2;
+        end else begin
+          port_of[l] = random_below(PORTS);
+          comparator_of[l] = 2 + 3 * l + random_below(3);
+        end
+        value_of[l] = random64() & ~64'h1;
+        set_comparator(port_of[l], comparator_of[l], value_of[l], '1, random_below(RANKS));
+        set_level(l, level_bit(port_of[l], comparator_of[l]), 1'b0);
+      end
+      set_trigger(4, 1'b1);
+      for (int l = level_count - 1; l > 0; l--)
+        sequence_event(port_of[l], value_of[l]);
+      check_level($sformatf("after events of later levels, comparator %0d at level %0d", comparator_of[ext_level],
+                            ext_level));
+      for (int l = 0; l < level_count; l++) begin
+        if (l > 0) begin
+          sequence_event(port_of[l - 1], value_of[l - 1]);
+          check_level($sformatf("after the event of level %0d again", l - 1));
+        end
+        sequence_event(port_of[l], value_of[l]);
+        if (l < level_count - 1)
+          check_level($sformatf("after comparator %0d of port %0d at level %0d", comparator_of[l], port_of[l], l));
+      end
+      drain_and_check();
+    end
+  endtask
+
+  // LEVEL_MASK_EXT of the current level and of the next one is written while the sequence waits at level 1.
+  // The comparators written in must count from then on, and those cleared must not.
+  task automatic ext_written_in_sequence();
+    logic [63:0] start_value;
+    wait_cycles(10);
+    arm();
+    clear_all_comparators();
+    set_ext_comparators();
+    start_value = random64() & ~64'h1;
+    set_comparator(2, 6, start_value, '1, 1);
+    set_level(0, level_bit(2, 6), 1'b0);
+    set_level(1, level_bit(0, 16), 1'b0);
+    set_level(2, level_bit(3, 17), 1'b0);
+    set_level(3, '0, 1'b0);
+    set_trigger(3, 1'b1);
+    sequence_event(2, start_value);
+    check_level("at level 1 before the LEVEL_MASK_EXT writes");
+
+    set_level_ext(1, 32'(level_bit(1, 17) >> 64));
+    set_level_ext(2, 32'(level_bit(2, 16) >> 64));
+    sequence_event(0, ext_value[0][0]);
+    check_level("after comparator 16 of port 0, cleared from level 1");
+    sequence_event(2, ext_value[2][0]);
+    check_level("after comparator 16 of port 2, written into level 2");
+    sequence_event(1, ext_value[1][1]);
+    check_level("after comparator 17 of port 1, written into level 1");
+    sequence_event(3, ext_value[3][1]);
+    check_level("after comparator 17 of port 3, cleared from level 2");
+    sequence_event(2, ext_value[2][0]);
+    drain_and_check();
+  endtask
+
+  // The level being left is tested in the cycle of the step, and the new level's LEVEL_MASK_EXT from the next
+  // cycle on. The two halves of a beat reach the sequencer in consecutive cycles, two ports in the same one.
+  task automatic ext_level_change();
+    logic [63:0] step_value;
+    step_value = random64() & ~64'h1;
+
+    // second half meets level 1
+    wait_cycles(10);
+    arm();
+    clear_all_comparators();
+    set_ext_comparators();
+    set_comparator(1, 5, step_value, '1, 2);
+    set_level(0, level_bit(1, 5), 1'b0);
+    set_level(1, level_bit(1, 17), 1'b0);
+    set_level(2, '0, 1'b0);
+    set_trigger(2, 1'b1);
+    push_beat(1, {ext_value[1][1], step_value});
+    wait_beats_sent();
+    wait_cycles(30);
+    drain_and_check();
+
+    // first half one cycle too early for level 1
+    wait_cycles(10);
+    arm();
+    push_beat(1, {step_value, ext_value[1][1]});
+    wait_beats_sent();
+    wait_cycles(30);
+    check_level("after comparator 17 in the cycle before the step to level 1");
+    sequence_event(1, ext_value[1][1]);
+    drain_and_check();
+
+    // another port in the cycle of the step
+    wait_cycles(10);
+    arm();
+    set_level(1, level_bit(0, 16), 1'b0);
+    push_beat(1, {random64() | 64'h1, step_value});
+    push_beat(0, {random64() | 64'h1, ext_value[0][0]});
+    wait_beats_sent();
+    wait_cycles(30);
+    check_level("after comparator 16 of port 0 in the cycle of the step to level 1");
+    sequence_event(0, ext_value[0][0]);
+    drain_and_check();
+  endtask
+
   task automatic run_sequencer();
     logic [63:0] other;
     power_on_reset();
@@ -2626,6 +2822,11 @@
       sequence_event(port_of[2], value_of[2]);
       drain_and_check();
     end
+
+    ext_levels_alone();
+    ext_in_sequences();
+    ext_written_in_sequence();
+    ext_level_change();
   endtask
 
   // RESETS
@@ -2817,6 +3018,74 @@
       fail("no write cut by presetn was carried out by the core");
   endtask
 
+  // Every level's LEVEL_MASK_EXT holds a value before each reset. A core reset must clear all four. Its first
+  // access starts on the first pclk edge after the release and ends with apb_slverr while the core is still in
+  // reset, so it is repeated back to back until the core takes it, and that one must be carried out exactly. A
+  // presetn leaves the four values, and the first access after it is always carried out.
+  task automatic ext_first_accesses();
+    int rejected;
+    rejected = 0;
+    for (int step = 0; step < 8; step++) begin
+      logic [15:0] address;
+      logic [31:0] marker;
+      logic [31:0] data;
+      bit          slverr;
+      int          tries;
+      address = {4'd0, REG_LEVEL_MASK_EXT + 12'(4 * (step % 4))};
+      marker = 32'(random64()) | 32'h0000_0100;
+      for (int l = 0; l < level_count; l++)
+        set_level_ext(l, 32'h0000_0081 << l);
+      @(negedge pclk);
+      #(3.0 + 1.7 * step);
+      core_reset_pulse(core_reset_minimum());
+      tries = 0;
+      do begin
+        if (step[0]) begin
+          first_access_write(address, marker ^ 32'(tries), slverr);
+        end else begin
+          apb_access(1'b0, address, '0, data, slverr, 1'b1);
+          if (!slverr && data != 32'd0)
+            fail($sformatf("first read of %h taken after rst_n returns %h, expected 0", address, data));
+        end
+        tries++;
+      end while (slverr && tries < APB_TIMEOUT_CYCLES / 4);
+      if (slverr)
+        fail($sformatf("no access to %h taken in %0d tries after rst_n", address, tries));
+      rejected += tries - 1;
+      wait_startup();
+      for (int l = 0; l < level_count; l++)
+        check_register({4'd0, REG_LEVEL_MASK_EXT + 12'(4 * l)}, level_mask_ext[l]);
+    end
+    note($sformatf("%0d accesses to LEVEL_MASK_EXT rejected after 8 core resets before the first taken", rejected));
+
+    for (int step = 0; step < 4; step++) begin
+      logic [15:0] address;
+      logic [31:0] marker;
+      logic [31:0] data;
+      bit          slverr;
+      address = {4'd0, REG_LEVEL_MASK_EXT + 12'(4 * step)};
+      marker = 32'(random64());
+      for (int l = 0; l < level_count; l++)
+        set_level_ext(l, 32'h0000_0033 ^ (32'h0000_0011 << (l + step)));
+      @(negedge pclk);
+      preset_pulse(preset_minimum());
+      if (step[0]) begin
+        first_access_write(address, marker, slverr);
+        if (slverr)
+          fail($sformatf("first write of %h after presetn ended with apb_slverr", address));
+      end else begin
+        apb_access(1'b0, address, '0, data, slverr, 1'b1);
+        if (slverr || data != level_mask_ext[step])
+          fail($sformatf("first read of %h after presetn: %h, slverr %0d, expected %h", address, data, slverr,
+                         level_mask_ext[step]));
+      end
+      for (int l = 0; l < level_count; l++)
+        check_register({4'd0, REG_LEVEL_MASK_EXT + 12'(4 * l)}, level_mask_ext[l]);
+    end
+    for (int l = 0; l < level_count; l++)
+      set_level_ext(l, 32'd0);
+  endtask
+
   task automatic run_resets();
     real         nominal_period;
     bit          slverr;
@@ -3013,6 +3282,9 @@
     wait_startup();
     check_register({4'd0, REG_TRIGGER_CONTROL}, 32'd0);
     small_capture(0);
+
+    // LEVEL_MASK_EXT FIRST AFTER EACH RESET
+    ext_first_accesses();
   endtask
 
   // PHASE
@@ -3063,6 +3335,29 @@
   endtask
 
   // REGISTERS
+  // A single one walks through every bit of each level's LEVEL_MASK_EXT while the other levels hold their own
+  // values. Bits 31:8 must read 0, and no other mask word may change.
+  task automatic ext_walk();
+    for (int l = 0; l < level_count; l++)
+      set_level_ext(l, 32'h0000_0011 << l);
+    for (int l = 0; l < level_count; l++) begin
+      for (int b = 0; b < 32; b++) begin
+        write_register({4'd0, REG_LEVEL_MASK_EXT + 12'(4 * l)}, 32'h1 << b);
+        check_register({4'd0, REG_LEVEL_MASK_EXT + 12'(4 * l)}, (32'h1 << b) & EXT_FIELD);
+      end
+      write_register({4'd0, REG_LEVEL_MASK_EXT + 12'(4 * l)}, 32'hFFFF_FFFF);
+      check_register({4'd0, REG_LEVEL_MASK_EXT + 12'(4 * l)}, EXT_FIELD);
+      for (int other = 0; other < level_count; other++) begin
+        check_register({4'd0, REG_LEVEL_MASK_LO + 12'(16 * other)}, level_mask_lo[other]);
+        check_register({4'd0, REG_LEVEL_MASK_HI + 12'(16 * other)}, level_mask_hi[other]);
+        check_register({4'd0, REG_LEVEL_CONTROL + 12'(16 * other)}, level_control[other], 32'h1);
+        check_register({4'd0, REG_LEVEL_MASK_EXT + 12'(4 * other)}, level_mask_ext[other]);
+      end
+      write_register({4'd0, REG_LEVEL_MASK_EXT + 12'(4 * l)}, 32'h0000_0011 << l);
+    end
+    check_register({4'd0, REG_TRIGGER_CONTROL}, trigger_control, 32'h0000_0107);
+  endtask
+
   task automatic run_registers();
     logic [31:0] data;
     logic [31:0] pattern;
@@ -3079,6 +3374,7 @@
       check_register({4'd0, REG_LEVEL_MASK_LO + 12'(16 * l)}, 32'd0);
       check_register({4'd0, REG_LEVEL_MASK_HI + 12'(16 * l)}, 32'd0);
       check_register({4'd0, REG_LEVEL_CONTROL + 12'(16 * l)}, 32'd0);
+      check_register({4'd0, REG_LEVEL_MASK_EXT + 12'(4 * l)}, 32'd0);
     end
     check_register({4'd0, REG_TRIGGER_TIME_LO}, 32'd0);
     check_register({4'd0, REG_TRIGGER_TIME_HI}, 32'd0);
@@ -3104,6 +3400,7 @@
         write_register({4'd0, REG_LEVEL_MASK_LO + 12'(16 * l)}, pattern ^ 32'(l));
         write_register({4'd0, REG_LEVEL_MASK_HI + 12'(16 * l)}, ~pattern ^ 32'(l));
         write_register({4'd0, REG_LEVEL_CONTROL + 12'(16 * l)}, 32'(pass ^ l[0]));
+        write_register({4'd0, REG_LEVEL_MASK_EXT + 12'(4 * l)}, pattern ^ 32'(4 * l));
       end
       for (int p = 0; p < port_count; p++) begin
         for (int c = 0; c < comparator_count; c++)
@@ -3117,6 +3414,7 @@
         check_register({4'd0, REG_LEVEL_MASK_LO + 12'(16 * l)}, level_mask_lo[l]);
         check_register({4'd0, REG_LEVEL_MASK_HI + 12'(16 * l)}, level_mask_hi[l]);
         check_register({4'd0, REG_LEVEL_CONTROL + 12'(16 * l)}, level_control[l], 32'h1);
+        check_register({4'd0, REG_LEVEL_MASK_EXT + 12'(4 * l)}, level_mask_ext[l]);
       end
       for (int p = 0; p < port_count; p++) begin
         for (int c = 0; c < comparator_count; c++)
@@ -3125,6 +3423,7 @@
         check_register(port_address(p, REG_POST_COUNT), {16'd0, post_count[p]}, 32'h0000_FFFF);
       end
     end
+    ext_walk();
 
     // ENABLE BITS, ONE COMPARATOR AT A TIME
     for (int p = 0; p < port_count; p++)
@@ -3142,10 +3441,14 @@
       port_unused = {12'h01C, 12'h1FC, 12'h414, 12'h418, 12'h41C, 12'h430, 12'hFFC};
       if (COMPARATORS < 32)
         port_unused.push_back(12'(32 * COMPARATORS));
+      top_unused.push_back(12'h07C);
+      top_unused.push_back(12'h090);
       foreach (top_unused[i]) begin
         write_register({4'd0, top_unused[i]}, 32'hFFFF_FFFF);
         check_register({4'd0, top_unused[i]}, 32'd0);
       end
+      for (int l = 0; l < level_count; l++)
+        check_register({4'd0, REG_LEVEL_MASK_EXT + 12'(4 * l)}, level_mask_ext[l]);
       for (int p = 0; p < port_count; p++)
         foreach (port_unused[i]) begin
           write_register(port_address(p, port_unused[i]), 32'hFFFF_FFFF);
@@ -3159,6 +3462,8 @@
     end
     write_register({4'd0, REG_TRIGGER_CONTROL} | 16'h2, 32'h0000_0002);
     check_register({4'd0, REG_TRIGGER_CONTROL} | 16'h3, 32'h0000_0002, 32'h107);
+    write_register({4'd0, REG_LEVEL_MASK_EXT + 12'hC} | 16'h2, 32'h0000_005A);
+    check_register({4'd0, REG_LEVEL_MASK_EXT + 12'hC} | 16'h1, 32'h0000_005A & EXT_FIELD);
     write_register({4'd0, REG_TRIGGER_CONTROL}, 32'h0000_0000);
     write_register({4'd0, REG_ID}, 32'd0);
     write_register({4'd0, REG_STATUS}, 32'hFFFF_FFFF);
@@ -3498,6 +3803,41 @@
     wait_cycles(20);
     force_trigger();
     drain_and_check();
+
+    // Comparators 16 and 17 wait at levels 0 and 2. Comparator 17 of port 0 matches from the first beat on and
+    // must count only once level 2 is reached.
+    wait_cycles(10);
+    arm();
+    clear_all_comparators();
+    set_comparator(0, 0, 64'h2100_0000_0000_0000, 64'hFF00_0000_0000_0000, 3);
+    set_comparator(0, 17, 64'h2200_0000_0000_0000, 64'hFF00_0000_0000_0000, 1);
+    set_comparator(1, 3, 64'h3100_0000_0000_0000, 64'hFF00_0000_0000_0000, 2);
+    set_comparator(2, 16, '0, '0, 0, 1'b1, 24'h000300, 24'h00030F);
+    set_comparator(3, 16, 64'h0000_0000_0000_00C3, 64'h0000_0000_0000_00FF, 1);
+    set_level(0, level_bit(2, 16), 1'b0);
+    set_level(1, level_bit(1, 3), 1'b0);
+    set_level(2, level_bit(0, 17) | level_bit(3, 16), 1'b0);
+    set_level(3, '0, 1'b0);
+    set_trigger(3, 1'b1);
+    for (int b = 0; b < 50; b++) begin
+      logic [63:0] first;
+      logic [63:0] second;
+      push_beat(0, {small_step(8'h21 + 8'(random_below(2)), 3), small_step(8'h21 + 8'(random_below(2)), 3)});
+      first = random64();
+      second = random64();
+      first[63:56] = (b == 24) ? 8'h31 : 8'h30;
+      second[63:56] = 8'h30;
+      push_beat(1, {second, first});
+      first = with_address(random64(), 24'h000200 + 24'(random_below(256)));
+      if (b == 12)
+        first = with_address(random64(), 24'h000307);
+      push_beat(2, {random64(), first});
+      first = random64();
+      first[7:0] = (b % 7 == 3) ? 8'hC3 : 8'h3C;
+      push_beat(3, {random64() & ~64'hFF, first});
+    end
+    wait_beats_sent();
+    drain_and_check();
   endtask
 
 endmodule
diff -ruN a/model/trf_model.py b/model/trf_model.py
--- a/model/trf_model.py	2026-12-25 02:40:02.405515739 +0000
+++ b/model/trf_model.py	2026-12-25 02:43:31.901678132 +0000
@@ -48,6 +48,8 @@
 TRIGGER_LEVELS = 4
 FREEZE_LATENCY_MAX = 12
 MASK_COMPARATORS = 16
+EXT_PORT_BITS = 2                  # LEVEL_MASK_EXT bits per port, comparators 16 and 17
+EXT_COMPARATORS = min(max(COMPARATORS - MASK_COMPARATORS, 0), EXT_PORT_BITS)
 COUNTER_MAX = (1 << 32) - 1
 
 # APB MAP
@@ -67,6 +69,8 @@
 TOP_TIMESTAMP_HI = 0x064
 TOP_TRIGGER_TIME_LO = 0x068
 TOP_TRIGGER_TIME_HI = 0x06C
+TOP_LEVEL_MASK_EXT = 0x080
+TOP_LEVEL_EXT_STRIDE = 0x4
 
 COMPARATOR_STRIDE = 0x20
 VALUE_LO = 0x00
@@ -490,6 +494,7 @@
 class TriggerConfig:
     levels: int = 0
     cross_out: bool = False
+    # one mask per port, comparators 16 and 17 in bits 16 and 17
     level_masks: list = field(default_factory=lambda: [[0] * PORTS for _ in range(TRIGGER_LEVELS)])
     level_cross_in: list = field(default_factory=lambda: [False] * TRIGGER_LEVELS)
 
@@ -499,27 +504,43 @@
             self.levels = data & 7
             self.cross_out = bool(data >> 8 & 1)
             return
+        level = self._ext_level(offset)
+        if level is not None:
+            for port in range(PORTS):
+                bits = data >> (EXT_PORT_BITS * port) & ((1 << EXT_COMPARATORS) - 1)
+                self._set_mask(level, port, MASK_COMPARATORS, EXT_PORT_BITS, bits)
+            return
         level, base = self._level_register(offset)
         if level is None:
             return
         half = 1 << MASK_COMPARATORS
         if base == TOP_LEVEL_MASK_LO:
-            self.level_masks[level][0] = data % half
-            self.level_masks[level][1] = data // half % half
+            self._set_mask(level, 0, 0, MASK_COMPARATORS, data % half)
+            self._set_mask(level, 1, 0, MASK_COMPARATORS, data // half % half)
         elif base == TOP_LEVEL_MASK_HI:
-            self.level_masks[level][2] = data % half
-            self.level_masks[level][3] = data // half % half
+            self._set_mask(level, 2, 0, MASK_COMPARATORS, data % half)
+            self._set_mask(level, 3, 0, MASK_COMPARATORS, data // half % half)
         elif base == TOP_LEVEL_CONTROL:
             self.level_cross_in[level] = bool(data & 1)
 
+    def _set_mask(self, level, port, low, width, bits):
+        keep = ~(((1 << width) - 1) << low)
+        self.level_masks[level][port] = self.level_masks[level][port] & keep | bits << low
+
     def read(self, offset):
         offset &= 0xFFC
         if offset == TOP_TRIGGER_CONTROL:
             return self.levels | int(self.cross_out) << 8
+        level = self._ext_level(offset)
+        if level is not None:
+            pair = (1 << EXT_PORT_BITS) - 1
+            return sum((masks >> MASK_COMPARATORS & pair) << (EXT_PORT_BITS * port)
+                       for port, masks in enumerate(self.level_masks[level]))
         level, base = self._level_register(offset)
         if level is None:
             return 0
-        masks = self.level_masks[level]
+        low = (1 << MASK_COMPARATORS) - 1
+        masks = [mask & low for mask in self.level_masks[level]]
         if base == TOP_LEVEL_MASK_LO:
             return masks[0] | masks[1] << MASK_COMPARATORS
         if base == TOP_LEVEL_MASK_HI:
@@ -529,6 +550,13 @@
         return 0
 
     @staticmethod
+    def _ext_level(offset):
+        level = (offset - TOP_LEVEL_MASK_EXT) // TOP_LEVEL_EXT_STRIDE
+        if offset < TOP_LEVEL_MASK_EXT or level >= TRIGGER_LEVELS:
+            return None
+        return level
+
+    @staticmethod
     def _level_register(offset):
         level = (offset - TOP_LEVEL_MASK_LO) // TOP_LEVEL_STRIDE
         if not 0 <= level < TRIGGER_LEVELS:
@@ -538,8 +566,7 @@
     def satisfied(self, level, vectors, cross_trigger_in=False):
         if self.level_cross_in[level] and cross_trigger_in:
             return True
-        low = (1 << MASK_COMPARATORS) - 1
-        return any(vector & low & mask for vector, mask in zip(vectors, self.level_masks[level]))
+        return any(vector & mask for vector, mask in zip(vectors, self.level_masks[level]))
 
     def copy(self):
         return TriggerConfig(self.levels, self.cross_out, [list(masks) for masks in self.level_masks],
