// Frame pairing, configuration copies, sweep scheduling, initialization and status.
module frame_ctrl
  import anteater_pkg::*;
#(
  parameter int TILE_COLUMNS = 30
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,

  input  logic        la_valid,
  input  logic        la_sof,
  input  logic        la_ancillary,
  input  logic        la_last,
  input  logic        dv_valid,
  input  logic        dv_sof,
  input  logic        dv_ancillary,
  input  logic        dv_last,
  input  logic        out_valid,
  input  logic        out_sof,
  input  logic        out_ancillary,
  input  logic        out_last,

  output cfg_t        la_cfg,
  output logic        la_fresh,
  output logic [7:0]  la_stamp,
  output geom_t       dv_geom,
  output logic        dv_enable,
  output logic        dv_half,
  output geom_t       frame_geom,
  output logic        frame_enable,

  input  logic        meter_in_busy,
  input  logic        history_busy,
  input  logic        meter_out_busy,
  output logic        predictor_clear,
  input  logic [21:0] predictor_area,
  input  logic        predictor_violation,

  output logic        sweep_start,
  input  logic        sweep_busy,
  input  logic        sweep_done,
  output logic [4:0]  sweep_cols,
  output logic [4:0]  sweep_rows,
  output logic [2:0]  sweep_flash_limit,
  output loop_t       sweep_loop,
  output logic        sweep_fresh,
  output logic        sweep_violation,
  output logic        sweep_trim,
  output logic        sweep_half,

  output logic        init_active,
  output logic [7:0]  init_address,
  output logic        core_ready,
  output logic        core_bypass,

  output logic        copy_enable,
  output logic        copy_once,
  input  logic        copy_valid,
  input  cfg_t        copy_cfg,
  output status_t     status
);

  cfg_t la_now;      // configuration of the look-ahead beat in this cycle

  // INITIALIZATION PASS
  logic       init_active_q;
  logic [7:0] init_address_q;

  logic init_clock;

  clock_gate u_init_gate (
    .clk     (clk),
    .enable  (reset | init_active_q),
    .scan_en (scan_en),
    .gclk    (init_clock)
  );

  always_ff @(posedge init_clock) begin
    if (reset) begin
      init_active_q <= 1'b1;
      init_address_q <= '0;
    end else begin
      init_active_q <= init_address_q != 8'hFF;
      init_address_q <= init_address_q + 8'd1;
    end
  end

  // core_ready crosses to clk_fab, so it comes straight from a flop.
  always_ff @(posedge clk) begin
    if (reset) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= ~init_active_q;
    end
  end

  assign init_active = init_active_q;
  assign init_address = init_address_q;

  // LOOK-AHEAD STREAM
  logic la_start;
  logic la_open;
  logic la_end;
  logic la_early;
  logic la_close;
  logic la_boundary;   // the only beats that can close a frame

  assign la_start = la_valid & ~la_ancillary & la_sof;
  assign la_boundary = la_valid & ~la_ancillary & (la_sof | la_last);
  assign la_close = la_end | la_early;

  raster_pos u_la_position (
    .clk            (clk),
    .reset          (reset),
    .beat_valid     (la_valid),
    .beat_sof       (la_sof),
    .beat_ancillary (la_ancillary),
    .beat_last      (la_last),
    .active_width   (la_now.geom.active_width),
    .active_height  (la_now.geom.active_height),
    .x              (),
    .y              (),
    .active         (),
    .frame_open     (la_open),
    .in_raster      (),
    .frame_end      (la_end),
    .early_close    (la_early)
  );

  // PENDING COPY
  // Until the first copy, frames run disabled at the reset size of the registers. Only the
  // fields that decide a frame's end and its fresh bit are reset.
  cfg_t pending_q;
  logic pending_clock;

  clock_gate u_pending_gate (
    .clk     (clk),
    .enable  (reset | copy_valid),
    .scan_en (scan_en),
    .gclk    (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    if (reset) begin
      pending_q.enable <= 1'b0;
      pending_q.geom.active_width <= 11'd1920;
      pending_q.geom.active_height <= 11'd1080;
      pending_q.geom.tile_width <= 8'(4 * ((1920 + 4 * TILE_COLUMNS - 1) / (4 * TILE_COLUMNS)));
      pending_q.geom.tile_height <= 8'd64;
    end else begin
      pending_q <= copy_cfg;
    end
  end

  // A copy in flight when a frame opens lands during the frame and waits for the next SOF.
  assign copy_enable = core_ready & ~la_open;

  // The copy after an early close waits for the closed frame's capture, so that the
  // status it carries holds that frame's area.
  logic early_copy_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      early_copy_q <= 1'b0;
      copy_once <= 1'b0;
    end else begin
      early_copy_q <= la_early | (early_copy_q & ~capture);
      copy_once <= early_copy_q & capture;
    end
  end

  // LOOK-AHEAD COPY
  cfg_t       look_q;
  logic       fresh_q;
  logic       first_q;
  logic [7:0] stamp_q;
  logic       fresh_now;

  assign fresh_now = first_q
                   | (pending_q.enable != look_q.enable)
                   | (pending_q.geom.active_width != look_q.geom.active_width)
                   | (pending_q.geom.active_height != look_q.geom.active_height)
                   | (pending_q.geom.tile_width != look_q.geom.tile_width)
                   | (pending_q.geom.tile_height != look_q.geom.tile_height);

  logic look_clock;

  clock_gate u_look_gate (
    .clk     (clk),
    .enable  (reset | la_start),
    .scan_en (scan_en),
    .gclk    (look_clock)
  );

  // Only the enable bit is reset. The other fields hold until the first SOF loads them.
  always_ff @(posedge look_clock) begin
    if (reset) begin
      look_q.enable <= 1'b0;
    end else begin
      look_q <= pending_q;
    end
  end

  always_ff @(posedge look_clock) begin
    if (reset) begin
      fresh_q <= 1'b0;
      first_q <= 1'b1;
      stamp_q <= '0;
    end else begin
      fresh_q <= fresh_now;
      first_q <= 1'b0;
      stamp_q <= stamp_q + 8'd1;
    end
  end

  // The units take the look-ahead frame's registered copy from the cycle after its
  // SOF, so the SOF decision at the west input register fans out to no one else.
  // Only this unit's own frame counting needs the new size in the SOF cycle.
  assign la_now = la_start ? pending_q : look_q;

  // SWEEP PENDING COPY
  // The closing frame's settings are taken at the close, because an early close replaces the
  // look-ahead copy in the same cycle. A frame that ends on its own SOF beat is in the
  // look-ahead copy only a cycle later, so it is taken then. The predictor result follows
  // once the last tile is in, and no sweep may start in between.
  logic       end_at_start;
  logic       end_at_start_q;
  logic       take_closing;
  geom_t      next_geom_q;
  logic       next_enable_q;
  loop_t      next_loop_q;
  logic [2:0] next_flash_limit_q;
  logic       next_fresh_q;
  logic       next_violation_q;
  logic       close_wait_q;       // closed, waiting for its last tile
  logic       next_valid_q;       // a sweep is pending
  logic       capture;
  logic       clear_wait_q;
  logic       sweep_begin;

  assign end_at_start = la_end & la_start & ~la_early;
  assign take_closing = (la_close & ~end_at_start) | end_at_start_q;
  // The closed frame's last tile leaves the meter and the updater within a fixed number
  // of cycles, and the next frame cannot complete a tile in fewer than 32 (three lines
  // of eight beats), so the capture waits a fixed drain time. Waiting for the meter to
  // go idle never ends when frames follow each other without a gap.
  localparam int DRAIN_CYCLES = 24;

  logic [4:0] drain_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_q <= '0;
    end else if (la_close) begin
      drain_q <= 5'(DRAIN_CYCLES);
    end else if (drain_q != '0) begin
      drain_q <= drain_q - 5'd1;
    end
  end

  assign capture = close_wait_q & (drain_q == 5'd1);

  // HISTORY PARAMETERS
  // Tiles of a closed frame still leave the meter and the updater during the drain, so
  // the updater and the predictor take the next frame's thresholds, stamp and fresh bit
  // only when the drain has ended, or at its SOF when no drain is pending.
  detect_t    hist_detect_q;
  logic       hist_fresh_q;
  logic [7:0] hist_stamp_q;
  logic       hist_at_start;

  assign hist_at_start = la_start & ~la_early & (~close_wait_q | capture);

  // The gate opens at every look-ahead SOF, which keeps the early close out of its enable.
  logic history_clock;

  clock_gate u_history_gate (
    .clk     (clk),
    .enable  (reset | la_start | capture),
    .scan_en (scan_en),
    .gclk    (history_clock)
  );

  always_ff @(posedge history_clock) begin
    if (reset) begin
      hist_fresh_q <= 1'b1;
      hist_stamp_q <= '0;
    end else if (hist_at_start) begin
      hist_fresh_q <= fresh_now;
      hist_stamp_q <= stamp_q + 8'd1;
    end else if (capture) begin
      hist_fresh_q <= fresh_q;
      hist_stamp_q <= stamp_q;
    end
  end

  always_ff @(posedge history_clock) begin
    if (hist_at_start) begin
      hist_detect_q <= pending_q.detect;
    end else if (capture) begin
      hist_detect_q <= look_q.detect;
    end
  end

  always_comb begin
    la_cfg = look_q;
    la_cfg.detect = hist_detect_q;
  end

  assign la_fresh = hist_fresh_q;
  assign la_stamp = hist_stamp_q;

  // A frame ends only on a beat with its SOF or a line end. The gate opens on those beats,
  // which keeps the counted end out of its enable.
  logic next_clock;

  clock_gate u_next_gate (
    .clk     (clk),
    .enable  (la_boundary | end_at_start_q),
    .scan_en (scan_en),
    .gclk    (next_clock)
  );

  always_ff @(posedge next_clock) begin
    if (take_closing) begin
      next_geom_q <= look_q.geom;
      next_loop_q <= look_q.loop;
      next_flash_limit_q <= look_q.detect.flash_limit;
      next_fresh_q <= fresh_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_enable_q <= 1'b0;
      end_at_start_q <= 1'b0;
      close_wait_q <= 1'b0;
      next_valid_q <= 1'b0;
    end else begin
      end_at_start_q <= end_at_start;
      if (take_closing) begin
        next_enable_q <= look_q.enable;
      end
      close_wait_q <= la_close | (close_wait_q & ~capture);
      if (capture) begin
        next_valid_q <= 1'b1;
      end else if (sweep_begin) begin
        next_valid_q <= 1'b0;
      end
    end
  end

  // The predictor clear of a frame that opens while the previous one is still draining waits
  // for that frame's capture, so the tail of the old area is not lost.
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_wait_q <= 1'b0;
    end else if (la_start) begin
      clear_wait_q <= pending_q.enable & (close_wait_q | la_early);
    end else if (capture) begin
      clear_wait_q <= 1'b0;
    end
  end

  assign predictor_clear = (la_start & pending_q.enable & ~close_wait_q & ~la_early)
                         | (capture & clear_wait_q);

  // DELAYED AND CORRECTED STREAMS
  logic        dv_start;
  logic        dv_open;
  logic [10:0] dv_y;
  logic out_start;
  logic out_open;
  logic out_end;
  logic out_early;
  logic out_expect_q;     // a delayed SOF has not yet left the pipeline
  logic out_enable_q;     // enable of the frame on the corrected stream
  logic delayed_busy;

  assign dv_start = dv_valid & ~dv_ancillary & dv_sof;
  assign out_start = out_valid & ~out_ancillary & out_sof;

  raster_pos u_dv_position (
    .clk            (clk),
    .reset          (reset),
    .beat_valid     (dv_valid),
    .beat_sof       (dv_sof),
    .beat_ancillary (dv_ancillary),
    .beat_last      (dv_last),
    .active_width   (dv_geom.active_width),
    .active_height  (dv_geom.active_height),
    .x              (),
    .y              (dv_y),
    .active         (),
    .frame_open     (dv_open),
    .in_raster      (),
    .frame_end      (dv_end),
    .early_close    ()
  );

  raster_pos u_out_position (
    .clk            (clk),
    .reset          (reset),
    .beat_valid     (out_valid),
    .beat_sof       (out_sof),
    .beat_ancillary (out_ancillary),
    .beat_last      (out_last),
    .active_width   (frame_geom.active_width),
    .active_height  (frame_geom.active_height),
    .x              (),
    .y              (),
    .active         (),
    .frame_open     (out_open),
    .in_raster      (),
    .frame_end      (out_end),
    .early_close    (out_early)
  );

  // The corrected stream leaves by the east edge, so its open state reaches the sweep
  // start through a flop. It then falls a cycle late, which only delays a sweep.
  logic out_open_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_expect_q <= 1'b0;
      out_enable_q <= 1'b0;
      out_open_q <= 1'b0;
    end else begin
      out_expect_q <= dv_start | (out_expect_q & ~out_start);
      out_open_q <= out_open;
      if (out_start) begin
        out_enable_q <= frame_enable;
      end
    end
  end

  assign delayed_busy = dv_open | out_expect_q | out_open_q;

  logic token_half_q;
  logic delayed_enable_q;
  logic delayed_half_q;

  // SWEEP SCHEDULE
  // A disabled frame touches no memory, so its token goes out as soon as the sweep before it
  // has finished, without waiting for the delayed stream.
  logic  running_q;
  geom_t sweep_geom_q;
  logic  sweep_enable_q;
  logic  sweep_finish;
  logic  trim_q;
  logic  units_idle;

  // A sweep may also run beside a delayed frame that opened after the pending close and
  // reads the newest token's half, when that delayed frame closes early after a short
  // blanking. The top arbitrates the output meter's record writes then. It waits for the
  // new SOF to reach the corrected stream, where the close of the previous frame sets the
  // trim flag.
  // The look-ahead side must then be closed, or have taken only its SOF beat, when the
  // delayed SOF arrives: the sweep then starts within the drain, before the next frame
  // can complete a tile, and reads in raster order faster than its tiles complete.
  logic  beside_q;
  logic  reads_newest;
  logic  la_sof_only_q;
  logic  la_quiet;
  logic  closed_early_q;   // the pending sweep's frame closed early
  logic  counted_pending;
  logic  counted_after;    // the same after this cycle's look-ahead beat
  logic  dv_past;

  assign reads_newest = ~delayed_enable_q | (delayed_half_q == token_half_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      la_sof_only_q <= 1'b0;
    end else if (la_start) begin
      la_sof_only_q <= 1'b1;
    end else if (la_valid & ~la_ancillary) begin
      la_sof_only_q <= 1'b0;
    end
  end

  // A look-ahead beat is taken ahead of a delayed beat of the same cycle, in both of these.
  assign la_quiet = ~la_open | la_start | la_end | (la_sof_only_q & ~(la_valid & ~la_ancillary));

  // A frame that closed early is never swept beside a delayed frame. Under a source shorter
  // than the programmed height the sweep would otherwise correct each delayed frame with
  // the gains of the frame before it.
  always_ff @(posedge clk) begin
    if (reset) begin
      closed_early_q <= 1'b0;
    end else if (la_close) begin
      closed_early_q <= la_early;
    end
  end

  assign counted_pending = (next_valid_q | close_wait_q) & ~closed_early_q;
  assign counted_after = la_close ? ~la_early : counted_pending;

  // A delayed frame that carries a taller geometry than the pending frame, as after ACTIVE
  // is lowered to a short source's height, never reaches its own counted end. Once it has
  // passed the pending frame's last line with the look-ahead side closed, the sweep runs
  // beside it, so that correct pairing returns.
  assign dv_past = dv_open & ~dv_start & (dv_y >= next_geom_q.active_height);

  always_ff @(posedge clk) begin
    if (reset) begin
      beside_q <= 1'b0;
    end else if (dv_start) begin
      beside_q <= counted_after & la_quiet;
    end else if (la_close) begin
      beside_q <= 1'b0;
    end else if (dv_past & counted_pending & ~la_open) begin
      beside_q <= 1'b1;
    end
  end

  assign units_idle = ~meter_in_busy & ~history_busy & ~meter_out_busy;
  // Otherwise an enabled sweep starts only while no look-ahead frame is open, so it
  // always reads the history of its own frame.
  assign sweep_begin = next_valid_q & ~close_wait_q & ~running_q & core_ready
                     & (~next_enable_q
                        | (~la_open & units_idle & ~delayed_busy)
                        | (~out_expect_q & beside_q & reads_newest));
  assign sweep_start = sweep_begin & next_enable_q;
  assign sweep_finish = running_q & (sweep_done | ~sweep_enable_q);

  // A sweep can start only while one is pending and none runs.
  logic sweep_ready;
  logic sweep_clock;

  assign sweep_ready = next_valid_q & ~close_wait_q & ~running_q & core_ready;

  clock_gate u_sweep_gate (
    .clk     (clk),
    .enable  (sweep_ready),
    .scan_en (scan_en),
    .gclk    (sweep_clock)
  );

  always_ff @(posedge sweep_clock) begin
    if (sweep_begin) begin
      sweep_geom_q <= next_geom_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      running_q <= 1'b0;
      sweep_enable_q <= 1'b0;
      trim_q <= 1'b0;
    end else begin
      if (sweep_begin) begin
        running_q <= 1'b1;
        sweep_enable_q <= next_enable_q;
      end else if (sweep_finish) begin
        running_q <= 1'b0;
      end
      if (sweep_start) begin
        trim_q <= 1'b0;
      end else if ((out_end | out_early) & out_enable_q) begin
        trim_q <= 1'b1;
      end
    end
  end

  assign sweep_cols = next_geom_q.cols_used;
  assign sweep_rows = next_geom_q.rows_used;
  assign sweep_flash_limit = next_flash_limit_q;
  assign sweep_loop = next_loop_q;
  assign sweep_fresh = next_fresh_q;
  assign sweep_violation = next_violation_q;
  assign sweep_trim = trim_q;

  // TOKEN
  // sweep_half also sets the gain write mask, so it must hold for the whole sweep. The token
  // half changes only when a sweep finishes, which keeps it steady.
  geom_t      token_geom_q;
  logic       token_enable_q;
  logic       token_new_q;
  logic [2:0] token_wait_q;
  logic       token_visible;
  logic       take;

  assign sweep_half = ~token_half_q;
  assign token_visible = token_new_q & (token_wait_q == 3'd0);
  assign take = dv_start & token_visible;

  // The gate stays open for the whole sweep, because its end depends on the memory arbitration.
  logic token_clock;

  clock_gate u_token_gate (
    .clk     (clk),
    .enable  (running_q),
    .scan_en (scan_en),
    .gclk    (token_clock)
  );

  always_ff @(posedge token_clock) begin
    if (sweep_finish) begin
      token_geom_q <= sweep_geom_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      token_enable_q <= 1'b0;
      token_half_q <= 1'b0;
      token_new_q <= 1'b0;
      token_wait_q <= '0;
    end else if (sweep_finish) begin
      token_enable_q <= sweep_enable_q;
      token_half_q <= token_half_q ^ sweep_enable_q;
      token_new_q <= 1'b1;
      token_wait_q <= 3'd7;
    end else begin
      if (take) begin
        token_new_q <= 1'b0;
      end
      if (token_wait_q != 3'd0) begin
        token_wait_q <= token_wait_q - 3'd1;
      end
    end
  end

  // DELAYED COPY
  // Until the first token the delayed height is one line, so the delayed frames close quickly
  // and cannot hold off the first sweep.
  geom_t delayed_geom_q;
  logic  delayed_clock;

  clock_gate u_delayed_gate (
    .clk     (clk),
    .enable  (reset | take),
    .scan_en (scan_en),
    .gclk    (delayed_clock)
  );

  always_ff @(posedge delayed_clock) begin
    if (reset) begin
      delayed_geom_q.active_height <= 11'd1;
    end else begin
      delayed_geom_q <= token_geom_q;
    end
  end

  always_ff @(posedge delayed_clock) begin
    if (reset) begin
      delayed_enable_q <= 1'b0;
      delayed_half_q <= 1'b0;
    end else begin
      delayed_enable_q <= token_enable_q;
      delayed_half_q <= token_half_q;
    end
  end

  assign frame_geom = delayed_geom_q;
  assign dv_geom = take ? token_geom_q : delayed_geom_q;
  assign frame_enable = delayed_enable_q;
  assign dv_enable = take ? token_enable_q : delayed_enable_q;
  assign dv_half = take ? token_half_q : delayed_half_q;

  // STATUS
  logic        violation_q;
  logic [21:0] flash_area_q;
  logic [7:0]  violation_count_q;
  logic [7:0]  late_count_q;
  logic        late;

  // FRAME ORDER
  // Delayed frame k pairs with look-ahead frame k. Its late sweep is decided once, at the
  // later of its delayed SOF and its look-ahead frame's close, and counts one unless the
  // frame takes that frame's token, or that frame is disabled and the delayed frame
  // passes at unity. unpaired_q counts the look-ahead frames opened and not yet paired
  // (up to three, the oldest is dropped beyond), waiting_q marks a delayed frame that
  // opened before its look-ahead frame closed. Tokens carry their frame's stamp, so a
  // delayed frame that takes a later frame's token pairs with that frame instead.
  // The pairing is worked out for every queue length at once from early registers, and
  // the close and the delayed end select among the results last.
  logic [1:0] unpaired_q;
  logic       waiting_q;
  logic [1:0] older_enable_q;     // enable of the two look-ahead frames before look_q's
  logic [2:0] sweep_tag_q;
  logic [2:0] token_tag_q;
  logic       dv_end;
  logic       la_open_before;
  logic [2:0] delta;              // token's stamp less the newest look-ahead frame's
  logic [1:0] queued;             // unpaired frames after this cycle's look-ahead SOF
  logic       own;
  logic       skip;
  logic [1:0] left_skip;
  logic       pair_enable;
  logic       late_pair;
  logic [1:0] unpaired_pair;
  logic       late_close;
  logic       waiting_left;
  logic [1:0] unpaired_next;
  logic       waiting_next;

  assign la_open_before = (la_open & ~la_start) | la_early;

  always_ff @(posedge look_clock) begin
    if (reset) begin
      older_enable_q <= '0;
    end else begin
      older_enable_q <= {older_enable_q[0], look_q.enable};
    end
  end

  // The pending frame's stamp follows while no sweep runs, so it holds the running sweep's.
  // The token takes it in the cycle after the sweep ends, seven cycles before it is visible.
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_tag_q <= '0;
      token_tag_q <= '0;
    end else begin
      if (~running_q) begin
        sweep_tag_q <= stamp_q[2:0] - 3'(la_open_before);
      end
      if (token_wait_q == 3'd7) begin
        token_tag_q <= sweep_tag_q;
      end
    end
  end

  // OLDEST UNPAIRED FRAME
  // It is queued - 1 frames behind the newest, so the token is ahead of it by
  // delta + queued - 1: own at zero, a later frame's at one or two.
  assign delta = token_tag_q - stamp_q[2:0] - 3'(la_start);
  assign queued = (la_start & (unpaired_q != 2'd3)) ? unpaired_q + 2'd1 : unpaired_q;

  always_comb begin
    own = 1'b0;
    skip = 1'b0;
    left_skip = 2'd0;
    pair_enable = la_now.enable;
    case (queued)
      2'd1: begin
        own = delta == 3'd0;
        skip = (delta == 3'd1) | (delta == 3'd2);
      end
      2'd2: begin
        own = delta == 3'd7;
        skip = (delta == 3'd0) | (delta == 3'd1);
        pair_enable = la_start ? look_q.enable : older_enable_q[0];
      end
      2'd3: begin
        own = delta == 3'd6;
        skip = (delta == 3'd7) | (delta == 3'd0);
        left_skip = {1'b0, delta == 3'd7};
        pair_enable = la_start ? older_enable_q[0] : older_enable_q[1];
      end
      default: ;
    endcase
  end

  assign late_pair = ~(take & (own | skip)) & (pair_enable | dv_enable);
  assign unpaired_pair = (take & skip) ? left_skip : queued - 2'd1;

  // DECISION
  // A waiting delayed frame is decided at its look-ahead close. One that ends, or meets
  // another delayed SOF, before that close cannot be that frame's copy, so the frame is
  // unpaired again. A new delayed SOF then waits for the same close.
  assign late_close = waiting_q & la_close & (look_q.enable | delayed_enable_q);
  assign waiting_left = waiting_q & ~la_close;

  always_comb begin
    late = late_close;
    unpaired_next = queued;
    waiting_next = 1'b0;
    if (waiting_left) begin
      waiting_next = dv_start | ~dv_end;
      unpaired_next = {1'b0, dv_end & ~dv_start};
    end else if (dv_start & (queued != 2'd0)) begin
      if ((queued == 2'd1) & la_open & ~la_end) begin
        waiting_next = 1'b1;
        unpaired_next = 2'd0;
      end else begin
        late = late_close | late_pair;
        unpaired_next = unpaired_pair;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      unpaired_q <= '0;
      waiting_q <= 1'b0;
    end else begin
      unpaired_q <= unpaired_next;
      waiting_q <= waiting_next;
    end
  end

  logic capture_clock;

  clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (reset | capture),
    .scan_en (scan_en),
    .gclk    (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    if (capture) begin
      next_violation_q <= predictor_violation;
    end
  end

  always_ff @(posedge capture_clock) begin
    if (reset) begin
      violation_q <= 1'b0;
      flash_area_q <= '0;
    end else if (next_enable_q) begin
      violation_q <= predictor_violation;
      flash_area_q <= predictor_area;
    end
  end

  // The late decision is deep and lies on the block's worst path. The counters are gated on
  // the events that can decide a frame or start a sweep instead, and their own conditions
  // stay in the data path.
  logic count_clock;

  clock_gate u_count_gate (
    .clk     (clk),
    .enable  (reset | la_boundary | dv_start | sweep_ready),
    .scan_en (scan_en),
    .gclk    (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (reset) begin
      violation_count_q <= '0;
      late_count_q <= '0;
    end else begin
      if (sweep_start & next_violation_q) begin
        violation_count_q <= violation_count_q + 8'd1;
      end
      if (late) begin
        late_count_q <= late_count_q + 8'd1;
      end
    end
  end

  assign status.frame = stamp_q;
  assign status.violation = violation_q;
  assign status.flash_area = flash_area_q;
  assign status.violation_count = violation_count_q;
  assign status.late_count = late_count_q;

  // BYPASS
  // Registered, because the fabric side synchronizes it.
  logic enabled_work;

  assign enabled_work = (la_open & la_now.enable)
                      | (delayed_busy & (dv_enable | frame_enable | out_enable_q))
                      | ((next_valid_q | close_wait_q) & next_enable_q)
                      | (running_q & sweep_enable_q) | sweep_busy
                      | meter_in_busy | history_busy | meter_out_busy
                      | pending_q.enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_bypass <= 1'b0;
    end else begin
      core_bypass <= core_ready & ~enabled_work;
    end
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(sweep_done && !(running_q && sweep_enable_q)));
      assert (!(sweep_begin && init_active_q));
      assert (!(copy_valid && copy_cfg.geom.cols_used > 5'(TILE_COLUMNS)));
    end
  end

endmodule
