--- a/tb/palila_ttd_tb.sv
+++ b/tb/palila_ttd_tb.sv
@@ -12,6 +12,7 @@
   // CLOCK AND RUN SELECTION
   real period_ns = 0.833334;
   string test_name = "workload";
+  string cases_dir = "tests/cases";         // vector folder, from +cases
   int unsigned seed = 1;
   logic clk = 1'b0;
   int cycle = 0;                             // number of the last rising edge
@@ -113,9 +114,14 @@
   int payload_left = 0;
   bit blocked = 1'b0;                      // a whole packet is in work
 
-  // Response link.
+  // Response link. A word may carry a second expectation: rule "o" accepts
+  // either, rule "c" takes the first if the last undecided strobe switched
+  // the banks and the second if it was dropped.
   logic [31:0] rsp_values [$];
   logic [31:0] rsp_masks [$];
+  logic [31:0] rsp_other_values [$];
+  logic [31:0] rsp_other_masks [$];
+  byte rsp_rules [$];
   logic [31:0] last_response = '0;
   bit rsp_expect_header = 1'b1;
   int rsp_left = 0;
@@ -143,6 +149,9 @@
   int join_left = 0;
   int last_strobe_edge = -100;
   logic [7:0] bank_last = '0;
+  bit join_lead = 1'b0;                    // strobe before the header, directive J with k < 0
+  int undecided_open = 0;                  // strobes expected "x", not yet resolved
+  int undecided_switched = -1;             // outcome of the last one resolved
 
   // Reset.
   logic [7:0] rst_seen = '1;               // rst_n sampled at this edge (bit 0) and the seven before
@@ -258,6 +267,9 @@
       cmd_queue.delete();
       rsp_values.delete();
       rsp_masks.delete();
+      rsp_other_values.delete();
+      rsp_other_masks.delete();
+      rsp_rules.delete();
       gap_left = 0;
       gap_drawn = 1'b0;
       expect_header = 1'b1;
@@ -271,6 +283,8 @@
       strobe_expects.delete();
       join_armed = 1'b0;
       join_left = 0;
+      join_lead = 1'b0;
+      undecided_open = 0;
       last_beat_hold = 1'b0;
       stream_flush_edge = cycle + 2;
     end
@@ -298,7 +312,15 @@
       cmd_valid <= 1'b0;
       cmd_data <= $urandom;
     end else if (cmd_queue.size() > 0) begin
-      if (!gap_drawn && cmd_gap_percent > 0 && $urandom_range(99) < cmd_gap_percent) begin
+      if (join_armed && join_offset < 0 && expect_header) begin
+        // The strobe goes now and the header is held back, to be taken
+        // -join_offset edges after the edge that samples the strobe.
+        join_lead = 1'b1;
+        gap_left = -join_offset - 1;
+        gap_drawn = 1'b1;
+        cmd_valid <= 1'b0;
+        cmd_data <= $urandom;
+      end else if (!gap_drawn && cmd_gap_percent > 0 && $urandom_range(99) < cmd_gap_percent) begin
         gap_left = $urandom_range(7);
         gap_drawn = 1'b1;
         cmd_valid <= 1'b0;
@@ -345,10 +367,17 @@
       next_strobe = 1'b1;
       next_expect = join_expect;
       join_left = 0;
-      $display("cycle %0d: strobe %0d cycles after the REFRESH header, sampled at the next edge", cycle, join_offset);
+      $display("cycle %0d: strobe %0d cycles after the header, sampled at the next edge", cycle, join_offset);
     end else if (join_left > 1) begin
       join_left--;
     end
+    if (join_lead) begin
+      next_strobe = 1'b1;
+      next_expect = join_expect;
+      join_armed = 1'b0;
+      join_lead = 1'b0;
+      $display("cycle %0d: strobe %0d cycles before the header, sampled at the next edge", cycle, -join_offset);
+    end
     if (present && join_armed && join_offset == 0 && expect_header) begin
       next_strobe = 1'b1;
       next_expect = join_expect;
@@ -455,6 +484,9 @@
   task automatic check_response(input bit fire);
     logic [31:0] value;
     logic [31:0] mask;
+    logic [31:0] other_value;
+    logic [31:0] other_mask;
+    byte rule;
     if (!top_started) begin
       return;
     end
@@ -486,7 +518,27 @@
     end else begin
       value = rsp_values.pop_front();
       mask = rsp_masks.pop_front();
-      if ((rsp_data & mask) !== value) begin
+      other_value = rsp_other_values.pop_front();
+      other_mask = rsp_other_masks.pop_front();
+      rule = rsp_rules.pop_front();
+      if (rule == "c" && (undecided_open != 0 || undecided_switched < 0)) begin
+        fail($sformatf("response word %08x depends on a strobe not yet resolved", rsp_data));
+      end else if (rule == "c" && undecided_switched == 0) begin
+        if ((rsp_data & other_mask) !== other_value) begin
+          fail($sformatf("response word %08x, expected %08x under mask %08x after the undecided strobe was dropped",
+                         rsp_data, other_value, other_mask));
+        end
+      end else if (rule == "c") begin
+        if ((rsp_data & mask) !== value) begin
+          fail($sformatf("response word %08x, expected %08x under mask %08x after the undecided strobe switched",
+                         rsp_data, value, mask));
+        end
+      end else if (rule == "o") begin
+        if ((rsp_data & mask) !== value && (rsp_data & other_mask) !== other_value) begin
+          fail($sformatf("response word %08x, expected %08x under mask %08x or %08x under mask %08x",
+                         rsp_data, value, mask, other_value, other_mask));
+        end
+      end else if ((rsp_data & mask) !== value) begin
         fail($sformatf("response word %08x, expected %08x under mask %08x", rsp_data, value, mask));
       end
     end
