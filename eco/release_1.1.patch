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
diff --git a/tb/anteater_tb.sv b/tb/anteater_tb.sv
index ac01b17..080db58 100644
--- a/tb/anteater_tb.sv
+++ b/tb/anteater_tb.sv
@@ -212,9 +212,19 @@ module anteater_tb;
   // one whose corrected data or status the block contradicts is dropped. With
   // late_sweeps set, a delayed SOF that finds a new token splits each model in
   // two: one takes the token, the other finds that sweep still running.
+  // With late_closes set, a counted delayed close at which a model would start
+  // its pending sweep also leaves a twin in which that sweep waits, because the
+  // sweep before it still runs. At the next delayed SOF the twin finds no new
+  // token visible, reuses its half and counts a late sweep, and the waiting
+  // sweep is replaced at the next look-ahead close. The twin is not split there,
+  // since taking the token would repeat the model it was made from.
   anteater_model outcome [OUTCOMES];
   bit following = 1'b0;
   bit late_sweeps = 1'b0;
+  bit late_closes = 1'b0;
+  bit held [OUTCOMES];                     // sweep held back at the last close
+  bit holding [OUTCOMES];                  // twin made at the beat in progress
+  logic [31:0] matched_events;             // EVENTS at the last match_status
 
   function automatic int outcome_count();
     int count = 0;
@@ -234,6 +244,10 @@ module anteater_tb;
   // Pending beats of a new outcome are those of the model it was split from.
   function automatic void split_outcomes();
     int free;
+    foreach (outcome[i]) begin
+      if (outcome[i] != null && held[i]) outcome[i].skip_newest = 1'b1;
+      held[i] = 1'b0;
+    end
     foreach (outcome[i]) begin
       if (outcome[i] == null || !outcome[i].token_waiting() || outcome[i].skip_newest) continue;
       free = -1;
@@ -248,6 +262,41 @@ module anteater_tb;
     end
   endfunction
 
