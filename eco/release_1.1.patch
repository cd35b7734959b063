diff --git a/rtl/anteater.sv b/rtl/anteater.sv
index 9d9de96..331230c 100644
--- a/rtl/anteater.sv
+++ b/rtl/anteater.sv
@@ -360,6 +360,10 @@ module anteater
   logic [3:0][15:0]  gain_sweep_gain;
   logic [3:0]        gain_sweep_busy;
   logic [3:0][31:0]  gain_rdata;
+  logic [3:0]        gain_pin_write;
+  logic [3:0][7:0]   gain_pin_address;
+  logic [3:0][31:0]  gain_pin_wdata;
+  logic [3:0][31:0]  gain_pin_wmask;
 
   // INPUT METER
   logic        tile_valid;
@@ -498,6 +502,10 @@ module anteater
     .gain_req       (gain_interp_req),
     .gain_address   (gain_interp_address),
     .gain_rdata     (gain_rdata),
+    .bank_write     (gain_pin_write[1:0]),
+    .bank_address   (gain_pin_address[1:0]),
+    .bank_wdata     (gain_pin_wdata[1:0]),
+    .bank_wmask     (gain_pin_wmask[1:0]),
     .out_valid      (interp_valid),
     .out_data       (interp_data),
     .out_user       (interp_user),
@@ -740,7 +748,11 @@ module anteater
     .addr  (orec_address),
     .wdata (orec_wdata),
     .wmask (orec_wmask),
-    .rdata (orec_rdata)
+    .rdata (orec_rdata),
+    .pin_write (),
+    .pin_addr  (),
+    .pin_wdata (),
+    .pin_wmask ()
   );
 
   // GAIN MEMORIES
@@ -791,7 +803,11 @@ module anteater
     .addr  (gain_address),
     .wdata (gain_wdata),
     .wmask (gain_wmask),
-    .rdata (gain_rdata)
+    .rdata (gain_rdata),
+    .pin_write (gain_pin_write),
+    .pin_addr  (gain_pin_address),
+    .pin_wdata (gain_pin_wdata),
+    .pin_wmask (gain_pin_wmask)
   );
 
 endmodule
diff --git a/rtl/gain_interp.sv b/rtl/gain_interp.sv
index cfac8c6..dd667c3 100644
--- a/rtl/gain_interp.sv
+++ b/rtl/gain_interp.sv
@@ -20,6 +20,12 @@ module gain_interp
   output logic [3:0][7:0]  gain_address,
   input  logic [3:0][31:0] gain_rdata,
 
+  // The pins of gain banks 0 and 1; a write on them lands at the next edge.
+  input  logic [1:0]       bank_write,
+  input  logic [1:0][7:0]  bank_address,
+  input  logic [1:0][31:0] bank_wdata,
+  input  logic [1:0][31:0] bank_wmask,
+
   output logic             out_valid,
   output logic [39:0]      out_data,
   output logic [1:0]       out_user,
@@ -156,7 +162,13 @@ module gain_interp
 
   // FIRST CELL
   // The corners of the first cell are read between frames, so the first two
-  // segments of every top line need no read after the SOF.
+  // segments of every top line need no read after the SOF. A frame may follow
+  // the previous one with no idle cycle, or close early and stay open to the
+  // next SOF, so that no read runs between them; the registers therefore also
+  // take every write to word 0 of banks 0 and 1, under its bit mask, at the
+  // edge where it lands in the macro. The sweep writes only while it is busy,
+  // when no read between frames is issued, so no such read returns a word that
+  // a later write has changed.
   logic [3:0]  preread_stage;
   logic [31:0] first_word0;
   logic [31:0] first_word1;
@@ -168,10 +180,23 @@ module gain_interp
   logic        top_ready;
   logic        start_q;
 
+  logic [1:0]  corner_write;
+
+  assign corner_write[0] = bank_write[0] & (bank_address[0] == 8'd0);
+  assign corner_write[1] = bank_write[1] & (bank_address[1] == 8'd0);
+
   always_ff @(posedge clk) begin
-    if (preread_stage[3]) begin
-      first_word0 <= gain_rdata[0];
-      first_word1 <= gain_rdata[1];
+    for (int i = 0; i < 32; i++) begin
+      if (corner_write[0] && bank_wmask[0][i]) begin
+        first_word0[i] <= bank_wdata[0][i];
+      end else if (preread_stage[3]) begin
+        first_word0[i] <= gain_rdata[0][i];
+      end
+      if (corner_write[1] && bank_wmask[1][i]) begin
+        first_word1[i] <= bank_wdata[1][i];
+      end else if (preread_stage[3]) begin
+        first_word1[i] <= gain_rdata[1][i];
+      end
     end
   end
 
diff --git a/rtl/sram_256x32.sv b/rtl/sram_256x32.sv
index e1be559..f7afbe1 100644
--- a/rtl/sram_256x32.sv
+++ b/rtl/sram_256x32.sv
@@ -7,7 +7,12 @@ module sram_256x32 (
   input  logic [7:0]  addr,
   input  logic [31:0] wdata,
   input  logic [31:0] wmask,
-  output logic [31:0] rdata
+  output logic [31:0] rdata,
+  // The pin registers, for a reader that keeps a copy of one word.
+  output logic        pin_write,
+  output logic [7:0]  pin_addr,
+  output logic [31:0] pin_wdata,
+  output logic [31:0] pin_wmask
 );
 
   // A read in cycle t gives rdata after edge t+3, held to the next read, and a write in cycle t lands at edge t+2.
@@ -66,4 +71,10 @@ module sram_256x32 (
 
   assign rdata = rdata_q;
 
+  // A write on these pins lands in the macro at the next edge.
+  assign pin_write = wen_q;
+  assign pin_addr  = addr_q;
+  assign pin_wdata = wdata_q;
+  assign pin_wmask = wmask_q;
+
 endmodule
