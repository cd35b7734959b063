// Bilinear gain field of the delayed stream, two pixels per beat.
module gain_interp
  import anteater_pkg::*;
#(
  parameter int TILE_COLUMNS = 30
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset,

  input  logic             beat_valid,
  input  logic [39:0]      beat_data,
  input  logic [1:0]       beat_user,
  input  logic             beat_last,
  input  geom_t            geom,
  input  logic             enable,
  input  logic             half,
  input  logic             sweep_busy,

  output logic [3:0]       gain_req,
  output logic [3:0][7:0]  gain_address,
  input  logic [3:0][31:0] gain_rdata,

  // The pins of gain banks 0 and 1; a write on them lands at the next edge.
  input  logic [1:0]       bank_write,
  input  logic [1:0][7:0]  bank_address,
  input  logic [1:0][31:0] bank_wdata,
  input  logic [1:0][31:0] bank_wmask,

  output logic             out_valid,
  output logic [39:0]      out_data,
  output logic [1:0]       out_user,
  output logic             out_last,
  output logic [15:0]      out_gain0,
  output logic [15:0]      out_gain1
);

  // Segments prepared or in flight. Four cover the read and multiply latency at
  // one beat per cycle for every legal tile size.
  localparam int POINTER_WIDTH = 2;
  localparam int QUEUE_DEPTH = 1 << POINTER_WIDTH;

  typedef struct packed {
    logic [10:0] y;
    logic [6:0]  phase;      // lines since the last centre row, or since the SOF while top
    logic [4:0]  band;       // centre row above the line
    logic [4:0]  row;        // tile row of the line
    logic        top;        // above the first centre row
    logic [15:0] weight;     // vertical weight wy
  } line_t;

  typedef struct packed {
    logic [15:0] gain;       // gain at the segment start
    logic [29:0] step;       // (gr - gl) * RECIP_WIDTH
  } segment_t;

  localparam line_t FIRST_LINE = '{top: 1'b1, default: '0};

  function automatic line_t next_line(input line_t line, input logic [7:0] height, input logic [14:0] recip);
    logic at_centre;
    logic at_row;
    next_line = line;
    at_centre = ({1'b0, line.phase} + 8'd1) == height;
    at_row = ({1'b0, line.phase} + 8'd1) == {1'b0, height[7:1]};
    if (line.y != 11'h7FF) begin
      next_line.y = line.y + 11'd1;
    end
    if (line.top) begin
      next_line.phase = at_row ? 7'd0 : line.phase + 7'd1;
      next_line.top = ~at_row;
    end else begin
      next_line.phase = at_centre ? 7'd0 : line.phase + 7'd1;
      next_line.weight = at_centre ? 16'd0 : line.weight + 16'(recip);
      if (at_centre && line.band != 5'h1F) begin
        next_line.band = line.band + 5'd1;
      end
      if (at_row && line.row != 5'h1F) begin
        next_line.row = line.row + 5'd1;
      end
    end
  endfunction

  // FRAME SETTINGS
  logic        start;
  logic        frame_enable;
  logic        frame_half;
  logic [10:0] frame_width;
  logic [10:0] frame_height;
  logic [7:0]  tile_width;
  logic [7:0]  tile_height;
  logic [4:0]  cols;
  logic [4:0]  rows;
  logic [12:0] recip_width;
  logic [14:0] recip_height;
  logic        enable_now;
  logic [10:0] width_now;
  logic [10:0] height_now;
  logic [7:0]  tile_width_now;

  logic        frame_clock;

  assign start = beat_valid & ~beat_user[1] & beat_user[0];

  clock_gate u_frame_gate (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (frame_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_enable <= 1'b0;
    end else if (start) begin
      frame_enable <= enable;
    end
  end

  always_ff @(posedge frame_clock) begin
    frame_half <= half;
    frame_width <= geom.active_width;
    frame_height <= geom.active_height;
    tile_width <= geom.tile_width;
    tile_height <= geom.tile_height;
    cols <= geom.cols_used;
    rows <= geom.rows_used;
    recip_width <= geom.recip_width;
    recip_height <= geom.recip_height;
  end

  assign enable_now = start ? enable : frame_enable;
  assign width_now = start ? geom.active_width : frame_width;
  assign height_now = start ? geom.active_height : frame_height;
  assign tile_width_now = start ? geom.tile_width : tile_width;

  // RASTER POSITION
  logic [10:0] x;
  logic        active;
  logic        frame_open;
  logic        in_raster;
  logic        frame_end;
  logic        open_after;
  logic        last_line;

  raster_pos u_raster_pos (
    .clk            (clk),
    .reset          (reset),
    .beat_valid     (beat_valid),
    .beat_sof       (beat_user[0]),
    .beat_ancillary (beat_user[1]),
    .beat_last      (beat_last),
    .active_width   (width_now),
    .active_height  (height_now),
    .x              (x),
    .y              (),
    .active         (active),
    .frame_open     (frame_open),
    .in_raster      (in_raster),
    .frame_end      (),
    .early_close    ()
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      open_after <= 1'b0;
    end else if (active) begin
      open_after <= frame_open & ~frame_end;
    end
  end

  // FIRST CELL
  // The corners of the first cell are read between frames, so the first two
  // segments of every top line need no read after the SOF. A frame may follow
  // the previous one with no idle cycle, or close early and stay open to the
  // next SOF, so that no read runs between them; the registers therefore also
  // take every write to word 0 of banks 0 and 1, under its bit mask, at the
  // edge where it lands in the macro. The sweep writes only while it is busy,
  // when no read between frames is issued, so no such read returns a word that
  // a later write has changed.
  logic [3:0]  preread_stage;
  logic [31:0] first_word0;
  logic [31:0] first_word1;
  logic [15:0] first_gain0;
  logic [15:0] first_gain1;
  logic [15:0] top_gain0;
  logic [15:0] top_gain1;
  logic [29:0] top_step;
  logic        top_ready;
  logic        start_q;

  logic [1:0]  corner_write;
  logic        corner_clock;

  assign corner_write[0] = bank_write[0] & (bank_address[0] == 8'd0);
  assign corner_write[1] = bank_write[1] & (bank_address[1] == 8'd0);

  clock_gate u_corner_gate (
    .clk     (clk),
    .enable  (corner_write[0] | corner_write[1] | preread_stage[3]),
    .scan_en (scan_en),
    .gclk    (corner_clock)
  );

  always_ff @(posedge corner_clock) begin
    for (int i = 0; i < 32; i++) begin
      if (corner_write[0] && bank_wmask[0][i]) begin
        first_word0[i] <= bank_wdata[0][i];
      end else if (preread_stage[3]) begin
        first_word0[i] <= gain_rdata[0][i];
      end
      if (corner_write[1] && bank_wmask[1][i]) begin
        first_word1[i] <= bank_wdata[1][i];
      end else if (preread_stage[3]) begin
        first_word1[i] <= gain_rdata[1][i];
      end
    end
  end

  assign first_gain0 = half ? first_word0[31:16] : first_word0[15:0];
  assign first_gain1 = (geom.cols_used == 5'd1) ? first_gain0 : (half ? first_word1[31:16] : first_word1[15:0]);

  always_ff @(posedge frame_clock) begin
    top_gain0 <= first_gain0;
    top_gain1 <= first_gain1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      start_q <= 1'b0;
    end else begin
      start_q <= start;
    end
  end

  // BEAT SIDE
  segment_t [QUEUE_DEPTH-1:0] queue;
  segment_t    head;
  logic [2:0]  queue_count;
  logic [2:0]  queue_level;
  logic        queue_ready;
  logic        pop;
  logic        pop_pending;
  line_t       line;
  line_t       line_now;
  line_t       line_following;
  logic        row_in;
  logic        top_now;
  logic [4:0]  slot;
  logic [11:0] boundary;
  logic        beyond;
  logic        lost;
  logic        line_start;
  logic        boundary_hit;
  logic        grid_end;
  logic        segment_start;
  logic        from_top;
  logic        need_queue;
  logic        lost_before;
  logic        miss;
  logic        lost_now;
  logic        beyond_now;
  logic        use_gain;
  logic [4:0]  slot_after;
  logic [11:0] boundary_after;
  logic [11:0] segment_length;
  logic [11:0] boundary_next;
  logic        slot_open;
  logic        width_open;
  logic        short_line;
  logic        resync;
  logic        resync_pending;
  line_t       resync_line;

  assign line_now = start ? FIRST_LINE : line;
  assign line_following = start ? next_line(FIRST_LINE, geom.tile_height, geom.recip_height)
                                : next_line(line, tile_height, recip_height);
  assign row_in = start | (line.row < rows);
  assign top_now = start | line.top;

  // The counted end is taken from the line register, which follows the raster
  // counter while a frame is open, so the SOF only picks between two finished
  // compares on its way into the flush.
  assign last_line = line.y == frame_height - 11'd1;
  assign frame_end = active & beat_last & (start ? geom.active_height == 11'd1 : open_after & last_line);

  // A flush after a short line or a miss is still pending for one cycle, and
  // the stale entries must not be taken in that cycle.
  assign queue_ready = (queue_level != 3'd0) & ~resync_pending;

  assign line_start = in_raster & (x == 11'd0);
  assign boundary_hit = in_raster & ~line_start & ~beyond & ({1'b0, x} == boundary);
  assign grid_end = boundary_hit & (slot == cols);
  assign segment_start = enable_now & row_in & (line_start | (boundary_hit & ~grid_end));
  assign from_top = top_now & (line_start | (slot == 5'd0));
  assign need_queue = segment_start & ~from_top;
  assign lost_before = lost & ~line_start;
  assign miss = segment_start & ~lost_before & (from_top ? ~line_start & ~top_ready : ~queue_ready);
  assign pop = need_queue & ~lost_before & queue_ready;
  assign lost_now = lost_before | miss;
  assign beyond_now = ~line_start & (beyond | grid_end);
  assign use_gain = enable_now & row_in & in_raster & ~beyond_now & ~lost_now;

  // The clamp segment at the right edge is half a tile long.
  assign segment_length = (slot + 5'd1 == cols) ? {5'd0, tile_width[7:1]} : {4'd0, tile_width};
  assign boundary_next = boundary + segment_length;

  always_comb begin
    slot_after = slot;
    boundary_after = boundary;
    if (line_start) begin
      slot_after = '0;
      boundary_after = {5'd0, tile_width_now[7:1]};
    end else if (boundary_hit && !grid_end) begin
      slot_after = slot + 5'd1;
      boundary_after = boundary_next;
    end
  end

  // Each bound is compared for all three outcomes ahead of the segment decision.
  always_comb begin
    if (line_start) begin
      slot_open = cols != 5'd0;
      width_open = {5'd0, tile_width_now[7:1]} < {1'b0, width_now};
    end else if (boundary_hit && !grid_end) begin
      slot_open = slot + 5'd1 < cols;
      width_open = boundary_next < {1'b0, width_now};
    end else begin
      slot_open = slot < cols;
      width_open = boundary < {1'b0, width_now};
    end
  end

  // A line that ends before its last segment leaves queue entries behind, so
  // the queue is flushed and refilled from the next line. A miss resyncs in
  // any case, so the short line need not wait for it.
  assign short_line = active & frame_open & beat_last & ~frame_end & enable_now & row_in & ~lost_before
                    & slot_open & width_open;
  assign resync = short_line | miss;

  // The line register changes only at an SOF or a line end, and any other active
  // beat loads its own value again.
  logic line_step;
  logic line_moved;
  logic line_clock;
  logic resync_clock;

  assign line_step = reset | (beat_valid & (beat_last | beat_user[0]));

  clock_gate u_line_gate (
    .clk     (clk),
    .enable  (line_step),
    .scan_en (scan_en),
    .gclk    (line_clock)
  );

  always_ff @(posedge line_clock) begin
    if (reset) begin
      line <= FIRST_LINE;
    end else if (active && frame_open) begin
      line <= beat_last ? line_following : line_now;
    end
  end

  // The segment position moves only with a beat. The same clock serves the gain
  // step and the first pipeline stage below.
  logic beat_clock;

  clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (reset | beat_valid),
    .scan_en (scan_en),
    .gclk    (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    if (reset) begin
      slot <= '0;
      boundary <= '0;
      beyond <= 1'b0;
      lost <= 1'b0;
    end else begin
      if (in_raster) begin
        slot <= slot_after;
        boundary <= boundary_after;
        beyond <= beyond_now;
        lost <= lost_now;
      end
    end
  end

  // The flush after a short line or a miss takes effect one cycle later, and
  // the engine restarts from the line after the one that was cut short or
  // missed. This keeps the segment decision out of the engine's registers.
  always_ff @(posedge clk) begin
    if (reset) begin
      resync_pending <= 1'b0;
    end else begin
      resync_pending <= resync & ~frame_end;
    end
  end

  // Holds the next line of the cycle before, so that the decision does not reach
  // this register as an enable. The next line moves only with the line register,
  // the frame's tile height or an SOF, so the clock opens in an SOF cycle and in
  // the cycle after any of them.
  always_ff @(posedge clk) begin
    line_moved <= line_step;
  end

  clock_gate u_resync_gate (
    .clk     (clk),
    .enable  (start | start_q | line_moved),
    .scan_en (scan_en),
    .gclk    (resync_clock)
  );

  always_ff @(posedge resync_clock) begin
    resync_line <= line_following;
  end

  // GAIN STEP
  // Every candidate sum is formed from registers, and the segment decision
  // only selects among them.
  logic [31:0] accumulator;
  logic [29:0] step;
  logic [31:0] step_wide;
  logic [31:0] top_step_wide;
  logic [31:0] head_step_wide;
  logic [31:0] accumulator_second;
  logic [31:0] accumulator_next;
  logic [31:0] top_second;
  logic [31:0] top_next;
  logic [31:0] head_second;
  logic [31:0] head_next;
  logic [15:0] line_gain;
  logic [15:0] gain_first;
  logic [15:0] gain_second;
  logic [31:0] gain_next;
  logic [29:0] step_next;
  logic        stage_valid;
  logic [39:0] stage_data;
  logic [1:0]  stage_user;
  logic        stage_last;
  logic [15:0] stage_gain0;
  logic [15:0] stage_gain1;

  assign step_wide = 32'(signed'(step));
  assign top_step_wide = 32'(signed'(top_step));
  assign head_step_wide = 32'(signed'(head.step));

  assign accumulator_second = accumulator + step_wide;
  assign accumulator_next = accumulator + {step_wide[30:0], 1'b0};
  assign top_second = {top_gain0, 16'd0} + top_step_wide;
  assign top_next = {top_gain0, 16'd0} + {top_step_wide[30:0], 1'b0};
  assign head_second = {head.gain, 16'd0} + head_step_wide;
  assign head_next = {head.gain, 16'd0} + {head_step_wide[30:0], 1'b0};
  assign line_gain = start ? first_gain0 : top_gain0;

  always_comb begin
    if (!segment_start) begin
      gain_first = accumulator[31:16];
      gain_second = accumulator_second[31:16];
      gain_next = accumulator_next;
      step_next = step;
    end else if (from_top && line_start) begin
      gain_first = line_gain;
      gain_second = line_gain;
      gain_next = {line_gain, 16'd0};
      step_next = '0;
    end else if (from_top) begin
      gain_first = top_gain0;
      gain_second = top_second[31:16];
      gain_next = top_next;
      step_next = top_step;
    end else begin
      gain_first = head.gain;
      gain_second = head_second[31:16];
      gain_next = head_next;
      step_next = head.step;
    end
  end

  // use_gain is too deep for a gate enable, so the clock follows the beat valid and
  // the load keeps use_gain.
  logic transport_clock;

  always_ff @(posedge beat_clock) begin
    if (use_gain) begin
      accumulator <= gain_next;
      step <= step_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= beat_valid;
      out_valid <= stage_valid;
    end
  end

  // tuser and tlast stay on the free clock, so that cv_tuser and cv_tlast are
  // known from the reset on. Data and gains load only with a beat.
  always_ff @(posedge clk) begin
    stage_user <= beat_user;
    stage_last <= beat_last;
    out_user <= stage_user;
    out_last <= stage_last;
  end

  // An ancillary beat is never in the raster, so it always leaves with unity
  // gain. The limiter relies on this to pass such beats unchanged.
  always_ff @(posedge beat_clock) begin
    stage_data <= beat_data;
    stage_gain0 <= use_gain ? gain_first : UNITY_GAIN;
    stage_gain1 <= use_gain ? gain_second : UNITY_GAIN;
  end

  // TRANSPORT
  clock_gate u_transport_gate (
    .clk     (clk),
    .enable  (stage_valid),
    .scan_en (scan_en),
    .gclk    (transport_clock)
  );

  always_ff @(posedge transport_clock) begin
    out_data <= stage_data;
    out_gain0 <= stage_gain0;
    out_gain1 <= stage_gain1;
  end

  // SEGMENT ENGINE
  // Each token is one segment of one line: read the column at the two centre
  // rows, blend them vertically, then take the difference to the previous
  // column and scale it by RECIP_WIDTH.
  logic        flush;
  logic        producing;
  line_t       produce_line;
  logic [4:0]  produce_slot;
  logic [11:0] produce_start;
  logic [2:0]  outstanding;
  logic [2:0]  outstanding_level;
  logic        gain_line;
  logic        slot_exists;
  logic        issue;
  logic        preread;
  logic [4:0]  column;
  logic        bottom;
  logic [4:0]  row0;
  logic [4:0]  row1;
  logic [15:0] weight;
  logic [1:0]  bank0;
  logic [1:0]  bank1;
  logic [3:0]  request;
  logic [3:0][7:0] address;
  line_t       produce_following;
  line_t       load_line;
  logic [11:0] fifo_start;
  logic [11:0] frame_fifo_start;

  assign flush = start | resync_pending | frame_end;

  assign gain_line = (produce_line.y < frame_height) & (produce_line.row < rows);
  assign slot_exists = (produce_slot <= cols) & (produce_start < {1'b0, frame_width});
  assign issue = producing & ~flush & gain_line & slot_exists & (outstanding_level < 3'(QUEUE_DEPTH));
  assign preread = ~open_after & ~start & ~sweep_busy;

  assign column = (produce_slot == cols) ? cols - 5'd1 : produce_slot;
  assign bottom = ~produce_line.top & (produce_line.band >= rows - 5'd1);
  assign row0 = produce_line.top ? 5'd0 : (bottom ? rows - 5'd1 : produce_line.band);
  assign row1 = (produce_line.top | bottom) ? row0 : produce_line.band + 5'd1;
  assign weight = (produce_line.top | bottom) ? 16'd0 : produce_line.weight;
  assign bank0 = {row0[0], column[0]};
  assign bank1 = {row1[0], column[0]};

  always_comb begin
    request = '0;
    address = '0;
    if (issue) begin
      request[bank0] = 1'b1;
      request[bank1] = 1'b1;
      address[bank0] = tile_address(column, {1'b0, row0[4:1]}, TILE_COLUMNS);
      address[bank1] = tile_address(column, {1'b0, row1[4:1]}, TILE_COLUMNS);
    end else if (preread) begin
      request = '1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      gain_req <= '0;
      preread_stage <= '0;
    end else begin
      gain_req <= request;
      preread_stage <= {preread_stage[2:0], preread & ~issue};
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (request[bank]) begin
        gain_address[bank] <= address[bank];
      end
    end
  end

  // A top line takes its first two segments from the first cell, so the
  // engine starts such a line at slot 2.
  assign produce_following = next_line(produce_line, tile_height, recip_height);
  assign load_line = (resync_pending & ~start) ? resync_line : line_now;
  assign frame_fifo_start = {4'd0, tile_width} + {5'd0, tile_width[7:1]};
  assign fifo_start = start ? {4'd0, geom.tile_width} + {5'd0, geom.tile_width[7:1]} : frame_fifo_start;

  // The flush is too deep for a gate enable. Its SOF and counted end come only
  // with a beat at an SOF or a line end, as the line register's steps do.
  logic produce_clock;

  clock_gate u_produce_gate (
    .clk     (clk),
    .enable  (line_step | resync_pending | producing),
    .scan_en (scan_en),
    .gclk    (produce_clock)
  );

  always_ff @(posedge produce_clock) begin
    if (reset) begin
      producing <= 1'b0;
      produce_line <= FIRST_LINE;
      produce_slot <= '0;
      produce_start <= '0;
    end else if (flush) begin
      producing <= (start | resync_pending) & enable_now & ~frame_end;
      produce_line <= load_line;
      produce_slot <= load_line.top ? 5'd2 : 5'd0;
      produce_start <= load_line.top ? fifo_start : 12'd0;
    end else if (producing) begin
      if (!gain_line) begin
        producing <= 1'b0;
      end else if (issue) begin
        produce_slot <= produce_slot + 5'd1;
        produce_start <= produce_start + ((produce_slot == 5'd0) ? {5'd0, tile_width[7:1]} : {4'd0, tile_width});
      end else if (!slot_exists) begin
        produce_line <= produce_following;
        produce_slot <= produce_following.top ? 5'd2 : 5'd0;
        produce_start <= produce_following.top ? frame_fifo_start : 12'd0;
      end
    end
  end

  // READ WAIT
  typedef struct packed {
    logic        first;      // slot 0, flat at gv(0)
    logic        after_top;  // slot 2 of a top line, starts at the first cell's gv(1)
    logic        column;
    logic        row0;
    logic        row1;
    logic [15:0] weight;
  } token_t;

  logic [3:0]         wait_valid;
  token_t [3:0]       wait_token;

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_valid <= '0;
    end else begin
      wait_valid <= {wait_valid[2:0], issue} & {4{~flush}};
    end
  end

  // A token is read only behind its valid bit. The first stage takes the engine's
  // running flag in place of the issue, which is too deep, and each later stage
  // the valid bit of the stage before.
  logic [3:0] token_clock;

  clock_gate u_token_gate (
    .clk     (clk),
    .enable  (producing),
    .scan_en (scan_en),
    .gclk    (token_clock[0])
  );

  token_t token_first;

  always_ff @(posedge token_clock[0]) begin
    token_first <= '{first: produce_slot == 5'd0, after_top: produce_line.top & (produce_slot == 5'd2),
                     column: column[0], row0: row0[0], row1: row1[0], weight: weight};
  end

  assign wait_token[0] = token_first;

  for (genvar stage = 1; stage < 4; stage++) begin : g_token
    clock_gate u_token_gate (
      .clk     (clk),
      .enable  (wait_valid[stage - 1]),
      .scan_en (scan_en),
      .gclk    (token_clock[stage])
    );

    token_t value;

    always_ff @(posedge token_clock[stage]) begin
      value <= wait_token[stage - 1];
    end

    assign wait_token[stage] = value;
  end

  // VERTICAL BLEND
  logic [15:0] upper;
  logic [15:0] lower;
  logic [31:0] upper_word;
  logic [31:0] lower_word;
  logic        blend_valid;
  logic        blend_first;
  logic        blend_after_top;
  logic [15:0] blend_upper;
  logic [16:0] blend_difference;
  logic [15:0] blend_weight;
  logic        product_valid;
  logic        product_first;
  logic        product_after_top;
  logic [15:0] product_upper;
  logic [25:0] product_low;
  logic [25:0] product_high;
  logic [33:0] column_sum;
  logic        column_valid;
  logic        column_first;
  logic        column_after_top;
  logic [15:0] column_gain;
  logic [15:0] previous_gain;

  assign upper_word = gain_rdata[{wait_token[3].row0, wait_token[3].column}];
  assign lower_word = gain_rdata[{wait_token[3].row1, wait_token[3].column}];
  assign upper = frame_half ? upper_word[31:16] : upper_word[15:0];
  assign lower = frame_half ? lower_word[31:16] : lower_word[15:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      blend_valid <= 1'b0;
      product_valid <= 1'b0;
      column_valid <= 1'b0;
    end else begin
      blend_valid <= wait_valid[3] & ~flush;
      product_valid <= blend_valid & ~flush;
      column_valid <= product_valid & ~flush;
    end
  end

  // Each stage is read only behind its valid bit, so it loads behind the valid bit
  // of the stage before.
  logic blend_clock;
  logic product_clock;
  logic column_clock;

  clock_gate u_blend_gate (
    .clk     (clk),
    .enable  (wait_valid[3]),
    .scan_en (scan_en),
    .gclk    (blend_clock)
  );

  always_ff @(posedge blend_clock) begin
    blend_first <= wait_token[3].first;
    blend_after_top <= wait_token[3].after_top;
    blend_upper <= upper;
    blend_difference <= {1'b0, lower} - {1'b0, upper};
    blend_weight <= wait_token[3].weight;
  end

  clock_gate u_product_gate (
    .clk     (clk),
    .enable  (blend_valid),
    .scan_en (scan_en),
    .gclk    (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_first <= blend_first;
    product_after_top <= blend_after_top;
    product_upper <= blend_upper;
    product_low <= 26'($signed(blend_difference) * $signed({1'b0, blend_weight[7:0]}));
    product_high <= 26'($signed(blend_difference) * $signed({1'b0, blend_weight[15:8]}));
  end

  clock_gate u_column_gate (
    .clk     (clk),
    .enable  (product_valid),
    .scan_en (scan_en),
    .gclk    (column_clock)
  );

  always_ff @(posedge column_clock) begin
    column_first <= product_first;
    column_after_top <= product_after_top;
    column_gain <= column_sum[31:16];
  end

  assign column_sum = {2'b0, product_upper, 16'd0} + {product_high, 8'd0} + {{8{product_low[25]}}, product_low};

  // HORIZONTAL STEP
  logic [15:0] left_gain;
  logic        scale_valid;
  logic        scale_top;
  logic [15:0] scale_gain;
  logic [16:0] scale_difference;
  logic        sum_valid;
  logic        sum_top;
  logic [15:0] sum_gain;
  logic [24:0] sum_low;
  logic [22:0] sum_high;
  logic [29:0] segment_sum;

  assign left_gain = column_first ? column_gain : (column_after_top ? top_gain1 : previous_gain);

  logic previous_clock;

  clock_gate u_previous_gate (
    .clk     (clk),
    .enable  (column_valid),
    .scan_en (scan_en),
    .gclk    (previous_clock)
  );

  always_ff @(posedge previous_clock) begin
    previous_gain <= column_gain;
  end

  // The first cell's step enters here in the cycle after the SOF, when the
  // flush has emptied the stages behind it.
  always_ff @(posedge clk) begin
    if (reset) begin
      scale_valid <= 1'b0;
      scale_top <= 1'b0;
      sum_valid <= 1'b0;
      sum_top <= 1'b0;
    end else begin
      scale_valid <= column_valid & ~flush;
      scale_top <= start_q & ~start;
      sum_valid <= scale_valid & ~flush;
      sum_top <= scale_top & ~start;
    end
  end

  // The first cell's step passes these stages behind start_q and scale_top.
  logic scale_clock;
  logic sum_clock;

  clock_gate u_scale_gate (
    .clk     (clk),
    .enable  (column_valid | start_q),
    .scan_en (scan_en),
    .gclk    (scale_clock)
  );

  always_ff @(posedge scale_clock) begin
    scale_gain <= start_q ? top_gain0 : left_gain;
    scale_difference <= start_q ? {1'b0, top_gain1} - {1'b0, top_gain0} : {1'b0, column_gain} - {1'b0, left_gain};
  end

  clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (scale_valid | scale_top),
    .scan_en (scan_en),
    .gclk    (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_gain <= scale_gain;
    sum_low <= 25'($signed(scale_difference) * $signed({1'b0, recip_width[6:0]}));
    sum_high <= 23'($signed(scale_difference) * $signed({1'b0, recip_width[12:7]}));
  end

  assign segment_sum = {sum_high, 7'd0} + {{5{sum_low[24]}}, sum_low};

  always_ff @(posedge clk) begin
    if (reset) begin
      top_ready <= 1'b0;
    end else if (start) begin
      top_ready <= 1'b0;
    end else if (sum_top) begin
      top_ready <= 1'b1;
    end
  end

  logic top_clock;

  clock_gate u_top_gate (
    .clk     (clk),
    .enable  (sum_top),
    .scan_en (scan_en),
    .gclk    (top_clock)
  );

  always_ff @(posedge top_clock) begin
    top_step <= segment_sum;
  end

  // SEGMENT QUEUE
  // A ring whose pops reach the read pointer and the counts one cycle late,
  // so that the segment decision drives no register of the queue. The levels
  // take the pending pop off the registered counts, and a count can briefly
  // read one above the depth.
  logic                     push;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;

  assign push = sum_valid & ~flush;
  assign queue_level = queue_count - 3'(pop_pending);
  assign outstanding_level = outstanding - 3'(pop_pending);
  assign head = queue[read_pointer + POINTER_WIDTH'(pop_pending)];

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
      outstanding <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
      pop_pending <= 1'b0;
    end else if (flush) begin
      queue_count <= '0;
      outstanding <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
      pop_pending <= 1'b0;
    end else begin
      queue_count <= queue_count + 3'(push) - 3'(pop_pending);
      outstanding <= outstanding + 3'(issue) - 3'(pop_pending);
      read_pointer <= read_pointer + POINTER_WIDTH'(pop_pending);
      write_pointer <= write_pointer + POINTER_WIDTH'(push);
      pop_pending <= pop;
    end
  end

  // An entry written in a flush cycle lies beyond the cleared count and is
  // never read.
  logic [QUEUE_DEPTH-1:0] entry_clock;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (sum_valid & (write_pointer == POINTER_WIDTH'(entry))),
      .scan_en (scan_en),
      .gclk    (entry_clock[entry])
    );

    segment_t value;

    always_ff @(posedge entry_clock[entry]) begin
      value <= '{gain: sum_gain, step: segment_sum};
    end

    assign queue[entry] = value;
  end

  // CHECKS
  queue_never_starves: assert property (@(posedge clk) disable iff (reset) !miss);
  queue_never_overflows: assert property (@(posedge clk) disable iff (reset) !(push && !pop && queue_level == 3'(QUEUE_DEPTH)));

endmodule
