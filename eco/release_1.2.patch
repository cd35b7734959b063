diff --git a/model/anteater_model.sv b/model/anteater_model.sv
index bdc7170..213aede 100644
--- a/model/anteater_model.sv
+++ b/model/anteater_model.sv
@@ -128,6 +128,7 @@ package anteater_model_pkg;
     bit     sweep_pending;
     bit     sweep_fresh;
     bit     sweep_violation;
+    bit     sweep_early;    // the pending sweep's frame closed early
 
     bit     token_published;
     bit     token_taken;
@@ -209,6 +210,7 @@ package anteater_model_pkg;
       sweep_pending = 0;
       sweep_fresh = 0;
       sweep_violation = 0;
+      sweep_early = 0;
       token_published = 0;
       token_taken = 0;
       token_half = 0;
@@ -674,10 +676,16 @@ package anteater_model_pkg;
       sweep_fresh = la_fresh;
       sweep_violation = frame_violation;
       sweep_pending = 1;
+      sweep_early = early;
+      // The sweep of an enabled frame that closes early never ends before its delayed
+      // frame opens, so that frame's late sweep is counted here.
+      if (early && la_cfg.enable) late_count++;
       // A disabled frame touches no memory, so its token never waits for the delayed stream.
       // An enabled sweep starts only while no look-ahead frame is open, which an early
-      // close rules out, since the next frame opens on the same beat.
+      // close rules out, since the next frame opens on the same beat. It also runs beside
+      // a delayed frame that has passed this frame's last line.
       if (!la_cfg.enable || (!dv_open && !early)) run_sweep();
+      else if (!early && dv_past()) run_sweep();
     endfunction
 
     function void la_beat(logic [39:0] data, logic [1:0] user, logic last);
@@ -857,6 +865,15 @@ package anteater_model_pkg;
 
     // DELAYED STREAM
 
+    // The open delayed frame has passed the last line of the pending frame, which it
+    // never reaches its own counted end after, and reads the newest token's half.
+    function bit dv_past();
+      longint lines;
+      lines = dv_line_end ? dv_y + 1 : dv_y;
+      return dv_open && lines >= longint'(sweep_cfg.active_height)
+             && (!dv_cfg.enable || dv_half == token_half);
+    endfunction
+
     function void dv_close(bit counted);
       dv_open = 0;
       if (dv_cfg.enable) trim_ready = 1;
@@ -875,14 +892,15 @@ package anteater_model_pkg;
         dv_cfg = older_cfg;
         dv_half = older_half;
         older_taken = 1;
-      end else if (sweep_pending || skip_newest) begin
+      end else if ((sweep_pending && !sweep_early) || (skip_newest && !sweep_pending)) begin
         late_count++;
       end
       if (verbose) $display("model: delayed frame opens, half %0d enable %0b late %0d", dv_half, dv_cfg.enable, late_count);
       // This frame opened after the pending look-ahead close, so the sweep may
       // run beside it when it reads the newest token's half or no gains at all.
       // With the newest sweep still running, no other sweep can start beside this frame.
-      if (sweep_pending && !skip_newest && (!la_open || la_sof_only) && (!dv_cfg.enable || dv_half == token_half))
+      if (sweep_pending && !sweep_early && !skip_newest && (!la_open || la_sof_only)
+          && (!dv_cfg.enable || dv_half == token_half))
         run_sweep();
       skip_newest = 0;
     endfunction
