// Unit testbench for the frame controller and the gain sweep.
module tb_control;
  import anteater_pkg::*;

  localparam int      TILE_COLUMNS = 30;
  localparam int      HALF_COLUMNS = (TILE_COLUMNS + 1) / 2;
  localparam realtime HALF_PERIOD = 5ns;
  localparam realtime DRIVE_DELAY = 1ns;
  localparam int      LATENCY = 6;
  localparam int      VISIBLE_AFTER = 8;
  localparam int      REPORT_LIMIT = 20;

  logic clk;
  logic reset;
  int   cycle;
  int   checks;
  int   errors;

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string what);
    errors = errors + 1;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic expect_int(input string what, input longint got, input longint want);
    checks = checks + 1;
    if (got != want) begin
      fail($sformatf("%s: got %0d, expected %0d", what, got, want));
    end
  endtask

  task automatic expect_true(input string what, input bit condition);
    checks = checks + 1;
    if (!condition) begin
      fail(what);
    end
  endtask

  // Inputs change a little after the edge, because Verilator races inputs written at the edge.
  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  // DESIGN UNDER TEST
  logic        la_valid, la_sof, la_ancillary, la_last;
  logic        dv_valid, dv_sof, dv_ancillary, dv_last;
  logic        out_valid, out_sof, out_ancillary, out_last;
  cfg_t        la_cfg;
  logic        la_fresh;
  logic [7:0]  la_stamp;
  geom_t       dv_geom;
  logic        dv_enable;
  logic        dv_half;
  geom_t       frame_geom;
  logic        frame_enable;
  logic        meter_in_busy, history_busy, meter_out_busy;
  logic        predictor_clear;
  logic [21:0] predictor_area;
  logic        predictor_violation;
  logic        sweep_start, sweep_busy, sweep_done;
  logic [4:0]  sweep_cols, sweep_rows;
  logic [2:0]  sweep_flash_limit;
  loop_t       sweep_loop;
  logic        sweep_fresh, sweep_violation, sweep_trim, sweep_half;
  logic        init_active;
  logic [7:0]  init_address;
  logic        core_ready, core_bypass;
  logic        copy_enable, copy_once, copy_valid;
  cfg_t        copy_cfg;
  status_t     status;

  // The sweep runs from the frame controller, or straight from the testbench in the
  // arithmetic and schedule tests.
  logic        direct;
  logic        direct_start;
  logic [4:0]  direct_cols, direct_rows;
  logic [2:0]  direct_flash_limit;
  loop_t       direct_loop;
  logic        direct_fresh, direct_violation, direct_trim, direct_half;

  frame_ctrl #(
    .TILE_COLUMNS (TILE_COLUMNS)
  ) u_frame_ctrl (
    .clk                 (clk),
    .reset               (reset),
    .la_valid            (la_valid),
    .la_sof              (la_sof),
    .la_ancillary        (la_ancillary),
    .la_last             (la_last),
    .dv_valid            (dv_valid),
    .dv_sof              (dv_sof),
    .dv_ancillary        (dv_ancillary),
    .dv_last             (dv_last),
    .out_valid           (out_valid),
    .out_sof             (out_sof),
    .out_ancillary       (out_ancillary),
    .out_last            (out_last),
    .la_cfg              (la_cfg),
    .la_fresh            (la_fresh),
    .la_stamp            (la_stamp),
    .dv_geom             (dv_geom),
    .dv_enable           (dv_enable),
    .dv_half             (dv_half),
    .frame_geom          (frame_geom),
    .frame_enable        (frame_enable),
    .meter_in_busy       (meter_in_busy),
    .history_busy        (history_busy),
    .meter_out_busy      (meter_out_busy),
    .predictor_clear     (predictor_clear),
    .predictor_area      (predictor_area),
    .predictor_violation (predictor_violation),
    .sweep_start         (sweep_start),
    .sweep_busy          (sweep_busy & ~direct),
    .sweep_done          (sweep_done & ~direct),
    .sweep_cols          (sweep_cols),
    .sweep_rows          (sweep_rows),
    .sweep_flash_limit   (sweep_flash_limit),
    .sweep_loop          (sweep_loop),
    .sweep_fresh         (sweep_fresh),
    .sweep_violation     (sweep_violation),
    .sweep_trim          (sweep_trim),
    .sweep_half          (sweep_half),
    .init_active         (init_active),
    .init_address        (init_address),
    .core_ready          (core_ready),
    .core_bypass         (core_bypass),
    .copy_enable         (copy_enable),
    .copy_once           (copy_once),
    .copy_valid          (copy_valid),
    .copy_cfg            (copy_cfg),
    .status              (status)
  );

  logic        gain_start;
  logic [4:0]  gain_cols, gain_rows;
  logic [2:0]  gain_flash_limit;
  loop_t       gain_loop;
  logic        gain_fresh, gain_violation, gain_trim, gain_half;

  assign gain_start = direct ? direct_start : sweep_start;
  assign gain_cols = direct ? direct_cols : sweep_cols;
  assign gain_rows = direct ? direct_rows : sweep_rows;
  assign gain_flash_limit = direct ? direct_flash_limit : sweep_flash_limit;
  assign gain_loop = direct ? direct_loop : sweep_loop;
  assign gain_fresh = direct ? direct_fresh : sweep_fresh;
  assign gain_violation = direct ? direct_violation : sweep_violation;
  assign gain_trim = direct ? direct_trim : sweep_trim;
  assign gain_half = direct ? direct_half : sweep_half;

  logic [1:0]       hist_req;
  logic [1:0][7:0]  hist_address;
  logic [1:0]       hist_busy;
  logic [1:0][47:0] hist_rdata;
  logic [1:0]       orec_req, orec_write;
  logic [1:0][7:0]  orec_address;
  logic [1:0][15:0] orec_integrator;
  logic [1:0]       orec_busy;
  logic [1:0][31:0] orec_rdata;
  logic [3:0]       gain_req, gain_write;
  logic [3:0][7:0]  gain_address;
  logic [3:0][15:0] gain_value;
  logic [3:0]       gain_busy;
  logic [3:0][31:0] gain_rdata;

  gain_ctrl #(
    .TILE_COLUMNS (TILE_COLUMNS)
  ) u_gain_ctrl (
    .clk             (clk),
    .reset           (reset),
    .start           (gain_start),
    .cols_used       (gain_cols),
    .rows_used       (gain_rows),
    .flash_limit     (gain_flash_limit),
    .loop            (gain_loop),
    .fresh           (gain_fresh),
    .violation       (gain_violation),
    .trim            (gain_trim),
    .half            (gain_half),
    .busy            (sweep_busy),
    .done            (sweep_done),
    .hist_req        (hist_req),
    .hist_address    (hist_address),
    .hist_busy       (hist_busy),
    .hist_rdata      (hist_rdata),
    .orec_req        (orec_req),
    .orec_write      (orec_write),
    .orec_address    (orec_address),
    .orec_integrator (orec_integrator),
    .orec_busy       (orec_busy),
    .orec_rdata      (orec_rdata),
    .gain_req        (gain_req),
    .gain_write      (gain_write),
    .gain_address    (gain_address),
    .gain_value      (gain_value),
    .gain_busy       (gain_busy),
    .gain_rdata      (gain_rdata)
  );

  // CORRECTED STREAM
  logic [LATENCY-1:0][3:0] out_pipe;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_pipe <= '0;
    end else begin
      out_pipe <= {out_pipe[LATENCY-2:0], {dv_valid, dv_sof, dv_ancillary, dv_last}};
    end
  end

  assign {out_valid, out_sof, out_ancillary, out_last} = out_pipe[LATENCY-1];

  // BEHAVIOURAL MEMORIES
  // Word A banks, output records and gain words with the read latency of the wrappers.
  // The other units take a bank through the take signals and read a random word, which
  // moves the bank's read data as theirs would.
  logic [47:0] hist_mem [2][256];
  logic [31:0] orec_mem [2][256];
  logic [31:0] gain_mem [4][256];

  logic [1:0] hist_take;
  logic [1:0] orec_take;
  logic [3:0] gain_take;
  logic [7:0] take_address;

  logic [1:0]       hist_read, hist_read_q, hist_fetch_q;
  logic [1:0][7:0]  hist_read_address, hist_read_address_q;
  logic [1:0][47:0] hist_dout_q;
  logic [1:0]       orec_read, orec_read_q, orec_fetch_q;
  logic [1:0][7:0]  orec_read_address, orec_read_address_q;
  logic [1:0][31:0] orec_dout_q;
  logic [3:0]       gain_read, gain_read_q, gain_fetch_q;
  logic [3:0][7:0]  gain_read_address, gain_read_address_q;
  logic [3:0][31:0] gain_dout_q;
  logic [1:0]       orec_hit;
  logic [3:0]       gain_hit;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      hist_busy[bank] = init_active | hist_take[bank];
      hist_read[bank] = hist_take[bank] | (hist_req[bank] & ~hist_busy[bank]);
      hist_read_address[bank] = hist_take[bank] ? take_address : hist_address[bank];
      orec_busy[bank] = init_active | orec_take[bank];
      orec_hit[bank] = orec_req[bank] & ~orec_busy[bank];
      orec_read[bank] = orec_take[bank] | (orec_hit[bank] & ~orec_write[bank]);
      orec_read_address[bank] = orec_take[bank] ? take_address : orec_address[bank];
    end
    for (int bank = 0; bank < 4; bank++) begin
      gain_busy[bank] = init_active | gain_take[bank];
      gain_hit[bank] = gain_req[bank] & ~gain_busy[bank];
      gain_read[bank] = gain_take[bank] | (gain_hit[bank] & ~gain_write[bank]);
      gain_read_address[bank] = gain_take[bank] ? take_address : gain_address[bank];
    end
  end

  always_ff @(posedge clk) begin
    hist_read_q <= reset ? '0 : hist_read;
    orec_read_q <= reset ? '0 : orec_read;
    gain_read_q <= reset ? '0 : gain_read;
    hist_read_address_q <= hist_read_address;
    orec_read_address_q <= orec_read_address;
    gain_read_address_q <= gain_read_address;
    hist_fetch_q <= hist_read_q;
    orec_fetch_q <= orec_read_q;
    gain_fetch_q <= gain_read_q;
    for (int bank = 0; bank < 2; bank++) begin
      if (hist_read_q[bank]) hist_dout_q[bank] <= hist_mem[bank][hist_read_address_q[bank]];
      if (hist_fetch_q[bank]) hist_rdata[bank] <= hist_dout_q[bank];
      if (orec_read_q[bank]) orec_dout_q[bank] <= orec_mem[bank][orec_read_address_q[bank]];
      if (orec_fetch_q[bank]) orec_rdata[bank] <= orec_dout_q[bank];
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (gain_read_q[bank]) gain_dout_q[bank] <= gain_mem[bank][gain_read_address_q[bank]];
      if (gain_fetch_q[bank]) gain_rdata[bank] <= gain_dout_q[bank];
    end
  end

  // Writes land at the edge. Initialization writes every word as the top level does.
  always @(posedge clk) begin
    if (!reset && init_active) begin
      for (int bank = 0; bank < 2; bank++) begin
        hist_mem[bank][init_address] <= '0;
        orec_mem[bank][init_address] <= '0;
      end
      for (int bank = 0; bank < 4; bank++) begin
        gain_mem[bank][init_address] <= {UNITY_GAIN, UNITY_GAIN};
      end
    end else if (!reset) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (orec_hit[bank] && orec_write[bank]) begin
          orec_mem[bank][orec_address[bank]][31:16] <= orec_integrator[bank];
        end
      end
      for (int bank = 0; bank < 4; bank++) begin
        if (gain_hit[bank] && gain_write[bank]) begin
          if (gain_half) begin
            gain_mem[bank][gain_address[bank]][31:16] <= gain_value[bank];
          end else begin
            gain_mem[bank][gain_address[bank]][15:0] <= gain_value[bank];
          end
        end
      end
    end
  end

  // SWEEP MODEL
  // Every sweep, from either source, is checked word by word against the formulas applied
  // to the memories as they were at its start.
  logic [47:0] hist_before [2][256];
  logic [31:0] orec_before [2][256];
  logic [31:0] gain_before [4][256];
  int          sweep_tiles;
  int          sweep_writes;
  int          sweep_count;
  int          sweep_began;
  int          sweep_length;
  logic [4:0]  model_cols, model_rows;
  logic [2:0]  model_flash_limit;
  loop_t       model_loop;
  logic        model_fresh, model_violation, model_trim, model_half;
  logic        sweep_open;

  function automatic int hist_word_address(int column, int row);
    return row * HALF_COLUMNS + column / 2;
  endfunction

  function automatic int gain_word_address(int column, int row);
    return (row / 2) * HALF_COLUMNS + column / 2;
  endfunction

  // Gain and integrator of one tile by the specification's formulas.
  task automatic tile_model(input logic [47:0] word_a, input logic [31:0] record, input logic [31:0] gain_word,
                            output int gain, output int integrator);
    bit flagged, attenuate;
    int prev, previous_integrator, mean, target, sum;
    flagged = word_a[36] && (word_a[35:33] >= model_flash_limit);
    attenuate = model_violation && flagged;
    prev = model_half ? int'(gain_word[15:0]) : int'(gain_word[31:16]);
    previous_integrator = int'(signed'(record[31:16]));
    mean = int'(record[15:0]);
    if (model_fresh) begin
      previous_integrator = 0;
      prev = 32768;
    end
    target = attenuate ? int'(model_loop.atten_gain) : 32768;
    if (!attenuate) begin
      integrator = 0;
    end else if (model_trim && prev < 32768 && mean > int'(model_loop.out_ceiling)) begin
      integrator = previous_integrator - int'(model_loop.trim_step);
      if (integrator < -16384) integrator = -16384;
    end else if (model_trim && prev < 32768) begin
      integrator = previous_integrator + int'(model_loop.trim_step);
      if (integrator > 0) integrator = 0;
    end else begin
      integrator = previous_integrator;
    end
    sum = target + integrator;
    if (sum < 0) sum = 0;
    if (sum <= prev) begin
      gain = sum;
    end else begin
      gain = prev + ((sum - prev + (1 << model_loop.gain_shift) - 1) >> model_loop.gain_shift);
    end
  endtask

  task automatic check_sweep();
    bit used_hist [2][256];
    bit used_gain [4][256];
    int gain, integrator, bank, address, gain_bank, gain_address_model;
    logic [31:0] expected;
    for (int row = 0; row < model_rows; row++) begin
      for (int column = 0; column < model_cols; column++) begin
        bank = column % 2;
        address = hist_word_address(column, row);
        gain_bank = 2 * (row % 2) + bank;
        gain_address_model = gain_word_address(column, row);
        used_hist[bank][address] = 1'b1;
        used_gain[gain_bank][gain_address_model] = 1'b1;
        tile_model(hist_before[bank][address], orec_before[bank][address],
                   gain_before[gain_bank][gain_address_model], gain, integrator);
        expected = gain_before[gain_bank][gain_address_model];
        if (model_half) expected[31:16] = 16'(gain); else expected[15:0] = 16'(gain);
        checks = checks + 1;
        if (gain_mem[gain_bank][gain_address_model] !== expected) begin
          fail($sformatf("sweep %0d tile (%0d, %0d): gain word %h, expected %h", sweep_count, column, row,
                         gain_mem[gain_bank][gain_address_model], expected));
        end
        expected = {16'(integrator), orec_before[bank][address][15:0]};
        checks = checks + 1;
        if (orec_mem[bank][address] !== expected) begin
          fail($sformatf("sweep %0d tile (%0d, %0d): record %h, expected %h", sweep_count, column, row,
                         orec_mem[bank][address], expected));
        end
      end
    end
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 256; a++) begin
        if (b < 2 && !used_hist[b][a] && orec_mem[b][a] !== orec_before[b][a]) begin
          fail($sformatf("sweep %0d changed unused record %0d/%0d", sweep_count, b, a));
        end
        if (!used_gain[b][a] && gain_mem[b][a] !== gain_before[b][a]) begin
          fail($sformatf("sweep %0d changed unused gain word %0d/%0d", sweep_count, b, a));
        end
      end
    end
  endtask

  // Sampled at the falling edge, after the inputs of the cycle have settled.
  always @(negedge clk) begin
    if (!reset) begin
      if (gain_start) begin
        expect_true("sweep start while a sweep runs", !sweep_open);
        hist_before = hist_mem;
        orec_before = orec_mem;
        gain_before = gain_mem;
        model_cols = gain_cols;
        model_rows = gain_rows;
        model_flash_limit = gain_flash_limit;
        model_loop = gain_loop;
        model_fresh = gain_fresh;
        model_violation = gain_violation;
        model_trim = gain_trim;
        model_half = gain_half;
        sweep_tiles = int'(gain_cols) * int'(gain_rows);
        sweep_writes = 0;
        sweep_began = cycle;
        sweep_open = 1'b1;
      end
      if (sweep_open) begin
        expect_true("busy low during a sweep", sweep_busy);
        expect_true("sweep half changed during a sweep", gain_half == model_half);
        if (|(gain_hit & gain_write)) begin
          sweep_writes = sweep_writes + 1;
        end
        for (int bank = 0; bank < 4; bank++) begin
          expect_true("gain write without its record write",
                      !(gain_hit[bank] && gain_write[bank]) || (orec_hit[bank % 2] && orec_write[bank % 2]));
        end
        for (int bank = 0; bank < 2; bank++) begin
          expect_true("record write without its gain write",
                      !(orec_hit[bank] && orec_write[bank]) || |(gain_hit & gain_write));
        end
      end else begin
        expect_true("sweep access outside a sweep", !(|hist_req) && !(|orec_req) && !(|gain_req));
        expect_true("busy outside a sweep", !sweep_busy || gain_start);
      end
      if (sweep_done) begin
        expect_true("done outside a sweep", sweep_open);
        expect_int("writes at done", sweep_writes, sweep_tiles);
        sweep_length = cycle - sweep_began;
        sweep_open = 1'b0;
        // Wait for the last writes to land before comparing.
        fork
          begin
            @(posedge clk);
            #(DRIVE_DELAY);
            check_sweep();
            sweep_count = sweep_count + 1;
          end
        join_none
      end
    end
  end

  // STREAM DRIVERS
  logic la_open_model;   // a look-ahead frame is open in this cycle

  task automatic la_idle();
    la_valid = 1'b0;
    la_sof = 1'b0;
    la_ancillary = 1'b0;
    la_last = 1'b0;
  endtask

  task automatic dv_idle();
    dv_valid = 1'b0;
    dv_sof = 1'b0;
    dv_ancillary = 1'b0;
    dv_last = 1'b0;
  endtask

  // Lines of beats, the first beat carrying SOF. A frame of full height closes on its last
  // beat, and hold then keeps the input meter (1) or the updater (2) busy, as their last
  // tile would.
  task automatic la_frame(input int beats, input int lines, input bit closes = 1'b1, input int hold = 0);
    for (int y = 0; y < lines; y++) begin
      for (int x = 0; x < beats; x++) begin
        la_valid = 1'b1;
        la_sof = x == 0 && y == 0;
        la_last = x == beats - 1;
        la_open_model = 1'b1;
        step();
      end
      if (y == lines - 1 && closes) begin
        la_open_model = 1'b0;
        if (hold == 1) meter_in_busy = 1'b1;
        if (hold == 2) history_busy = 1'b1;
      end
      // An ancillary beat on every line moves nothing.
      la_valid = 1'b1;
      la_sof = 1'b1;
      la_ancillary = 1'b1;
      la_last = 1'b1;
      step();
      la_ancillary = 1'b0;
    end
    la_idle();
  endtask

  task automatic dv_frame(input int beats, input int lines, input int spacing = 0);
    for (int y = 0; y < lines; y++) begin
      for (int x = 0; x < beats; x++) begin
        dv_valid = 1'b1;
        dv_sof = x == 0 && y == 0;
        dv_last = x == beats - 1;
        step();
        if (spacing > 0) begin
          dv_idle();
          step(spacing);
        end
      end
    end
    dv_idle();
  endtask

  task automatic la_single_sof();
    la_valid = 1'b1;
    la_sof = 1'b1;
    la_last = 1'b0;
    la_open_model = 1'b1;
    step();
    la_idle();
  endtask

  task automatic dv_single_sof();
    dv_valid = 1'b1;
    dv_sof = 1'b1;
    dv_last = 1'b0;
    step();
    dv_idle();
  endtask

  // FRAME MONITORS
  typedef struct {
    int   cycle;
    cfg_t cfg;
    bit   fresh;
    int   stamp;
  } la_record_t;

  typedef struct {
    int    cycle;
    bit    enable;
    bit    half;
    geom_t geom;
  } dv_record_t;

  typedef struct {
    int         cycle;
    logic [4:0] cols;
    logic [4:0] rows;
    bit         fresh;
    bit         violation;
    bit         trim;
    bit         half;
  } start_record_t;

  la_record_t    la_log[$];
  dv_record_t    dv_log[$];
  start_record_t start_log[$];
  int            done_log[$];
  int            clear_log[$];
  int            copy_once_count;
  int            out_end_cycle;
  bit            check_copy_enable;

  // The look-ahead copy is registered, and the history parameters follow the drain of
  // a frame closed early, so a frame's values are logged 25 cycles after its SOF.
  localparam int LA_SETTLE = 25;
  int la_sof_age = 0;
  int la_sof_cycle;

  always @(negedge clk) begin
    if (!reset) begin
      if (la_sof_age > 0) begin
        la_sof_age = la_sof_age - 1;
        if (la_sof_age == 0) la_log.push_back('{la_sof_cycle, la_cfg, la_fresh, int'(la_stamp)});
      end
      if (la_valid && la_sof && !la_ancillary) begin
        la_sof_age = LA_SETTLE;
        la_sof_cycle = cycle;
      end
      if (dv_valid && dv_sof && !dv_ancillary) begin
        dv_log.push_back('{cycle, dv_enable, dv_half, dv_geom});
      end
      if (sweep_start) begin
        start_log.push_back('{cycle, sweep_cols, sweep_rows, sweep_fresh, sweep_violation, sweep_trim, sweep_half});
      end
      if (sweep_done && !direct) begin
        done_log.push_back(cycle);
      end
      if (predictor_clear) begin
        clear_log.push_back(cycle);
      end
      if (copy_once) begin
        copy_once_count = copy_once_count + 1;
      end
      if (out_valid && out_last && !out_ancillary) begin
        out_end_cycle = cycle;
      end
      if (check_copy_enable) begin
        checks = checks + 1;
        if (copy_enable !== (core_ready && !la_open_model)) begin
          fail($sformatf("copy_enable %b with ready %b and frame open %b", copy_enable, core_ready, la_open_model));
        end
      end
    end
  end

  // CONFIGURATION
  function automatic cfg_t make_cfg(input bit enable, input int width, input int height,
                                    input int tile_width, input int tile_height);
    cfg_t cfg;
    int columns, rows;
    cfg = '0;
    columns = (width + tile_width - 1) / tile_width;
    rows = (height + tile_height - 1) / tile_height;
    if (columns > TILE_COLUMNS) columns = TILE_COLUMNS;
    if (rows > TILE_ROWS) rows = TILE_ROWS;
    cfg.enable = enable;
    cfg.geom.active_width = 11'(width);
    cfg.geom.active_height = 11'(height);
    cfg.geom.tile_width = 8'(tile_width);
    cfg.geom.tile_height = 8'(tile_height);
    cfg.geom.cols_used = 5'(columns);
    cfg.geom.rows_used = 5'(rows);
    cfg.geom.recip_width = 13'(65536 / tile_width);
    cfg.geom.recip_height = 15'(65536 / tile_height);
    cfg.detect.step_threshold = 16'h199A;
    cfg.detect.dark_threshold = 16'hCCCC;
    cfg.detect.window_frames = 7'd60;
    cfg.detect.flash_limit = 3'd3;
    cfg.detect.area_limit = 22'd1000;
    cfg.loop.atten_gain = 16'h4000;
    cfg.loop.gain_shift = 3'd2;
    cfg.loop.trim_step = 8'd64;
    cfg.loop.out_ceiling = 16'h6666;
    return cfg;
  endfunction

  task automatic apply_copy(input cfg_t cfg);
    copy_cfg = cfg;
    copy_valid = 1'b1;
    step();
    copy_valid = 1'b0;
  endtask

  // DIRECT SWEEPS
  task automatic direct_sweep(input int columns, input int rows, input int flash_limit, input loop_t loop,
                              input bit fresh, input bit violation, input bit trim, input bit half);
    direct_cols = 5'(columns);
    direct_rows = 5'(rows);
    direct_flash_limit = 3'(flash_limit);
    direct_loop = loop;
    direct_fresh = fresh;
    direct_violation = violation;
    direct_trim = trim;
    direct_half = half;
    direct_start = 1'b1;
    step();
    direct_start = 1'b0;
    direct_cols = 'x;
    direct_rows = 'x;
    direct_flash_limit = 'x;
    direct_loop = 'x;
    direct_fresh = 1'bx;
    direct_violation = 1'bx;
    direct_trim = 1'bx;
    while (sweep_open || sweep_busy) step();
    step(2);
  endtask

  function automatic logic [47:0] word_a(input bit valid, input int count);
    return {11'd0, valid, 3'(count), 1'b0, 16'h1234, 16'h5678};
  endfunction

  task automatic put_tile(input int column, input int row, input logic [47:0] history,
                          input int mean, input int integrator, input int gain_prev, input bit half);
    int bank, gain_bank;
    bank = column % 2;
    gain_bank = 2 * (row % 2) + bank;
    hist_mem[bank][hist_word_address(column, row)] = history;
    orec_mem[bank][hist_word_address(column, row)] = {16'(integrator), 16'(mean)};
    if (half) begin
      gain_mem[gain_bank][gain_word_address(column, row)][15:0] = 16'(gain_prev);
    end else begin
      gain_mem[gain_bank][gain_word_address(column, row)][31:16] = 16'(gain_prev);
    end
  endtask

  task automatic randomize_memories();
    for (int a = 0; a < 256; a++) begin
      for (int b = 0; b < 2; b++) begin
        hist_mem[b][a] = {16'($urandom()), $urandom()};
        orec_mem[b][a] = $urandom();
      end
      for (int b = 0; b < 4; b++) begin
        gain_mem[b][a] = $urandom();
      end
    end
  endtask

  // Directed tiles, each named for the rule it exercises. Written into the half the sweep
  // reads, with flash limit 3, shift 2, step 64 and ceiling 0x6666.
  task automatic put_directed_tiles(input bit half);
    put_tile(0, 0, word_a(1, 6), 100, 0, 32768, half);          // attack at once
    put_tile(1, 0, word_a(1, 1), 100, -500, 20000, half);       // release, rounded up
    put_tile(2, 0, word_a(1, 0), 100, 0, 32767, half);          // last step reaches unity
    put_tile(3, 0, word_a(0, 6), 100, 0, 16000, half);          // count without VALID
    put_tile(0, 1, word_a(1, 4), 16'h7000, -16350, 16000, half); // trim down, clamped
    put_tile(1, 1, word_a(1, 3), 16'h1000, -30, 16000, half);    // trim up, clamped, then rise
    put_tile(2, 1, word_a(1, 5), 16'h6667, -1000, 16000, half);  // trim down
    put_tile(3, 1, word_a(1, 5), 16'h6666, -1000, 16000, half);  // trim up at the ceiling
    put_tile(0, 2, word_a(1, 6), 16'h7000, -1000, 32768, half);  // no trim at unity
    put_tile(1, 2, word_a(1, 2), 16'h7000, -1000, 8000, half);   // below the limit
    put_tile(2, 2, word_a(1, 3), 16'h7000, 0, 0, half);          // rise from zero gain
    put_tile(3, 2, word_a(1, 6), 16'h0000, -16384, 100, half);   // trim up from the floor
  endtask

  // Spot values for the directed tiles, so the model itself is checked too.
  task automatic check_directed_values(input bit half, input bit fresh);
    int expected_gain [12];
    int expected_integrator [12];
    int index;
    if (fresh) begin
      expected_gain = '{16384, 32768, 32768, 32768, 16384, 16384, 16384, 16384, 16384, 32768, 16384, 16384};
      expected_integrator = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    end else begin
      expected_gain = '{16384, 23192, 32768, 20192, 0, 16096, 15320, 15448, 15384, 14192, 4080, 64};
      expected_integrator = '{0, 0, 0, 0, -16384, 0, -1064, -936, -1000, 0, -64, -16320};
    end
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 4; column++) begin
        int bank, gain_bank;
        logic [31:0] word;
        index = row * 4 + column;
        bank = column % 2;
        gain_bank = 2 * (row % 2) + bank;
        word = gain_mem[gain_bank][gain_word_address(column, row)];
        expect_int($sformatf("directed gain (%0d, %0d)", column, row), half ? word[31:16] : word[15:0],
                   expected_gain[index]);
        expect_int($sformatf("directed integrator (%0d, %0d)", column, row),
                   int'(signed'(orec_mem[bank][hist_word_address(column, row)][31:16])),
                   expected_integrator[index]);
      end
    end
  endtask

  // BANK TAKERS
  // Busy patterns for the other units: pattern 0 is idle, 1 gives each word A bank to the
  // updater for 2 of every 8 cycles at the given phases, 2 takes every bank at random, and 3
  // gives each word A bank to the updater for 2 random cycles of every 8.
  int take_pattern;
  int take_phase [2];
  int take_spacing;
  int take_percent;
  logic [1:0][7:0] take_slots;

  always @(posedge clk) begin
    #(DRIVE_DELAY);
    hist_take = '0;
    orec_take = '0;
    gain_take = '0;
    take_address = 8'($urandom());
    if (!reset && !init_active) begin
      case (take_pattern)
        1: begin
          for (int bank = 0; bank < 2; bank++) begin
            int slot;
            slot = (cycle + take_phase[bank]) % 8;
            hist_take[bank] = slot == 0 || slot == take_spacing;
          end
        end
        2: begin
          for (int bank = 0; bank < 2; bank++) begin
            hist_take[bank] = ($urandom() % 100) < take_percent;
            orec_take[bank] = ($urandom() % 100) < take_percent;
          end
          for (int bank = 0; bank < 4; bank++) begin
            gain_take[bank] = ($urandom() % 100) < take_percent;
          end
        end
        3: begin
          if (cycle % 8 == 0) begin
            for (int bank = 0; bank < 2; bank++) begin
              take_slots[bank] = '0;
              while ($countones(take_slots[bank]) < 2) take_slots[bank][$urandom() % 8] = 1'b1;
            end
          end
          for (int bank = 0; bank < 2; bank++) hist_take[bank] = take_slots[bank][cycle % 8];
        end
        default: ;
      endcase
    end
  end

  // WATCHDOG
  initial begin
    #20ms;
    $display("ERROR: watchdog expired in cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // SEQUENCE
  cfg_t config_a, config_b, config_c, config_d, config_e;
  int   mark, last_start, init_cycles, first_address_ok;
  int   worst_length;
  bit   seen_ready;

  initial begin
    cycle = 0;
    checks = 0;
    errors = 0;
    sweep_count = 0;
    sweep_open = 1'b0;
    copy_once_count = 0;
    out_end_cycle = 0;
    check_copy_enable = 1'b0;
    la_open_model = 1'b0;
    take_pattern = 0;
    take_phase = '{0, 4};
    take_spacing = 1;
    take_percent = 0;
    take_slots = '0;
    direct = 1'b0;
    direct_start = 1'b0;
    direct_half = 1'b0;
    copy_valid = 1'b0;
    copy_cfg = '0;
    meter_in_busy = 1'b0;
    history_busy = 1'b0;
    meter_out_busy = 1'b0;
    predictor_area = '0;
    predictor_violation = 1'b0;
    la_idle();
    dv_idle();
    // Start from all ones, so the initialization pass has to write every word.
    for (int a = 0; a < 256; a++) begin
      for (int b = 0; b < 2; b++) begin
        hist_mem[b][a] = '1;
        orec_mem[b][a] = '1;
      end
      for (int b = 0; b < 4; b++) gain_mem[b][a] = '1;
    end
    reset = 1'b1;
    step(8);

    // INITIALIZATION PASS
    reset = 1'b0;
    init_cycles = 0;
    first_address_ok = 1;
    seen_ready = 1'b0;
    @(negedge clk);
    while (init_active) begin
      if (init_address != 8'(init_cycles)) first_address_ok = 0;
      expect_true("ready during initialization", !core_ready);
      expect_true("copy_enable during initialization", !copy_enable);
      init_cycles = init_cycles + 1;
      @(negedge clk);
      if (init_cycles > 300) break;
    end
    expect_int("initialization cycles", init_cycles, 256);
    expect_true("initialization addresses 0 to 255 in order", first_address_ok == 1);
    // core_ready is registered, so it rises one cycle after the last write.
    expect_true("not ready in the last cycle of the pass", !core_ready);
    @(negedge clk);
    expect_true("ready after initialization", core_ready);
    for (int a = 0; a < 256; a++) begin
      for (int b = 0; b < 2; b++) begin
        expect_true("history word not cleared", hist_mem[b][a] == '0);
        expect_true("record not cleared", orec_mem[b][a] == '0);
      end
      for (int b = 0; b < 4; b++) expect_true("gain word not unity", gain_mem[b][a] == {UNITY_GAIN, UNITY_GAIN});
    end
    step();
    check_copy_enable = 1'b1;
    step(2);
    expect_true("bypass after initialization", core_bypass);
    expect_true("unity before the first token", !dv_enable && !frame_enable);

    // SWEEP ARITHMETIC
    direct = 1'b1;
    randomize_memories();
    put_directed_tiles(1'b0);
    direct_sweep(4, 3, 3, '{16'h4000, 3'd2, 8'd64, 16'h6666}, 1'b0, 1'b1, 1'b1, 1'b0);
    check_directed_values(1'b0, 1'b0);
    put_directed_tiles(1'b1);
    direct_sweep(4, 3, 3, '{16'h4000, 3'd2, 8'd64, 16'h6666}, 1'b0, 1'b1, 1'b1, 1'b1);
    check_directed_values(1'b1, 1'b0);
    put_directed_tiles(1'b0);
    direct_sweep(4, 3, 3, '{16'h4000, 3'd2, 8'd64, 16'h6666}, 1'b1, 1'b1, 1'b1, 1'b0);
    check_directed_values(1'b0, 1'b1);
    expect_int("directed sweeps", sweep_count, 3);

    // Random memories and settings, with every bank taken at random by the other units.
    take_pattern = 2;
    for (int run = 0; run < 24; run++) begin
      loop_t loop;
      take_percent = (run % 3) * 20;
      randomize_memories();
      loop = '{16'($urandom_range(0, 32768)), 3'($urandom()), 8'($urandom()), 16'($urandom())};
      direct_sweep($urandom_range(1, TILE_COLUMNS), $urandom_range(1, TILE_ROWS), $urandom_range(1, 6), loop,
                   1'($urandom()), run % 4 != 3, 1'($urandom()), 1'($urandom()));
    end
    expect_int("random sweeps", sweep_count, 27);

    // SCHEDULE BOUND
    // The full grid with the updater on each word A bank for 2 of every 8 cycles.
    take_pattern = 1;
    worst_length = 0;
    for (int spacing = 1; spacing <= 4; spacing++) begin
      for (int phase = 0; phase < 8; phase += 2) begin
        take_spacing = spacing;
        take_phase = '{0, phase};
        direct_sweep(TILE_COLUMNS, TILE_ROWS, 3, '{16'h4000, 3'd2, 8'd64, 16'h6666}, 1'b0, 1'b1, 1'b1, 1'($urandom()));
        $display("spacing %0d phase %0d: %0d cycles", spacing, phase, sweep_length);
        if (sweep_length > worst_length) worst_length = sweep_length;
      end
    end
    take_pattern = 3;
    for (int run = 0; run < 8; run++) begin
      direct_sweep(TILE_COLUMNS, TILE_ROWS, 3, '{16'h4000, 3'd2, 8'd64, 16'h6666}, 1'b0, 1'b1, 1'b1, 1'($urandom()));
      $display("random slots: %0d cycles", sweep_length);
      if (sweep_length > worst_length) worst_length = sweep_length;
    end
    take_pattern = 0;
    direct_sweep(TILE_COLUMNS, TILE_ROWS, 3, '{16'h4000, 3'd2, 8'd64, 16'h6666}, 1'b0, 1'b1, 1'b1, 1'b0);
    $display("full grid sweep: %0d cycles alone, %0d worst with the updater (bound %0d)",
             sweep_length, worst_length, 4 * TILE_COLUMNS * TILE_ROWS + 64);
    expect_true("sweep over the schedule bound", worst_length <= 4 * TILE_COLUMNS * TILE_ROWS + 64);
    direct = 1'b0;

    // Unity everywhere again, as after initialization, for the frame tests.
    for (int a = 0; a < 256; a++) begin
      for (int b = 0; b < 2; b++) begin
        hist_mem[b][a] = word_a(1, 6 * ($urandom() % 2));
        orec_mem[b][a] = 32'h0000_7000;
      end
      for (int b = 0; b < 4; b++) gain_mem[b][a] = {UNITY_GAIN, UNITY_GAIN};
    end

    // COPIES AND THE FIRST FRAME
    // A frame before any copy runs with the register reset values and is fresh.
    config_a = make_cfg(1'b1, 32, 4, 16, 4);
    la_single_sof();
    step(LA_SETTLE);
    expect_int("first frame stamp", la_log[$].stamp, 1);
    expect_true("first frame fresh", la_log[$].fresh);
    expect_int("reset width", la_log[$].cfg.geom.active_width, 1920);
    expect_int("reset height", la_log[$].cfg.geom.active_height, 1080);
    expect_true("reset copy enabled", !la_log[$].cfg.enable);
    step(3);
    apply_copy(config_a);
    step();
    expect_int("copy applied inside a frame", la_cfg.geom.active_width, 1920);
    expect_int("predictor clear in a disabled frame", clear_log.size(), 0);

    // Frame A closes the open one early.
    fork
      la_frame(16, 4, 1'b1, 1);
      begin
        // The copy waits for the closed frame's capture, 24 cycles after the close.
        step(26);
        expect_int("copy_once after an early close", copy_once_count, 1);
      end
    join
    expect_int("frame A width", la_log[$].cfg.geom.active_width, 32);
    expect_true("frame A fresh", la_log[$].fresh);
    expect_int("frame A stamp", la_log[$].stamp, 2);
    expect_int("predictor clears", clear_log.size(), 1);
    expect_true("predictor clear waits for the capture of the closed frame", clear_log[0] > la_log[$].cycle);
    expect_int("starts for a disabled frame", start_log.size(), 0);

    // The last tile of A stays in the input meter for 10 cycles after the close.
    predictor_area = 22'd1234;
    predictor_violation = 1'b1;
    step(10);
    expect_int("sweep before the last tile is in", start_log.size(), 0);
    meter_in_busy = 1'b0;
    // The capture comes 24 cycles after the close, at the end of the drain.
    step(16);
    predictor_area = 22'd0;
    predictor_violation = 1'b0;
    expect_int("sweep A started", start_log.size(), 1);
    expect_int("sweep A columns", start_log[0].cols, 2);
    expect_int("sweep A rows", start_log[0].rows, 1);
    expect_true("sweep A fresh", start_log[0].fresh);
    expect_true("sweep A violation", start_log[0].violation);
    expect_true("sweep A trim", !start_log[0].trim);
    expect_true("sweep A half", start_log[0].half);
    expect_int("flash area", status.flash_area, 1234);
    expect_true("status violation", status.violation);
    expect_int("violation frames", status.violation_count, 1);
    expect_int("frame number", status.frame, 2);
    expect_true("bypass with an enabled copy", !core_bypass);
    wait (done_log.size() == 1);

    // TOKEN VISIBILITY
    // A delayed SOF 7 cycles after the sweep ends misses the token, the next one takes it.
    while (cycle < done_log[0] + VISIBLE_AFTER - 1) step();
    dv_single_sof();
    expect_int("delayed SOF at 7 cycles", dv_log[$].cycle - done_log[0], VISIBLE_AFTER - 1);
    expect_true("token taken before 8 cycles", !dv_log[$].enable && !dv_log[$].half);
    expect_int("late count after an early SOF", status.late_count, 0);

    // Frame B runs while the delayed frame of A is still in progress.
    fork
      dv_frame(16, 4, 2);
      begin
        step(4);
        la_frame(16, 4);
      end
    join_any
    expect_int("delayed SOF at 8 cycles", dv_log[$].cycle - done_log[0], VISIBLE_AFTER);
    expect_true("token A taken", dv_log[$].enable && dv_log[$].half);
    expect_int("token A width", dv_log[$].geom.active_width, 32);
    expect_int("frame geometry of A", frame_geom.active_width, 32);
    expect_true("frame enable of A", frame_enable);
    expect_true("frame B not fresh", !la_log[$].fresh);
    expect_int("frame B stamp", la_log[$].stamp, 3);
    wait fork;
    // The output meter drains for 5 cycles after the corrected end.
    meter_out_busy = 1'b1;
    step(LATENCY + 5);
    expect_int("sweep while the delayed frame drains", start_log.size(), 1);
    meter_out_busy = 1'b0;
    step(3);
    expect_int("sweep B started", start_log.size(), 2);
    expect_true("sweep B after the corrected end", start_log[1].cycle > out_end_cycle + 5);
    expect_true("sweep B trim", start_log[1].trim);
    expect_true("sweep B half", !start_log[1].half);
    expect_true("sweep B not fresh", !start_log[1].fresh);
    expect_int("violation frames after B", status.violation_count, 1);
    wait (done_log.size() == 2);
    step(VISIBLE_AFTER + 2);

    // LATE SWEEP
    // The delayed frame of B takes its token. Frame C then closes while the updater is busy,
    // and the next delayed SOF finds no token and reuses the half of B.
    dv_frame(16, 4);
    expect_true("token B taken", dv_log[$].enable && !dv_log[$].half);
    step(10);
    la_frame(16, 4, 1'b1, 2);
    step(5);
    fork
      dv_frame(16, 4);
      begin
        step(3);
        history_busy = 1'b0;
      end
    join
    expect_int("late count", status.late_count, 1);
    expect_true("late frame reuses the half", dv_log[$].enable && !dv_log[$].half);
    step(10);
    // The late frame opened after C closed and reads the newest half, so the sweep of C
    // runs beside it instead of waiting for its corrected end.
    expect_int("sweep C runs beside the late frame", start_log.size(), 3);
    expect_true("sweep C before the corrected end", start_log[2].cycle < out_end_cycle);
    expect_true("sweep C half", start_log[2].half);
    wait (done_log.size() == 3);
    step(2);

    // DROPPED DELAYED FRAME
    // Frames D and E are both swept before the next delayed SOF, which takes E.
    config_e = make_cfg(1'b1, 48, 4, 16, 4);
    la_frame(16, 4);
    wait (done_log.size() == 4);
    step(2);
    apply_copy(config_e);
    la_frame(24, 4);
    expect_true("frame E fresh", la_log[$].fresh);
    wait (done_log.size() == 5);
    expect_true("sweep D half", !start_log[3].half);
    expect_true("sweep E half", start_log[4].half);
    expect_int("sweep E columns", start_log[4].cols, 3);
    step(VISIBLE_AFTER + 2);
    dv_frame(24, 4);
    expect_true("token E taken", dv_log[$].enable && dv_log[$].half);
    expect_int("token E width", dv_log[$].geom.active_width, 48);

    // REPEATED DELAYED FRAME
    step(10);
    dv_frame(24, 4);
    expect_true("repeated frame reuses E", dv_log[$].enable && dv_log[$].half);
    expect_int("repeated frame width", dv_log[$].geom.active_width, 48);
    expect_int("late count after a repeat", status.late_count, 1);

    // DISABLED FRAME
    // No sweep, a token with the enable bit clear and the half unchanged.
    config_d = config_e;
    config_d.enable = 1'b0;
    mark = start_log.size();
    last_start = clear_log.size();
    step(10);
    apply_copy(config_d);
    la_frame(24, 4);
    expect_true("disabled frame fresh", la_log[$].fresh);
    expect_int("predictor clear in a disabled frame", clear_log.size(), last_start);
    // Its token goes out at the end of the 24-cycle drain and is visible 8 cycles later.
    step(VISIBLE_AFTER + 30);
    expect_int("sweep of a disabled frame", start_log.size(), mark);
    dv_frame(24, 4);
    expect_true("disabled token", !dv_log[$].enable && dv_log[$].half);
    step(20);
    expect_true("bypass after the disabled frames", core_bypass);

    // FRESH RULE
    // Enable changed: fresh. A threshold changed: not fresh. Tile width changed: fresh.
    config_b = config_e;
    apply_copy(config_b);
    step();
    expect_true("bypass left with an enabled copy", !core_bypass);
    la_frame(24, 4);
    expect_true("enable change fresh", la_log[$].fresh);
    wait (start_log.size() == mark + 1);
    expect_true("sweep fresh after enable change", start_log[$].fresh);
    step(20);
    config_b.detect.step_threshold = 16'h2000;
    config_b.loop.atten_gain = 16'h2000;
    apply_copy(config_b);
    la_frame(24, 4);
    expect_true("threshold change not fresh", !la_log[$].fresh);
    expect_int("stamps count every frame", la_log[$].stamp, la_log[$ - 1].stamp + 1);
    wait (start_log.size() == mark + 2);
    expect_true("sweep not fresh after threshold change", !start_log[$].fresh);
    step(20);
    config_c = make_cfg(1'b1, 48, 4, 24, 4);
    apply_copy(config_c);
    la_frame(24, 4);
    expect_true("tile width change fresh", la_log[$].fresh);
    wait (start_log.size() == mark + 3);
    expect_true("sweep fresh after tile change", start_log[$].fresh);
    expect_int("columns after tile change", start_log[$].cols, 2);
    step(20);

    // EARLY CLOSE IN THE MIDDLE OF A FRAME
    mark = copy_once_count;
    la_frame(24, 2, 1'b0);
    step(5);
    la_frame(24, 4);
    step(3);
    expect_int("copy_once at one early close", copy_once_count, mark + 1);
    step(200);
    expect_int("sweeps left running", int'(sweep_open), 0);

    // RESULT
    $display("%0d sweeps checked, %0d checks, %0d errors", sweep_count, checks, errors);
    if (errors == 0 && sweep_count >= 55 && checks > 10000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
