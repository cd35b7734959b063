diff -ruN a/model/anteater_model.sv b/model/anteater_model.sv
--- a/model/anteater_model.sv
+++ b/model/anteater_model.sv
@@ -141,6 +141,17 @@
     bit     older_half;
     bit     skip_newest;    // the next delayed SOF finds the newest sweep still running
 
+    // FRAME ORDER
+    // Delayed frame k pairs with look-ahead frame k, and its late sweep is decided once,
+    // at the later of its delayed SOF and its look-ahead frame's close.
+    int     unpaired;       // look-ahead frames opened and not yet paired, at most 3
+    bit     waiting;        // the open delayed frame opened before its look-ahead frame closed
+    int     status_wait;    // cycles until the status copy after an early close
+    bit     older_enable [2];  // enable of the two look-ahead frames before la_cfg's
+    logic [7:0] sweep_tag;  // stamp of the pending sweep's frame
+    logic [7:0] token_tag;
+    logic [7:0] older_tag;
+
     bit     dv_open;
     bit     la_sof_only;      // the open look-ahead frame has taken only its SOF beat
     bit     dv_half;
@@ -219,6 +230,13 @@
       older_taken = 0;
       older_half = 0;
       skip_newest = 0;
+      unpaired = 0;
+      waiting = 0;
+      status_wait = 0;
+      older_enable = '{0, 0};
+      sweep_tag = '0;
+      token_tag = '0;
+      older_tag = '0;
       dv_open = 0;
       la_sof_only = 0;
       dv_half = 0;
@@ -340,8 +358,24 @@
     // Copies run back to back while no look-ahead frame is open, so the model
     // takes one after every change in that state. A count that differs from
     // the one held in EVENTS raises its interrupt bit.
-    function void take_copy();
+    // The copy after an early close carries the status of 24 cycles after the close, when
+    // the closed frame's area has been taken, so the status waits for those cycles.
+    function void take_copy(bit early = 0);
       pending_cfg = register_config();
+      if (early) begin
+        status_wait = 25;
+        return;
+      end
+      copy_status();
+    endfunction
+
+    function void core_tick();
+      if (status_wait == 0) return;
+      status_wait--;
+      if (status_wait == 0) copy_status();
+    endfunction
+
+    function void copy_status();
       if (copied_violation_count != violation_count[7:0]) irq_status[0] = 1'b1;
       if (copied_late_count != late_count[7:0]) irq_status[1] = 1'b1;
       copied_violation_count = violation_count[7:0];
@@ -651,6 +685,9 @@
       la_fresh = !la_seen || cfg.enable != la_cfg.enable
                  || cfg.active_width != la_cfg.active_width || cfg.active_height != la_cfg.active_height
                  || cfg.tile_width != la_cfg.tile_width || cfg.tile_height != la_cfg.tile_height;
+      older_enable[1] = older_enable[0];
+      older_enable[0] = la_cfg.enable;
+      if (unpaired < 3) unpaired++;
       la_cfg = cfg;
       la_seen = 1;
       la_open = 1;
@@ -671,15 +708,21 @@
       end
       if (verbose) $display("model: look-ahead frame %0d closes, area %0d violation %0b", frame, la_area, frame_violation);
 
+      // A delayed frame that opened before this close is decided here. It could not
+      // take this frame's token, so it counts unless this frame is disabled and it
+      // passes at unity.
+      if (waiting) begin
+        waiting = 0;
+        if (la_cfg.enable || dv_cfg.enable) late_count++;
+      end
+
       // a newer close replaces a sweep that has not started
       sweep_cfg = la_cfg;
+      sweep_tag = frame;
       sweep_fresh = la_fresh;
       sweep_violation = frame_violation;
       sweep_pending = 1;
       sweep_early = early;
-      // The sweep of an enabled frame that closes early never ends before its delayed
-      // frame opens, so that frame's late sweep is counted here.
-      if (early && la_cfg.enable) late_count++;
       // A disabled frame touches no memory, so its token never waits for the delayed stream.
       // An enabled sweep starts only while no look-ahead frame is open, which an early
       // close rules out, since the next frame opens on the same beat. It also runs beside
@@ -699,7 +742,7 @@
         if (early) la_close(1);
         la_open_frame();
         // one copy follows an early close, for the frame after this one
-        if (early) take_copy();
+        if (early) take_copy(1);
         la_x = 0;
         la_y = 0;
       end else if (la_line_end) begin
@@ -787,10 +830,12 @@
       end
 
       older_cfg = token_cfg;
+      older_tag = token_tag;
       older_half = token_half;
       older_published = token_published;
       older_taken = token_taken;
       token_cfg = cfg;
+      token_tag = sweep_tag;
       token_half = half;
       token_published = 1;
       token_taken = 0;
@@ -876,24 +921,60 @@
 
     function void dv_close(bit counted);
       dv_open = 0;
+      // A waiting delayed frame that ends before its look-ahead frame closes was not
+      // that frame's copy, so the frame is unpaired again.
+      if (waiting) begin
+        waiting = 0;
+        unpaired = 1;
+      end
       if (dv_cfg.enable) trim_ready = 1;
       // After an early close the next frame opens at once and decides there.
       if (counted && sweep_pending && !la_open) run_sweep();
     endfunction
 
     function void dv_open_frame();
+      bit took, own, skip;
+      logic [7:0] tag;
+      logic [2:0] ahead;
+      bit pair_enable;
       dv_open = 1;
       dv_serial++;
+      took = 0;
+      tag = '0;
       if (token_waiting() && !skip_newest) begin
         dv_cfg = token_cfg;
         dv_half = token_half;
         token_taken = 1;
+        took = 1;
+        tag = token_tag;
       end else if (skip_newest && older_published && !older_taken) begin
         dv_cfg = older_cfg;
         dv_half = older_half;
         older_taken = 1;