@@ -930,6 +948,8 @@ package anteater_model_pkg;
       if (dv_open && last && dv_y == longint'(dv_cfg.active_height) - 1) begin
         dv_close(1);
         event_seen = 1;
+      end else if (last && sweep_pending && !sweep_early && !la_open && dv_past()) begin
+        run_sweep();
       end
       if (event_seen) copy_if_idle();
       return result;
diff --git a/rtl/frame_ctrl.sv b/rtl/frame_ctrl.sv
index 6f889ee..3d133e6 100644
--- a/rtl/frame_ctrl.sv
+++ b/rtl/frame_ctrl.sv
@@ -316,8 +316,9 @@ module frame_ctrl
                          | (capture & clear_wait_q);
 
   // DELAYED AND CORRECTED STREAMS
-  logic dv_start;
-  logic dv_open;
+  logic        dv_start;
+  logic        dv_open;
+  logic [10:0] dv_y;
   logic out_start;
   logic out_open;
   logic out_end;
@@ -339,7 +340,7 @@ module frame_ctrl
     .active_width   (dv_geom.active_width),
     .active_height  (dv_geom.active_height),
     .x              (),
-    .y              (),
+    .y              (dv_y),
     .active         (),
     .frame_open     (dv_open),
     .in_raster      (),
@@ -400,10 +401,10 @@ module frame_ctrl
   logic  units_idle;
 
   // A sweep may also run beside a delayed frame that opened after the pending close and
-  // reads the newest token's half, so delayed frames that never reach their counted end
-  // cannot stop the sweeps. The top arbitrates the output meter's record writes then. It
-  // waits for the new SOF to reach the corrected stream, where the close of the previous
-  // frame sets the trim flag.
+  // reads the newest token's half, when that delayed frame closes early after a short
+  // blanking. The top arbitrates the output meter's record writes then. It waits for the
+  // new SOF to reach the corrected stream, where the close of the previous frame sets the
+  // trim flag.
   // The look-ahead side must then be closed, or have taken only its SOF beat, when the
   // delayed SOF arrives: the sweep then starts within the drain, before the next frame
   // can complete a tile, and reads in raster order faster than its tiles complete.
@@ -411,6 +412,10 @@ module frame_ctrl
   logic  reads_newest;
   logic  la_sof_only_q;
   logic  la_quiet;
+  logic  closed_early_q;   // the pending sweep's frame closed early
+  logic  counted_pending;
+  logic  counted_after;    // the same after this cycle's look-ahead beat
+  logic  dv_past;
 
   assign reads_newest = ~delayed_enable_q | (delayed_half_q == token_half_q);
 
@@ -424,15 +429,38 @@ module frame_ctrl
     end
   end
 
-  assign la_quiet = ~la_open | la_start | la_sof_only_q;
+  // A look-ahead beat is taken ahead of a delayed beat of the same cycle, in both of these.
+  assign la_quiet = ~la_open | la_start | la_end | (la_sof_only_q & ~(la_valid & ~la_ancillary));
 
+  // A frame that closed early is never swept beside a delayed frame. Under a source shorter
+  // than the programmed height the sweep would otherwise correct each delayed frame with
+  // the gains of the frame before it.
   always_ff @(posedge clk) begin
     if (reset) begin
-      beside_q <= 1'b0;
+      closed_early_q <= 1'b0;
     end else if (la_close) begin
+      closed_early_q <= la_early;
+    end
+  end
+
+  assign counted_pending = (next_valid_q | close_wait_q) & ~closed_early_q;
+  assign counted_after = la_close ? ~la_early : counted_pending;
+
+  // A delayed frame that carries a taller geometry than the pending frame, as after ACTIVE
+  // is lowered to a short source's height, never reaches its own counted end. Once it has
+  // passed the pending frame's last line with the look-ahead side closed, the sweep runs
+  // beside it, so that correct pairing returns.
+  assign dv_past = dv_open & ~dv_start & (dv_y >= next_geom_q.active_height);
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
       beside_q <= 1'b0;
     end else if (dv_start) begin
-      beside_q <= (next_valid_q | close_wait_q) & la_quiet;
+      beside_q <= counted_after & la_quiet;
+    end else if (la_close) begin
+      beside_q <= 1'b0;
+    end else if (dv_past & counted_pending & ~la_open) begin
+      beside_q <= 1'b1;
     end
   end
 
@@ -556,8 +584,16 @@ module frame_ctrl
   logic [7:0]  violation_count_q;
   logic [7:0]  late_count_q;
   logic        late;
+  logic        late_early;
+  logic        pending_after;
 
-  assign late = dv_start & ~token_visible & (next_valid_q | close_wait_q | running_q);
+  // An enabled frame that closes early counts its delayed frame's late sweep at the close,
+  // since its sweep can never end before that frame opens. A delayed SOF then counts
+  // nothing for it, nor for a sweep that still runs for an older frame, so the two never
+  // count in one cycle.
+  assign pending_after = la_close | next_valid_q | close_wait_q;
+  assign late = dv_start & ~token_visible & (counted_after | (running_q & ~pending_after));
+  assign late_early = la_early & look_q.enable;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -573,7 +609,7 @@ module frame_ctrl
       if (sweep_start & next_violation_q) begin
         violation_count_q <= violation_count_q + 8'd1;
       end
-      if (late) begin
+      if (late | late_early) begin
         late_count_q <= late_count_q + 8'd1;
       end
     end
diff --git a/tb/anteater_tb.sv b/tb/anteater_tb.sv
index 080db58..c17fb7f 100644
--- a/tb/anteater_tb.sv
+++ b/tb/anteater_tb.sv
@@ -224,6 +224,7 @@ module anteater_tb;
   bit late_closes = 1'b0;
   bit held [OUTCOMES];                     // sweep held back at the last close
   bit holding [OUTCOMES];                  // twin made at the beat in progress
+  bit found_running [OUTCOMES];            // found the newest sweep still running at the last split
   logic [31:0] matched_events;             // EVENTS at the last match_status
 
   function automatic int outcome_count();
@@ -247,6 +248,7 @@ module anteater_tb;
     foreach (outcome[i]) begin
       if (outcome[i] != null && held[i]) outcome[i].skip_newest = 1'b1;
       held[i] = 1'b0;
+      found_running[i] = outcome[i] != null && outcome[i].skip_newest;
     end
     foreach (outcome[i]) begin
       if (outcome[i] == null || !outcome[i].token_waiting() || outcome[i].skip_newest) continue;
@@ -258,6 +260,7 @@ module anteater_tb;
       end
       outcome[free] = outcome[i].copy();
       outcome[free].skip_newest = 1'b1;
+      found_running[free] = 1'b1;
       foreach (cv_expected[k]) cv_expected[k].options[free] = cv_expected[k].options[i];
     end
   endfunction
@@ -318,6 +321,7 @@ module anteater_tb;
     foreach (outcome[i]) begin
       outcome[i] = null;
       held[i] = 1'b0;
+      found_running[i] = 1'b0;
     end
     outcome[0] = model;
     following = 1'b1;
@@ -334,6 +338,10 @@ module anteater_tb;
   longint la_beats = 0;
   longint dv_beats = 0;
   longint cv_beats = 0;
+  longint la_sof_cycle = -1;               // last accepted SOF of each input
+  longint dv_sof_cycle = -1;
+  longint la_next_cycle = -1;              // first active look-ahead beat after that SOF
+  longint la_line_cycle = -1;              // last accepted look-ahead line end
 
   // throughput of the corrected stream
   longint frame_first = -1;
@@ -431,6 +439,9 @@ module anteater_tb;
       end else begin
         model.la_beat(la_tdata, la_tuser, la_tlast);
       end
+      if (la_tuser == 2'b01) la_sof_cycle = core_cycle;
+      else if (la_tuser == 2'b00 && la_next_cycle < la_sof_cycle) la_next_cycle = core_cycle;
+      if (!la_tuser[1] && la_tlast) la_line_cycle = core_cycle;
       la_beats++;
     end
     if (dv_accept) begin
@@ -451,6 +462,7 @@ module anteater_tb;
       beat.user = dv_tuser;
       beat.last = dv_tlast;
       cv_expected.push_back(beat);
+      if (dv_tuser == 2'b01) dv_sof_cycle = core_cycle;
       dv_beats++;
     end
     la_fired = la_accept;
@@ -533,6 +545,10 @@ module anteater_tb;
         send_beat(stream, bench_functions::pixel_beat(frame.scene, frame.content, 2 * b, y), {1'b0, 1'(y == 0 && b == 0)},
                   1'(b == beats_per_line - 1), frame.gap_percent);
         if (video_abort[stream]) return;
+        if (y == 0 && b == 0 && frame.sof_gap > 0) begin
+          drive_stream(stream, 1'b0, '0, '0, 1'b0);
+          core_wait(frame.sof_gap);
+        end
       end
       if (y == frame.short_line && frame.short_gap > 0) begin
         drive_stream(stream, 1'b0, '0, '0, 1'b0);
@@ -2630,6 +2646,476 @@ module anteater_tb;
     check_quiet();
   endtask
 
+  // SHORT SOURCE
+  // Both streams carry fewer lines than ACTIVE_HEIGHT, so every frame closes early at
+  // the next SOF of its own stream. A look-ahead frame that closes early is never swept,
+  // so each delayed frame reuses the half and configuration of the one before, and each
+  // early close of an enabled look-ahead frame counts one late sweep. From one frame to
+  // the next the delayed SOF steps through one line and one cycle before the look-ahead
+  // SOF, the same cycle, and one cycle and one line after it.
+  localparam int SHORT_PHASES = 5;
+  // With five full-height frames, frame M is a dark frame of the flash, so frame M + 1
+  // steps up and is attenuated, and its gains differ from the unity gains of fresh frame M.
+  localparam int SHORT_FULL = 5;
+  localparam int SHORT_RECOVERY = 5;       // periods from the ACTIVE write on
+  localparam int STALE_FULL = 4;
+  localparam int STALE_FRAMES = 64;
+  localparam int STALE_LINES = 8;          // of a 12-line programme
+  localparam int STALE_ROW = 2;
+
+  function automatic int phase_offset(config_t cfg, int step);
+    int line;
+    line = cfg.active_width / 2;
+    case (step % SHORT_PHASES)
+      0: return -line;
+      1: return -1;
+      2: return 0;
+      3: return 1;
+      default: return line;
+    endcase
+  endfunction
+
+  function automatic bit delayed_gains_unity(config_t cfg);
+    logic [31:0] word;
+    for (int r = 0; r < rows_used(cfg); r++) begin
+      for (int c = 0; c < cols_used(cfg); c++) begin
+        word = model.gain_mem[2 * (r % 2) + c % 2][(r / 2) * half_columns() + c / 2];
+        if ((model.dv_half ? word[31:16] : word[15:0]) != 16'(UNITY_GAIN)) return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  function automatic bit row_flagged(config_t cfg, int row);
+    logic [47:0] word;
+    for (int c = 0; c < cols_used(cfg); c++) begin
+      word = model.hist_mem[c % 2][row * half_columns() + c / 2];
+      if (!word[36] || int'(word[35:33]) < cfg.flash_limit) return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // Look-ahead frame n beside delayed frame n - 1, whose SOF comes offset cycles after the
+  // look-ahead SOF, or before it when offset is negative. The late-sweep count must grow by
+  // exactly late, and with held set the violation count must not grow.
+  task automatic short_period(config_t cfg, scene_t scene, inout int n, input int la_lines, int dv_lines,
+                              int offset, int late, bit held, string label, bit show,
+                              inout logic [31:0] events);
+    frame_t la_frame, dv_frame;
+    logic [31:0] previous, expected;
+    int counted;
+    la_frame = bench_functions::make_frame(scene, n, cfg.active_width, la_lines);
+    dv_frame = bench_functions::make_frame(scene, n - 1, cfg.active_width, dv_lines);
+    if (offset < 0) la_frame.start_delay = -offset;
+    else dv_frame.start_delay = offset;
+    video_period(la_frame, dv_frame, blanking_cycles(cfg));
+    if (dv_sof_cycle - la_sof_cycle != longint'(offset))
+      report($sformatf("bench: the SOF of delayed frame %0d came %0d cycles after the look-ahead SOF, not %0d",
+                       n - 1, dv_sof_cycle - la_sof_cycle, offset));
+    check_quiet();
+
+    previous = events;
+    read_events(events);
+    void'(model.ahb_read(REG_EVENTS, expected));
+    if (show)
+      $display("%0.1f ns: %s, delayed frame %0d at offset %0d: EVENTS %h, model %h", $realtime, label, n - 1,
+               offset, events, expected);
+    counted = int'(8'(events[15:8] - previous[15:8]));
+    if (counted != late)
+      report($sformatf("%s, delayed frame %0d at offset %0d: %0d late sweeps counted (EVENTS %h, then %h), where %0d are due",
+                       label, n - 1, offset, counted, previous, events, late));
+    if (held && events[7:0] !== previous[7:0])
+      report($sformatf("%s, delayed frame %0d at offset %0d: the violation count grew, so a frame that closed early was swept (EVENTS %h, then %h)",
+                       label, n - 1, offset, previous, events));
+    n++;
+  endtask
+
+  // Full-height frames, the first one without a delayed frame.
+  task automatic full_frames(config_t cfg, scene_t scene, inout int n, input int count);
+    for (int i = 0; i < count; i++) begin
+      video_period(raster_frame(cfg, scene, n), i > 0 ? raster_frame(cfg, scene, n - 1) : bench_functions::no_frame(),
+                   blanking_cycles(cfg));
+      check_quiet();
+      n++;
+    end
+  endtask
+
+  // The look-ahead source drops to source_lines and the delayed one follows a frame later.
+  // The look-ahead frames must carry a violation, so that a sweep for any of them would
+  // change the gains.
+  task automatic short_episode(config_t cfg, scene_t scene, inout int n, input int source_lines, int drop_offset,
+                               int offsets [$], string label, bit show, inout logic [31:0] events);
+    logic [31:0] expected;
+    phase($sformatf("%s: source of %0d lines, %0d programmed", label, source_lines, cfg.active_height));
+    read_events(events);
+    short_period(cfg, scene, n, source_lines, cfg.active_height, drop_offset, 0, 1'b0, label, show, events);
+    foreach (offsets[i]) begin
+      short_period(cfg, scene, n, source_lines, source_lines, offsets[i], 1, 1'b1, label, show, events);
+      if (!model.violation)
+        report($sformatf("%s: look-ahead frame %0d carries no violation, so a wrong sweep would not show", label, n - 2));
+    end
+    if (!show) begin
+      void'(model.ahb_read(REG_EVENTS, expected));
+      $display("%0.1f ns: %s, %0d frames at offset %0d: EVENTS %h, model %h", $realtime, label, offsets.size(),
+               offsets[0], events, expected);
+    end
+  endtask
+
+  // ACTIVE is written to the source's height while a look-ahead frame is open. The copy
+  // after the next early close applies at the SOF after it, to look-ahead frame M, which
+  // closes at its counted end. Delayed frame M - 1 still carries the old height, and M's
+  // sweep must run beside it once it has passed M's last line. Delayed frame M then takes
+  // M's token, and the late count stops growing.
+  task automatic short_recovery(config_t cfg, scene_t scene, inout int n, input int source_lines, int offsets [$],
+                                string label, bit show, inout logic [31:0] events);
+    config_t short_cfg;
+    logic [31:0] settled;
+    short_cfg = cfg;
+    short_cfg.active_height = source_lines;
+    write_geometry(REG_ACTIVE, {5'b0, 11'(source_lines), 5'b0, 11'(cfg.active_width)});
+    check_derived(short_cfg);
+    phase($sformatf("%s: ACTIVE_HEIGHT %0d written, look-ahead frame %0d is frame M", label, source_lines, n + 1));
+    foreach (offsets[i]) begin
+      short_period(cfg, scene, n, source_lines, source_lines, offsets[i], i < 2 ? 1 : 0, i == 0, label,
+                   show || i > 0, events);
+      if (i == 1) settled = events;
+      if (i > 0 && (model.sweep_pending || !model.token_waiting()))
+        report($sformatf("model: look-ahead frame %0d has no token waiting for its delayed frame", n - 1));
+    end
+    if (events[15:8] !== settled[15:8])
+      report($sformatf("%s: late sweeps still counted from delayed frame M on (EVENTS %h, then %h)", label, settled,
+                       events));
+    video_period(bench_functions::no_frame(), bench_functions::make_frame(scene, n - 1, cfg.active_width, source_lines),
+                 blanking_cycles(cfg));
+    check_quiet();
+  endtask
+
+  // Full frames, an episode that steps twice through the offsets, and the recovery, in
+  // which delayed frame M - 1 runs at offset step recovery_step beside frame M.
+  task automatic short_run(config_t cfg, scene_t scene, int source_lines, int recovery_step, string label);
+    int n, episode [$], recovery [$];
+    logic [31:0] events;
+    configure(cfg);
+    n = 1;
+    phase($sformatf("%s: full-height frames", label));
+    full_frames(cfg, scene, n, SHORT_FULL);
+    for (int step = 0; step < 2 * SHORT_PHASES; step++) episode.push_back(phase_offset(cfg, step));
+    for (int step = 0; step < SHORT_RECOVERY; step++)
+      recovery.push_back(phase_offset(cfg, recovery_step + SHORT_PHASES - 1 + step));
+    short_episode(cfg, scene, n, source_lines, 0, episode, label, 1'b1, events);
+    if (delayed_gains_unity(cfg))
+      report($sformatf("%s: the delayed frames reuse unity gains, so a wrong pairing would not show", label));
+    short_recovery(cfg, scene, n, source_lines, recovery, label, 1'b1, events);
+  endtask
+
+  // STALE TILE ROW
+  // Row STALE_ROW lies below the source's last line. Before the episode only that row
+  // flashes, and its area stays under AREA_LIMIT, so it is flagged with unity gain. In the
+  // episode rows 0 and 1 flash and carry a violation at every frame, and each delayed SOF
+  // comes one cycle after the look-ahead SOF. The stale row's history is never updated
+  // again, and the row must keep unity gain and a zero integrator.
+  task automatic stale_row();
+    config_t cfg, quiet_cfg;
+    scene_t scene;
+    int n, episode [$], recovery [$];
+    logic [31:0] events, gain, record;
+    string label, words;
+    label = "stale row";
+    cfg = small_config(64, 12);
+    cfg.area_limit = 300;                  // over the stale row alone, under rows 0 and 1
+    cfg.trim_step = 8'hFF;
+    cfg.out_ceiling = 16'h0100;
+    quiet_cfg = cfg;
+    quiet_cfg.enable = 1'b0;
+    scene = default_scene(cfg.tile_width, cfg.tile_height);
+    scene.bright = 900;
+    scene.dark = 600;
+    scene.flash_first[0] = 1;
+    scene.flash_last[0] = STALE_FULL;
+    scene.flash_first[1] = STALE_FULL + 1;
+    scene.flash_last[1] = 1 << 20;
+    for (int c = 0; c < cols_used(cfg); c++) begin
+      scene.flash_mask[0][STALE_ROW][c] = 1'b1;
+      scene.flash_mask[1][0][c] = 1'b1;
+      scene.flash_mask[1][1][c] = 1'b1;
+    end
+    configure(cfg);
+    n = 1;
+    phase($sformatf("%s: full-height frames, row %0d flashing", label, STALE_ROW));
+    full_frames(cfg, scene, n, STALE_FULL);
+    if (!row_flagged(cfg, STALE_ROW) || model.violation || !delayed_gains_unity(cfg))
+      report($sformatf("%s: row %0d flagged %0b, violation %0b, unity gains %0b before the episode, where 1, 0, 1 are meant",
+                       label, STALE_ROW, row_flagged(cfg, STALE_ROW), model.violation, delayed_gains_unity(cfg)));
+
+    repeat (STALE_FRAMES) episode.push_back(1);
+    repeat (SHORT_RECOVERY) recovery.push_back(1);
+    short_episode(cfg, scene, n, STALE_LINES, 1, episode, label, 1'b0, events);
+    short_recovery(cfg, scene, n, STALE_LINES, recovery, label, 1'b0, events);
+
+    // stale row in bypass, against the model and unity
+    configure(quiet_cfg);
+    wait_window_open();
+    read_memories(cfg, 1'b0);
+    begin_ops();
+    for (int c = 0; c < cols_used(cfg); c++) begin
+      ahb_ops.push_back(window_read_op(3, 2 * (STALE_ROW % 2) + c % 2, (STALE_ROW / 2) * half_columns() + c / 2, 0));
+      ahb_ops.push_back(window_read_op(2, c % 2, STALE_ROW * half_columns() + c / 2, 0));
+    end
+    ahb_run();
+    words = "";
+    for (int c = 0; c < cols_used(cfg); c++) begin
+      gain = ahb_ops[2 * c].rdata;
+      record = ahb_ops[2 * c + 1].rdata;
+      words = {words, $sformatf(" %h/%h", gain, record)};
+      if (gain !== {2{16'(UNITY_GAIN)}} || record[31:16] !== 16'h0)
+        report($sformatf("%s: tile (%0d, %0d) reads gain word %h and output record %h, where unity and a zero integrator are due",
+                         label, c, STALE_ROW, gain, record));
+    end
+    bus_release();
+    $display("%0.1f ns: %s %0d in bypass, gain word/output record by column:%s", $realtime, label, STALE_ROW, words);
+  endtask
+
+  // ORDER AT A COUNTED END
+  // The look-ahead frames run at full height, and each short delayed frame stays open to
+  // the next delayed SOF, so the sweep of the look-ahead frame beside it waits for that
+  // SOF. Every look-ahead frame from the second on carries a violation, so the violation
+  // count tells which frames were swept.
+  localparam int ORDER_FULL = 3;
+  localparam int ORDER_MISSING = 3;        // lines left out of a short delayed frame
+
+  typedef enum int {ON_END, ON_SOF, AFTER_BEAT, AFTER_IDLE} order_t;
+
+  // Start delay that puts the SOF of a frame started now into the given clk_core cycle.
+  function automatic int delay_to(longint cycle);
+    return int'(cycle - core_cycle - 1);
+  endfunction
+
+  // EVENTS against the model, then the growth of both counts against the rule. With
+  // flagged set, the last look-ahead frame must carry a violation.
+  task automatic count_check(string label, int late, int swept, bit flagged, inout logic [31:0] events);
+    logic [31:0] previous;
+    check_quiet();
+    previous = events;
+    read_events(events);
+    $display("%0.1f ns: %s: EVENTS %h", $realtime, label, events);
+    if (int'(8'(events[15:8] - previous[15:8])) != late || int'(8'(events[7:0] - previous[7:0])) != swept)
+      report($sformatf("%s: EVENTS %h, then %h, where %0d late sweeps and %0d sweeps with a violation are due",
+                       label, previous, events, late, swept));
+    if (flagged && !model.violation)
+      report($sformatf("%s: the last look-ahead frame carries no violation, so its sweep would not show", label));
+  endtask
+
+  // Look-ahead frames n and n + 1, delayed frames n - 1 (short) and n.
+  task automatic order_case(config_t cfg, scene_t scene, inout int n, input order_t order,
+                            inout logic [31:0] events);
+    frame_t la_frame, dv_short, dv_frame;
+    string label;
+    int line, blank, offset;
+    line = cfg.active_width / 2;
+    blank = blanking_cycles(cfg);
+    case (order)
+      ON_END:     label = "delayed SOF on the counted end";
+      ON_SOF:     label = "delayed SOF on the next look-ahead SOF";
+      AFTER_BEAT: label = "delayed SOF on the beat after the look-ahead SOF";
+      default:    label = "delayed SOF in an idle cycle after the look-ahead SOF";
+    endcase
+    phase($sformatf("%s, look-ahead frame %0d", label, n));
+    la_frame = raster_frame(cfg, scene, n);
+    dv_short = bench_functions::make_frame(scene, n - 1, cfg.active_width, cfg.active_height - ORDER_MISSING);
+    dv_frame = raster_frame(cfg, scene, n);
+
+    if (order == ON_END) begin
+      start_frame(LA, la_frame);
+      start_frame(DV, dv_short);
+      wait (!dv_request);
+      dv_frame.start_delay = delay_to(la_sof_cycle + longint'(cfg.active_height * line) - 1);
+      start_frame(DV, dv_frame);
+      wait (!la_request && !dv_request);
+      core_wait(blank);
+      if (dv_sof_cycle != la_line_cycle)
+        report($sformatf("bench: the SOF of delayed frame %0d came %0d cycles after the counted end, not on it",
+                         n, dv_sof_cycle - la_line_cycle));
+      // The SOF is taken after the close of n and finds no token. It counts a late sweep,
+      // and the sweep of n runs beside delayed frame n.
+      count_check(label, 1, 1, 1'b1, events);
+      n++;
+      // n + 1 alone, swept in the blanking
+      video_period(raster_frame(cfg, scene, n), bench_functions::no_frame(), blank);
+      count_check(label, 0, 1, 1'b1, events);
+      n++;
+      return;
+    end
+
+    // nothing counted while delayed frame n - 1 holds the sweep of n
+    video_period(la_frame, dv_short, blank);
+    count_check(label, 0, 0, 1'b1, events);
+    n++;
+
+    offset = order == ON_SOF ? 0 : 1;
+    la_frame = raster_frame(cfg, scene, n);
+    if (order == AFTER_IDLE) la_frame.sof_gap = 1;
+    dv_frame.start_delay = offset;
+    video_period(la_frame, dv_frame, blank);
+    if (dv_sof_cycle - la_sof_cycle != longint'(offset) || (la_next_cycle == dv_sof_cycle) != (order == AFTER_BEAT))
+      report($sformatf("bench: delayed SOF %0d cycles after the look-ahead SOF, whose next beat came %0d cycles after it",
+                       dv_sof_cycle - la_sof_cycle, la_next_cycle - la_sof_cycle));
+    // One late sweep at the SOF. The sweep of n runs beside delayed frame n unless the
+    // look-ahead side has taken a second beat, and then the close of n + 1 replaces it.
+    // The sweep of n + 1 follows in the blanking.
+    count_check(label, 1, order == AFTER_BEAT ? 1 : 2, 1'b1, events);
+    n++;
+  endtask
+
+  task automatic counted_end_order();
+    config_t cfg;
+    scene_t scene;
+    int n;
+    logic [31:0] events;
+    cfg = small_config(64, 12);
+    cfg.out_ceiling = 16'h0100;
+    scene = flash_scene(cfg, 40, 32'h0DE2);
+    scene.bright = 900;
+    scene.dark = 600;
+    configure(cfg);
+    n = 1;
+    phase("counted end order: full-height frames");
+    full_frames(cfg, scene, n, ORDER_FULL);
+    read_events(events);
+    for (int order = ON_END; order <= AFTER_IDLE; order++) order_case(cfg, scene, n, order_t'(order), events);
+  endtask
+
+  // SWEEP RUNNING OVER AN EARLY CLOSE
+  // The sweep of full look-ahead frame N covers TILE_COLUMNS x 17 tiles and starts just
+  // after N closes. Frame N + 1 of one line opens while it runs and closes early at the
+  // SOF of frame N + 2. Delayed frame N opens one line or one cycle after that close,
+  // before the sweep of N has ended. The newest token was taken, so delayed frame N reuses
+  // the half of the frame before, and it counts no late sweep, because a look-ahead frame
+  // has closed since the sweep started. The early close counts one.
+  // The delayed SOF is kept out of the cycle of the early close, where the counter would
+  // merge a wrong count with the count of the close.
+  // The model sweeps at once, so both outcomes of each delayed SOF are followed, and the
+  // corrected beats must keep the one in which the sweep still runs.
+  localparam int RUNNING_FULL = 1;
+  localparam int RUNNING_GAP = 60;         // cycles after the close of N, once its sweep has started
+  localparam int RUNNING_LINES = 1;        // of frame N + 1, fewer than a tile row
+  localparam int RUNNING_SETTLE = 100;     // cycles after the delayed SOF, for the status copy
+
+  function automatic bit lead_found_running();
+    foreach (outcome[i]) if (outcome[i] != null && outcome[i] == model) return found_running[i];
+    return 1'b0;
+  endfunction
+
+  // Look-ahead frames n (short) and n + 1, and delayed frame n - 1 from delay cycles after
+  // the SOF of n + 1. The delayed copy of an earlier short frame opens first, to take the
+  // token that the sweep of n - 1 replaces.
+  task automatic running_stretch(config_t cfg, scene_t scene, inout int n, input int delay, frame_t dv_short,
+                                 string label, inout logic [31:0] events);
+    frame_t la_short, la_frame, dv_frame;
+    longint short_sof, dv_sof;
+    int short_cycles, lead;
+    short_cycles = RUNNING_LINES * cfg.active_width / 2;
+    la_short = bench_functions::make_frame(scene, n, cfg.active_width, RUNNING_LINES);
+    la_short.start_delay = RUNNING_GAP;
+    la_frame = raster_frame(cfg, scene, n + 1);
+    dv_frame = raster_frame(cfg, scene, n - 1);
+    lead = 1 + RUNNING_GAP + short_cycles + delay;
+    dv_sof = core_cycle + longint'(lead);
+    phase($sformatf("%s: look-ahead frame %0d closes early, delayed frame %0d opens %0d cycles after",
+                    label, n, n - 1, delay));
+    start_frame(LA, la_short);
+    start_frame(DV, dv_short);
+    wait (!dv_request);
+    dv_frame.start_delay = delay_to(dv_sof);
+    start_frame(DV, dv_frame);
+    wait (!la_request);
+    short_sof = la_sof_cycle;
+    start_frame(LA, la_frame);
+
+    // While n + 1 is open, EVENTS holds the copy taken after the early close of n. The
+    // early close counts, and the sweep of n - 1 has started.
+    core_wait(delay + RUNNING_SETTLE);
+    count_check($sformatf("%s, delayed frame %0d", label, n - 1), 1, 1, 1'b0, events);
+    wait (!la_request && !dv_request);
+    if (la_sof_cycle - short_sof != longint'(short_cycles) || dv_sof_cycle - la_sof_cycle != longint'(delay))
+      report($sformatf("bench: look-ahead frame %0d lasted %0d cycles and delayed frame %0d opened %0d cycles after the next SOF, not %0d and %0d",
+                       n, la_sof_cycle - short_sof, n - 1, dv_sof_cycle - la_sof_cycle, short_cycles, delay));
+    if (outcome_count() != 1)
+      report($sformatf("%s: %0d outcomes agree with delayed frame %0d", label, outcome_count(), n - 1));
+    else if (!lead_found_running())
+      report($sformatf("%s: delayed frame %0d took the token of look-ahead frame %0d, so that sweep had ended",
+                       label, n - 1, n - 1));
+    n += 2;
+  endtask
+
+  task automatic running_sweep();
+    config_t cfg;
+    scene_t scene;
+    frame_t dv_short;
+    int n, delays [2];
+    logic [31:0] events;
+    string label;
+    label = "sweep running over an early close";
+    cfg = small_config(16 * tile_columns, 4 * GRID_ROWS);
+    cfg.out_ceiling = 16'h0100;
+    scene = flash_scene(cfg, 40, 32'h0C1A);
+    scene.bright = 900;
+    scene.dark = 600;
+    // A fresh history looks for a rise first, so the flash starts at frame 0 and frame 2
+    // steps up. That step keeps every later full frame flagged.
+    scene.flash_first[0] = 0;
+    // flagged tiles in row 0, so that a delayed frame of one line tells the tokens apart
+    for (int c = 0; c < cols_used(cfg); c += 3) scene.flash_mask[0][0][c] = 1'b1;
+    delays = '{cfg.active_width / 2, 1};
+    configure(cfg);
+    n = 1;
+    phase($sformatf("%s: full-height frames", label));
+    full_frames(cfg, scene, n, RUNNING_FULL);
+    read_events(events);
+
+    start_following();
+    video_period(raster_frame(cfg, scene, n), raster_frame(cfg, scene, n - 1), 0);
+    n++;
+    late_sweeps = 1'b1;
+    dv_short = bench_functions::no_frame();
+    foreach (delays[i]) begin
+      running_stretch(cfg, scene, n, delays[i], dv_short, label, events);
+      dv_short = bench_functions::make_frame(scene, n - 2, cfg.active_width, RUNNING_LINES);
+    end
+    core_wait(blanking_cycles(cfg));
+    late_sweeps = 1'b0;
+    match_status();
+    following = 1'b0;
+    // the sweep of the last full frame
+    count_check(label, 0, 1, 1'b1, events);
+  endtask
+
+  task automatic test_short_source();
+    config_t cfg;
+    scene_t scene;
+
+    // 16 x 4 tiles, 8 lines of a 12-line programme
+    cfg = small_config(64, 12);
+    scene = flash_scene(cfg, 40, 32'h5407);
+    scene.flash_mask[0][0][1] = 1'b1;
+    scene.flash_mask[0][1][2] = 1'b1;
+    scene.flash_mask[0][2][0] = 1'b1;
+    short_run(cfg, scene, 8, SHORT_PHASES - 1, "16 x 4 tiles");
+
+    // the tile height of 1080p, 100 lines of a 128-line programme
+    cfg = small_config(32, 128);
+    cfg.tile_height = 64;
+    scene = default_scene(cfg.tile_width, cfg.tile_height);
+    scene.flash_first[0] = 1;
+    scene.flash_last[0] = 1 << 20;
+    scene.flash_mask[0][0][0] = 1'b1;
+    scene.flash_mask[0][1][1] = 1'b1;
+    short_run(cfg, scene, 100, 0, "16 x 64 tiles");
+
+    stale_row();
+    counted_end_order();
+    running_sweep();
+  endtask
+
   function automatic config_t random_thresholds(config_t cfg);
     cfg.step_threshold = $urandom_range(1500, 20000);
     cfg.dark_threshold = $urandom_range(20000, 65535);
@@ -2695,9 +3181,9 @@ module anteater_tb;
   endtask
 
   // One process a test, so that each compiles on its own.
-  localparam string TESTS [14] = '{"workload", "duty", "reset_core", "reset_fab", "reset_fs", "reset_min",
+  localparam string TESTS [15] = '{"workload", "duty", "reset_core", "reset_fab", "reset_fs", "reset_min",
                                    "pairing", "stamps", "tables", "raster", "random", "short_vblank",
-                                   "vblank_zero", "early_close"};
+                                   "vblank_zero", "early_close", "short_source"};
   int test_index = -1;
   bit test_done = 1'b0;
 
@@ -2715,6 +3201,7 @@ module anteater_tb;
   initial begin wait (test_index == 11); test_short_vblank(); test_done = 1'b1; end
   initial begin wait (test_index == 12); test_vblank_zero();  test_done = 1'b1; end
   initial begin wait (test_index == 13); test_early_close();  test_done = 1'b1; end
+  initial begin wait (test_index == 14); test_short_source(); test_done = 1'b1; end
 
   // About three times the simulated time of each run.
   function automatic real watchdog_bound(string name);
@@ -2722,6 +3209,7 @@ module anteater_tb;
       "reset_min":          return 8.0e6;
       "stamps", "tables":   return 6.0e6;
       "workload", "random": return 5.0e6;
+      "short_source":       return 4.5e6;
       default:              return 3.0e6;
     endcase
   endfunction
diff --git a/tb/anteater_tb_pkg.sv b/tb/anteater_tb_pkg.sv
index a334db9..bb3536f 100644
--- a/tb/anteater_tb_pkg.sv
+++ b/tb/anteater_tb_pkg.sv
@@ -175,6 +175,7 @@ package anteater_tb_pkg;
     int   gap_percent;                   // chance of an idle cycle before a beat
     int   anc_percent;                   // chance of an ancillary beat before a beat
     int   start_delay;                   // clk_core cycles before the first beat
+    int   sof_gap;                       // idle clk_core cycles after the SOF beat
     int   short_line;                    // line that ends early, -1 for none
     int   short_pixels;                  // pixels sent on that line
     int   short_gap;                     // idle clk_core cycles after it
@@ -363,6 +364,7 @@ package anteater_tb_pkg;
       frame.gap_percent = 0;
       frame.anc_percent = 0;
       frame.start_delay = 0;
+      frame.sof_gap = 0;
       frame.short_line = -1;
       frame.short_pixels = 0;
       frame.short_gap = 0;
@@ -380,6 +382,7 @@ package anteater_tb_pkg;
       frame.gap_percent = 0;
       frame.anc_percent = 0;
       frame.start_delay = 0;
+      frame.sof_gap = 0;
       frame.short_line = -1;
       frame.short_pixels = 0;
       frame.short_gap = 0;
