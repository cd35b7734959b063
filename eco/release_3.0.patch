diff -ruN a/model/anteater_model.sv b/model/anteater_model.sv
--- a/model/anteater_model.sv
+++ b/model/anteater_model.sv
@@ -478,7 +478,7 @@
 
       if (address < 16'h0058) begin
         case (address)
-          16'h000: data = 32'h464C_4101;
+          16'h000: data = 32'h464C_4400;
           16'h004: data[0] = ctrl_enable;
           16'h008: data = active_reg;
           16'h00C: data = tile_reg;
diff -ruN a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -63,7 +63,9 @@
   localparam logic [4:0] REG_IRQ_STATUS = 5'd20;
   localparam logic [4:0] REG_IRQ_ENABLE = 5'd21;
 
-  localparam logic [31:0] BLOCK_ID = 32'h464C_4101;
+  // Block code [31:16] and stepping letter [15:8]. The metal revision [7:0] is read
+  // from tie cells, so a change in the metal layers alone can move it.
+  localparam logic [23:0] BLOCK_STEPPING = 24'h464C_44;
 
   // REGISTERS
   logic        enable;
@@ -463,12 +465,17 @@
   end
 
   // READ DATA
+  logic [7:0]  metal_revision_bits;
   logic [31:0] register_rdata;
 
+  metal_revision u_metal_revision (
+    .revision (metal_revision_bits)
+  );
+
   always_comb begin
     register_rdata = '0;
     case (data_index)
-      REG_ID: register_rdata = BLOCK_ID;
+      REG_ID: register_rdata = {BLOCK_STEPPING, metal_revision_bits};
       REG_CTRL: register_rdata[0] = enable;
       REG_ACTIVE: begin
         register_rdata[10:0] = active_width;
diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -8,6 +8,7 @@
 rtl/sram_64x64.sv
 rtl/fs_pipe.sv
 rtl/cfg_derive.sv
+rtl/metal_revision.sv
 rtl/ahb_regs.sv
 rtl/reg_bridge.sv
 rtl/frame_ctrl.sv
diff -ruN a/rtl/metal_revision.sv b/rtl/metal_revision.sv
--- a/rtl/metal_revision.sv
+++ b/rtl/metal_revision.sv
@@ -0,0 +1,30 @@
+// Metal revision field of the ID register, taken from tie cells.
+module metal_revision #(
+  parameter logic [7:0] REVISION = 8'h00
+) (
+  output logic [7:0] revision
+);
+
+  // Every bit has a tie-high and a tie-low cell of its own and is wired to the one that
+  // REVISION names, so a metal revision moves one connection per changed bit and needs
+  // no spare gate. Synthesis keeps both cells, with the other one's output open.
+  logic [7:0] tie_high;
+  logic [7:0] tie_low;
+
+  for (genvar index = 0; index < 8; index++) begin : g_bit
+    sg13g2_tiehi u_tie_high (
+      .L_HI (tie_high[index])
+    );
+
+    sg13g2_tielo u_tie_low (
+      .L_LO (tie_low[index])
+    );
+
+    if (REVISION[index]) begin : g_high
+      assign revision[index] = tie_high[index];
+    end else begin : g_low
+      assign revision[index] = tie_low[index];
+    end
+  end
+
+endmodule
diff -ruN a/tb/anteater_tb_pkg.sv b/tb/anteater_tb_pkg.sv
--- a/tb/anteater_tb_pkg.sv
+++ b/tb/anteater_tb_pkg.sv
@@ -28,7 +28,7 @@
   localparam logic [15:0] WINDOW_OREC = 16'h4000;
   localparam logic [15:0] WINDOW_GAIN = 16'h5000;
 
-  localparam logic [31:0] ID_VALUE = 32'h464C_4101;
+  localparam logic [31:0] ID_VALUE = 32'h464C_4400;
 
   localparam int STATUS_READY     = 0;
   localparam int STATUS_BYPASS    = 1;
diff -ruN a/tb/unit/regs.f b/tb/unit/regs.f
--- a/tb/unit/regs.f
+++ b/tb/unit/regs.f
@@ -7,6 +7,7 @@
 rtl/sync_2ff.sv
 rtl/reset_sync.sv
 rtl/cfg_derive.sv
+rtl/metal_revision.sv
 rtl/ahb_regs.sv
 rtl/reg_bridge.sv
 tb/unit/tb_regs.sv
diff -ruN a/tb/unit/tb_model.sv b/tb/unit/tb_model.sv
--- a/tb/unit/tb_model.sv
+++ b/tb/unit/tb_model.sv
@@ -102,7 +102,7 @@
     model = new();
 
     // IDENTIFICATION AND RESET STATE
-    expect_value("ID", read_register(16'h000), 32'h464C_4101);
+    expect_value("ID", read_register(16'h000), 32'h464C_4400);
     expect_value("ACTIVE reset", read_register(16'h008), 32'h0438_0780);
     expect_value("GRID reset", read_register(16'h02C), 32'h3840_111E);
     expect_value("bypass after reset", model.bypass(), 1);
diff -ruN a/tb/unit/tb_regs.sv b/tb/unit/tb_regs.sv
--- a/tb/unit/tb_regs.sv
+++ b/tb/unit/tb_regs.sv
@@ -560,7 +560,7 @@
 
   task automatic model_reset();
     model = '{default: 32'h0};
-    model[0] = 32'h464C_4101;
+    model[0] = 32'h464C_4400;
     model[2] = 32'h0438_0780;
     model[3] = 32'h0040_0040;
     model[4] = 32'h0000_199A;
@@ -989,7 +989,7 @@
         check(results[1].rdata === 32'h0000_5A5A, "read right after a write sees the new value");
         expect_error(results[2], "bad size between good transfers");
         expect_okay(results[3], "read after an ERROR");
-        check(results[3].rdata === 32'h464C_4101, "ID after an ERROR");
+        check(results[3].rdata === 32'h464C_4400, "ID after an ERROR");
         expect_error(results[4], "bad tile value between good transfers", 1);
         expect_okay(results[5], "write after an ERROR");
         check(results[6].rdata === 32'h0000_A5A5, "read after the second write");
diff -ruN a/tb/xreset/xreset_tb.sv b/tb/xreset/xreset_tb.sv
--- a/tb/xreset/xreset_tb.sv
+++ b/tb/xreset/xreset_tb.sv
@@ -1,6 +1,6 @@
 module xreset_tb;
 
-  localparam real CORE_PERIOD = 7.142;
+  localparam real CORE_PERIOD = 6.734;
   localparam real FAB_PERIOD = 20.0;
   localparam real FS_PERIOD = 8.0;
   localparam real SAMPLE_DELAY = 1.0;      // after the rising edge of each clock
@@ -8,9 +8,9 @@
   localparam int  CORE_RESET_CYCLES = 8;
   localparam int  FAB_RESET_CYCLES = 8;
   localparam int  FS_RESET_CYCLES = 4;
-  localparam int  CHECK_CYCLES = 600;      // clk_core cycles after rst_core_n rises
+  localparam int  CHECK_CYCLES = 637;      // clk_core cycles after rst_core_n rises, 4,290 ns
   localparam int  READ_WAIT_LIMIT = 16;
-  localparam logic [31:0] ID_VALUE = 32'h464C_4101;
+  localparam logic [31:0] ID_VALUE = 32'h464C_4400;
   localparam real TIMEOUT_NS = 50_000.0;
 
   // CLOCKS