-      end else if ((sweep_pending && !sweep_early) || (skip_newest && !sweep_pending)) begin
-        late_count++;
+        took = 1;
+        tag = older_tag;
+      end
+
+      // The oldest unpaired look-ahead frame is this frame's. A delayed SOF that finds
+      // none pairs with no frame and counts nothing. One that finds its frame still open
+      // waits for the close. Otherwise the count is decided here: none if the frame
+      // took its own token, or a later frame's token (the frames between are taken as
+      // dropped), or its frame is disabled and it passes at unity.
+      if (waiting) unpaired = 1;
+      waiting = 0;
+      if (unpaired > 0) begin
+        if (unpaired == 1 && la_open) begin
+          waiting = 1;
+          unpaired = 0;
+        end else begin
+          ahead = 3'(tag - (frame - 8'(unpaired) + 8'd1));
+          own = took && ahead == 3'd0;
+          skip = took && (ahead == 3'd1 || ahead == 3'd2);
+          pair_enable = unpaired == 1 ? la_cfg.enable : older_enable[unpaired - 2];
+          if (!own && !skip && (pair_enable || dv_cfg.enable)) late_count++;
+          unpaired = unpaired - 1;
+          if (skip) unpaired = unpaired > int'(ahead) ? unpaired - int'(ahead) : 0;
+        end
       end
       if (verbose) $display("model: delayed frame opens, half %0d enable %0b late %0d", dv_half, dv_cfg.enable, late_count);
       // This frame opened after the pending look-ahead close, so the sweep may
diff -ruN a/tb/anteater_tb.sv b/tb/anteater_tb.sv
--- a/tb/anteater_tb.sv
+++ b/tb/anteater_tb.sv
@@ -159,6 +159,11 @@
   real   watchdog_ns = 0.0;
   error_log errors = new(ERROR_LIMIT);
 
+  initial begin
+    int limit;
+    if ($value$plusargs("error_limit=%d", limit)) errors.limit = limit;
+  end
+
   function automatic void phase(string name);
     $display("%0.1f ns: %s", $realtime, name);
   endfunction
@@ -170,7 +175,7 @@
   initial begin
     forever begin
       @(posedge clk_fab);
-      if (errors.reported >= ERROR_LIMIT) begin
+      if (errors.reported >= errors.limit) begin
         $display("stopping after %0d mismatches", errors.count);
         $finish;
       end
@@ -225,6 +230,8 @@
   bit held [OUTCOMES];                     // sweep held back at the last close
   bit holding [OUTCOMES];                  // twin made at the beat in progress
   bit found_running [OUTCOMES];            // found the newest sweep still running at the last split
+  typedef enum int {TOOK_NEWEST, TOOK_OLDER, REUSED} take_t;
+  take_t taken [OUTCOMES];                 // what each outcome's last delayed SOF took
   logic [31:0] matched_events;             // EVENTS at the last match_status
 
   function automatic int outcome_count();
@@ -262,9 +269,46 @@
       outcome[free].skip_newest = 1'b1;
       found_running[free] = 1'b1;
       foreach (cv_expected[k]) cv_expected[k].options[free] = cv_expected[k].options[i];
+      // Before a disabled frame's token is visible, the delayed SOF reuses the previous
+      // delayed frame's half and enable, even where an older token was never taken.
+      if (outcome[i].token_cfg.enable || !outcome[i].older_published || outcome[i].older_taken) continue;
+      free = -1;
+      foreach (outcome[j]) if (free < 0 && outcome[j] == null) free = j;
+      if (free < 0) begin
+        report("more outcomes of the short blanking than the bench follows", "outcome limit");
+        return;
+      end
+      outcome[free] = outcome[i].copy();
+      outcome[free].skip_newest = 1'b1;
+      outcome[free].older_taken = 1'b1;
+      found_running[free] = 1'b1;
+      foreach (cv_expected[k]) cv_expected[k].options[free] = cv_expected[k].options[i];
+    end
+  endfunction
+
+  // Read before the beat, so a sweep that the SOF starts cannot hide what it took.
+  function automatic void note_taken();
+    foreach (outcome[i]) begin
+      if (outcome[i] == null) continue;
+      if (outcome[i].token_waiting() && !outcome[i].skip_newest) taken[i] = TOOK_NEWEST;
+      else if (outcome[i].skip_newest && outcome[i].older_published && !outcome[i].older_taken) taken[i] = TOOK_OLDER;
+      else taken[i] = REUSED;
     end
   endfunction
 
