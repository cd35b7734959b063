// Unit testbench for the delayed-video pixel path from gain field to output register.
module tb_pixel_path;
  import anteater_pkg::*;

  localparam realtime HALF_PERIOD = 3.571ns;
  localparam realtime DRIVE_DELAY = 0.5ns;
  localparam int      TILE_COLUMNS = 30;
  localparam int      LATENCY = 6;
  localparam int      READ_LATENCY = 3;
  localparam int      REPORT_LIMIT = 10;

  // DUT SIGNALS
  logic             clk;
  logic             reset;
  logic             beat_valid;
  logic [39:0]      beat_data;
  logic [1:0]       beat_user;
  logic             beat_last;
  geom_t            geom;
  logic             enable;
  logic             half;
  logic             sweep_busy;
  logic [3:0]       gain_req;
  logic [3:0][7:0]  gain_address;
  logic [3:0][31:0] gain_rdata;

  logic             interp_valid;
  logic [39:0]      interp_data;
  logic [1:0]       interp_user;
  logic             interp_last;
  logic [15:0]      interp_gain0;
  logic [15:0]      interp_gain1;
  logic             limit_valid;
  logic [39:0]      limit_data;
  logic [1:0]       limit_user;
  logic             limit_last;
  logic             cv_tvalid;
  logic [39:0]      cv_tdata;
  logic [1:0]       cv_tuser;
  logic             cv_tlast;

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  gain_interp #(
    .TILE_COLUMNS (TILE_COLUMNS)
  ) u_gain_interp (
    .clk          (clk),
    .reset        (reset),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_user    (beat_user),
    .beat_last    (beat_last),
    .geom         (geom),
    .enable       (enable),
    .half         (half),
    .sweep_busy   (sweep_busy),
    .gain_req     (gain_req),
    .gain_address (gain_address),
    .gain_rdata   (gain_rdata),
    .out_valid    (interp_valid),
    .out_data     (interp_data),
    .out_user     (interp_user),
    .out_last     (interp_last),
    .out_gain0    (interp_gain0),
    .out_gain1    (interp_gain1)
  );

  pixel_limiter u_pixel_limiter (
    .clk        (clk),
    .reset      (reset),
    .beat_valid (interp_valid),
    .beat_data  (interp_data),
    .beat_user  (interp_user),
    .beat_last  (interp_last),
    .gain0      (interp_gain0),
    .gain1      (interp_gain1),
    .out_valid  (limit_valid),
    .out_data   (limit_data),
    .out_user   (limit_user),
    .out_last   (limit_last)
  );

  out_format u_out_format (
    .clk        (clk),
    .reset      (reset),
    .beat_valid (limit_valid),
    .beat_data  (limit_data),
    .beat_user  (limit_user),
    .beat_last  (limit_last),
    .cv_tvalid  (cv_tvalid),
    .cv_tdata   (cv_tdata),
    .cv_tuser   (cv_tuser),
    .cv_tlast   (cv_tlast)
  );

  // GAIN MEMORY MODEL
  // Four banks, a read in cycle t lands after edge t+3 and holds to the next read.
  logic [31:0]      memory [4][256];
  logic [3:0]       read_stage1;
  logic [3:0]       read_stage2;
  logic [3:0][7:0]  address_stage1;
  logic [3:0][7:0]  address_stage2;

  always_ff @(posedge clk) begin
    read_stage1 <= gain_req;
    address_stage1 <= gain_address;
    read_stage2 <= read_stage1;
    address_stage2 <= address_stage1;
    for (int bank = 0; bank < 4; bank++) begin
      if (read_stage2[bank]) begin
        gain_rdata[bank] <= memory[bank][address_stage2[bank]];
      end
    end
  end

  // FRAME DESCRIPTION
  typedef struct {
    int aw;
    int ah;
    int tw;
    int th;
    bit enable;
    bit half;
    int lines;           // lines driven, fewer than ah for an early close
    int extra;           // beats past the active width on every line
    int gap_percent;
    int ancillary_percent;
    int short_line;      // line that ends early, or -1
    int short_x;
  } frame_t;

  typedef struct {
    int          due;
    logic [39:0] data;
    logic [1:0]  user;
    logic        last;
  } expect_t;

  expect_t expected [$];
  frame_t  current;
  int      cols_used;
  int      rows_used;
  int      recip_width;
  int      recip_height;
  int      edges;
  int      checks;
  int      errors;
  int      gain_checks;
  bit      between_frames;

  task automatic fail(input string what);
    errors = errors + 1;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR edge %0d: %s", edges, what);
    end
  endtask

  function automatic geom_t derive(input frame_t frame);
    geom_t result;
    int cols;
    int rows;
    result = '0;
    cols = (frame.aw + frame.tw - 1) / frame.tw;
    rows = (frame.ah + frame.th - 1) / frame.th;
    if (cols > TILE_COLUMNS) cols = TILE_COLUMNS;
    if (rows > TILE_ROWS) rows = TILE_ROWS;
    result.active_width = 11'(frame.aw);
    result.active_height = 11'(frame.ah);
    result.tile_width = 8'(frame.tw);
    result.tile_height = 8'(frame.th);
    result.cols_used = 5'(cols);
    result.rows_used = 5'(rows);
    result.last_width = 8'((frame.aw - (cols - 1) * frame.tw) < frame.tw ? frame.aw - (cols - 1) * frame.tw : frame.tw);
    result.last_height = 8'((frame.ah - (rows - 1) * frame.th) < frame.th ? frame.ah - (rows - 1) * frame.th : frame.th);
    result.recip_width = 13'(65536 / frame.tw);
    result.recip_height = 15'(65536 / frame.th);
    return result;
  endfunction

  // REFERENCE
  function automatic longint tile_gain(input int column, input int row, input bit which);
    logic [31:0] word;
    word = memory[2 * (row % 2) + (column % 2)][(row / 2) * ((TILE_COLUMNS + 1) / 2) + column / 2];
    return which ? longint'(word[31:16]) : longint'(word[15:0]);
  endfunction

  function automatic longint floor_shift(input longint value, input int bits);
    return value >>> bits;
  endfunction

  function automatic int expected_gain(input int x, input int y);
    int yc;
    int xc;
    int r0;
    int r1;
    int c0;
    int c1;
    int dx;
    longint wy;
    longint gl;
    longint gr;
    longint step;
    if (!current.enable || x >= current.aw || y >= current.ah) return 32768;
    if (x / current.tw >= cols_used || y / current.th >= rows_used) return 32768;
    yc = y - current.th / 2;
    if (yc < 0) begin
      r0 = 0; r1 = 0; wy = 0;
    end else if (yc / current.th >= rows_used - 1) begin
      r0 = rows_used - 1; r1 = r0; wy = 0;
    end else begin
      r0 = yc / current.th; r1 = r0 + 1; wy = longint'(yc % current.th) * recip_height;
    end
    xc = x - current.tw / 2;
    if (xc < 0) begin
      c0 = 0; c1 = 0; dx = 0;
    end else if (xc / current.tw >= cols_used - 1) begin
      c0 = cols_used - 1; c1 = c0; dx = 0;
    end else begin
      c0 = xc / current.tw; c1 = c0 + 1; dx = xc % current.tw;
    end
    gl = tile_gain(c0, r0, current.half) + floor_shift((tile_gain(c0, r1, current.half) - tile_gain(c0, r0, current.half)) * wy, 16);
    gr = tile_gain(c1, r0, current.half) + floor_shift((tile_gain(c1, r1, current.half) - tile_gain(c1, r0, current.half)) * wy, 16);
    step = (gr - gl) * recip_width;
    return int'(floor_shift((gl <<< 16) + longint'(dx) * step, 16));
  endfunction

  function automatic logic [9:0] limit(input logic [9:0] sample, input int gain, input int offset, input int ceiling);
    longint level;
    level = floor_shift((longint'(sample) - offset) * gain, 15) + offset;
    if (level < 64) level = 64;
    if (level > ceiling) level = ceiling;
    return 10'(level);
  endfunction

  function automatic logic [39:0] corrected(input logic [39:0] data, input int gain0, input int gain1);
    return {limit(data[39:30], gain0, 512, 960), limit(data[29:20], gain1, 64, 940),
            limit(data[19:10], gain0, 512, 960), limit(data[9:0], gain0, 64, 940)};
  endfunction

  // DRIVE AND CHECK
  // Inputs change a little after the edge. Outputs are checked on the falling
  // edge, where the output register shows what it took at the last edge.
  task automatic scramble_controls();
    geom = '0;
    geom.active_width = 11'($urandom());
    geom.active_height = 11'($urandom());
    geom.tile_width = 8'($urandom());
    geom.tile_height = 8'($urandom());
    geom.cols_used = 5'($urandom());
    geom.rows_used = 5'($urandom());
    geom.recip_width = 13'($urandom());
    geom.recip_height = 15'($urandom());
    enable = 1'($urandom());
    half = 1'($urandom());
  endtask

  task automatic tick(input logic valid, input logic [39:0] data, input logic [1:0] user, input logic last,
                      input int gain0, input int gain1);
    expect_t item;
    @(posedge clk);
    edges = edges + 1;
    #(DRIVE_DELAY);
    beat_valid = valid;
    beat_data = data;
    beat_user = user;
    beat_last = last;
    if (valid) begin
      item.due = edges + LATENCY;
      item.user = user;
      item.last = last;
      item.data = user[1] ? data : corrected(data, gain0, gain1);
      expected.push_back(item);
    end
    @(negedge clk);
    checks = checks + 1;
    if (sweep_busy && between_frames && gain_req != '0) begin
      fail("gain memory read between frames while the sweep runs");
    end
    if (expected.size() != 0 && expected[0].due == edges) begin
      if (cv_tvalid !== 1'b1) begin
        fail("beat missing at its latency");
      end else if (cv_tdata !== expected[0].data || cv_tuser !== expected[0].user || cv_tlast !== expected[0].last) begin
        fail($sformatf("got %h %b %b, expected %h %b %b", cv_tdata, cv_tuser, cv_tlast,
                       expected[0].data, expected[0].user, expected[0].last));
      end
      void'(expected.pop_front());
    end else if (cv_tvalid !== 1'b0) begin
      fail("output valid without an accepted beat");
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      tick(1'b0, 40'($urandom()), 2'($urandom()), 1'($urandom()), 32768, 32768);
      scramble_controls();
    end
  endtask

  function automatic logic [39:0] random_video();
    logic [39:0] data;
    data = {$urandom(), 8'($urandom())};
    // Mostly legal levels, with some codes outside the range to exercise the clamp.
    if ($urandom_range(9) != 0) begin
      data[9:0] = 10'($urandom_range(940, 64));
      data[29:20] = 10'($urandom_range(940, 64));
      data[19:10] = 10'($urandom_range(960, 64));
      data[39:30] = 10'($urandom_range(960, 64));
    end
    return data;
  endfunction

  // Gaps and ancillary beats between the video beats of a line.
  task automatic maybe_pause(input frame_t frame);
    while ($urandom_range(99) < frame.gap_percent + frame.ancillary_percent) begin
      if ($urandom_range(frame.gap_percent + frame.ancillary_percent - 1) < frame.ancillary_percent) begin
        tick(1'b1, {$urandom(), 8'($urandom())}, {1'b1, 1'($urandom())}, 1'($urandom()), 32768, 32768);
      end else begin
        tick(1'b0, random_video(), 2'($urandom()), 1'($urandom()), 32768, 32768);
      end
      scramble_controls();
    end
  endtask

  task automatic run_frame(input frame_t frame);
    geom_t frame_geom;
    int line_beats;
    frame_geom = derive(frame);
    current = frame;
    cols_used = int'(frame_geom.cols_used);
    rows_used = int'(frame_geom.rows_used);
    recip_width = int'(frame_geom.recip_width);
    recip_height = int'(frame_geom.recip_height);
    between_frames = 1'b0;
    for (int y = 0; y < frame.lines; y++) begin
      line_beats = (frame.aw + frame.extra) / 2;
      if (y == frame.short_line) line_beats = frame.short_x / 2 + 1;
      for (int beat = 0; beat < line_beats; beat++) begin
        int x;
        int gain0;
        int gain1;
        x = 2 * beat;
        gain0 = expected_gain(x, y);
        gain1 = expected_gain(x + 1, y);
        if (!(y == 0 && beat == 0)) maybe_pause(frame);
        tick(1'b1, random_video(), {1'b0, y == 0 && beat == 0}, beat == line_beats - 1, gain0, gain1);
        if (y == 0 && beat == 0) begin
          geom = frame_geom;
          enable = frame.enable;
          half = frame.half;
        end else begin
          scramble_controls();
        end
        if (x < frame.aw && gain0 != 32768) gain_checks = gain_checks + 1;
      end
    end
    between_frames = frame.lines == frame.ah;
  endtask

  // Controls for the SOF beat are set in the cycle before it.
  task automatic prepare_start(input frame_t frame);
    geom = derive(frame);
    enable = frame.enable;
    half = frame.half;
  endtask

  function automatic frame_t make_frame(input int aw, input int ah, input int tw, input int th,
                                        input bit on, input bit which);
    frame_t frame;
    frame.aw = aw;
    frame.ah = ah;
    frame.tw = tw;
    frame.th = th;
    frame.enable = on;
    frame.half = which;
    frame.lines = ah;
    frame.extra = 0;
    frame.gap_percent = 0;
    frame.ancillary_percent = 0;
    frame.short_line = -1;
    frame.short_x = 0;
    return frame;
  endfunction

  // Random gains, with runs at the extremes and some smooth regions.
  task automatic fill_gains(input int which);
    for (int bank = 0; bank < 4; bank++) begin
      for (int address = 0; address < 256; address++) begin
        int pick;
        int value;
        pick = $urandom_range(9);
        value = pick == 0 ? 0 : pick == 1 ? 32768 : pick < 5 ? $urandom_range(32768, 24000) : $urandom_range(32768);
        if (which == 0 || which == 2) memory[bank][address][15:0] = 16'(value);
        if (which == 1 || which == 2) memory[bank][address][31:16] = 16'($urandom_range(32768));
      end
    end
  endtask

  // A sweep between frames: the busy flag is up while the memory changes, and
  // the next SOF comes at least 8 cycles after it falls.
  task automatic sweep(input int which);
    between_frames = 1'b1;
    idle(4);
    sweep_busy = 1'b1;
    idle(20);
    fill_gains(which);
    idle(20);
    sweep_busy = 1'b0;
    idle(10);
  endtask

  task automatic start_frame(input frame_t frame);
    tick(1'b0, 40'($urandom()), 2'($urandom()), 1'($urandom()), 32768, 32768);
    prepare_start(frame);
  endtask

  task automatic frame_and_sweep(input frame_t frame, input int which);
    run_frame(frame);
    sweep(which);
  endtask

  // WATCHDOG
  initial begin
    #100ms;
    $display("ERROR watchdog expired at edge %0d", edges);
    $display("BENCH FAIL");
    $finish;
  end

  // SEQUENCE
  initial begin
    frame_t frame;
    edges = 0;
    checks = 0;
    errors = 0;
    gain_checks = 0;
    between_frames = 1'b1;
    reset = 1'b1;
    sweep_busy = 1'b0;
    beat_valid = 1'b0;
    beat_data = '0;
    beat_user = '0;
    beat_last = 1'b0;
    scramble_controls();
    fill_gains(2);
    repeat (4) @(posedge clk);
    #(DRIVE_DELAY);
    reset = 1'b0;

    // Video before the first frame is only clamped.
    for (int beat = 0; beat < 40; beat++) begin
      tick(1'b1, random_video(), 2'b00, beat % 10 == 9, 32768, 32768);
      scramble_controls();
    end
    idle(20);

    // 16 x 4 tiles on a 30 x 17 grid, both halves, then with gaps and ancillary beats.
    frame = make_frame(480, 68, 16, 4, 1'b1, 1'b0);
    start_frame(frame);
    frame_and_sweep(frame, 1);
    frame.half = 1'b1;
    frame.gap_percent = 15;
    frame.ancillary_percent = 5;
    start_frame(frame);
    frame_and_sweep(frame, 0);

    // A new half taken at the SOF with the same geometry.
    frame.half = 1'b0;
    frame.gap_percent = 0;
    frame.ancillary_percent = 0;
    start_frame(frame);
    frame_and_sweep(frame, 1);

    // 64 x 64 tiles on 1920-wide lines, closed early by the next SOF.
    frame = make_frame(1920, 1080, 64, 64, 1'b1, 1'b1);
    frame.lines = 40;
    start_frame(frame);
    run_frame(frame);
    frame = make_frame(1920, 1080, 64, 64, 1'b1, 1'b1);
    frame.lines = 36;
    frame.ancillary_percent = 2;
    start_frame(frame);
    run_frame(frame);

    // 80-wide tiles, partial last column, more rows than the grid.
    frame = make_frame(1020, 110, 80, 6, 1'b1, 1'b0);
    start_frame(frame);
    frame_and_sweep(frame, 2);

    // 96-wide tiles on the widest line, last column under half a tile.
    frame = make_frame(2044, 136, 96, 128, 1'b1, 1'b1);
    start_frame(frame);
    frame_and_sweep(frame, 0);

    // 128 x 128 tiles with a partial last column and longer lines.
    frame = make_frame(1000, 180, 128, 128, 1'b1, 1'b0);
    frame.extra = 20;
    start_frame(frame);
    frame_and_sweep(frame, 2);

    // Active area smaller than the grid.
    frame = make_frame(100, 30, 16, 4, 1'b1, 1'b1);
    start_frame(frame);
    frame_and_sweep(frame, 1);

    // Active area wider and taller than the grid.
    frame = make_frame(600, 80, 16, 4, 1'b1, 1'b0);
    frame.extra = 8;
    start_frame(frame);
    frame_and_sweep(frame, 0);

    // Disabled frame.
    frame = make_frame(200, 20, 16, 4, 1'b0, 1'b1);
    frame.ancillary_percent = 5;
    start_frame(frame);
    frame_and_sweep(frame, 2);

    // Narrow lines, one or two tile columns.
    frame = make_frame(16, 40, 16, 4, 1'b1, 1'b0);
    start_frame(frame);
    run_frame(frame);
    idle(12);
    frame = make_frame(16, 40, 28, 4, 1'b1, 1'b1);
    start_frame(frame);
    run_frame(frame);
    idle(12);
    frame = make_frame(16, 300, 128, 4, 1'b1, 1'b0);
    start_frame(frame);
    run_frame(frame);
    idle(12);
    frame = make_frame(20, 68, 16, 4, 1'b1, 1'b1);
    start_frame(frame);
    run_frame(frame);
    idle(12);
    frame = make_frame(28, 68, 16, 4, 1'b1, 1'b0);
    start_frame(frame);
    frame_and_sweep(frame, 2);

    // A line that ends early, followed by a top line.
    frame = make_frame(160, 40, 16, 8, 1'b1, 1'b1);
    frame.short_line = 0;
    frame.short_x = 50;
    start_frame(frame);
    frame_and_sweep(frame, 2);

    // Random geometries.
    for (int index = 0; index < 12; index++) begin
      int tw;
      int th;
      int aw;
      int ah;
      tw = 4 * $urandom_range(32, 4);
      th = 2 * $urandom_range(64, 2);
      aw = 4 * $urandom_range(150, 4);
      ah = $urandom_range(2 * th + 8 < 150 ? 2 * th + 8 : 150, 1);
      frame = make_frame(aw, ah, tw, th, $urandom_range(5) != 0, 1'($urandom()));
      frame.gap_percent = $urandom_range(1) * 10;
      frame.ancillary_percent = $urandom_range(1) * 3;
      frame.extra = 4 * $urandom_range(1);
      start_frame(frame);
      frame_and_sweep(frame, $urandom_range(2));
    end

    idle(LATENCY + 4);

    // RESULT
    $display("%0d cycles checked, %0d in-grid beats, %0d errors", checks, gain_checks, errors);
    if (errors == 0 && expected.size() == 0 && gain_checks > 100000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
