diff -ruN a/model/anteater_model.sv b/model/anteater_model.sv
--- a/model/anteater_model.sv
+++ b/model/anteater_model.sv
@@ -478,7 +478,7 @@
 
       if (address < 16'h0058) begin
         case (address)
-          16'h000: data = 32'h464C_4101;
+          16'h000: data = 32'h464C_4301;
           16'h004: data[0] = ctrl_enable;
           16'h008: data = active_reg;
           16'h00C: data = tile_reg;
diff -ruN a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -63,7 +63,8 @@
   localparam logic [4:0] REG_IRQ_STATUS = 5'd20;
   localparam logic [4:0] REG_IRQ_ENABLE = 5'd21;
 
-  localparam logic [31:0] BLOCK_ID = 32'h464C_4101;
+  // Block code [31:16], stepping letter [15:8], metal revision [7:0]
+  localparam logic [31:0] BLOCK_ID = 32'h464C_4301;
 
   // REGISTERS
   logic        enable;
diff -ruN a/tb/anteater_tb_pkg.sv b/tb/anteater_tb_pkg.sv
--- a/tb/anteater_tb_pkg.sv
+++ b/tb/anteater_tb_pkg.sv
@@ -28,7 +28,7 @@
   localparam logic [15:0] WINDOW_OREC = 16'h4000;
   localparam logic [15:0] WINDOW_GAIN = 16'h5000;
 
-  localparam logic [31:0] ID_VALUE = 32'h464C_4101;
+  localparam logic [31:0] ID_VALUE = 32'h464C_4301;
 
   localparam int STATUS_READY     = 0;
   localparam int STATUS_BYPASS    = 1;
diff -ruN a/tb/unit/tb_model.sv b/tb/unit/tb_model.sv
--- a/tb/unit/tb_model.sv
+++ b/tb/unit/tb_model.sv
@@ -102,7 +102,7 @@
     model = new();
 
     // IDENTIFICATION AND RESET STATE
-    expect_value("ID", read_register(16'h000), 32'h464C_4101);
+    expect_value("ID", read_register(16'h000), 32'h464C_4301);
     expect_value("ACTIVE reset", read_register(16'h008), 32'h0438_0780);
     expect_value("GRID reset", read_register(16'h02C), 32'h3840_111E);
     expect_value("bypass after reset", model.bypass(), 1);
diff -ruN a/tb/unit/tb_regs.sv b/tb/unit/tb_regs.sv
--- a/tb/unit/tb_regs.sv
+++ b/tb/unit/tb_regs.sv
@@ -556,7 +556,7 @@
 
   task automatic model_reset();
     model = '{default: 32'h0};
-    model[0] = 32'h464C_4101;
+    model[0] = 32'h464C_4301;
     model[2] = 32'h0438_0780;
     model[3] = 32'h0040_0040;
     model[4] = 32'h0000_199A;
@@ -985,7 +985,7 @@
         check(results[1].rdata === 32'h0000_5A5A, "read right after a write sees the new value");
         expect_error(results[2], "bad size between good transfers");
         expect_okay(results[3], "read after an ERROR");
-        check(results[3].rdata === 32'h464C_4101, "ID after an ERROR");
+        check(results[3].rdata === 32'h464C_4301, "ID after an ERROR");
         expect_error(results[4], "bad tile value between good transfers", 1);
         expect_okay(results[5], "write after an ERROR");
         check(results[6].rdata === 32'h0000_A5A5, "read after the second write");
diff -ruN a/tb/xreset/xreset_tb.sv b/tb/xreset/xreset_tb.sv
--- a/tb/xreset/xreset_tb.sv
+++ b/tb/xreset/xreset_tb.sv
@@ -10,7 +10,7 @@
   localparam int  FS_RESET_CYCLES = 4;
   localparam int  CHECK_CYCLES = 600;      // clk_core cycles after rst_core_n rises
   localparam int  READ_WAIT_LIMIT = 16;
-  localparam logic [31:0] ID_VALUE = 32'h464C_4101;
+  localparam logic [31:0] ID_VALUE = 32'h464C_4301;
   localparam real TIMEOUT_NS = 50_000.0;
 
   // CLOCKS
