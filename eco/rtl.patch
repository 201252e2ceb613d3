diff -ru a/rtl/tolosar_trf.sv b/rtl/tolosar_trf.sv
--- a/rtl/tolosar_trf.sv	2026-12-25 02:40:02.404294342 +0000
+++ b/rtl/tolosar_trf.sv	2026-12-25 02:40:09.288254272 +0000
@@ -92,6 +92,7 @@
   logic [2:0]                           levels;
   logic                                 cross_out_enable;
   logic [TRIGGER_LEVELS-1:0][63:0]      level_mask;
+  logic [TRIGGER_LEVELS-1:0][2*PORTS-1:0] level_mask_ext;
   logic [TRIGGER_LEVELS-1:0]            level_cross_in;
   logic                                 triggered;
   logic [1:0]                           level;
@@ -296,6 +297,7 @@
     .levels           (levels),
     .cross_out_enable (cross_out_enable),
     .level_mask       (level_mask),
+    .level_mask_ext   (level_mask_ext),
     .level_cross_in   (level_cross_in)
   );
 
@@ -309,6 +311,7 @@
     .levels            (levels),
     .cross_out_enable  (cross_out_enable),
     .level_mask        (level_mask),
+    .level_mask_ext    (level_mask_ext),
     .level_cross_in    (level_cross_in),
     .arm               (arm),
     .force_trigger     (force_trigger),
diff -ru a/rtl/top_registers.sv b/rtl/top_registers.sv
--- a/rtl/top_registers.sv	2026-12-25 02:40:02.404333896 +0000
+++ b/rtl/top_registers.sv	2026-12-25 02:40:09.288585853 +0000
@@ -28,6 +28,7 @@
   output logic [2:0]                           levels,
   output logic                                 cross_out_enable,
   output logic [TRIGGER_LEVELS-1:0][63:0]      level_mask,
+  output logic [TRIGGER_LEVELS-1:0][2*PORTS-1:0] level_mask_ext,   // comparators 16 and 17
   output logic [TRIGGER_LEVELS-1:0]            level_cross_in
 );
 
@@ -35,6 +36,8 @@
   localparam int MASK_BITS = (COMPARATORS < 16) ? COMPARATORS : 16;
   localparam logic [15:0] PORT_FIELD = 16'((32'd1 << MASK_BITS) - 1);
   localparam logic [31:0] MASK_FIELD = {PORT_FIELD, PORT_FIELD};
+  localparam logic [1:0] EXT_PAIR = 2'((3'd1 << (COMPARATORS - MASK_BITS)) - 3'd1);
+  localparam logic [2*PORTS-1:0] EXT_FIELD = {PORTS{EXT_PAIR}};
 
   // WORD INDEX
   localparam logic [9:0] INDEX_ID = 10'd0;
@@ -45,6 +48,7 @@
   localparam logic [9:0] INDEX_TIMESTAMP_HI = 10'd25;
   localparam logic [9:0] INDEX_TRIGGER_TIME_LO = 10'd26;
   localparam logic [9:0] INDEX_TRIGGER_TIME_HI = 10'd27;
+  localparam logic [9:0] INDEX_LEVEL_MASK_EXT = 10'd32;
 
   logic [9:0]  index;
   logic        write_strobe;
@@ -62,6 +66,7 @@
       levels <= 3'd0;
       cross_out_enable <= 1'b0;
       level_mask <= '0;
+      level_mask_ext <= '0;
       level_cross_in <= '0;
     end else if (write_strobe) begin
       if (index == INDEX_TRIGGER_CONTROL) begin
@@ -81,6 +86,10 @@
         if (index == 10'(6 + 4 * number)) begin
           level_cross_in[number] <= bus_wdata[0];
         end
+
+        if (index == INDEX_LEVEL_MASK_EXT + 10'(number)) begin
+          level_mask_ext[number] <= bus_wdata[2*PORTS-1:0] & EXT_FIELD;
+        end
       end
     end
   end
@@ -140,6 +149,10 @@
           if (index == 10'(6 + 4 * number)) begin
             read_value[0] = level_cross_in[number];
           end
+
+          if (index == INDEX_LEVEL_MASK_EXT + 10'(number)) begin
+            read_value[2*PORTS-1:0] = level_mask_ext[number];
+          end
         end
       end
     endcase
diff -ru a/rtl/trigger_sequencer.sv b/rtl/trigger_sequencer.sv
--- a/rtl/trigger_sequencer.sv	2026-12-25 02:40:02.404485811 +0000
+++ b/rtl/trigger_sequencer.sv	2026-12-25 02:40:09.288812577 +0000
@@ -10,6 +10,7 @@
   input  logic [2:0]                             levels,
   input  logic                                   cross_out_enable,
   input  logic [TRIGGER_LEVELS-1:0][63:0]        level_mask,
+  input  logic [TRIGGER_LEVELS-1:0][2*PORTS-1:0] level_mask_ext,   // comparators 16 and 17
   input  logic [TRIGGER_LEVELS-1:0]              level_cross_in,
   input  logic                                   arm,
   input  logic                                   force_trigger,
@@ -29,6 +30,7 @@
   logic                              cross_stage;
   logic                              restarting;   // ports still clearing after an arm
   logic [63:0]                       current_mask;
+  logic [2*PORTS-1:0]                current_mask_ext;
   logic                              level_hit;
   logic                              sequence_on;
   logic [1:0]                        last_level;
@@ -53,6 +55,7 @@
 
   // LEVEL MATCH
   assign current_mask = level_mask[level];
+  assign current_mask_ext = level_mask_ext[level];
 
   always_comb begin
     level_hit = level_cross_in[level] & cross_stage;
@@ -60,6 +63,10 @@
       for (int comparator = 0; comparator < MASK_BITS; comparator++) begin
         level_hit = level_hit | (match_stage[port][comparator] & current_mask[16 * port + comparator]);
       end
+
+      for (int comparator = MASK_BITS; comparator < COMPARATORS; comparator++) begin
+        level_hit = level_hit | (match_stage[port][comparator] & current_mask_ext[2 * port + comparator - 16]);
+      end
     end
   end
 