+  function automatic take_t lead_taken();
+    foreach (outcome[i]) if (outcome[i] != null && outcome[i] == model) return taken[i];
+    return REUSED;
+  endfunction
+
+  function automatic string take_name(take_t kind);
+    case (kind)
+      TOOK_NEWEST: return "its own token";
+      TOOK_OLDER:  return "an older token";
+      default:     return "no token";
+    endcase
+  endfunction
+
   function automatic bit closes_frame(anteater_model copy, logic [1:0] user, logic last);
     longint y;
     if (user != 2'b00 || !last || !copy.dv_open) return 1'b0;
@@ -449,6 +493,7 @@
       beat.input_data = dv_tdata;
       if (following) begin
         if (late_sweeps && dv_tuser == 2'b01) split_outcomes();
+        if (dv_tuser == 2'b01) note_taken();
         if (late_closes) hold_sweeps(dv_tuser, dv_tlast);
         foreach (outcome[i]) begin
           if (outcome[i] == null) continue;
@@ -467,6 +512,11 @@
     end
     la_fired = la_accept;
     dv_fired = dv_accept;
+    if (following) begin
+      foreach (outcome[i]) if (outcome[i] != null) outcome[i].core_tick();
+    end else begin
+      model.core_tick();
+    end
   endfunction
 
   always @(negedge clk_core) sample_core();
@@ -949,6 +999,16 @@
     reg_read(REG_EVENTS, events, 1'b1);
   endtask
 
+  // Status against the model, then the growth of the late count against the rule.
+  task automatic late_check(string label, int late, inout logic [31:0] events);
+    logic [31:0] previous;
+    check_quiet();
+    previous = events;
+    read_events(events);
+    if (int'(8'(events[15:8] - previous[15:8])) != late)
+      report($sformatf("%s: EVENTS %h, then %h, where %0d late sweeps are due", label, previous, events, late));
+  endtask
+
   // Writes every register of cfg, ENABLE last, and checks the derived ones.
   task automatic configure(config_t cfg, bit settle = 1'b1);
     begin_ops();
@@ -1760,6 +1820,7 @@
     scene_t scene;
     frame_t la_frame, dv_frame, short_frame;
     int blank;
+    logic [31:0] events;
     cfg = small_config(64, 16);
     configure(cfg);
     scene = flash_scene(cfg, 35, 32'hA11);
@@ -1767,22 +1828,27 @@
     blank = blanking_cycles(cfg);
     background_on = 1'b1;
 
-    // steady state, then delayed frame 5 dropped and 7 repeated
+    // Steady state, then delayed frame 5 dropped and 7 repeated. The sequence ends with
+    // delayed frame 4 alone, so the block sees the second copy of 4 open beside
+    // look-ahead frame 5 and pairs it with 5. It cannot take 5's token and counts one at
+    // that close. From there the copies follow their look-ahead frames by one period,
+    // and each takes its own token.
     run_sequence(cfg, scene, 1, 4, 0, 0);
+    read_events(events);
     phase("delayed frame 5 dropped");
     video_period(raster_frame(cfg, scene, 5), raster_frame(cfg, scene, 4), blank);
-    check_quiet();
+    late_check("second copy of delayed frame 4", 1, events);
     video_period(raster_frame(cfg, scene, 6), bench_functions::no_frame(), blank);
-    check_quiet();
+    late_check("no delayed frame beside 6", 0, events);
     video_period(raster_frame(cfg, scene, 7), raster_frame(cfg, scene, 6), blank);
-    check_quiet();
+    late_check("delayed frame 6", 0, events);
     video_period(raster_frame(cfg, scene, 8), raster_frame(cfg, scene, 7), blank);
-    check_quiet();
+    late_check("delayed frame 7", 0, events);
     phase("delayed frame 7 repeated");
     video_period(raster_frame(cfg, scene, 9), raster_frame(cfg, scene, 7), blank);
-    check_quiet();
+    late_check("delayed frame 7 again", 0, events);
     video_period(raster_frame(cfg, scene, 10), raster_frame(cfg, scene, 9), blank);
-    check_quiet();
+    late_check("delayed frame 9", 0, events);
 
     // delayed frame 10 is short and closes only at the SOF of 11, which then
     // finds the sweep of look-ahead frame 11 pending: a late sweep
@@ -1790,11 +1856,11 @@
     short_frame = raster_frame(cfg, scene, 10);
     short_frame.lines = cfg.active_height - 3;
     video_period(raster_frame(cfg, scene, 11), short_frame, blank);
-    check_quiet();
+    late_check("short delayed frame 10", 0, events);
     video_period(raster_frame(cfg, scene, 12), raster_frame(cfg, scene, 11), blank);
-    check_quiet();
+    late_check("delayed frame 11", 1, events);
     video_period(raster_frame(cfg, scene, 13), raster_frame(cfg, scene, 12), blank);
-    check_quiet();
+    late_check("delayed frame 12", 0, events);
 
     // core reset in mid-frame; delayed frames pass with unity gain until the first token
     phase("core reset in mid-frame");
@@ -1817,14 +1883,26 @@
     join_none
     wait (fork_left[5] == 0);
     core_wait(blank);
+    // The counts restart at the core reset, and the delayed frame offered after it finds
+    // no look-ahead frame and counts nothing.
     check_quiet();
-    run_sequence(cfg, scene, 15, 17, 0, 0);
+    read_events(events);
+    if (events[15:8] !== 8'h0)
+      report($sformatf("EVENTS %h after the core reset and a delayed frame with no look-ahead frame", events));
+    for (int n = 15; n <= 18; n++) begin
+      video_period(n <= 17 ? raster_frame(cfg, scene, n) : bench_functions::no_frame(),
+                   n > 15 ? raster_frame(cfg, scene, n - 1) : bench_functions::no_frame(), blank);
+      late_check($sformatf("after the core reset, look-ahead frame %0d", n), 0, events);
+    end
 
     // tile size written while look-ahead frame 18 is open
     phase("tile size change");
     wide_cfg = cfg;
     wide_cfg.tile_width = 32;
     wide_cfg.tile_height = 8;
+    // Delayed frame 17 is sent again beside look-ahead frame 18, as after run_sequence
+    // above, so the block pairs each delayed frame with the look-ahead frame beside it
+    // until delayed frame 24 comes alone and finds none left. Each of them counts one.
     fork_left[6] = 2;
     fork
       begin
@@ -1841,9 +1919,9 @@
       end
     join_none
     wait (fork_left[6] == 0);
-    check_quiet();
+    late_check("second copy of delayed frame 17", 1, events);
     video_period(raster_frame(cfg, scene, 19), raster_frame(cfg, scene, 18), blank);
-    check_quiet();
+    late_check("delayed frame 18 beside look-ahead frame 19", 1, events);
 
     // lockstep streams with the bottom-right tile flashing; the delayed
     // stream ends one frame after the look-ahead stream
@@ -1854,17 +1932,36 @@
     scene.flash_mask[0][1][1] = 1'b1;
     scene.flash_mask[0][0][0] = 1'b1;
     run_sequence(wide_cfg, scene, 20, 24, 0, 0, 1'b1);
+    late_check("lockstep streams", 5, events);
+
+    // The copy of 25 is dropped, so the copy of 26 opens with three look-ahead frames
+    // unpaired and takes 26's token, which pairs it with 26. The copy of 27 is then sent
+    // again in place of 28 and takes 28's token. Neither counts.
+    phase("delayed copy of 25 dropped");
+    video_period(raster_frame(wide_cfg, scene, 25), bench_functions::no_frame(), blank);
+    late_check("look-ahead frame 25 alone", 0, events);
+    video_period(raster_frame(wide_cfg, scene, 26), bench_functions::no_frame(), blank);
+    late_check("delayed copy of 25 dropped", 0, events);
+    video_period(raster_frame(wide_cfg, scene, 27), raster_frame(wide_cfg, scene, 26), blank);
+    late_check("delayed frame 26", 0, events);
+    video_period(raster_frame(wide_cfg, scene, 28), raster_frame(wide_cfg, scene, 27), blank);
+    late_check("delayed frame 27", 0, events);
+    phase("delayed copy of 27 repeated in place of 28");
+    video_period(raster_frame(wide_cfg, scene, 29), raster_frame(wide_cfg, scene, 27), blank);
+    late_check("delayed frame 27 again", 0, events);
+    video_period(bench_functions::no_frame(), raster_frame(wide_cfg, scene, 29), blank);
+    late_check("delayed frame 29", 0, events);
     background_on = 1'b0;
   endtask
 
   // EARLY CLOSES
   // A delayed frame that ends short of its counted height stays open to the
   // next delayed SOF, so the sweep of the look-ahead frame beside it waits and
-  // then runs beside the next delayed frame. Only the first delayed SOF after
-  // such a wait counts a late sweep, and every later one takes the newest token.
-  // Both flash levels stay far above OUT_CEILING, so the integrator deepens at
-  // every sweep and no two tokens carry the same gains.
-  localparam int EARLY_LATE = 1;           // late sweeps that each case allows
+  // then runs beside the next delayed frame. That frame reuses the previous
+  // half, and the one after it takes the token of the frame before its own.
+  // Each delayed frame that is not corrected with its own look-ahead frame's
+  // sweep counts one late sweep. Both flash levels stay far above OUT_CEILING,
+  // so the integrator deepens at every sweep and no two tokens carry the same gains.
   localparam int EARLY_BLANK = 8;          // the short blanking of case (a)
 
   // Look-ahead frames first to first + frames - 1, each with the delayed copy
@@ -1873,11 +1970,14 @@
   // short_after ends with a blanking of EARLY_BLANK, and the models are
   // followed through the next period, whose delayed SOF may find the new token
   // or its sweep still waiting. With clear_enable, ENABLE is written 0 while
-  // the first short delayed frame is open.
+  // the first short delayed frame is open. late holds the late sweeps due in
+  // each period; that delayed SOF adds one unless it took its own token.
   task automatic close_run(config_t cfg, scene_t scene, int first, int frames, int short_frames [$],
-                           int short_after = -1, bit clear_enable = 1'b0);
+                           int late [$], int short_after, bit clear_enable, inout logic [31:0] events);
     frame_t la_frame, dv_frame;
-    int blank;
+    logic [31:0] previous;
+    int blank, due;
+    due = 0;
     for (int n = first; n <= first + frames; n++) begin
       la_frame = n < first + frames ? raster_frame(cfg, scene, n) : bench_functions::no_frame();
       dv_frame = n > first ? raster_frame(cfg, scene, n - 1) : bench_functions::no_frame();
@@ -1902,31 +2002,84 @@
         end
       join_none
       wait (fork_left[15] == 0);
+      due += late[n - first];
       if (n == short_after + 1) begin
         late_sweeps = 1'b0;
         match_status();
         following = 1'b0;
         if (outcome_count() != 1)
           report($sformatf("%0d outcomes of the short blanking left before the early close", outcome_count()));
+        $display("%0.1f ns: delayed frame %0d took %s", $realtime, n - 1, take_name(lead_taken()));
+        if (lead_taken() != TOOK_NEWEST) due++;
+      end
+      if (n != short_after) begin
+        check_quiet();
+        previous = events;
+        read_events(events);
+        if (int'(8'(events[15:8] - previous[15:8])) != due)
+          report($sformatf("period of look-ahead frame %0d: EVENTS %h, then %h, where %0d late sweeps are due",
+                           n, previous, events, due));
+        due = 0;
       end
-      if (n != short_after) check_quiet();
     end
   endtask
 
   task automatic early_case(config_t cfg, scene_t scene, inout int first, input int short_frames [$],
-                            int short_after = -1, bit clear_enable = 1'b0);
-    logic [31:0] events_before, events_after;
-    int late;
+                            int late [$], int short_after = -1, bit clear_enable = 1'b0);
+    logic [31:0] events_before, events;
     read_events(events_before);
-    close_run(cfg, scene, first, 7, short_frames, short_after, clear_enable);
-    read_events(events_after);
-    late = int'(8'(events_after[15:8] - events_before[15:8]));
-    if (late != EARLY_LATE)
-      report($sformatf("%0d late sweeps counted over the early closes (EVENTS %h, then %h), where %0d is allowed",
-                       late, events_before, events_after, EARLY_LATE));
+    events = events_before;
+    close_run(cfg, scene, first, 7, short_frames, late, short_after, clear_enable, events);
+    $display("%0.1f ns: %0d late sweeps over the case (EVENTS %h, then %h)", $realtime,
+             int'(8'(events[15:8] - events_before[15:8])), events_before, events);
     first += 7;
   endtask
 
+  // Full look-ahead frame N with a blanking of EARLY_BLANK, so that delayed frame N
+  // opens before that sweep ends and leaves N's token untaken. One-line frame N + 1
+  // closes early at the SOF of full frame N + 2, and delayed frame N + 1 opens
+  // EARLY_BLANK cycles after N + 2 closes. It takes N's token while N + 2's sweep is
+  // pending, so delayed frames N and N + 1 count one each. Delayed frame N + 1 stays
+  // open past the close of N + 3, whose sweep then runs beside delayed frame N + 2,
+  // and delayed frame N + 3 takes the later token of N + 4 and counts nothing.
+  task automatic untaken_token_case(config_t cfg, scene_t scene, inout int n);
+    frame_t la_short, dv_short;
+    logic [31:0] events;
+    string label;
+    label = "untaken token";
+    full_frames(cfg, scene, n, 2);
+    read_events(events);
+    phase($sformatf("%s: look-ahead frame %0d, then one-line frame %0d", label, n, n + 1));
+    video_period(raster_frame(cfg, scene, n), raster_frame(cfg, scene, n - 1), EARLY_BLANK);
+
+    start_following();
+    late_sweeps = 1'b1;
+    la_short = bench_functions::make_frame(scene, n + 1, cfg.active_width, 1);
+    dv_short = la_short;
+    start_frame(LA, la_short);
+    start_frame(DV, raster_frame(cfg, scene, n));
+    wait (!la_request);
+    start_frame(LA, raster_frame(cfg, scene, n + 2));
+    wait (!la_request && !dv_request);
+    core_wait(EARLY_BLANK);
+    video_period(raster_frame(cfg, scene, n + 3), dv_short, blanking_cycles(cfg));
+    late_sweeps = 1'b0;
+    match_status();
+    following = 1'b0;
+    $display("%0.1f ns: %s: delayed frame %0d took %s", $realtime, label, n + 1, take_name(lead_taken()));
+    if (outcome_count() != 1)
+      report($sformatf("%s: %0d outcomes agree with delayed frame %0d", label, outcome_count(), n + 1));
+    else if (lead_taken() != TOOK_OLDER)
+      report($sformatf("%s: delayed frame %0d took %s, not the untaken token of frame %0d", label, n + 1,
+                       take_name(lead_taken()), n));
+    late_check($sformatf("%s, delayed frames %0d and %0d", label, n, n + 1), 2, events);
+    video_period(raster_frame(cfg, scene, n + 4), raster_frame(cfg, scene, n + 2), blanking_cycles(cfg));
+    late_check($sformatf("%s, delayed frame %0d", label, n + 2), 0, events);
+    video_period(bench_functions::no_frame(), raster_frame(cfg, scene, n + 3), blanking_cycles(cfg));
+    late_check($sformatf("%s, delayed frame %0d", label, n + 3), 0, events);
+    n += 5;
+  endtask
+
   task automatic test_early_close();
     config_t cfg, quiet_cfg;
     scene_t scene;
@@ -1947,13 +2100,13 @@
     // The blanking of 8 cycles before delayed frame 3 holds the sweep of
     // look-ahead frame 3 until that frame has opened, and frame 3 then closes early.
     phase("early close after a sweep beside the closing frame");
-    early_case(cfg, scene, n, '{n + 2}, n + 2);
+    early_case(cfg, scene, n, '{n + 2}, '{0, 0, 0, 0, 1, 0, 0, 0}, n + 2);
     configure(quiet_cfg);
     wait_window_open();
 
     phase("three early closes in a row");
     configure(cfg);
-    early_case(cfg, scene, n, '{n + 2, n + 3, n + 4});
+    early_case(cfg, scene, n, '{n + 2, n + 3, n + 4}, '{0, 0, 0, 0, 1, 1, 1, 0});
     configure(quiet_cfg);
     wait_window_open();
 
@@ -1961,7 +2114,12 @@
     // closes run from enabled frames into disabled ones.
     phase("three early closes in a row with ENABLE cleared");
     configure(cfg);
-    early_case(cfg, scene, n, '{n + 2, n + 3, n + 4}, -1, 1'b1);
+    early_case(cfg, scene, n, '{n + 2, n + 3, n + 4}, '{0, 0, 0, 0, 1, 0, 0, 0}, -1, 1'b1);
+    wait_window_open();
+
+    configure(cfg);
+    untaken_token_case(cfg, scene, n);
+    configure(quiet_cfg);
     wait_window_open();
   endtask
 
@@ -2545,9 +2703,11 @@
   // sweep of its look-ahead frame runs beside delayed frame A, which reuses the
   // previous half and counts a late sweep. A's last beat then waits stretch
   // idle cycles, and delayed frame B follows A after gap idle cycles, so that
-  // A's end moves across the end of that sweep. B takes the sweep's token or
-  // reuses A's half and counts a second late sweep. A resynchronizing blanking
-  // after B lets the next delayed frame take its own token again.
+  // A's end moves across the end of that sweep. B takes its own frame's token,
+  // the token of A's frame that A left untaken, or reuses A's half. Only the
+  // first is corrected with B's own sweep, so the other two count a second
+  // late sweep, and the followed outcome tells them apart. A resynchronizing
+  // blanking after B lets the next delayed frame take its own token again.
   //
   // The grid is 2 x 1 tiles of 16 x 4 on a 20 x 3 raster, so a frame lasts 30
   // cycles and the sweep beside A ends close to A's last beat. Every gap of 0
@@ -2558,7 +2718,8 @@
   // Every tile flashes in every frame between two levels that both stay far
   // above OUT_CEILING, so the integrator deepens by TRIM_STEP at every sweep
   // and no two tokens carry the same gains. A step of 24 keeps the gain above
-  // half of unity over the 560 sweeps of the walk.
+  // half of unity over the 560 sweeps of the walk. The late count passes 0xFF
+  // during the walk, and every step checks its value after the wrap.
   localparam int WALK_STRETCHES = 17;
   localparam int WALK_BOTH_GAPS = 4;       // gaps that must show both outcomes
 
@@ -2566,7 +2727,8 @@
     config_t cfg;
     scene_t scene;
     frame_t dv_frame;
-    int gaps [$], n, resync, late, late_before, new_tokens, reuses;
+    int gaps [$], n, resync, late, due, count, tokens, reuses;
+    bit wrapped;
     string walk;
     cfg = small_config(20, 3);
     cfg.window_frames = 127;
@@ -2599,12 +2761,13 @@
     start_following();
     late_sweeps = 1'b1;
     match_status();
+    count = int'(matched_events[15:8]);
+    wrapped = 1'b0;
     foreach (gaps[i]) begin
       walk = "";
-      new_tokens = 0;
+      tokens = 0;
       reuses = 0;
       for (int stretch = 0; stretch < WALK_STRETCHES; stretch++) begin
-        late_before = matched_events[15:8];
         video_period(raster_frame(cfg, scene, n + 1), raster_frame(cfg, scene, n), 0);
         dv_frame = raster_frame(cfg, scene, n + 1);
         dv_frame.end_delay = stretch;
@@ -2615,27 +2778,39 @@
         match_status();
         n += 3;
 
-        // A always counts one late sweep, B one more when it reuses A's half
-        late = int'(8'(matched_events[15:8] - 8'(late_before)));
-        if (late == 1) begin
-          new_tokens++;
-          walk = {walk, "N"};
-        end else if (late == 2) begin
-          reuses++;
-          walk = {walk, "L"};
-        end else begin
-          walk = {walk, "?"};
-          report($sformatf("gap %0d stretch %0d: %0d late sweeps counted over the step, where 1 or 2 are allowed",
-                           gaps[i], stretch, late));
-        end
-      end
-      $display("%0.1f ns: gap %0d, stretch 0 to %0d: %s (N new token, L late sweep)", $realtime, gaps[i],
-               WALK_STRETCHES - 1, walk);
-      if (gaps[i] <= WALK_BOTH_GAPS && (new_tokens == 0 || reuses == 0))
-        report($sformatf("gap %0d: the walk saw only %s over the stretches 0 to %0d; at gaps up to %0d both a new token and a reused half with a late sweep must occur",
-                         gaps[i], new_tokens == 0 ? "reused halves" : "new tokens", WALK_STRETCHES - 1,
+        // A always counts one late sweep, B one more unless it took its own token
+        late = int'(8'(matched_events[15:8] - 8'(count)));
+        case (lead_taken())
+          TOOK_NEWEST: begin
+            due = 1;
+            tokens++;
+            walk = {walk, "N"};
+          end
+          TOOK_OLDER: begin
+            due = 2;
+            tokens++;
+            walk = {walk, "O"};
+          end
+          default: begin
+            due = 2;
+            reuses++;
+            walk = {walk, "L"};
+          end
+        endcase
+        if (count + due > 255) wrapped = 1'b1;
+        if (late != due)
+          report($sformatf("gap %0d stretch %0d: B took %s, so %0d late sweeps are due over the step, counted %0d (EVENTS %h)",
+                           gaps[i], stretch, take_name(lead_taken()), due, late, matched_events));
+        count = int'(matched_events[15:8]);
+      end
+      $display("%0.1f ns: gap %0d, stretch 0 to %0d: %s (N own token, O older token, L reused half)", $realtime,
+               gaps[i], WALK_STRETCHES - 1, walk);
+      if (gaps[i] <= WALK_BOTH_GAPS && (tokens == 0 || reuses == 0))
+        report($sformatf("gap %0d: the walk saw only %s over the stretches 0 to %0d; at gaps up to %0d both a taken token and a reused half must occur",
+                         gaps[i], tokens == 0 ? "reused halves" : "tokens", WALK_STRETCHES - 1,
                          WALK_BOTH_GAPS));
     end
+    if (!wrapped) report("the late count never passed 0xFF in the walk, so its wrap went unchecked");
 
     // from the delayed frame after a blanking of VBLANK_MIN the single model holds again
     video_period(raster_frame(cfg, scene, n + 1), raster_frame(cfg, scene, n), VBLANK_MIN);
@@ -2649,11 +2824,17 @@
   // SHORT SOURCE
   // Both streams carry fewer lines than ACTIVE_HEIGHT, so every frame closes early at
   // the next SOF of its own stream. A look-ahead frame that closes early is never swept,
-  // so each delayed frame reuses the half and configuration of the one before, and each
-  // early close of an enabled look-ahead frame counts one late sweep. From one frame to
-  // the next the delayed SOF steps through one line and one cycle before the look-ahead
-  // SOF, the same cycle, and one cycle and one line after it.
+  // so each delayed frame reuses the half and configuration of the one before, and the
+  // delayed frame of each enabled look-ahead frame that closes early counts one late
+  // sweep, at the later of its SOF and that close. From one frame to the next the
+  // delayed SOF steps through one line and one cycle before the look-ahead SOF, the same
+  // cycle, and one cycle and one line after it.
+  //
+  // While the look-ahead frames close early, EVENTS is copied only once a frame, when
+  // the closed frame's area has been taken, COPY_DELAY cycles after the early close. A
+  // count decided later in the period reaches EVENTS with the next copy.
   localparam int SHORT_PHASES = 5;
+  localparam int COPY_DELAY = 24;
   // With five full-height frames, frame M is a dark frame of the flash, so frame M + 1
   // steps up and is attenuated, and its gains differ from the unity gains of fresh frame M.
   localparam int SHORT_FULL = 5;
@@ -2695,6 +2876,23 @@
     return 1'b1;
   endfunction
 
+  // Whether a count decided at a delayed SOF offset cycles after an early close reaches
+  // the copy that follows that close.
+  function automatic bit copied_at_close(int offset);
+    return offset < COPY_DELAY;
+  endfunction
+
+  // Late sweeps that EVENTS shows after a period of early closes, in which a delayed frame
+  // at offset is decided with decided late sweeps. carried holds a count still to be copied.
+  function automatic int shown_late(int offset, int decided, inout int carried);
+    int shown;
+    shown = carried;
+    carried = 0;
+    if (copied_at_close(offset)) shown += decided;
+    else carried = decided;
+    return shown;
+  endfunction
+
   // Look-ahead frame n beside delayed frame n - 1, whose SOF comes offset cycles after the
   // look-ahead SOF, or before it when offset is negative. The late-sweep count must grow by
   // exactly late, and with held set the violation count must not grow.
@@ -2744,13 +2942,16 @@
   // The look-ahead frames must carry a violation, so that a sweep for any of them would
   // change the gains.
   task automatic short_episode(config_t cfg, scene_t scene, inout int n, input int source_lines, int drop_offset,
-                               int offsets [$], string label, bit show, inout logic [31:0] events);
+                               int offsets [$], string label, bit show, inout logic [31:0] events,
+                               output int carried);
     logic [31:0] expected;
     phase($sformatf("%s: source of %0d lines, %0d programmed", label, source_lines, cfg.active_height));
     read_events(events);
+    carried = 0;
     short_period(cfg, scene, n, source_lines, cfg.active_height, drop_offset, 0, 1'b0, label, show, events);
     foreach (offsets[i]) begin
-      short_period(cfg, scene, n, source_lines, source_lines, offsets[i], 1, 1'b1, label, show, events);
+      short_period(cfg, scene, n, source_lines, source_lines, offsets[i], shown_late(offsets[i], 1, carried), 1'b1,
+                   label, show, events);
       if (!model.violation)
         report($sformatf("%s: look-ahead frame %0d carries no violation, so a wrong sweep would not show", label, n - 2));
     end
@@ -2765,18 +2966,23 @@
   // after the next early close applies at the SOF after it, to look-ahead frame M, which
   // closes at its counted end. Delayed frame M - 1 still carries the old height, and M's
   // sweep must run beside it once it has passed M's last line. Delayed frame M then takes
-  // M's token, and the late count stops growing.
+  // M's token, and the late count stops growing. M closes at its counted end, so every
+  // count is copied by the end of its period.
   task automatic short_recovery(config_t cfg, scene_t scene, inout int n, input int source_lines, int offsets [$],
-                                string label, bit show, inout logic [31:0] events);
+                                string label, bit show, inout logic [31:0] events, input int carried);
     config_t short_cfg;
     logic [31:0] settled;
+    int late;
     short_cfg = cfg;
     short_cfg.active_height = source_lines;
     write_geometry(REG_ACTIVE, {5'b0, 11'(source_lines), 5'b0, 11'(cfg.active_width)});
     check_derived(short_cfg);
     phase($sformatf("%s: ACTIVE_HEIGHT %0d written, look-ahead frame %0d is frame M", label, source_lines, n + 1));
     foreach (offsets[i]) begin
-      short_period(cfg, scene, n, source_lines, source_lines, offsets[i], i < 2 ? 1 : 0, i == 0, label,
+      if (i == 0) late = shown_late(offsets[i], 1, carried);
+      else if (i == 1) late = carried + 1;
+      else late = 0;
+      short_period(cfg, scene, n, source_lines, source_lines, offsets[i], late, i == 0, label,
                    show || i > 0, events);
       if (i == 1) settled = events;
       if (i > 0 && (model.sweep_pending || !model.token_waiting()))
@@ -2792,8 +2998,9 @@
 
   // Full frames, an episode that steps twice through the offsets, and the recovery, in
   // which delayed frame M - 1 runs at offset step recovery_step beside frame M.
-  task automatic short_run(config_t cfg, scene_t scene, int source_lines, int recovery_step, string label);
-    int n, episode [$], recovery [$];
+  task automatic short_run(config_t cfg, scene_t scene, int source_lines, int recovery_step, string label,
+                           bit toggle = 1'b0);
+    int n, episode [$], recovery [$], carried;
     logic [31:0] events;
     configure(cfg);
     n = 1;
@@ -2802,10 +3009,107 @@
     for (int step = 0; step < 2 * SHORT_PHASES; step++) episode.push_back(phase_offset(cfg, step));
     for (int step = 0; step < SHORT_RECOVERY; step++)
       recovery.push_back(phase_offset(cfg, recovery_step + SHORT_PHASES - 1 + step));
-    short_episode(cfg, scene, n, source_lines, 0, episode, label, 1'b1, events);
+    short_episode(cfg, scene, n, source_lines, 0, episode, label, 1'b1, events, carried);
     if (delayed_gains_unity(cfg))
       report($sformatf("%s: the delayed frames reuse unity gains, so a wrong pairing would not show", label));
-    short_recovery(cfg, scene, n, source_lines, recovery, label, 1'b1, events);
+    if (toggle) enable_toggle(cfg, scene, n, source_lines, episode, label, events, carried);
+    short_recovery(cfg, scene, n, source_lines, recovery, label, 1'b1, events, carried);
+  endtask
+
+  // ENABLE TOGGLED IN THE EPISODE
+  // ENABLE is written 0 in the first period and 1 in period TOGGLE_ON. Each write reaches
+  // the copy after the next early close, so look-ahead frames 2 to TOGGLE_ON + 1 of the
+  // walk are disabled, and their delayed copies run at all five offsets. A disabled
+  // frame's token is published about 34 cycles after its close, and a delayed SOF before
+  // it reuses the previous delayed frame's half and enable. The copies of the first two
+  // disabled frames open one cycle and one line after those closes and reuse enabled
+  // gains, so they count. The other copies take a disabled token, or reuse the half of a
+  // frame that did, and pass at unity. Each outcome of a delayed SOF from 0 to one line after an early close is
+  // followed. Only the corrected beats drop outcomes inside the walk, since the late
+  // count of a SOF inside COPY_DELAY reaches EVENTS at a time the model does not follow.
+  localparam int TOGGLE_ON = 5;
+  int toggle_late [2 * SHORT_PHASES] = '{1, 1, 1, 1, 1, 0, 0, 0, 1, 1};
+
+  task automatic enable_toggle(config_t cfg, scene_t scene, inout int n, input int source_lines, int offsets [$],
+                               string label, inout logic [31:0] events, inout int carried);
+    frame_t la_frame, dv_frame;
+    logic [31:0] previous;
+    int late;
+    phase($sformatf("%s: ENABLE cleared and set again in the episode", label));
+    start_following();
+    foreach (offsets[i]) begin
+      la_frame = bench_functions::make_frame(scene, n, cfg.active_width, source_lines);
+      dv_frame = bench_functions::make_frame(scene, n - 1, cfg.active_width, source_lines);
+      if (offsets[i] < 0) la_frame.start_delay = -offsets[i];
+      else dv_frame.start_delay = offsets[i];
+      late_sweeps = offsets[i] >= 0;
+      fork_left[15] = 2;
+      fork
+        begin
+          video_period(la_frame, dv_frame, blanking_cycles(cfg));
+          fork_left[15]--;
+        end
+        begin
+          if (i == 0 || i == TOGGLE_ON) begin
+            core_wait(100);
+            reg_write(REG_CTRL, i == 0 ? 32'h0 : 32'h1);
+          end
+          fork_left[15]--;
+        end
+      join_none
+      wait (fork_left[15] == 0);
+      late_sweeps = 1'b0;
+      if (dv_sof_cycle - la_sof_cycle != longint'(offsets[i]))
+        report($sformatf("bench: the SOF of delayed frame %0d came %0d cycles after the look-ahead SOF, not %0d",
+                         n - 1, dv_sof_cycle - la_sof_cycle, offsets[i]));
+      late = shown_late(offsets[i], toggle_late[i], carried);
+      previous = events;
+      read_events(events);
+      $display("%0.1f ns: %s, ENABLE toggle, delayed frame %0d at offset %0d took %s: EVENTS %h, %0d outcomes",
+               $realtime, label, n - 1, offsets[i], take_name(lead_taken()), events, outcome_count());
+      if (int'(8'(events[15:8] - previous[15:8])) != late)
+        report($sformatf("%s, ENABLE toggle, delayed frame %0d at offset %0d: EVENTS %h, then %h, where %0d late sweeps are due",
+                         label, n - 1, offsets[i], previous, events, late));
+      n++;
+    end
+    // The last delayed SOF comes one line after the early close, which no copy has followed yet.
+    match_status();
+    following = 1'b0;
+    check_quiet();
+  endtask
+
+  // DELAYED STREAM SHORT
+  // The look-ahead frames reach their counted end and only the delayed frames are short.
+  // Each short delayed frame stays open to the next delayed SOF, so the sweep of the
+  // look-ahead frame beside it can only run beside the next delayed frame, or is replaced
+  // at the next close. Every delayed frame after the first short one is corrected with an
+  // older frame's gains and counts one, at the SOF on the look-ahead SOF's beat, where the
+  // sweep runs beside it, and one line after it, where no sweep runs. The first full
+  // delayed frame after the episode still counts, and the one after it takes its own token.
+  localparam int DELAYED_SHORT_FRAMES = 8;
+
+  task automatic delayed_short(config_t cfg, scene_t scene, int source_lines, string label);
+    int n, steps [2];
+    logic [31:0] events;
+    label = {label, ", delayed stream short"};
+    configure(cfg);
+    n = 1;
+    phase($sformatf("%s: full-height frames", label));
+    full_frames(cfg, scene, n, 2);
+    read_events(events);
+    steps = '{2, 4};
+    foreach (steps[k]) begin
+      phase($sformatf("%s: delayed frames of %0d lines at offset %0d", label, source_lines,
+                      phase_offset(cfg, steps[k])));
+      for (int i = 0; i < DELAYED_SHORT_FRAMES; i++)
+        short_period(cfg, scene, n, cfg.active_height, source_lines, phase_offset(cfg, steps[k]),
+                     k == 0 && i == 0 ? 0 : 1, 1'b0, label, 1'b1, events);
+    end
+    phase($sformatf("%s: full delayed frames again", label));
+    short_period(cfg, scene, n, cfg.active_height, cfg.active_height, 0, 1, 1'b0, label, 1'b1, events);
+    short_period(cfg, scene, n, cfg.active_height, cfg.active_height, 0, 0, 1'b0, label, 1'b1, events);
+    video_period(bench_functions::no_frame(), raster_frame(cfg, scene, n - 1), blanking_cycles(cfg));
+    late_check(label, 0, events);
   endtask
 
   // STALE TILE ROW
@@ -2817,7 +3121,7 @@
   task automatic stale_row();
     config_t cfg, quiet_cfg;
     scene_t scene;
-    int n, episode [$], recovery [$];
+    int n, episode [$], recovery [$], carried;
     logic [31:0] events, gain, record;
     string label, words;
     label = "stale row";
@@ -2849,8 +3153,8 @@
 
     repeat (STALE_FRAMES) episode.push_back(1);
     repeat (SHORT_RECOVERY) recovery.push_back(1);
-    short_episode(cfg, scene, n, STALE_LINES, 1, episode, label, 1'b0, events);
-    short_recovery(cfg, scene, n, STALE_LINES, recovery, label, 1'b0, events);
+    short_episode(cfg, scene, n, STALE_LINES, 1, episode, label, 1'b0, events, carried);
+    short_recovery(cfg, scene, n, STALE_LINES, recovery, label, 1'b0, events, carried);
 
     // stale row in bypass, against the model and unity
     configure(quiet_cfg);
@@ -2987,14 +3291,14 @@
   // SWEEP RUNNING OVER AN EARLY CLOSE
   // The sweep of full look-ahead frame N covers TILE_COLUMNS x 17 tiles and starts just
   // after N closes. Frame N + 1 of one line opens while it runs and closes early at the
-  // SOF of frame N + 2. Delayed frame N opens one line or one cycle after that close,
-  // before the sweep of N has ended. The newest token was taken, so delayed frame N reuses
-  // the half of the frame before, and it counts no late sweep, because a look-ahead frame
-  // has closed since the sweep started. The early close counts one.
-  // The delayed SOF is kept out of the cycle of the early close, where the counter would
-  // merge a wrong count with the count of the close.
+  // SOF of frame N + 2. Delayed frame N opens one line or one cycle after that close, or
+  // on its beat, before the sweep of N has ended. The newest token was taken, so delayed
+  // frame N reuses the half of the frame before and counts one. The one-line delayed copy
+  // of N + 1 opens at the start of the next stretch, while the sweep of N + 2 runs, and
+  // takes the token of N that delayed frame N left, so it counts one as well.
   // The model sweeps at once, so both outcomes of each delayed SOF are followed, and the
-  // corrected beats must keep the one in which the sweep still runs.
+  // corrected beats must keep the one in which the sweep still runs. EVENTS is read inside
+  // frame N + 2, where it holds the copy taken COPY_DELAY cycles after the early close.
   localparam int RUNNING_FULL = 1;
   localparam int RUNNING_GAP = 60;         // cycles after the close of N, once its sweep has started
   localparam int RUNNING_LINES = 1;        // of frame N + 1, fewer than a tile row
@@ -3009,7 +3313,7 @@
   // the SOF of n + 1. The delayed copy of an earlier short frame opens first, to take the
   // token that the sweep of n - 1 replaces.
   task automatic running_stretch(config_t cfg, scene_t scene, inout int n, input int delay, frame_t dv_short,
-                                 string label, inout logic [31:0] events);
+                                 int late, string label, inout logic [31:0] events);
     frame_t la_short, la_frame, dv_frame;
     longint short_sof, dv_sof;
     int short_cycles, lead;
@@ -3031,10 +3335,10 @@
     short_sof = la_sof_cycle;
     start_frame(LA, la_frame);
 
-    // While n + 1 is open, EVENTS holds the copy taken after the early close of n. The
-    // early close counts, and the sweep of n - 1 has started.
+    // While n + 1 is open, EVENTS holds the copy taken after the early close of n, and the
+    // sweep of n - 1 has started.
     core_wait(delay + RUNNING_SETTLE);
-    count_check($sformatf("%s, delayed frame %0d", label, n - 1), 1, 1, 1'b0, events);
+    count_check($sformatf("%s, delayed frame %0d", label, n - 1), late, 1, 1'b0, events);
     wait (!la_request && !dv_request);
     if (la_sof_cycle - short_sof != longint'(short_cycles) || dv_sof_cycle - la_sof_cycle != longint'(delay))
       report($sformatf("bench: look-ahead frame %0d lasted %0d cycles and delayed frame %0d opened %0d cycles after the next SOF, not %0d and %0d",
@@ -3051,7 +3355,7 @@
     config_t cfg;
     scene_t scene;
     frame_t dv_short;
-    int n, delays [2];
+    int n, delays [3], carried, late;
     logic [31:0] events;
     string label;
     label = "sweep running over an early close";
@@ -3065,7 +3369,7 @@
     scene.flash_first[0] = 0;
     // flagged tiles in row 0, so that a delayed frame of one line tells the tokens apart
     for (int c = 0; c < cols_used(cfg); c += 3) scene.flash_mask[0][0][c] = 1'b1;
-    delays = '{cfg.active_width / 2, 1};
+    delays = '{cfg.active_width / 2, 1, 0};
     configure(cfg);
     n = 1;
     phase($sformatf("%s: full-height frames", label));
@@ -3077,16 +3381,21 @@
     n++;
     late_sweeps = 1'b1;
     dv_short = bench_functions::no_frame();
+    carried = 0;
     foreach (delays[i]) begin
-      running_stretch(cfg, scene, n, delays[i], dv_short, label, events);
+      // the one-line copy is decided before the look-ahead frame opens, so it is copied at once
+      late = carried + int'(dv_short.present);
+      carried = 0;
+      late += shown_late(delays[i], 1, carried);
+      running_stretch(cfg, scene, n, delays[i], dv_short, late, label, events);
       dv_short = bench_functions::make_frame(scene, n - 2, cfg.active_width, RUNNING_LINES);
     end
     core_wait(blanking_cycles(cfg));
     late_sweeps = 1'b0;
     match_status();
     following = 1'b0;
-    // the sweep of the last full frame
-    count_check(label, 0, 1, 1'b1, events);
+    // the sweep of the last full frame, and a count still to be copied
+    count_check(label, carried, 1, 1'b1, events);
   endtask
 
   task automatic test_short_source();
@@ -3099,7 +3408,8 @@
     scene.flash_mask[0][0][1] = 1'b1;
     scene.flash_mask[0][1][2] = 1'b1;
     scene.flash_mask[0][2][0] = 1'b1;
-    short_run(cfg, scene, 8, SHORT_PHASES - 1, "16 x 4 tiles");
+    short_run(cfg, scene, 8, SHORT_PHASES - 1, "16 x 4 tiles", 1'b1);
+    delayed_short(cfg, scene, 8, "16 x 4 tiles");
 
     // the tile height of 1080p, 100 lines of a 128-line programme
     cfg = small_config(32, 128);
