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
diff -ruN a/rtl/anteater.sv b/rtl/anteater.sv
--- a/rtl/anteater.sv
+++ b/rtl/anteater.sv
@@ -624,10 +624,16 @@
 
   // TABLE ACCESS RETURN
   logic [2:0]       tbl_pending;
-  logic [2:0][1:0]  tbl_kind_q;
-  logic [2:0][1:0]  tbl_bank_q;
-  logic [2:0]       tbl_half_q;
-  logic [63:0]      tbl_word;
+  logic [1:0][1:0]  tbl_kind_q;
+  logic [1:0][1:0]  tbl_bank_q;
+  logic [1:0]       tbl_half_q;
+  logic [3:0]       tbl_lin_low_q;
+  logic [3:0]       tbl_lin_high_q;
+  logic [3:0]       tbl_hist_low_q;
+  logic [3:0]       tbl_hist_high_q;
+  logic [1:0]       tbl_orec_q;
+  logic [3:0]       tbl_gain_q;
+  logic [31:0]      tbl_word;
 
   always_ff @(posedge clk_core) begin
     if (core_reset) begin
@@ -638,18 +644,39 @@
   end
 
   always_ff @(posedge clk_core) begin
-    tbl_kind_q <= {tbl_kind_q[1:0], tbl_kind};
-    tbl_bank_q <= {tbl_bank_q[1:0], tbl_bank};
-    tbl_half_q <= {tbl_half_q[1:0], tbl_half};
+    tbl_kind_q <= {tbl_kind_q[0], tbl_kind};
+    tbl_bank_q <= {tbl_bank_q[0], tbl_bank};
+    tbl_half_q <= {tbl_half_q[0], tbl_half};
+  end
+
+  // The word select is decoded a cycle ahead into one flop for each memory and half, so
+  // the gates beside each memory take it straight from a flop and only the read data
+  // cross the die. At most one of these flops is set.
+  always_ff @(posedge clk_core) begin
+    for (int bank = 0; bank < 4; bank++) begin
+      tbl_lin_low_q[bank] <= (tbl_kind_q[1] == 2'd0) & (tbl_bank_q[1] == 2'(bank)) & ~tbl_half_q[1];
+      tbl_lin_high_q[bank] <= (tbl_kind_q[1] == 2'd0) & (tbl_bank_q[1] == 2'(bank)) & tbl_half_q[1];
+      tbl_hist_low_q[bank] <= (tbl_kind_q[1] == 2'd1) & (tbl_bank_q[1] == 2'(bank)) & ~tbl_half_q[1];
+      tbl_hist_high_q[bank] <= (tbl_kind_q[1] == 2'd1) & (tbl_bank_q[1] == 2'(bank)) & tbl_half_q[1];
+      tbl_gain_q[bank] <= (tbl_kind_q[1] == 2'd3) & (tbl_bank_q[1] == 2'(bank)) & ~tbl_half_q[1];
+    end
+    for (int bank = 0; bank < 2; bank++) begin
+      tbl_orec_q[bank] <= (tbl_kind_q[1] == 2'd2) & (tbl_bank_q[1][0] == bank[0]) & ~tbl_half_q[1];
+    end
   end
 
   always_comb begin
-    case (tbl_kind_q[2])
-      2'd0:    tbl_word = lin_rdata[tbl_bank_q[2]];
-      2'd1:    tbl_word = {16'h0, hist_rdata[tbl_bank_q[2]]};
-      2'd2:    tbl_word = {32'h0, orec_rdata[tbl_bank_q[2][0]]};
-      default: tbl_word = {32'h0, gain_rdata[tbl_bank_q[2]]};
-    endcase
+    tbl_word = '0;
+    for (int bank = 0; bank < 4; bank++) begin
+      tbl_word |= {32{tbl_lin_low_q[bank]}} & lin_rdata[bank][31:0];
+      tbl_word |= {32{tbl_lin_high_q[bank]}} & lin_rdata[bank][63:32];
+      tbl_word |= {32{tbl_hist_low_q[bank]}} & hist_rdata[bank][31:0];
+      tbl_word |= {32{tbl_hist_high_q[bank]}} & {16'h0, hist_rdata[bank][47:32]};
+      tbl_word |= {32{tbl_gain_q[bank]}} & gain_rdata[bank];
+    end
+    for (int bank = 0; bank < 2; bank++) begin
+      tbl_word |= {32{tbl_orec_q[bank]}} & orec_rdata[bank];
+    end
   end
 
   // The read data of all fourteen memories meet here, from every side of the die, so
@@ -666,7 +693,7 @@
   end
 
   always_ff @(posedge clk_core) begin
-    tbl_rdata_q <= tbl_half_q[2] ? tbl_word[63:32] : tbl_word[31:0];
+    tbl_rdata_q <= tbl_word;
   end
 
   assign tbl_done = tbl_done_q;
@@ -686,6 +713,20 @@
     end
   end
 
+  // INITIALIZATION COPIES
+  // Each history, record and gain bank takes its own copy of init_active, which fans out
+  // to every mux in front of the bank, so that the copy can be placed beside it. Each copy
+  // follows u_frame_ctrl.init_active_q exactly.
+  logic [3:0] hist_init;
+  logic [1:0] orec_init;
+  logic [3:0] gain_init;
+
+  always_ff @(posedge clk_core) begin
+    hist_init <= {4{core_reset | (init_active & (init_address != 8'hFF))}};
+    orec_init <= {2{core_reset | (init_active & (init_address != 8'hFF))}};
+    gain_init <= {4{core_reset | (init_active & (init_address != 8'hFF))}};
+  end
+
   // LINEARIZATION MEMORIES
   logic [3:0]        lin_request;
   logic [3:0]        lin_write;
@@ -732,17 +773,17 @@
   always_comb begin
     for (int bank = 0; bank < 4; bank++) begin
       if (bank < 2) begin
-        hist_sweep_busy[bank % 2] = init_active | hist_update_req[bank];
+        hist_sweep_busy[bank % 2] = hist_init[bank] | hist_update_req[bank];
         hist_sweep_hit[bank] = hist_sweep_req[bank % 2] & ~hist_sweep_busy[bank % 2];
-        hist_access[bank] = init_active | hist_update_req[bank] | sweep_busy_q | tbl_req;
+        hist_access[bank] = hist_init[bank] | hist_update_req[bank] | sweep_busy_q | tbl_req;
       end else begin
         hist_sweep_hit[bank] = 1'b0;
-        hist_access[bank] = init_active | hist_update_req[bank] | tbl_req;
+        hist_access[bank] = hist_init[bank] | hist_update_req[bank] | tbl_req;
       end
-      hist_store[bank] = init_active | (hist_update_req[bank] & hist_update_write[bank]);
-      hist_request[bank] = init_active | hist_update_req[bank] | hist_sweep_hit[bank] | (tbl_req & (tbl_kind == 2'd1) & (tbl_bank == 2'(bank)));
-      hist_wdata[bank] = init_active ? HIST_INIT : hist_update_wdata[bank];
-      if (init_active) begin
+      hist_store[bank] = hist_init[bank] | (hist_update_req[bank] & hist_update_write[bank]);
+      hist_request[bank] = hist_init[bank] | hist_update_req[bank] | hist_sweep_hit[bank] | (tbl_req & (tbl_kind == 2'd1) & (tbl_bank == 2'(bank)));
+      hist_wdata[bank] = hist_init[bank] ? HIST_INIT : hist_update_wdata[bank];
+      if (hist_init[bank]) begin
         hist_write[bank] = 1'b1;
         hist_address[bank] = init_address;
       end else if (hist_update_req[bank]) begin
@@ -785,13 +826,13 @@
 
   always_comb begin
     for (int bank = 0; bank < 2; bank++) begin
-      orec_access[bank] = init_active | orec_meter_req[bank] | sweep_busy_q | tbl_req;
-      orec_store[bank] = init_active | orec_meter_req[bank] | sweep_busy_q;
-      orec_sweep_busy[bank] = init_active | orec_meter_req[bank];
+      orec_access[bank] = orec_init[bank] | orec_meter_req[bank] | sweep_busy_q | tbl_req;
+      orec_store[bank] = orec_init[bank] | orec_meter_req[bank] | sweep_busy_q;
+      orec_sweep_busy[bank] = orec_init[bank] | orec_meter_req[bank];
       orec_sweep_hit[bank] = orec_sweep_req[bank] & ~orec_sweep_busy[bank];
-      orec_request[bank] = init_active | orec_meter_req[bank] | orec_sweep_hit[bank] | (tbl_req & (tbl_kind == 2'd2) & (tbl_bank == 2'(bank)));
-      orec_wdata[bank] = init_active ? OREC_INIT : {orec_sweep_integrator[bank], orec_meter_mean[bank]};
-      if (init_active) begin
+      orec_request[bank] = orec_init[bank] | orec_meter_req[bank] | orec_sweep_hit[bank] | (tbl_req & (tbl_kind == 2'd2) & (tbl_bank == 2'(bank)));
+      orec_wdata[bank] = orec_init[bank] ? OREC_INIT : {orec_sweep_integrator[bank], orec_meter_mean[bank]};
+      if (orec_init[bank]) begin
         orec_write[bank] = 1'b1;
         orec_address[bank] = init_address;
         orec_wmask[bank] = '1;
@@ -846,15 +887,15 @@
 
   always_comb begin
     for (int bank = 0; bank < 4; bank++) begin
-      gain_access[bank] = init_active | gain_interp_req[bank] | sweep_busy_q | tbl_req;
-      gain_store[bank] = init_active | sweep_busy_q;
+      gain_access[bank] = gain_init[bank] | gain_interp_req[bank] | sweep_busy_q | tbl_req;
+      gain_store[bank] = gain_init[bank] | sweep_busy_q;
       gain_table_hit[bank] = tbl_req & (tbl_kind == 2'd3) & (tbl_bank == 2'(bank));
-      gain_sweep_busy[bank] = init_active | gain_interp_req[bank];
+      gain_sweep_busy[bank] = gain_init[bank] | gain_interp_req[bank];
       gain_sweep_hit[bank] = gain_sweep_req[bank] & ~gain_sweep_busy[bank];
-      gain_request[bank] = init_active | gain_interp_req[bank] | gain_sweep_hit[bank] | gain_table_hit[bank];
-      gain_wdata[bank] = init_active ? GAIN_INIT : {gain_sweep_gain[bank], gain_sweep_gain[bank]};
-      gain_wmask[bank] = init_active ? '1 : (sweep_half ? {16'hFFFF, 16'h0} : {16'h0, 16'hFFFF});
-      if (init_active) begin
+      gain_request[bank] = gain_init[bank] | gain_interp_req[bank] | gain_sweep_hit[bank] | gain_table_hit[bank];
+      gain_wdata[bank] = gain_init[bank] ? GAIN_INIT : {gain_sweep_gain[bank], gain_sweep_gain[bank]};
+      gain_wmask[bank] = gain_init[bank] ? '1 : (sweep_half ? {16'hFFFF, 16'h0} : {16'h0, 16'hFFFF});
+      if (gain_init[bank]) begin
         gain_write[bank] = 1'b1;
         gain_address[bank] = init_address;
       end else if (gain_table_hit[bank]) begin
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
diff -ruN a/rtl/gain_interp.sv b/rtl/gain_interp.sv
--- a/rtl/gain_interp.sv
+++ b/rtl/gain_interp.sv
@@ -709,6 +709,19 @@
     assign wait_token[stage] = value;
   end
 
+  // GAIN WORD SELECT
+  // The bank selects are decoded into flops that load with the last stage, so the word
+  // muxes take them straight from flops. They always equal the decode of wait_token[3].
+  logic [3:0] upper_select;
+  logic [3:0] lower_select;
+
+  always_ff @(posedge token_clock[3]) begin
+    for (int bank = 0; bank < 4; bank++) begin
+      upper_select[bank] <= ({wait_token[2].row0, wait_token[2].column} == 2'(bank));
+      lower_select[bank] <= ({wait_token[2].row1, wait_token[2].column} == 2'(bank));
+    end
+  end
+
   // VERTICAL BLEND
   logic [15:0] upper;
   logic [15:0] lower;
@@ -733,8 +746,15 @@
   logic [15:0] column_gain;
   logic [15:0] previous_gain;
 
-  assign upper_word = gain_rdata[{wait_token[3].row0, wait_token[3].column}];
-  assign lower_word = gain_rdata[{wait_token[3].row1, wait_token[3].column}];
+  always_comb begin
+    upper_word = '0;
+    lower_word = '0;
+    for (int bank = 0; bank < 4; bank++) begin
+      upper_word |= {32{upper_select[bank]}} & gain_rdata[bank];
+      lower_word |= {32{lower_select[bank]}} & gain_rdata[bank];
+    end
+  end
+
   assign upper = frame_half ? upper_word[31:16] : upper_word[15:0];
   assign lower = frame_half ? lower_word[31:16] : lower_word[15:0];
 
diff -ruN a/rtl/lum_meter.sv b/rtl/lum_meter.sv
--- a/rtl/lum_meter.sv
+++ b/rtl/lum_meter.sv
@@ -26,7 +26,7 @@
   output logic             busy
 );
 
-  localparam int LOOKUP_STAGES = 3;  // table read latency
+  localparam int LOOKUP_STAGES = 4;  // table read latency and the entry register
 
   typedef struct packed {
     logic            load;       // first inside beat of the tile
@@ -266,7 +266,8 @@
   // Every stage from here on is read only behind its own valid bit, so it loads
   // behind the valid bit of the stage before. The first takes the active beat in
   // place of the in-tile decision, which is too deep for a gate enable.
-  lookup_t lookup_first;
+  lookup_t          lookup_first;
+  logic [1:0][27:0] entry;
 
   always_ff @(posedge beat_clock) begin
     lookup_first.load <= (tile_beat == '0) & first_line;
@@ -295,12 +296,23 @@
     end
 
     assign lookup[stage] = value;
+
+    // The lane memories sit far from the meter, so their read data is registered
+    // in the last stage before the linearization uses it.
+    if (stage == LOOKUP_STAGES) begin : g_entry
+      always_ff @(posedge lookup_stage_clock) begin
+        for (int lane = 0; lane < 2; lane++) begin
+          entry[lane] <= lin_rdata[lane][27:0];
+        end
+      end
+    end
   end
 
   // TILE RECORDS
   // One record per column parity, written one cycle after the completing beat while the
-  // latch still holds its frame. Tiles of one parity complete at least 8 cycles apart and a
-  // record is last read 8 cycles after its tile completed, so two records are enough.
+  // latch still holds its frame. Tiles of one parity complete at least 8 cycles apart, so
+  // the next record of a parity is written at the end of the ninth cycle after the tile
+  // completed at the earliest. A record is last read in that cycle, so two records are enough.
   tile_record_t       record_data;
   tile_record_t [1:0] record;
   logic [1:0]         record_write;
@@ -336,12 +348,12 @@
   end
 
   // LINEARIZATION
+  // The base is added in at the product's scale, as one sum, so the adds share a single
+  // carry chain. Dropping the four low bits afterwards gives the same value.
   function automatic logic [15:0] linearize(input logic [27:0] entry, input logic [3:0] y_low);
-    logic [15:0] product;
-    logic [16:0] value;
-    product = entry[27:16] * y_low;
-    value = {1'b0, entry[15:0]} + {5'b0, product[15:4]};
-    return value[16] ? 16'hFFFF : value[15:0];
+    logic [20:0] value;
+    value = {1'b0, entry[15:0], 4'h0} + 21'(entry[27:16] * y_low);
+    return value[20] ? 16'hFFFF : value[19:4];
   endfunction
 
   logic             linear_in_tile;
@@ -373,7 +385,7 @@
     linear_load <= lookup[LOOKUP_STAGES].load;
     linear_column <= lookup[LOOKUP_STAGES].column;
     for (int lane = 0; lane < 2; lane++) begin
-      linear_value[lane] <= linearize(lin_rdata[lane][27:0], lookup[LOOKUP_STAGES].y_low[lane]);
+      linear_value[lane] <= linearize(entry[lane], lookup[LOOKUP_STAGES].y_low[lane]);
     end
   end
 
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
diff -ruN a/rtl/reg_bridge.sv b/rtl/reg_bridge.sv
--- a/rtl/reg_bridge.sv
+++ b/rtl/reg_bridge.sv
@@ -230,6 +230,10 @@
   logic        table_take;
   logic        access_write;
   logic [14:2] access_address;
+  logic [1:0]  access_kind;
+  logic [1:0]  access_bank;
+  logic [1:0]  take_kind;
+  logic [1:0]  take_bank;
   logic [31:0] access_wdata;
   logic        table_refuse;
   logic        table_return;
@@ -293,10 +297,14 @@
     if (core_reset) begin
       access_write <= 1'b0;
       access_address <= '0;
+      access_kind <= 2'd3;
+      access_bank <= 2'd0;
       access_wdata <= '0;
     end else begin
       access_write <= hold_write;
       access_address <= hold_address;
+      access_kind <= take_kind;
+      access_bank <= take_bank;
       access_wdata <= hold_wdata;
     end
   end
@@ -323,32 +331,45 @@
 
   assign unused_address = {table_address[15], table_address[1:0]};
 
+  // Kind and bank select a memory at every bank, so they are decoded from the held address
+  // and registered with access_address. The reset value decodes an address of zero.
+  always_comb begin
+    case (hold_address[14:12])
+      3'b001: begin
+        take_kind = 2'd0;
+        take_bank = hold_address[10:9];
+      end
+      3'b010, 3'b011: begin
+        take_kind = 2'd1;
+        take_bank = hold_address[12:11];
+      end
+      3'b100: begin
+        take_kind = 2'd2;
+        take_bank = {1'b0, hold_address[10]};
+      end
+      default: begin
+        take_kind = 2'd3;
+        take_bank = hold_address[11:10];
+      end
+    endcase
+  end
+
+  assign tbl_kind = access_kind;
+  assign tbl_bank = access_bank;
+
   always_comb begin
-    tbl_kind = 2'd0;
-    tbl_bank = 2'd0;
     tbl_address = 8'd0;
     tbl_half = 1'b0;
     case (access_address[14:12])
       3'b001: begin
-        tbl_kind = 2'd0;
-        tbl_bank = access_address[10:9];
         tbl_address = {2'b00, access_address[8:3]};
         tbl_half = access_address[2];
       end
       3'b010, 3'b011: begin
-        tbl_kind = 2'd1;
-        tbl_bank = access_address[12:11];
         tbl_address = access_address[10:3];
         tbl_half = access_address[2];
       end
-      3'b100: begin
-        tbl_kind = 2'd2;
-        tbl_bank = {1'b0, access_address[10]};
-        tbl_address = access_address[9:2];
-      end
       default: begin
-        tbl_kind = 2'd3;
-        tbl_bank = access_address[11:10];
         tbl_address = access_address[9:2];
       end
     endcase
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