@@ -583,6 +635,9 @@
       strobe_edges.push_back(cycle);
       strobe_expects.push_back(strobe_expect);
       last_strobe_edge = cycle;
+      if (strobe_expect == "x") begin
+        undecided_open++;
+      end
     end
     toggled = (rdo_bank !== bank_last);
     if (!quiet && !$isunknown(rdo_bank)) begin
@@ -610,6 +665,8 @@
           fail($sformatf("strobe of cycle %0d switched the banks but must be dropped", edge_seen));
         end else if (expect_seen == "x") begin
           $display("cycle %0d: undecided strobe of cycle %0d switched the banks", cycle, edge_seen);
+          undecided_open--;
+          undecided_switched = 1;
         end
       end
     end
@@ -620,6 +677,8 @@
         fail($sformatf("strobe of cycle %0d dropped but armed was set", edge_seen));
       end else if (expect_seen == "x") begin
         $display("cycle %0d: undecided strobe of cycle %0d dropped", cycle, edge_seen);
+        undecided_open--;
+        undecided_switched = 0;
       end
     end
     bank_last = rdo_bank;
@@ -742,15 +801,21 @@
     rst_n = 1'b1;
   endtask
 
+  function automatic void expect_word(input logic [31:0] value, input logic [31:0] mask);
+    rsp_values.push_back(value);
+    rsp_masks.push_back(mask);
+    rsp_other_values.push_back('0);
+    rsp_other_masks.push_back('0);
+    rsp_rules.push_back("-");
+  endfunction
+
   task automatic poll_armed(input logic [31:0] value, input logic [31:0] mask);
     int polls;
     wait_for("answered");
     for (polls = 0; polls < 100000; polls++) begin
       cmd_queue.push_back(32'h8000_0000);
-      rsp_values.push_back(32'h8100_0000);
-      rsp_masks.push_back('1);
-      rsp_values.push_back(value);
-      rsp_masks.push_back(mask);
+      expect_word(32'h8100_0000, '1);
+      expect_word(value, mask);
       wait_for("answered");
       if (last_response[1:0] == 2'b01) begin
         return;
@@ -783,9 +848,10 @@
       $finish;
     end
     refresh_limit = 2048 / lanes + 64;
-    file = $fopen({"tests/cases/", test_name, ".vec"}, "r");
+    void'($value$plusargs("cases=%s", cases_dir));
+    file = $fopen({cases_dir, "/", test_name, ".vec"}, "r");
     if (file == 0) begin
-      $display("BENCH FAIL: no vector file tests/cases/%s.vec", test_name);
+      $display("BENCH FAIL: no vector file %s/%s.vec", cases_dir, test_name);
       $finish;
     end
     for (int i = 0; i < PARTITIONS; i++) begin
@@ -823,9 +889,22 @@
         void'($fscanf(file, " %d", count));
         for (int k = 0; k < count; k++) begin
           void'($fscanf(file, " %h %h", word, mask));
-          rsp_values.push_back(word);
-          rsp_masks.push_back(mask);
+          expect_word(word, mask);
+        end
+      end else if (key == "O" || key == "X") begin
+        if (rsp_rules.size() == 0) begin
+          fail({"directive ", key, " with no response word queued"});
+          finish_run();
         end
+        if (key == "X") begin
+          void'($fscanf(file, " %h %h", word, mask));
+          rsp_values[rsp_values.size() - 1] = word;
+          rsp_masks[rsp_masks.size() - 1] = mask;
+        end
+        void'($fscanf(file, " %h %h", word, mask));
+        rsp_other_values[rsp_other_values.size() - 1] = word;
+        rsp_other_masks[rsp_other_masks.size() - 1] = mask;
+        rsp_rules[rsp_rules.size() - 1] = (key == "X") ? "c" : "o";
       end else if (key == "I") begin
         wait_for("sent");
       end else if (key == "Y") begin
@@ -841,6 +920,12 @@
       end else if (key == "E") begin
         void'($fscanf(file, " %d %d %h", first, second, element_word));
         image[((stream_tail % SLOTS) * PARTITIONS + first) * ELEMENTS + second] = element_word;
+      end else if (key == "C") begin
+        first = ((stream_tail + SLOTS - 1) % SLOTS) * PARTITIONS * ELEMENTS;
+        second = (stream_tail % SLOTS) * PARTITIONS * ELEMENTS;
+        for (int k = 0; k < PARTITIONS * ELEMENTS; k++) begin
+          image[second + k] = image[first + k];
+        end
       end else if (key == "T") begin
         void'($fscanf(file, " %d", number));
         for (int i = 0; i < PARTITIONS; i++) begin