+  function automatic bit closes_frame(anteater_model copy, logic [1:0] user, logic last);
+    longint y;
+    if (user != 2'b00 || !last || !copy.dv_open) return 1'b0;
+    y = copy.dv_line_end ? copy.dv_y + 1 : copy.dv_y;
+    return y == longint'(copy.dv_cfg.active_height) - 1;
+  endfunction
+
+  // Twins whose pending sweep is cleared for the closing beat and restored after it.
+  function automatic void hold_sweeps(logic [1:0] user, logic last);
+    int free;
+    foreach (holding[i]) holding[i] = 1'b0;
+    foreach (outcome[i]) begin
+      if (outcome[i] == null || !outcome[i].sweep_pending || outcome[i].la_open) continue;
+      if (!closes_frame(outcome[i], user, last)) continue;
+      free = -1;
+      foreach (outcome[j]) if (free < 0 && outcome[j] == null) free = j;
+      if (free < 0) begin
+        report("more outcomes of the short blanking than the bench follows", "outcome limit");
+        return;
+      end
+      outcome[free] = outcome[i].copy();
+      outcome[free].sweep_pending = 1'b0;
+      holding[free] = 1'b1;
+      held[free] = 1'b1;
+      foreach (cv_expected[k]) cv_expected[k].options[free] = cv_expected[k].options[i];
+    end
+  endfunction
+
+  function automatic void release_sweeps();
+    foreach (holding[i]) begin
+      if (holding[i] && outcome[i] != null) outcome[i].sweep_pending = 1'b1;
+      holding[i] = 1'b0;
+    end
+  endfunction
+
   // Drops the models whose corrected beat differs from the block's, unless none matches.
   function automatic void match_outcomes(cv_expect_t beat);
     bit matched [OUTCOMES];
@@ -266,7 +315,10 @@ module anteater_tb;
   endfunction
 
   function automatic void start_following();
-    foreach (outcome[i]) outcome[i] = null;
+    foreach (outcome[i]) begin
+      outcome[i] = null;
+      held[i] = 1'b0;
+    end
     outcome[0] = model;
     following = 1'b1;
   endfunction
@@ -386,11 +438,13 @@ module anteater_tb;
       beat.input_data = dv_tdata;
       if (following) begin
         if (late_sweeps && dv_tuser == 2'b01) split_outcomes();
+        if (late_closes) hold_sweeps(dv_tuser, dv_tlast);
         foreach (outcome[i]) begin
           if (outcome[i] == null) continue;
           beat.options[i] = outcome[i].dv_beat(dv_tdata, dv_tuser, dv_tlast);
           if (outcome[i] == model) beat.data = beat.options[i];
         end
+        release_sweeps();
       end else begin
         beat.data = model.dv_beat(dv_tdata, dv_tuser, dv_tlast);
       end
@@ -471,6 +525,10 @@ module anteater_tb;
     for (int y = 0; y < frame.lines; y++) begin
       beats_per_line = (y == frame.short_line ? frame.short_pixels : frame.line_pixels) / 2;
       for (int b = 0; b < beats_per_line; b++) begin
+        if (y == frame.lines - 1 && b == beats_per_line - 1 && frame.end_delay > 0) begin
+          drive_stream(stream, 1'b0, '0, '0, 1'b0);
+          core_wait(frame.end_delay);
+        end
         send_ancillary(stream, frame.anc_percent, frame.gap_percent);
         send_beat(stream, bench_functions::pixel_beat(frame.scene, frame.content, 2 * b, y), {1'b0, 1'(y == 0 && b == 0)},
                   1'(b == beats_per_line - 1), frame.gap_percent);
@@ -1783,6 +1841,114 @@ module anteater_tb;
     background_on = 1'b0;
   endtask
 
+  // EARLY CLOSES
+  // A delayed frame that ends short of its counted height stays open to the
+  // next delayed SOF, so the sweep of the look-ahead frame beside it waits and
+  // then runs beside the next delayed frame. Only the first delayed SOF after
+  // such a wait counts a late sweep, and every later one takes the newest token.
+  // Both flash levels stay far above OUT_CEILING, so the integrator deepens at
+  // every sweep and no two tokens carry the same gains.
+  localparam int EARLY_LATE = 1;           // late sweeps that each case allows
+  localparam int EARLY_BLANK = 8;          // the short blanking of case (a)
+
+  // Look-ahead frames first to first + frames - 1, each with the delayed copy
+  // of the one before. Delayed frames whose number is in short_frames send
+  // three lines fewer than the counted height. The period of look-ahead frame
+  // short_after ends with a blanking of EARLY_BLANK, and the models are
+  // followed through the next period, whose delayed SOF may find the new token
+  // or its sweep still waiting. With clear_enable, ENABLE is written 0 while
+  // the first short delayed frame is open.
+  task automatic close_run(config_t cfg, scene_t scene, int first, int frames, int short_frames [$],
+                           int short_after = -1, bit clear_enable = 1'b0);
+    frame_t la_frame, dv_frame;
+    int blank;
+    for (int n = first; n <= first + frames; n++) begin
+      la_frame = n < first + frames ? raster_frame(cfg, scene, n) : bench_functions::no_frame();
+      dv_frame = n > first ? raster_frame(cfg, scene, n - 1) : bench_functions::no_frame();
+      foreach (short_frames[i]) if (short_frames[i] == n - 1) dv_frame.lines = cfg.active_height - 3;
+      blank = n == short_after ? EARLY_BLANK : blanking_cycles(cfg);
+      if (n == short_after + 1) begin
+        start_following();
+        late_sweeps = 1'b1;
+      end
+      fork_left[15] = 2;
+      fork
+        begin
+          video_period(la_frame, dv_frame, blank);
+          fork_left[15]--;
+        end
+        begin
+          if (clear_enable && n == short_frames[0] + 1) begin
+            core_wait(100);
+            reg_write(REG_CTRL, 32'h0);
+          end
+          fork_left[15]--;
+        end
+      join_none
+      wait (fork_left[15] == 0);
+      if (n == short_after + 1) begin
+        late_sweeps = 1'b0;
+        match_status();
+        following = 1'b0;
+        if (outcome_count() != 1)
+          report($sformatf("%0d outcomes of the short blanking left before the early close", outcome_count()));
+      end
+      if (n != short_after) check_quiet();
+    end
+  endtask
+
+  task automatic early_case(config_t cfg, scene_t scene, inout int first, input int short_frames [$],
+                            int short_after = -1, bit clear_enable = 1'b0);
+    logic [31:0] events_before, events_after;
+    int late;
+    read_events(events_before);
+    close_run(cfg, scene, first, 7, short_frames, short_after, clear_enable);
+    read_events(events_after);
+    late = int'(8'(events_after[15:8] - events_before[15:8]));
+    if (late != EARLY_LATE)
+      report($sformatf("%0d late sweeps counted over the early closes (EVENTS %h, then %h), where %0d is allowed",
+                       late, events_before, events_after, EARLY_LATE));
+    first += 7;
+  endtask
+
+  task automatic test_early_close();
+    config_t cfg, quiet_cfg;
+    scene_t scene;
+    int n;
+    cfg = small_config(64, 16);
+    cfg.out_ceiling = 16'h0100;
+    cfg.trim_step = 8'h40;
+    quiet_cfg = cfg;
+    quiet_cfg.enable = 1'b0;
+    configure(cfg);
+    scene = flash_scene(cfg, 40, 32'hEC1);
+    scene.bright = 900;
+    scene.dark = 600;
+    scene.flash_mask[0][0][0] = 1'b1;
+    scene.flash_mask[0][0][1] = 1'b1;
+    n = 1;
+
+    // The blanking of 8 cycles before delayed frame 3 holds the sweep of
+    // look-ahead frame 3 until that frame has opened, and frame 3 then closes early.
+    phase("early close after a sweep beside the closing frame");
+    early_case(cfg, scene, n, '{n + 2}, n + 2);
+    configure(quiet_cfg);
+    wait_window_open();
+
+    phase("three early closes in a row");
+    configure(cfg);
+    early_case(cfg, scene, n, '{n + 2, n + 3, n + 4});
+    configure(quiet_cfg);
+    wait_window_open();
+
+    // ENABLE is cleared while the first short delayed frame is open, so the
+    // closes run from enabled frames into disabled ones.
+    phase("three early closes in a row with ENABLE cleared");
+    configure(cfg);
+    early_case(cfg, scene, n, '{n + 2, n + 3, n + 4}, -1, 1'b1);
+    wait_window_open();
+  endtask
+
   // Raster of look-ahead frame n in the stamp test: the full width, 32
   // pixels while tile 3 is out of the raster, then the full width again.
   function automatic config_t stamp_raster(config_t cfg, int n, int shrink, int grow);
@@ -2281,6 +2447,7 @@ module anteater_tb;
     ahb_run();
     foreach (values[i]) values[i] = ahb_ops[i].rdata;
     bus_release();
+    matched_events = values[0];
     count = 0;
     foreach (outcome[k]) begin
       matched[k] = outcome[k] != null;
@@ -2306,10 +2473,9 @@ module anteater_tb;
   // such a read cannot change a gain, while the integrator deepens at every
   // sweep and gives each token gains of its own. After a blanking of
   // VBLANK_MIN every delayed frame takes its own look-ahead frame's gains.
-  // The vblank_zero run gives the third short blanking no idle cycle at all.
   int short_blanks [5] = '{200, 8, 16, 8, 120};
 
-  task automatic test_short_vblank(int third_blank);
+  task automatic test_short_vblank();
     config_t cfg;
     scene_t scene;
     frame_t la_frame, dv_frame;
@@ -2321,7 +2487,6 @@ module anteater_tb;
     cfg.out_ceiling = 16'h0100;
     cfg.trim_step = 8'hFF;
     configure(cfg);
-    short_blanks[2] = third_blank;
     scene = default_scene(16, 4);
     scene.flash_first[0] = 1;
     scene.flash_last[0] = 4;
@@ -2359,6 +2524,112 @@ module anteater_tb;
     end
   endtask
 
+  // WALK OVER THE BLANKING BOUNDARY
+  // Each step sends three periods. The first ends with no idle cycle, so the
+  // sweep of its look-ahead frame runs beside delayed frame A, which reuses the
+  // previous half and counts a late sweep. A's last beat then waits stretch
+  // idle cycles, and delayed frame B follows A after gap idle cycles, so that
+  // A's end moves across the end of that sweep. B takes the sweep's token or
+  // reuses A's half and counts a second late sweep. A resynchronizing blanking
+  // after B lets the next delayed frame take its own token again.
+  //
+  // The grid is 2 x 1 tiles of 16 x 4 on a 20 x 3 raster, so a frame lasts 30
+  // cycles and the sweep beside A ends close to A's last beat. Every gap of 0
+  // to 8 cycles and every blanking of short_vblank runs with every stretch of
+  // 0 to 16 cycles, 204 steps in all. The outcome changes where gap + stretch
+  // reaches 10, so only the gaps up to 8 see both outcomes.
+  //
+  // Every tile flashes in every frame between two levels that both stay far
+  // above OUT_CEILING, so the integrator deepens by TRIM_STEP at every sweep
+  // and no two tokens carry the same gains. A step of 24 keeps the gain above
+  // half of unity over the 560 sweeps of the walk.
+  localparam int WALK_STRETCHES = 17;
+  localparam int WALK_BOTH_GAPS = 4;       // gaps that must show both outcomes
+
+  task automatic test_vblank_zero();
+    config_t cfg;
+    scene_t scene;
+    frame_t dv_frame;
+    int gaps [$], n, resync, late, late_before, new_tokens, reuses;
+    string walk;
+    cfg = small_config(20, 3);
+    cfg.window_frames = 127;
+    cfg.atten_gain = 32000;
+    cfg.trim_step = 24;
+    cfg.out_ceiling = 16'h0100;
+    configure(cfg);
+    scene = default_scene(cfg.tile_width, cfg.tile_height);
+    scene.flash_first[0] = 1;
+    scene.flash_last[0] = 1 << 20;
+    scene.bright = 900;
+    scene.dark = 600;
+    scene.flash_mask[0] = '1;
+    // the steps of the VBLANK_MIN table for this grid, without the margin
+    resync = 4 * used_tiles(cfg) + 136;
+
+    for (n = 1; n <= 4; n++) begin
+      video_period(raster_frame(cfg, scene, n), n > 1 ? raster_frame(cfg, scene, n - 1) : bench_functions::no_frame(),
+                   blanking_cycles(cfg));
+      check_quiet();
+    end
+    n = 4;
+
+    for (int gap = 0; gap <= 8; gap++) gaps.push_back(gap);
+    foreach (short_blanks[i]) begin
+      if (short_blanks[i] > 8) gaps.push_back(short_blanks[i]);
+    end
+
+    phase("walk over the blanking boundary");
+    start_following();
+    late_sweeps = 1'b1;
+    match_status();
+    foreach (gaps[i]) begin
+      walk = "";
+      new_tokens = 0;
+      reuses = 0;
+      for (int stretch = 0; stretch < WALK_STRETCHES; stretch++) begin
+        late_before = matched_events[15:8];
+        video_period(raster_frame(cfg, scene, n + 1), raster_frame(cfg, scene, n), 0);
+        dv_frame = raster_frame(cfg, scene, n + 1);
+        dv_frame.end_delay = stretch;
+        late_closes = 1'b1;
+        video_period(raster_frame(cfg, scene, n + 2), dv_frame, gaps[i]);
+        late_closes = 1'b0;
+        video_period(raster_frame(cfg, scene, n + 3), raster_frame(cfg, scene, n + 2), resync);
+        match_status();
+        n += 3;
+
+        // A always counts one late sweep, B one more when it reuses A's half
+        late = int'(8'(matched_events[15:8] - 8'(late_before)));
+        if (late == 1) begin
+          new_tokens++;
+          walk = {walk, "N"};
+        end else if (late == 2) begin
+          reuses++;
+          walk = {walk, "L"};
+        end else begin
+          walk = {walk, "?"};
+          report($sformatf("gap %0d stretch %0d: %0d late sweeps counted over the step, where 1 or 2 are allowed",
+                           gaps[i], stretch, late));
+        end
+      end
+      $display("%0.1f ns: gap %0d, stretch 0 to %0d: %s (N new token, L late sweep)", $realtime, gaps[i],
+               WALK_STRETCHES - 1, walk);
+      if (gaps[i] <= WALK_BOTH_GAPS && (new_tokens == 0 || reuses == 0))
+        report($sformatf("gap %0d: the walk saw only %s over the stretches 0 to %0d; at gaps up to %0d both a new token and a reused half with a late sweep must occur",
+                         gaps[i], new_tokens == 0 ? "reused halves" : "new tokens", WALK_STRETCHES - 1,
+                         WALK_BOTH_GAPS));
+    end
+
+    // from the delayed frame after a blanking of VBLANK_MIN the single model holds again
+    video_period(raster_frame(cfg, scene, n + 1), raster_frame(cfg, scene, n), VBLANK_MIN);
+    late_sweeps = 1'b0;
+    match_status();
+    following = 1'b0;
+    video_period(bench_functions::no_frame(), raster_frame(cfg, scene, n + 1), VBLANK_MIN);
+    check_quiet();
+  endtask
+
   function automatic config_t random_thresholds(config_t cfg);
     cfg.step_threshold = $urandom_range(1500, 20000);
     cfg.dark_threshold = $urandom_range(20000, 65535);
@@ -2424,9 +2695,9 @@ module anteater_tb;
   endtask
 
   // One process a test, so that each compiles on its own.
-  localparam string TESTS [13] = '{"workload", "duty", "reset_core", "reset_fab", "reset_fs", "reset_min",
+  localparam string TESTS [14] = '{"workload", "duty", "reset_core", "reset_fab", "reset_fs", "reset_min",
                                    "pairing", "stamps", "tables", "raster", "random", "short_vblank",
-                                   "vblank_zero"};
+                                   "vblank_zero", "early_close"};
   int test_index = -1;
   bit test_done = 1'b0;
 
@@ -2441,8 +2712,9 @@ module anteater_tb;
   initial begin wait (test_index == 8);  test_tables();     test_done = 1'b1; end
   initial begin wait (test_index == 9);  test_raster();     test_done = 1'b1; end
   initial begin wait (test_index == 10); test_random();     test_done = 1'b1; end
-  initial begin wait (test_index == 11); test_short_vblank(16); test_done = 1'b1; end
-  initial begin wait (test_index == 12); test_short_vblank(0);  test_done = 1'b1; end
+  initial begin wait (test_index == 11); test_short_vblank(); test_done = 1'b1; end
+  initial begin wait (test_index == 12); test_vblank_zero();  test_done = 1'b1; end
+  initial begin wait (test_index == 13); test_early_close();  test_done = 1'b1; end
 
   // About three times the simulated time of each run.
   function automatic real watchdog_bound(string name);
@@ -2454,22 +2726,45 @@ module anteater_tb;
     endcase
   endfunction
 
+  function automatic int test_number(string name);
+    foreach (TESTS[i]) if (TESTS[i] == name) return i;
+    report($sformatf("unknown test %s", name));
+    return -1;
+  endfunction
+
   // MAIN
+  // +then=NAME runs a second test in the same simulation once the first has ended.
+  string then_name = "";
+
   initial begin
+    int first, second;
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("then=%s", then_name));
     void'($value$plusargs("seed=%d", seed));
     verbose = $test$plusargs("verbose");
     model_verbose = $test$plusargs("model_verbose");
     void'($urandom(seed));
     model = new();
     model.verbose = model_verbose;
-    $display("test %s seed %0d clk_core %0.3f ns", test_name, seed, core_period);
-    watchdog_ns = watchdog_bound(test_name) * (core_period > 7.142 ? core_period / 7.142 : 1.0);
+    $display("test %s%s seed %0d clk_core %0.3f ns", test_name, then_name == "" ? "" : {" then ", then_name},
+             seed, core_period);
+    watchdog_ns = watchdog_bound(test_name) + (then_name == "" ? 0.0 : watchdog_bound(then_name));
+    watchdog_ns = watchdog_ns * (core_period > 7.142 ? core_period / 7.142 : 1.0);
     bring_up();
-    test_index = -1;
-    foreach (TESTS[i]) if (TESTS[i] == test_name) test_index = i;
-    if (test_index < 0) report($sformatf("unknown test %s", test_name));
-    else wait (test_done);
+    first = test_number(test_name);
+    second = then_name == "" ? -1 : test_number(then_name);
+    if (then_name != "") test_name = {test_name, " then ", then_name};
+    if (then_name != "" && first >= 0 && second == first) report($sformatf("+then repeats test %s", TESTS[first]));
+    else if (first >= 0 && (then_name == "" || second >= 0)) begin
+      test_index = first;
+      wait (test_done);
+      if (second >= 0) begin
+        phase($sformatf("test %s", then_name));
+        test_done = 1'b0;
+        test_index = second;
+        wait (test_done);
+      end
+    end
     core_wait(40);
     if (cv_expected.size() != 0) report($sformatf("%0d corrected beats never appeared", cv_expected.size()));
     $display("beats: %0d look-ahead, %0d delayed, %0d corrected; %0d sweeps", la_beats, dv_beats, cv_beats, model.sweeps);
diff --git a/tb/anteater_tb_pkg.sv b/tb/anteater_tb_pkg.sv
index 0167799..a334db9 100644
--- a/tb/anteater_tb_pkg.sv
+++ b/tb/anteater_tb_pkg.sv
@@ -178,6 +178,7 @@ package anteater_tb_pkg;
     int   short_line;                    // line that ends early, -1 for none
     int   short_pixels;                  // pixels sent on that line
     int   short_gap;                     // idle clk_core cycles after it
+    int   end_delay;                     // idle clk_core cycles before the frame's last beat
   } frame_t;
 
   // AHB TRANSFERS
@@ -365,6 +366,7 @@ package anteater_tb_pkg;
       frame.short_line = -1;
       frame.short_pixels = 0;
       frame.short_gap = 0;
+      frame.end_delay = 0;
       return frame;
     endfunction
 
@@ -381,6 +383,7 @@ package anteater_tb_pkg;
       frame.short_line = -1;
       frame.short_pixels = 0;
       frame.short_gap = 0;
+      frame.end_delay = 0;
       return frame;
     endfunction
 
