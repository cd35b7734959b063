// Unit testbench for the measurement chain: luminance meter, tile history and flash predictor.
module tb_measure;
  import anteater_pkg::*;

  localparam int      TILE_COLUMNS = 30;
  localparam realtime HALF_PERIOD = 3.571ns;
  localparam realtime DRIVE_DELAY = 0.5ns;
  localparam int      READ_LATENCY = 3;
  localparam int      REPORT_LIMIT = 20;
  localparam int      DRAIN_LIMIT = 200;

  // DUT SIGNALS
  logic             clk;
  logic             reset;
  logic             scan_en;
  logic             beat_valid;
  logic             beat_sof;
  logic             beat_ancillary;
  logic             beat_last;
  logic [9:0]       beat_y0;
  logic [9:0]       beat_y1;
  geom_t            geom;
  logic             enable;
  detect_t          detect;
  logic             fresh;
  logic [7:0]       stamp;
  logic             clear;

  logic [1:0]       lin_req;
  logic [1:0][5:0]  lin_address;
  logic [1:0][63:0] lin_rdata;
  logic             tile_valid;
  logic [4:0]       tile_column;
  logic [4:0]       tile_row;
  logic [15:0]      tile_mean;
  logic [14:0]      tile_pixels;
  logic             meter_busy;

  logic [3:0]       hist_req;
  logic [3:0]       hist_write;
  logic [3:0][7:0]  hist_address;
  logic [3:0][47:0] hist_wdata;
  logic [3:0][47:0] hist_rdata;
  logic             result_valid;
  logic [2:0]       result_count;
  logic [14:0]      result_pixels;
  logic             history_busy;

  logic [21:0]      area;
  logic             violation;

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  lum_meter #(
    .TILE_COLUMNS (TILE_COLUMNS)
  ) u_meter (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_sof       (beat_sof),
    .beat_ancillary (beat_ancillary),
    .beat_last      (beat_last),
    .beat_y0        (beat_y0),
    .beat_y1        (beat_y1),
    .geom           (geom),
    .enable         (enable),
    .lin_req        (lin_req),
    .lin_address    (lin_address),
    .lin_rdata      (lin_rdata),
    .tile_valid     (tile_valid),
    .tile_column    (tile_column),
    .tile_row       (tile_row),
    .tile_mean      (tile_mean),
    .tile_pixels    (tile_pixels),
    .busy           (meter_busy)
  );

  tile_history #(
    .TILE_COLUMNS (TILE_COLUMNS)
  ) u_history (
    .clk            (clk),
    .reset          (reset),
    .tile_valid     (tile_valid),
    .tile_column    (tile_column),
    .tile_row       (tile_row),
    .tile_mean      (tile_mean),
    .tile_pixels    (tile_pixels),
    .detect         (detect),
    .fresh          (fresh),
    .stamp          (stamp),
    .hist_req       (hist_req),
    .hist_write     (hist_write),
    .hist_address   (hist_address),
    .hist_wdata     (hist_wdata),
    .hist_rdata     (hist_rdata),
    .result_valid   (result_valid),
    .result_count   (result_count),
    .result_pixels  (result_pixels),
    .busy           (history_busy)
  );

  flash_predictor u_predictor (
    .clk            (clk),
    .reset          (reset),
    .clear          (clear),
    .result_valid   (result_valid),
    .result_count   (result_count),
    .result_pixels  (result_pixels),
    .flash_limit    (detect.flash_limit),
    .area_limit     (detect.area_limit),
    .area           (area),
    .violation      (violation)
  );

  // MEMORY MODELS
  // Inputs are registered at the first edge, the array is accessed at the second and
  // the read data is registered at the third, as in the SRAM wrappers.
  logic [63:0]      lin_table [2][64];
  logic [1:0]       lin_pin_req;
  logic [1:0][5:0]  lin_pin_address;
  logic [1:0][63:0] lin_dout;

  always @(posedge clk) begin
    lin_pin_req <= lin_req & {2{~reset}};
    lin_pin_address <= lin_address;
    for (int lane = 0; lane < 2; lane++) begin
      if (lin_pin_req[lane]) begin
        lin_dout[lane] <= lin_table[lane][lin_pin_address[lane]];
      end
    end
    lin_rdata <= lin_dout;
  end

  logic [47:0]      hist_memory [4][256];
  logic [3:0]       hist_pin_req;
  logic [3:0]       hist_pin_write;
  logic [3:0][7:0]  hist_pin_address;
  logic [3:0][47:0] hist_pin_wdata;
  logic [3:0][47:0] hist_dout;

  always @(posedge clk) begin
    hist_pin_req <= hist_req & {4{~reset}};
    hist_pin_write <= hist_write;
    hist_pin_address <= hist_address;
    hist_pin_wdata <= hist_wdata;
    for (int bank = 0; bank < 4; bank++) begin
      if (hist_pin_req[bank]) begin
        if (hist_pin_write[bank]) begin
          hist_memory[bank][hist_pin_address[bank]] <= hist_pin_wdata[bank];
        end else begin
          hist_dout[bank] <= hist_memory[bank][hist_pin_address[bank]];
        end
      end
    end
    hist_rdata <= hist_dout;
  end

  // BOOKKEEPING
  int cycle;
  int checks;
  int errors;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string what);
    errors = errors + 1;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // Coverage of the cases the bench is meant to reach, each of which must occur.
  typedef enum int {
    COVER_TILE, COVER_INCOMPLETE, COVER_SATURATED_LIN, COVER_INIT_INVALID,
    COVER_INIT_FRESH, COVER_UP, COVER_DOWN, COVER_DARK_BLOCKED, COVER_EXTEND, COVER_AGED_OUT,
    COVER_COUNT_SATURATED, COVER_STAMP_WRAP, COVER_FLAGGED, COVER_UNFLAGGED,
    COVER_VIOLATION, COVER_CLEAR_DROP, COVER_NARROW_PAIR, COVER_EARLY_CLOSE, COVER_SHORT_LINE,
    COVER_DISABLED, COVER_BACK_TO_BACK, COVER_OUTSIDE_GRID,
    COVER_KINDS
  } cover_t;

  int coverage [COVER_KINDS];

  function automatic string cover_name(input int kind);
    case (kind)
      COVER_TILE:            return "tile";
      COVER_INCOMPLETE:      return "incomplete tile";
      COVER_SATURATED_LIN:   return "saturated lin";
      COVER_INIT_INVALID:    return "init from VALID=0";
      COVER_INIT_FRESH:      return "init from fresh";
      COVER_UP:              return "up transition";
      COVER_DOWN:            return "down transition";
      COVER_DARK_BLOCKED:    return "step blocked by dark";
      COVER_EXTEND:          return "extreme extended";
      COVER_AGED_OUT:        return "stamp aged out";
      COVER_COUNT_SATURATED: return "count saturated";
      COVER_STAMP_WRAP:      return "stamp wrap";
      COVER_FLAGGED:         return "flagged tile";
      COVER_UNFLAGGED:       return "unflagged tile";
      COVER_VIOLATION:       return "violation";
      COVER_CLEAR_DROP:      return "result dropped by clear";
      COVER_NARROW_PAIR:     return "tiles two beats apart";
      COVER_EARLY_CLOSE:     return "early close";
      COVER_SHORT_LINE:      return "short line";
      COVER_DISABLED:        return "disabled frame";
      COVER_BACK_TO_BACK:    return "back-to-back frames";
      COVER_OUTSIDE_GRID:    return "raster outside the grid";
      default:               return "?";
    endcase
  endfunction

  // REFERENCE ARITHMETIC
  function automatic int linearized(input int lane, input int y);
    logic [63:0] entry;
    int          value;
    entry = lin_table[lane][y >> 4];
    value = int'(entry[15:0]) + ((int'(entry[27:16]) * (y & 15)) >> 4);
    if (value > 65535) begin
      coverage[COVER_SATURATED_LIN]++;
      value = 65535;
    end
    return value;
  endfunction

  function automatic int shift_of(input int pixels);
    int k;
    k = 0;
    while ((1 << k) < pixels) k++;
    return k;
  endfunction

  function automatic int reciprocal_of(input int pixels);
    longint numerator;
    numerator = longint'(1) << (16 + shift_of(pixels));
    return int'(numerator / pixels);
  endfunction

  function automatic int mean_of(input longint sum, input int pixels);
    longint value;
    value = (sum * reciprocal_of(pixels)) >> (16 + shift_of(pixels));
    return (value > 65535) ? 65535 : int'(value);
  endfunction

  function automatic int min_of(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  // Derived geometry, from the definitions of the tile grid.
  function automatic geom_t derive(input int width, input int height, input int tile_width, input int tile_height);
    geom_t g;
    int    cols;
    int    rows;
    int    last_width;
    int    last_height;
    int    pixels;
    cols = min_of((width + tile_width - 1) / tile_width, TILE_COLUMNS);
    rows = min_of((height + tile_height - 1) / tile_height, TILE_ROWS);
    last_width = min_of(tile_width, width - (cols - 1) * tile_width);
    last_height = min_of(tile_height, height - (rows - 1) * tile_height);
    g.active_width = 11'(width);
    g.active_height = 11'(height);
    g.tile_width = 8'(tile_width);
    g.tile_height = 8'(tile_height);
    g.cols_used = 5'(cols);
    g.rows_used = 5'(rows);
    g.last_width = 8'(last_width);
    g.last_height = 8'(last_height);
    g.recip_width = 13'(65536 / tile_width);
    g.recip_height = 15'(65536 / tile_height);
    for (int k = 0; k < 4; k++) begin
      pixels = ((k & 1) ? last_width : tile_width) * ((k & 2) ? last_height : tile_height);
      g.norm[k].recip = 17'(reciprocal_of(pixels));
      g.norm[k].shift = 4'(shift_of(pixels));
    end
    return g;
  endfunction

  // PICTURE
  // Pixels come from a hash of the frame seed and position, so the driver and the
  // reference see the same picture without storing it.
  int frame_width;
  int frame_height;
  int frame_tile_width;
  int frame_tile_height;
  bit frame_enable;
  bit frame_fresh;
  int frame_lines;          // lines sent, fewer than the height for an early close
  int frame_seed;
  bit frame_levels;         // pixels follow tile_level instead of noise
  int frame_gap_percent;
  int frame_ancillary_percent;
  int frame_blank;          // idle cycles after the frame
  int frame_stray;          // active beats after the counted end
  int line_pixels [2048];
  int tile_level [32][32];
  geom_t frame_geom;

  function automatic int hash(input int a, input int b, input int c);
    int h;
    h = a * 32'h9E3779B1 ^ b * 32'h85EBCA77 ^ c * 32'hC2B2AE3D;
    h = h ^ (h >>> 15);
    h = h * 32'h27D4EB2F;
    h = h ^ (h >>> 13);
    return h;
  endfunction

  function automatic int pixel(input int x, input int y);
    int noise;
    int value;
    noise = hash(frame_seed, x, y);
    if (!frame_levels) begin
      return noise & 1023;
    end
    value = tile_level[min_of(x / frame_tile_width, 31)][min_of(y / frame_tile_height, 31)] + (noise & 7) - 3;
    return (value < 0) ? 0 : ((value > 1023) ? 1023 : value);
  endfunction

  // EXPECTED TILES
  typedef struct {
    int column;
    int row;
    int mean;
    int pixels;
    int last_x;   // beat holding the last pixel
    int last_y;
  } tile_t;

  typedef struct {
    tile_t tile;
    int    arrival;
  } arrival_t;

  typedef struct {
    int          parity;
    int          address;
    logic [47:0] word_a;
    logic [47:0] word_b;
    int          count;
    int          pixels;
    int          arrival;
  } update_t;

  arrival_t    arrivals [$];
  update_t     updates [$];
  logic [47:0] reference_a [2][256];
  logic [47:0] reference_b [2][256];
  int          reference_area;
  bit          reference_violation;

  tile_t expected_tiles [$];
  tile_t frame_completions [$];
  int    completion_cycles [$];

  function automatic void expect_frame();
    int     cols;
    int     rows;
    int     x_end;
    int     y_end;
    bit     whole;
    longint sum;
    tile_t  tile;
    frame_completions.delete();
    if (!frame_enable) begin
      coverage[COVER_DISABLED]++;
      return;
    end
    cols = frame_geom.cols_used;
    rows = frame_geom.rows_used;
    if (frame_width > cols * frame_tile_width || frame_height > rows * frame_tile_height) begin
      coverage[COVER_OUTSIDE_GRID]++;
    end
    for (int r = 0; r < rows; r++) begin
      for (int c = 0; c < cols; c++) begin
        x_end = min_of((c + 1) * frame_tile_width, frame_width);
        y_end = min_of((r + 1) * frame_tile_height, frame_height);
        whole = (y_end <= frame_lines);
        sum = 0;
        for (int y = r * frame_tile_height; y < y_end && whole; y++) begin
          if (line_pixels[y] < x_end) begin
            whole = 1'b0;
          end
          for (int x = c * frame_tile_width; x < x_end && whole; x += 2) begin
            sum += linearized(0, pixel(x, y)) + linearized(1, pixel(x + 1, y));
          end
        end
        if (!whole) begin
          coverage[COVER_INCOMPLETE]++;
          continue;
        end
        tile.column = c;
        tile.row = r;
        tile.pixels = (x_end - c * frame_tile_width) * (y_end - r * frame_tile_height);
        tile.mean = mean_of(sum, tile.pixels);
        tile.last_x = x_end - 2;
        tile.last_y = y_end - 1;
        if (c > 0 && x_end - c * frame_tile_width == 4 && frame_completions.size() > 0 && frame_completions[$].column == c - 1) begin
          coverage[COVER_NARROW_PAIR]++;
        end
        expected_tiles.push_back(tile);
        frame_completions.push_back(tile);
      end
    end
  endfunction

  // STIMULUS
  logic [7:0] next_stamp;
  detect_t    next_detect;

  function automatic bit chance(input int percent);
    return ($urandom_range(99) < percent);
  endfunction

  task automatic drive_idle();
    @(posedge clk);
    #(DRIVE_DELAY);
    beat_valid = 1'b0;
    beat_sof = 1'($urandom());
    beat_ancillary = 1'($urandom());
    beat_last = 1'($urandom());
    beat_y0 = 10'($urandom());
    beat_y1 = 10'($urandom());
    clear = 1'b0;
  endtask

  task automatic drive_ancillary();
    @(posedge clk);
    #(DRIVE_DELAY);
    beat_valid = 1'b1;
    beat_sof = 1'($urandom());
    beat_ancillary = 1'b1;
    beat_last = 1'($urandom());
    beat_y0 = 10'($urandom());
    beat_y1 = 10'($urandom());
    clear = 1'b0;
  endtask

  task automatic drive_beat(input int x, input int y, input bit sof, input bit last);
    @(posedge clk);
    #(DRIVE_DELAY);
    beat_valid = 1'b1;
    beat_sof = sof;
    beat_ancillary = 1'b0;
    beat_last = last;
    beat_y0 = 10'(pixel(x, y));
    beat_y1 = 10'(pixel(x + 1, y));
    clear = 1'b0;
    if (sof) begin
      geom = frame_geom;
      enable = frame_enable;
      fresh = frame_fresh;
      stamp = stamp + 8'd1;
      detect = next_detect;
      clear = frame_enable;
    end
    if (frame_completions.size() > 0 && frame_completions[0].last_x == x && frame_completions[0].last_y == y) begin
      void'(frame_completions.pop_front());
      completion_cycles.push_back(cycle);
    end
  endtask

  task automatic send_frame();
    int beats;
    frame_geom = derive(frame_width, frame_height, frame_tile_width, frame_tile_height);
    expect_frame();
    if (frame_lines < frame_height) begin
      coverage[COVER_EARLY_CLOSE]++;
    end
    for (int y = 0; y < frame_lines; y++) begin
      if (line_pixels[y] < frame_width) begin
        coverage[COVER_SHORT_LINE]++;
      end
      beats = line_pixels[y] / 2;
      for (int b = 0; b < beats; b++) begin
        if (!(y == 0 && b == 0)) begin
          while (chance(frame_gap_percent)) drive_idle();
          if (chance(frame_ancillary_percent)) drive_ancillary();
        end
        drive_beat(2 * b, y, (y == 0 && b == 0), (b == beats - 1));
      end
    end
    if (frame_lines == frame_height) begin
      for (int b = 0; b < frame_stray; b++) begin
        drive_beat(0, 0, 1'b0, chance(30));
      end
    end
    if (frame_completions.size() != 0) begin
      fail("driver missed a completing beat");
    end
    if (frame_blank == 0) begin
      coverage[COVER_BACK_TO_BACK]++;
    end
    repeat (frame_blank) drive_idle();
  endtask

  // Sets up a frame of whole lines, each extra pixels longer than the active width.
  task automatic plan_frame(input int width, input int height, input int tile_width, input int tile_height,
                            input bit enabled, input bit fresh_frame, input int extra);
    frame_width = width;
    frame_height = height;
    frame_tile_width = tile_width;
    frame_tile_height = tile_height;
    frame_enable = enabled;
    frame_fresh = fresh_frame;
    frame_lines = height;
    frame_seed = int'($urandom());
    for (int y = 0; y < 2048; y++) begin
      line_pixels[y] = width + extra;
    end
  endtask

  task automatic drain();
    int quiet;
    quiet = 0;
    for (int i = 0; i < DRAIN_LIMIT && quiet < 4; i++) begin
      drive_idle();
      quiet = (meter_busy || history_busy) ? 0 : quiet + 1;
    end
    if (quiet < 4) begin
      fail("busy did not fall");
    end
  endtask

  // METER CHECK
  int meter_idle_cycle;
  int history_idle_cycle;
  int last_tile_cycle;
  int parity_tile_cycle [2];

  always @(negedge clk) begin
    if (!reset) begin
      if (!meter_busy) begin
        meter_idle_cycle = cycle;
      end
      if (tile_valid) begin
        check_tile();
      end
    end
  end

  task automatic check_tile();
    tile_t tile;
    int    completed;
    checks++;
    coverage[COVER_TILE]++;
    if (expected_tiles.size() == 0) begin
      fail($sformatf("unexpected tile (%0d, %0d) mean %0d", tile_column, tile_row, tile_mean));
      return;
    end
    tile = expected_tiles.pop_front();
    completed = completion_cycles.pop_front();
    if (tile_column != tile.column || tile_row != tile.row || tile_mean != tile.mean || tile_pixels != tile.pixels) begin
      fail($sformatf("tile (%0d, %0d) mean %0d pixels %0d, expected (%0d, %0d) mean %0d pixels %0d", tile_column, tile_row,
                     tile_mean, tile_pixels, tile.column, tile.row, tile.mean, tile.pixels));
    end
    if (meter_idle_cycle >= completed) begin
      fail($sformatf("meter idle in cycle %0d after the tile completed in cycle %0d", meter_idle_cycle, completed));
    end
    // The updater relies on this spacing of the tiles.
    if (cycle - last_tile_cycle < 2 || cycle - parity_tile_cycle[tile_column[0]] < 8) begin
      fail($sformatf("tile %0d cycles after the last one, %0d after the last of its parity", cycle - last_tile_cycle,
                     cycle - parity_tile_cycle[tile_column[0]]));
    end
    last_tile_cycle = cycle;
    parity_tile_cycle[tile_column[0]] = cycle;
    arrivals.push_back('{tile: tile, arrival: cycle});
  endtask

  // HISTORY CHECK
  // The updater takes detect, fresh and stamp when the words return, READ_LATENCY
  // cycles after the tile, and the reference samples them in that cycle too.

  function automatic update_t history_update(input arrival_t item);
    update_t     update;
    logic [47:0] a;
    logic [47:0] b;
    int          mean;
    int          count;
    int          aged;
    int          age;
    int          extreme;
    bit          direction;
    bit          transition;
    int          window;
    int          step;
    int          dark;
    mean = item.tile.mean;
    update.parity = item.tile.column % 2;
    update.address = item.tile.row * ((TILE_COLUMNS + 1) / 2) + item.tile.column / 2;
    update.pixels = item.tile.pixels;
    update.arrival = item.arrival;
    a = reference_a[update.parity][update.address];
    b = reference_b[update.parity][update.address];
    window = detect.window_frames;
    step = detect.step_threshold;
    dark = detect.dark_threshold;
    if (!a[36] || fresh) begin
      coverage[a[36] ? COVER_INIT_FRESH : COVER_INIT_INVALID]++;
      update.word_a = {11'd0, 1'b1, 3'd0, 1'b0, 16'(mean), 16'(mean)};
      update.word_b = '0;
      update.count = 0;
    end else begin
      count = a[35:33];
      direction = a[32];
      extreme = a[31:16];
      aged = 0;
      for (int i = 0; i < count; i++) begin
        age = (int'(stamp) - int'(b[8 * i +: 8])) & 255;
        if (age >= window) begin
          break;
        end
        if (int'(b[8 * i +: 8]) > int'(stamp)) begin
          coverage[COVER_STAMP_WRAP]++;
        end
        aged++;
      end
      if (aged < count) begin
        coverage[COVER_AGED_OUT]++;
      end
      transition = 1'b0;
      if (direction) begin
        if (mean > extreme) begin
          extreme = mean;
          coverage[COVER_EXTEND]++;
        end else if (extreme - mean >= step) begin
          if (mean < dark) begin
            transition = 1'b1;
            direction = 1'b0;
            extreme = mean;
            coverage[COVER_DOWN]++;
          end else begin
            coverage[COVER_DARK_BLOCKED]++;
          end
        end
      end else begin
        if (mean < extreme) begin
          extreme = mean;
          coverage[COVER_EXTEND]++;
        end else if (mean - extreme >= step) begin
          if (extreme < dark) begin
            transition = 1'b1;
            direction = 1'b1;
            extreme = mean;
            coverage[COVER_UP]++;
          end else begin
            coverage[COVER_DARK_BLOCKED]++;
          end
        end
      end
      if (transition) begin
        b = {b[39:0], stamp};
        count = aged + 1;
        if (count > 6) begin
          count = 6;
          coverage[COVER_COUNT_SATURATED]++;
        end
      end else begin
        count = aged;
      end
      update.word_a = {11'd0, 1'b1, 3'(count), direction, 16'(extreme), 16'(mean)};
      update.word_b = b;
      update.count = count;
    end
    reference_a[update.parity][update.address] = update.word_a;
    reference_b[update.parity][update.address] = update.word_b;
    return update;
  endfunction

  task automatic check_history();
    update_t update;
    int      written;
    int      read;
    int      area_next;

    // Area and violation follow one edge after the results they count.
    if (area !== 22'(reference_area) || violation !== reference_violation) begin
      fail($sformatf("area %0d violation %0b, expected %0d", area, violation, reference_area));
    end

    if (!history_busy) begin
      history_idle_cycle = cycle;
    end

    // Reads are issued in the cycle of the tile.
    read = 0;
    for (int bank = 0; bank < 4; bank++) begin
      if (hist_req[bank] && !hist_write[bank]) begin
        read |= 1 << bank;
        if (!tile_valid || tile_column[0] != bank[0]
            || hist_address[bank] != 8'(tile_row * ((TILE_COLUMNS + 1) / 2) + tile_column / 2)) begin
          fail($sformatf("stray history read on bank %0d address %0d", bank, hist_address[bank]));
        end
      end
    end
    if (tile_valid && read != (tile_column[0] ? 4'b1010 : 4'b0101)) begin
      fail($sformatf("tile read on banks %b", read));
    end

    if (arrivals.size() > 0 && cycle == arrivals[0].arrival + READ_LATENCY) begin
      updates.push_back(history_update(arrivals.pop_front()));
    end

    written = 0;
    for (int bank = 0; bank < 4; bank++) begin
      if (hist_req[bank] && hist_write[bank]) begin
        written |= 1 << bank;
      end
    end
    area_next = clear ? 0 : reference_area;
    if (clear && result_valid) begin
      coverage[COVER_CLEAR_DROP]++;
    end
    if (written != 0 || result_valid) begin
      checks++;
      if (updates.size() == 0) begin
        fail($sformatf("unexpected history write on banks %b", written));
      end else begin
        update = updates.pop_front();
        if (written != (update.parity ? 4'b1010 : 4'b0101) || !result_valid) begin
          fail($sformatf("write on banks %b with result %0b, expected parity %0d", written, result_valid, update.parity));
        end else if (hist_address[update.parity] != 8'(update.address) || hist_address[update.parity + 2] != 8'(update.address)
                     || hist_wdata[update.parity] != update.word_a || hist_wdata[update.parity + 2] != update.word_b) begin
          fail($sformatf("history write %0d: %h %h at %0d, expected %h %h at %0d", update.parity,
                         hist_wdata[update.parity], hist_wdata[update.parity + 2], hist_address[update.parity],
                         update.word_a, update.word_b, update.address));
        end
        if (result_count != 3'(update.count) || result_pixels != 15'(update.pixels)) begin
          fail($sformatf("result count %0d pixels %0d, expected %0d %0d", result_count, result_pixels, update.count, update.pixels));
        end
        if (history_idle_cycle >= update.arrival) begin
          fail($sformatf("history idle in cycle %0d after the tile arrived in cycle %0d", history_idle_cycle, update.arrival));
        end
        if (!clear) begin
          if (update.count >= int'(detect.flash_limit)) begin
            coverage[COVER_FLAGGED]++;
            area_next = min_of(reference_area + update.pixels, 22'h3FFFFF);
          end else begin
            coverage[COVER_UNFLAGGED]++;
          end
        end
      end
    end
    reference_violation = (area_next > int'(detect.area_limit));
    if (reference_violation) begin
      coverage[COVER_VIOLATION]++;
    end
    reference_area = area_next;
  endtask

  always @(negedge clk) begin
    if (!reset) begin
      check_history();
    end
  end

  // WATCHDOG
  initial begin
    #100ms;
    $display("watchdog expired in cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // SCENARIOS
  task automatic set_detect(input int step, input int dark, input int window, input int flash_limit, input int area_limit);
    next_detect.step_threshold = 16'(step);
    next_detect.dark_threshold = 16'(dark);
    next_detect.window_frames = 7'(window);
    next_detect.flash_limit = 3'(flash_limit);
    next_detect.area_limit = 22'(area_limit);
  endtask

  task automatic set_levels(input int level);
    for (int c = 0; c < 32; c++) begin
      for (int r = 0; r < 32; r++) begin
        tile_level[c][r] = level;
      end
    end
  endtask

  // Measurement of pictures of noise over every kind of geometry.
  task automatic meter_frames();
    set_detect(5000, 40000, 127, 1, 200);

    // Small tiles with a partial last column and row, starting from VALID = 0.
    plan_frame(40, 10, 16, 4, 1'b1, 1'b0, 0);
    frame_gap_percent = 20;
    frame_ancillary_percent = 10;
    frame_blank = 40;
    frame_stray = 0;
    send_frame();

    // Short lines: one ends inside column 1, one at the end of column 1.
    plan_frame(40, 10, 16, 4, 1'b1, 1'b0, 8);
    line_pixels[5] = 20;
    line_pixels[9] = 32;
    frame_stray = 5;
    send_frame();

    // Early close after six lines, then a disabled frame.
    plan_frame(40, 10, 16, 4, 1'b1, 1'b0, 0);
    frame_lines = 6;
    frame_stray = 0;
    send_frame();
    plan_frame(40, 10, 16, 4, 1'b0, 1'b1, 0);
    send_frame();

    // 64 x 64 tiles, partial in both directions, with long lines.
    plan_frame(200, 134, 64, 64, 1'b1, 1'b1, 12);
    frame_gap_percent = 5;
    frame_ancillary_percent = 2;
    send_frame();

    // An active raster wider and taller than the grid.
    plan_frame(500, 72, 16, 4, 1'b1, 1'b1, 0);
    send_frame();
    drain();

    // Back-to-back frames that change geometry, with a last column four pixels wide.
    plan_frame(36, 6, 16, 4, 1'b1, 1'b1, 0);
    frame_gap_percent = 0;
    frame_ancillary_percent = 0;
    frame_blank = 0;
    send_frame();
    plan_frame(48, 5, 24, 4, 1'b1, 1'b1, 0);
    send_frame();
    for (int i = 0; i < 6; i++) begin
      plan_frame(20, 1, 16, 4, 1'b1, i == 0, 0);
      send_frame();
    end
    plan_frame(2044, 4, 128, 4, 1'b1, 1'b1, 0);
    frame_blank = 40;
    send_frame();
    plan_frame(64, 256, 16, 128, 1'b1, 1'b1, 0);
    send_frame();
    drain();
  endtask

  // Transitions, thresholds and counting on two tiles of 64 pixels with a steep table.
  task automatic history_frames();
    int bright;
    int dark;
    int grey;
    int pale;
    bright = 600;
    dark = 100;
    grey = 900;
    pale = 700;
    set_detect(8000, 30000, 127, 3, 100);
    set_levels(dark);
    for (int frame = 0; frame < 24; frame++) begin
      // Tile 0 flashes every frame. Tile 1 steps between two bright levels,
      // which the dark threshold blocks, and then flashes with extensions.
      tile_level[0][0] = (frame % 2) ? bright : dark;
      if (frame < 10) begin
        tile_level[1][0] = (frame % 2) ? grey : bright;
      end else begin
        case (frame % 4)
          0: tile_level[1][0] = dark;
          1: tile_level[1][0] = dark - 40;
          2: tile_level[1][0] = bright;
          default: tile_level[1][0] = pale;
        endcase
      end
      plan_frame(32, 4, 16, 4, 1'b1, frame == 0, 0);
      frame_levels = 1'b1;
      frame_gap_percent = 10;
      frame_ancillary_percent = 5;
      frame_blank = 30;
      frame_stray = 0;
      send_frame();
    end

    // A short window holds the count below six, and then tile 0 stops flashing.
    set_detect(8000, 30000, 5, 3, 100);
    for (int frame = 0; frame < 16; frame++) begin
      tile_level[0][0] = (frame < 8 && frame % 2 == 1) ? bright : dark;
      tile_level[1][0] = grey;
      plan_frame(32, 4, 16, 4, 1'b1, 1'b0, 0);
      frame_levels = 1'b1;
      send_frame();
    end

    // A fresh frame in the middle of a valid history.
    plan_frame(32, 4, 16, 4, 1'b1, 1'b1, 0);
    frame_levels = 1'b1;
    send_frame();
    drain();
  endtask

  // Tiny frames far past the stamp wrap, with random flashes, early closes and blanking.
  task automatic wrap_frames();
    int bright;
    int dark;
    bright = 600;
    dark = 100;
    set_detect(8000, 30000, 12, 2, 40);
    set_levels(dark);
    for (int frame = 0; frame < 320; frame++) begin
      if (chance(60)) begin
        tile_level[0][0] = (tile_level[0][0] == dark) ? bright : dark;
      end
      if (frame % 3 == 0) begin
        tile_level[1][0] = (tile_level[1][0] == dark) ? bright : dark;
      end
      plan_frame(32, 2, 16, 4, 1'b1, 1'b0, 0);
      frame_levels = 1'b1;
      frame_gap_percent = 5;
      frame_ancillary_percent = 5;
      frame_blank = chance(20) ? 0 : $urandom_range(30);
      frame_stray = 0;
      if (chance(5)) begin
        frame_lines = 1;
        frame_blank = 10;
      end
      send_frame();
    end
    drain();
  endtask

  // TABLES
  // Mostly rising with the code and saturating near the top, different for each lane.
  task automatic fill_tables();
    for (int lane = 0; lane < 2; lane++) begin
      for (int s = 0; s < 64; s++) begin
        lin_table[lane][s][15:0] = 16'(min_of(s * 1040 + lane * 7 + $urandom_range(60), 65535));
        lin_table[lane][s][27:16] = 12'(900 + $urandom_range(300));
        lin_table[lane][s][63:28] = 36'($urandom());
      end
      lin_table[lane][63][27:16] = 12'hFFF;
    end
  endtask

  task automatic fill_history();
    for (int bank = 0; bank < 4; bank++) begin
      for (int address = 0; address < 256; address++) begin
        hist_memory[bank][address] = '0;
      end
    end
    for (int parity = 0; parity < 2; parity++) begin
      for (int address = 0; address < 256; address++) begin
        reference_a[parity][address] = '0;
        reference_b[parity][address] = '0;
      end
    end
  endtask

  // SEQUENCE
  initial begin
    int seed;
    bit covered;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    cycle = 0;
    checks = 0;
    errors = 0;
    meter_idle_cycle = 0;
    history_idle_cycle = 0;
    last_tile_cycle = -100;
    parity_tile_cycle = '{-100, -100};
    reference_area = 0;
    reference_violation = 1'b0;
    for (int kind = 0; kind < COVER_KINDS; kind++) begin
      coverage[kind] = 0;
    end
    scan_en = 1'b0;
    reset = 1'b1;
    beat_valid = 1'b0;
    beat_sof = 1'b0;
    beat_ancillary = 1'b0;
    beat_last = 1'b0;
    beat_y0 = '0;
    beat_y1 = '0;
    geom = '0;
    enable = 1'b0;
    detect = '0;
    fresh = 1'b0;
    stamp = '0;
    clear = 1'b0;
    frame_levels = 1'b0;
    fill_tables();
    fill_history();
    repeat (8) @(posedge clk);
    #(DRIVE_DELAY);
    reset = 1'b0;

    meter_frames();
    history_frames();
    wrap_frames();

    // RESULT
    if (expected_tiles.size() != 0 || arrivals.size() != 0 || updates.size() != 0) begin
      fail($sformatf("%0d tiles, %0d reads and %0d writes still expected", expected_tiles.size(), arrivals.size(), updates.size()));
    end
    covered = 1'b1;
    for (int kind = 0; kind < COVER_KINDS; kind++) begin
      $display("  %s: %0d", cover_name(kind), coverage[kind]);
      if (coverage[kind] == 0) begin
        covered = 1'b0;
        fail($sformatf("never reached: %s", cover_name(kind)));
      end
    end
    $display("%0d checks, %0d errors, %0d cycles", checks, errors, cycle);
    if (errors == 0 && covered && checks > 1000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
