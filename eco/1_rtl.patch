--- a/rtl/palila_ttd.sv
+++ b/rtl/palila_ttd.sv
@@ -88,6 +88,9 @@
   logic        streaming;
   logic        active_bank;
   logic [7:0]  dropped_strobes;
+  logic [3:0]  pending_entry;
+  logic [3:0]  active_entry;
+  logic        active_valid;
 
   ttd_command_decoder u_decoder (
     .clk               (clk),
@@ -115,7 +118,10 @@
     .armed             (armed),
     .streaming         (streaming),
     .active_bank       (active_bank),
-    .dropped_strobes   (dropped_strobes)
+    .dropped_strobes   (dropped_strobes),
+    .pending_entry     (pending_entry),
+    .active_entry      (active_entry),
+    .active_valid      (active_valid)
   );
 
   // TABLES
@@ -147,6 +153,7 @@
   logic [2:0]  beat_op;
   logic [8:0]  beat_addr;
   logic [31:0] beat_data;
+  logic        refresh_start;
 
   ttd_sequencer u_sequencer (
     .clk               (clk),
@@ -169,7 +176,8 @@
     .return_data       (return_data),
     .refresh_done      (refresh_done),
     .armed             (armed),
-    .streaming         (streaming)
+    .streaming         (streaming),
+    .refresh_start     (refresh_start)
   );
 
   // STROBE UNIT
@@ -178,9 +186,14 @@
     .rst_n           (top_rst_n),
     .strobe          (strobe),
     .armed           (armed),
+    .refresh_start   (refresh_start),
+    .refresh_entry   (request_address[3:0]),
     .strobe_forward  (strobe_forward),
     .active_bank     (active_bank),
-    .dropped_strobes (dropped_strobes)
+    .dropped_strobes (dropped_strobes),
+    .pending_entry   (pending_entry),
+    .active_entry    (active_entry),
+    .active_valid    (active_valid)
   );
 
   // SPINE STATIONS
--- a/rtl/ttd_command_decoder.sv
+++ b/rtl/ttd_command_decoder.sv
@@ -35,7 +35,10 @@
   input  logic        armed,
   input  logic        streaming,
   input  logic        active_bank,
-  input  logic [7:0]  dropped_strobes
+  input  logic [7:0]  dropped_strobes,
+  input  logic [3:0]  pending_entry,
+  input  logic [3:0]  active_entry,
+  input  logic        active_valid
 );
 
   localparam logic [3:0] OP_BEAM_WRITE    = 4'd1;
@@ -291,7 +294,7 @@
   logic [31:0] read_word;
   logic [31:0] status_word;
 
-  assign status_word = {16'd0, dropped_strobes, 5'd0, active_bank, streaming, armed};
+  assign status_word = {4'd0, pending_entry, 3'd0, active_valid, active_entry, dropped_strobes, 5'd0, active_bank, streaming, armed};
 
   always_comb begin
     read_load = 1'b0;
--- a/rtl/ttd_sequencer.sv
+++ b/rtl/ttd_sequencer.sv
@@ -30,7 +30,8 @@
   output logic [31:0] return_data,
   output logic        refresh_done,
   output logic        armed,
-  output logic        streaming
+  output logic        streaming,
+  output logic        refresh_start
 );
 
   localparam logic [2:0] BEAT_CAL      = 3'd2;
@@ -39,7 +40,6 @@
 
   // BEAT REGISTER
   logic [7:0] select;
-  logic       refresh_start;
 
   // Calibration beats go to one partition, the others to all eight.
   assign select = (request_op == BEAT_CAL || request_op == BEAT_CAL_READ) ? 8'd1 << request_partition : 8'hff;
--- a/rtl/ttd_strobe_unit.sv
+++ b/rtl/ttd_strobe_unit.sv
@@ -1,12 +1,17 @@
-// Strobe input register, armed gate, dropped count and the top's bank copy.
+// Strobe input register, armed gate, dropped count, the top's bank copy and beam entries.
 module ttd_strobe_unit (
   input  logic       clk,
   input  logic       rst_n,
   input  logic       strobe,
   input  logic       armed,
+  input  logic       refresh_start,
+  input  logic [3:0] refresh_entry,
   output logic       strobe_forward,               // to the midpoint station
   output logic       active_bank,
-  output logic [7:0] dropped_strobes
+  output logic [7:0] dropped_strobes,
+  output logic [3:0] pending_entry,
+  output logic [3:0] active_entry,
+  output logic       active_valid
 );
 
   // The input register has no reset, so a strobe taken at the first edge
@@ -35,4 +40,24 @@
       active_bank <= !active_bank;
   end
 
+  // BEAM ENTRIES
+  // The pending entry changes at the edge at which a starting refresh clears
+  // armed, so a strobe forwarded at that edge still takes the old entry.
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      pending_entry <= 4'd0;
+    else if (refresh_start)
+      pending_entry <= refresh_entry;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      active_entry <= 4'd0;
+      active_valid <= 1'b0;
+    end else if (strobe_forward) begin
+      active_entry <= pending_entry;
+      active_valid <= 1'b1;
+    end
+  end
+
 endmodule
