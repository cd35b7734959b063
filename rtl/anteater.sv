// Real-time flash attenuator for one HD channel of 4:2:2 video.
module anteater
  import anteater_pkg::*;
#(
  parameter int TILE_COLUMNS = 20
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fab,
  input  logic         rst_fab_n,
  input  logic         clk_fs,
  input  logic         rst_fs_n,

  input  logic [39:0]  la_tdata,
  input  logic         la_tvalid,
  output logic         la_tready,
  input  logic [1:0]   la_tuser,
  input  logic         la_tlast,

  input  logic [39:0]  dv_tdata,
  input  logic         dv_tvalid,
  output logic         dv_tready,
  input  logic [1:0]   dv_tuser,
  input  logic         dv_tlast,

  output logic [39:0]  cv_tdata,
  output logic         cv_tvalid,
  output logic [1:0]   cv_tuser,
  output logic         cv_tlast,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         irq,

  input  logic [127:0] fsi_data,
  input  logic [15:0]  fsi_ctrl,
  output logic [127:0] fso_data,
  output logic [15:0]  fso_ctrl,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  localparam logic [47:0] HIST_INIT = '0;
  localparam logic [31:0] OREC_INIT = '0;
  localparam logic [31:0] GAIN_INIT = {UNITY_GAIN, UNITY_GAIN};

  // Chains are stitched in the layout, which replaces these ties.
  assign scan_out = '0;

  // RESETS
  logic core_reset_n;
  logic fab_reset_n;
  logic fs_reset_n;
  logic core_reset;

  reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_fab_reset_sync (
    .clk       (clk_fab),
    .rst_in_n  (rst_fab_n),
    .test_mode (test_mode),
    .rst_out_n (fab_reset_n)
  );

  reset_sync u_fs_reset_sync (
    .clk       (clk_fs),
    .rst_in_n  (rst_fs_n),
    .test_mode (test_mode),
    .rst_out_n (fs_reset_n)
  );

  // The core resets synchronously from this flop, so every path into an
  // SRAM wrapper changes only at a clock edge.
  always_ff @(posedge clk_core) begin
    core_reset <= ~core_reset_n;
  end

  // PASS-THROUGH
  fs_pipe u_fs_pipe (
    .clk      (clk_fs),
    .scan_en  (scan_en),
    .rst_n    (fs_reset_n),
    .fsi_data (fsi_data),
    .fsi_ctrl (fsi_ctrl),
    .fso_data (fso_data),
    .fso_ctrl (fso_ctrl)
  );

  // VIDEO INPUT REGISTERS
  logic        core_ready;
  logic        la_valid_q;
  logic [39:0] la_data_q;
  logic [1:0]  la_user_q;
  logic        la_last_q;
  logic        dv_valid_q;
  logic [39:0] dv_data_q;
  logic [1:0]  dv_user_q;
  logic        dv_last_q;
  logic        la_take;
  logic        dv_take;
  logic        la_data_clock;
  logic        dv_data_clock;

  assign la_take = la_tvalid & la_tready;
  assign dv_take = dv_tvalid & dv_tready;

  // The ready flops take the asynchronous reset so the inputs stop at once.
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      la_tready <= 1'b0;
      dv_tready <= 1'b0;
    end else begin
      la_tready <= core_ready & ~core_reset;
      dv_tready <= core_ready & ~core_reset;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      la_valid_q <= 1'b0;
      dv_valid_q <= 1'b0;
    end else begin
      la_valid_q <= la_take;
      dv_valid_q <= dv_take;
    end
  end

  always_ff @(posedge clk_core) begin
    la_user_q <= la_tuser;
    la_last_q <= la_tlast;
    dv_user_q <= dv_tuser;
    dv_last_q <= dv_tlast;
  end

  // Beat data are read only with their valid, so they load with an accepted beat.
  // Each enable is one gate from an input port, and the input budget of 3.6 ns on
  // dv_* still leaves over 2 ns with the gate's early clock.
  clock_gate u_la_data_gate (
    .clk     (clk_core),
    .enable  (la_take),
    .scan_en (scan_en),
    .gclk    (la_data_clock)
  );

  always_ff @(posedge la_data_clock) begin
    la_data_q <= la_tdata;
  end

  clock_gate u_dv_data_gate (
    .clk     (clk_core),
    .enable  (dv_take),
    .scan_en (scan_en),
    .gclk    (dv_data_clock)
  );

  always_ff @(posedge dv_data_clock) begin
    dv_data_q <= dv_tdata;
  end

  // REGISTER FILE AND BRIDGE
  cfg_t        fab_cfg;
  logic        fab_cfg_ready;
  logic        table_start;
  logic        table_write;
  logic [15:0] table_address;
  logic [31:0] table_wdata;
  logic        table_done;
  logic        table_error;
  logic [31:0] table_rdata;
  logic        fab_status_valid;
  status_t     fab_status;
  logic        fab_core_ready;
  logic        fab_core_bypass;
  logic        fab_shadow_enable;

  logic        copy_enable;
  logic        copy_once;
  logic        copy_valid;
  cfg_t        copy_cfg;
  status_t     core_status;
  logic        core_bypass;

  logic        tbl_req;
  logic        tbl_write;
  logic [1:0]  tbl_kind;        // 0 lin, 1 hist, 2 orec, 3 gain
  logic [1:0]  tbl_bank;
  logic [7:0]  tbl_address;
  logic        tbl_half;
  logic [31:0] tbl_wdata;
  logic        tbl_done;
  logic [31:0] tbl_rdata;

  ahb_regs #(
    .TILE_COLUMNS (TILE_COLUMNS)
  ) u_ahb_regs (
    .clk            (clk_fab),
    .scan_en        (scan_en),
    .reset_n        (fab_reset_n),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr),
    .htrans         (ahb_htrans),
    .hwrite         (ahb_hwrite),
    .hsize          (ahb_hsize),
    .hwdata         (ahb_hwdata),
    .hready         (ahb_hready),
    .hreadyout      (ahb_hreadyout),
    .hrdata         (ahb_hrdata),
    .hresp          (ahb_hresp),
    .irq            (irq),
    .cfg            (fab_cfg),
    .cfg_ready      (fab_cfg_ready),
    .table_start    (table_start),
    .table_write    (table_write),
    .table_address  (table_address),
    .table_wdata    (table_wdata),
    .table_done     (table_done),
    .table_error    (table_error),
    .table_rdata    (table_rdata),
    .status_valid   (fab_status_valid),
    .status         (fab_status),
    .core_ready     (fab_core_ready),
    .core_bypass    (fab_core_bypass),
    .shadow_enable  (fab_shadow_enable)
  );

  reg_bridge u_reg_bridge (
    .clk_fab          (clk_fab),
    .scan_en          (scan_en),
    .fab_reset_n      (fab_reset_n),
    .table_start      (table_start),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_wdata      (table_wdata),
    .table_done       (table_done),
    .table_error      (table_error),
    .table_rdata      (table_rdata),
    .fab_cfg          (fab_cfg),
    .fab_cfg_ready    (fab_cfg_ready),
    .fab_status_valid (fab_status_valid),
    .fab_status       (fab_status),
    .fab_core_ready   (fab_core_ready),
    .fab_core_bypass  (fab_core_bypass),
    .fab_shadow_enable(fab_shadow_enable),
    .clk_core         (clk_core),
    .core_reset_n     (core_reset_n),
    .core_reset       (core_reset),
    .copy_enable      (copy_enable),
    .copy_once        (copy_once),
    .copy_valid       (copy_valid),
    .copy_cfg         (copy_cfg),
    .core_status      (core_status),
    .core_ready       (core_ready),
    .core_bypass      (core_bypass),
    .tbl_req          (tbl_req),
    .tbl_write        (tbl_write),
    .tbl_kind         (tbl_kind),
    .tbl_bank         (tbl_bank),
    .tbl_address      (tbl_address),
    .tbl_half         (tbl_half),
    .tbl_wdata        (tbl_wdata),
    .tbl_done         (tbl_done),
    .tbl_rdata        (tbl_rdata)
  );

  // FRAME CONTROL
  cfg_t        la_cfg;
  logic        la_fresh;
  logic [7:0]  la_stamp;
  geom_t       dv_geom;
  logic        dv_enable;
  logic        dv_half;
  geom_t       frame_geom;
  logic        frame_enable;
  logic        meter_in_busy;
  logic        meter_out_busy;
  logic        history_busy;
  logic        predictor_clear;
  logic [21:0] predictor_area;
  logic        predictor_violation;
  logic        sweep_start;
  logic        sweep_busy;
  logic        sweep_done;
  logic [4:0]  sweep_cols;
  logic [4:0]  sweep_rows;
  logic [2:0]  sweep_flash_limit;
  loop_t       sweep_loop;
  logic        sweep_fresh;
  logic        sweep_violation;
  logic        sweep_trim;
  logic        sweep_half;
  logic        init_active;
  logic [7:0]  init_address;

  frame_ctrl #(
    .TILE_COLUMNS (TILE_COLUMNS)
  ) u_frame_ctrl (
    .clk                 (clk_core),
    .scan_en             (scan_en),
    .reset               (core_reset),
    .la_valid            (la_valid_q),
    .la_sof              (la_user_q[0]),
    .la_ancillary        (la_user_q[1]),
    .la_last             (la_last_q),
    .dv_valid            (dv_valid_q),
    .dv_sof              (dv_user_q[0]),
    .dv_ancillary        (dv_user_q[1]),
    .dv_last             (dv_last_q),
    .out_valid           (cv_tvalid),
    .out_sof             (cv_tuser[0]),
    .out_ancillary       (cv_tuser[1]),
    .out_last            (cv_tlast),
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
    .sweep_busy          (sweep_busy),
    .sweep_done          (sweep_done),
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
    .status              (core_status)
  );

  // MEMORY CLIENT SIGNALS
  logic [3:0]        lin_meter_req;
  logic [3:0][5:0]   lin_meter_address;
  logic [3:0][63:0]  lin_rdata;

  logic [3:0]        hist_update_req;
  logic [3:0]        hist_update_write;
  logic [3:0][7:0]   hist_update_address;
  logic [3:0][47:0]  hist_update_wdata;
  logic [3:0][47:0]  hist_rdata;

  logic [1:0]        hist_sweep_req;
  logic [1:0][7:0]   hist_sweep_address;
  logic [1:0]        hist_sweep_busy;

  logic [1:0]        orec_meter_req;
  logic [1:0][7:0]   orec_meter_address;
  logic [1:0][15:0]  orec_meter_mean;
  logic [1:0]        orec_sweep_req;
  logic [1:0]        orec_sweep_write;
  logic [1:0][7:0]   orec_sweep_address;
  logic [1:0][15:0]  orec_sweep_integrator;
  logic [1:0]        orec_sweep_busy;
  logic [1:0][31:0]  orec_rdata;

  logic [3:0]        gain_interp_req;
  logic [3:0][7:0]   gain_interp_address;
  logic [3:0]        gain_sweep_req;
  logic [3:0]        gain_sweep_write;
  logic [3:0][7:0]   gain_sweep_address;
  logic [3:0][15:0]  gain_sweep_gain;
  logic [3:0]        gain_sweep_busy;
  logic [3:0][31:0]  gain_rdata;
  logic [3:0]        gain_pin_write;
  logic [3:0][7:0]   gain_pin_address;
  logic [3:0][31:0]  gain_pin_wdata;
  logic [3:0][31:0]  gain_pin_wmask;

  // INPUT METER
  logic        tile_valid;
  logic [4:0]  tile_column;
  logic [4:0]  tile_row;
  logic [15:0] tile_mean;
  logic [14:0] tile_pixels;

  lum_meter #(
    .TILE_COLUMNS (TILE_COLUMNS)
  ) u_meter_in (
    .clk            (clk_core),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .beat_valid     (la_valid_q),
    .beat_sof       (la_user_q[0]),
    .beat_ancillary (la_user_q[1]),
    .beat_last      (la_last_q),
    .beat_y0        (la_data_q[9:0]),
    .beat_y1        (la_data_q[29:20]),
    .geom           (la_cfg.geom),
    .enable         (la_cfg.enable),
    .lin_req        (lin_meter_req[1:0]),
    .lin_address    (lin_meter_address[1:0]),
    .lin_rdata      (lin_rdata[1:0]),
    .tile_valid     (tile_valid),
    .tile_column    (tile_column),
    .tile_row       (tile_row),
    .tile_mean      (tile_mean),
    .tile_pixels    (tile_pixels),
    .busy           (meter_in_busy)
  );

  // TILE HISTORY AND PREDICTOR
  logic        result_valid;
  logic [2:0]  result_count;
  logic [14:0] result_pixels;

  tile_history #(
    .TILE_COLUMNS (TILE_COLUMNS)
  ) u_tile_history (
    .clk            (clk_core),
    .scan_en        (scan_en),
    .reset          (core_reset),
    .tile_valid     (tile_valid),
    .tile_column    (tile_column),
    .tile_row       (tile_row),
    .tile_mean      (tile_mean),
    .tile_pixels    (tile_pixels),
    .detect         (la_cfg.detect),
    .fresh          (la_fresh),
    .stamp          (la_stamp),
    .hist_req       (hist_update_req),
    .hist_write     (hist_update_write),
    .hist_address   (hist_update_address),
    .hist_wdata     (hist_update_wdata),
    .hist_rdata     (hist_rdata),
    .result_valid   (result_valid),
    .result_count   (result_count),
    .result_pixels  (result_pixels),
    .busy           (history_busy)
  );

  flash_predictor u_flash_predictor (
    .clk            (clk_core),
    .scan_en        (scan_en),
    .reset          (core_reset),
    .clear          (predictor_clear),
    .result_valid   (result_valid),
    .result_count   (result_count),
    .result_pixels  (result_pixels),
    .flash_limit    (la_cfg.detect.flash_limit),
    .area_limit     (la_cfg.detect.area_limit),
    .area           (predictor_area),
    .violation      (predictor_violation)
  );

  // SWEEP
  gain_ctrl #(
    .TILE_COLUMNS (TILE_COLUMNS)
  ) u_gain_ctrl (
    .clk              (clk_core),
    .scan_en          (scan_en),
    .reset            (core_reset),
    .start            (sweep_start),
    .cols_used        (sweep_cols),
    .rows_used        (sweep_rows),
    .flash_limit      (sweep_flash_limit),
    .loop             (sweep_loop),
    .fresh            (sweep_fresh),
    .violation        (sweep_violation),
    .trim             (sweep_trim),
    .half             (sweep_half),
    .busy             (sweep_busy),
    .done             (sweep_done),
    .hist_req         (hist_sweep_req),
    .hist_address     (hist_sweep_address),
    .hist_busy        (hist_sweep_busy),
    .hist_rdata       (hist_rdata[1:0]),
    .orec_req         (orec_sweep_req),
    .orec_write       (orec_sweep_write),
    .orec_address     (orec_sweep_address),
    .orec_integrator  (orec_sweep_integrator),
    .orec_busy        (orec_sweep_busy),
    .orec_rdata       (orec_rdata),
    .gain_req         (gain_sweep_req),
    .gain_write       (gain_sweep_write),
    .gain_address     (gain_sweep_address),
    .gain_value       (gain_sweep_gain),
    .gain_busy        (gain_sweep_busy),
    .gain_rdata       (gain_rdata)
  );

  // PIXEL PATH
  logic        interp_valid;
  logic [39:0] interp_data;
  logic [1:0]  interp_user;
  logic        interp_last;
  logic [15:0] interp_gain0;
  logic [15:0] interp_gain1;
  logic        limit_valid;
  logic [39:0] limit_data;
  logic [1:0]  limit_user;
  logic        limit_last;

  gain_interp #(
    .TILE_COLUMNS (TILE_COLUMNS)
  ) u_gain_interp (
    .clk            (clk_core),
    .scan_en        (scan_en),
    .reset          (core_reset),
    .beat_valid     (dv_valid_q),
    .beat_data      (dv_data_q),
    .beat_user      (dv_user_q),
    .beat_last      (dv_last_q),
    .geom           (dv_geom),
    .enable         (dv_enable),
    .half           (dv_half),
    .sweep_busy     (sweep_busy),
    .gain_req       (gain_interp_req),
    .gain_address   (gain_interp_address),
    .gain_rdata     (gain_rdata),
    .bank_write     (gain_pin_write[1:0]),
    .bank_address   (gain_pin_address[1:0]),
    .bank_wdata     (gain_pin_wdata[1:0]),
    .bank_wmask     (gain_pin_wmask[1:0]),
    .out_valid      (interp_valid),
    .out_data       (interp_data),
    .out_user       (interp_user),
    .out_last       (interp_last),
    .out_gain0      (interp_gain0),
    .out_gain1      (interp_gain1)
  );

  pixel_limiter u_pixel_limiter (
    .clk        (clk_core),
    .scan_en    (scan_en),
    .reset      (core_reset),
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
    .clk        (clk_core),
    .scan_en    (scan_en),
    .reset      (core_reset),
    .reset_n    (core_reset_n),
    .beat_valid (limit_valid),
    .beat_data  (limit_data),
    .beat_user  (limit_user),
    .beat_last  (limit_last),
    .cv_tvalid  (cv_tvalid),
    .cv_tdata   (cv_tdata),
    .cv_tuser   (cv_tuser),
    .cv_tlast   (cv_tlast)
  );

  // OUTPUT METER
  logic        out_tile_valid;
  logic [4:0]  out_tile_column;
  logic [4:0]  out_tile_row;
  logic [15:0] out_tile_mean;

  lum_meter #(
    .TILE_COLUMNS (TILE_COLUMNS)
  ) u_meter_out (
    .clk            (clk_core),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .beat_valid     (cv_tvalid),
    .beat_sof       (cv_tuser[0]),
    .beat_ancillary (cv_tuser[1]),
    .beat_last      (cv_tlast),
    .beat_y0        (cv_tdata[9:0]),
    .beat_y1        (cv_tdata[29:20]),
    .geom           (frame_geom),
    .enable         (frame_enable),
    .lin_req        (lin_meter_req[3:2]),
    .lin_address    (lin_meter_address[3:2]),
    .lin_rdata      (lin_rdata[3:2]),
    .tile_valid     (out_tile_valid),
    .tile_column    (out_tile_column),
    .tile_row       (out_tile_row),
    .tile_mean      (out_tile_mean),
    .tile_pixels    (),
    .busy           (meter_out_busy)
  );

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      orec_meter_req[bank] = out_tile_valid & (out_tile_column[0] == bank[0]);
      orec_meter_address[bank] = tile_address(out_tile_column, out_tile_row, TILE_COLUMNS);
      orec_meter_mean[bank] = out_tile_mean;
    end
  end

  // TABLE ACCESS RETURN
  logic [2:0]       tbl_pending;
  logic [2:0][1:0]  tbl_kind_q;
  logic [2:0][1:0]  tbl_bank_q;
  logic [2:0]       tbl_half_q;
  logic [63:0]      tbl_word;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      tbl_pending <= '0;
    end else begin
      tbl_pending <= {tbl_pending[1:0], tbl_req};
    end
  end

  always_ff @(posedge clk_core) begin
    tbl_kind_q <= {tbl_kind_q[1:0], tbl_kind};
    tbl_bank_q <= {tbl_bank_q[1:0], tbl_bank};
    tbl_half_q <= {tbl_half_q[1:0], tbl_half};
  end

  always_comb begin
    case (tbl_kind_q[2])
      2'd0:    tbl_word = lin_rdata[tbl_bank_q[2]];
      2'd1:    tbl_word = {16'h0, hist_rdata[tbl_bank_q[2]]};
      2'd2:    tbl_word = {32'h0, orec_rdata[tbl_bank_q[2][0]]};
      default: tbl_word = {32'h0, gain_rdata[tbl_bank_q[2]]};
    endcase
  end

  // The read data of all fourteen memories meet here, from every side of the die, so
  // the selected word is registered before it goes on to the bridge.
  logic        tbl_done_q;
  logic [31:0] tbl_rdata_q;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      tbl_done_q <= 1'b0;
    end else begin
      tbl_done_q <= tbl_pending[2];
    end
  end

  always_ff @(posedge clk_core) begin
    tbl_rdata_q <= tbl_half_q[2] ? tbl_word[63:32] : tbl_word[31:0];
  end

  assign tbl_done = tbl_done_q;
  assign tbl_rdata = tbl_rdata_q;

  // SWEEP REQUEST WINDOW
  // The sweep issues requests only while it runs, and it runs only from the cycle
  // after its busy rose, so this copy covers every sweep request. The pin gates of
  // the memories take it in place of the sweep's own requests, which are too deep.
  logic sweep_busy_q;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      sweep_busy_q <= 1'b0;
    end else begin
      sweep_busy_q <= sweep_busy;
    end
  end

  // LINEARIZATION MEMORIES
  logic [3:0]        lin_request;
  logic [3:0]        lin_write;
  logic [3:0][5:0]   lin_address;
  logic [3:0][63:0]  lin_wdata;
  logic [3:0][63:0]  lin_wmask;
  logic [3:0]        lin_store;

  // Only the table port writes these banks.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      lin_request[bank] = lin_meter_req[bank] | (tbl_req & (tbl_kind == 2'd0) & (tbl_bank == 2'(bank)));
      lin_store[bank] = tbl_req & tbl_write & (tbl_bank == 2'(bank));
      lin_write[bank] = ~lin_meter_req[bank] & tbl_write;
      lin_address[bank] = lin_meter_req[bank] ? lin_meter_address[bank] : tbl_address[5:0];
      lin_wdata[bank] = {tbl_wdata, tbl_wdata};
      lin_wmask[bank] = tbl_half ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}};
    end
  end

  sram_64x64 u_lin_ram [3:0] (
    .clk   (clk_core),
    .scan_en (scan_en),
    .clear (core_reset),
    .req   (lin_request),
    .write (lin_write),
    .addr  (lin_address),
    .wdata (lin_wdata),
    .wmask (lin_wmask),
    .store (lin_store),
    .rdata (lin_rdata)
  );

  // HISTORY MEMORIES
  // Word A banks serve the updater, then the sweep, then the table port.
  logic [3:0]        hist_request;
  logic [3:0]        hist_write;
  logic [3:0][7:0]   hist_address;
  logic [3:0][47:0]  hist_wdata;
  logic [3:0]        hist_sweep_hit;
  logic [3:0]        hist_access;
  logic [3:0]        hist_store;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (bank < 2) begin
        hist_sweep_busy[bank % 2] = init_active | hist_update_req[bank];
        hist_sweep_hit[bank] = hist_sweep_req[bank % 2] & ~hist_sweep_busy[bank % 2];
        hist_access[bank] = init_active | hist_update_req[bank] | sweep_busy_q | tbl_req;
      end else begin
        hist_sweep_hit[bank] = 1'b0;
        hist_access[bank] = init_active | hist_update_req[bank] | tbl_req;
      end
      hist_store[bank] = init_active | (hist_update_req[bank] & hist_update_write[bank]);
      hist_request[bank] = init_active | hist_update_req[bank] | hist_sweep_hit[bank] | (tbl_req & (tbl_kind == 2'd1) & (tbl_bank == 2'(bank)));
      hist_wdata[bank] = init_active ? HIST_INIT : hist_update_wdata[bank];
      if (init_active) begin
        hist_write[bank] = 1'b1;
        hist_address[bank] = init_address;
      end else if (hist_update_req[bank]) begin
        hist_write[bank] = hist_update_write[bank];
        hist_address[bank] = hist_update_address[bank];
      end else if (hist_sweep_hit[bank]) begin
        hist_write[bank] = 1'b0;
        hist_address[bank] = hist_sweep_address[bank % 2];
      end else begin
        hist_write[bank] = 1'b0;
        hist_address[bank] = tbl_address;
      end
    end
  end

  sram_256x48 u_hist_ram [3:0] (
    .clk   (clk_core),
    .scan_en (scan_en),
    .clear (core_reset),
    .req   (hist_request),
    .write (hist_write),
    .addr  (hist_address),
    .wdata (hist_wdata),
    .wmask ({4{48'hFFFF_FFFF_FFFF}}),
    .access (hist_access),
    .store (hist_store),
    .rdata (hist_rdata)
  );

  // OUTPUT RECORD MEMORIES
  // The output meter writes the mean half and the sweep the integrator half.
  logic [1:0]        orec_request;
  logic [1:0]        orec_write;
  logic [1:0][7:0]   orec_address;
  logic [1:0][31:0]  orec_wdata;
  logic [1:0][31:0]  orec_wmask;
  logic [1:0]        orec_sweep_hit;
  logic [1:0]        orec_access;
  logic [1:0]        orec_store;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      orec_access[bank] = init_active | orec_meter_req[bank] | sweep_busy_q | tbl_req;
      orec_store[bank] = init_active | orec_meter_req[bank] | sweep_busy_q;
      orec_sweep_busy[bank] = init_active | orec_meter_req[bank];
      orec_sweep_hit[bank] = orec_sweep_req[bank] & ~orec_sweep_busy[bank];
      orec_request[bank] = init_active | orec_meter_req[bank] | orec_sweep_hit[bank] | (tbl_req & (tbl_kind == 2'd2) & (tbl_bank == 2'(bank)));
      orec_wdata[bank] = init_active ? OREC_INIT : {orec_sweep_integrator[bank], orec_meter_mean[bank]};
      if (init_active) begin
        orec_write[bank] = 1'b1;
        orec_address[bank] = init_address;
        orec_wmask[bank] = '1;
      end else if (orec_meter_req[bank]) begin
        orec_write[bank] = 1'b1;
        orec_address[bank] = orec_meter_address[bank];
        orec_wmask[bank] = {16'h0, 16'hFFFF};
      end else if (orec_sweep_hit[bank]) begin
        orec_write[bank] = orec_sweep_write[bank];
        orec_address[bank] = orec_sweep_address[bank];
        orec_wmask[bank] = {16'hFFFF, 16'h0};
      end else begin
        orec_write[bank] = 1'b0;
        orec_address[bank] = tbl_address;
        orec_wmask[bank] = '0;
      end
    end
  end

  sram_256x32 u_orec_ram [1:0] (
    .clk   (clk_core),
    .scan_en (scan_en),
    .clear (core_reset),
    .req   (orec_request),
    .write (orec_write),
    .addr  (orec_address),
    .wdata (orec_wdata),
    .wmask (orec_wmask),
    .access (orec_access),
    .store (orec_store),
    .rdata (orec_rdata),
    .pin_write (),
    .pin_addr  (),
    .pin_wdata (),
    .pin_wmask ()
  );

  // GAIN MEMORIES
  // The interpolator reads ahead of the pixels and wins every conflict with the sweep.
  // A table read, which only happens in bypass, may take the bank from the
  // interpolator's background read of the first cell, whose words a disabled frame
  // never uses and which is read again in the next cycle.
  logic [3:0]        gain_request;
  logic [3:0]        gain_write;
  logic [3:0][7:0]   gain_address;
  logic [3:0][31:0]  gain_wdata;
  logic [3:0][31:0]  gain_wmask;
  logic [3:0]        gain_sweep_hit;
  logic [3:0]        gain_table_hit;
  logic [3:0]        gain_access;
  logic [3:0]        gain_store;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      gain_access[bank] = init_active | gain_interp_req[bank] | sweep_busy_q | tbl_req;
      gain_store[bank] = init_active | sweep_busy_q;
      gain_table_hit[bank] = tbl_req & (tbl_kind == 2'd3) & (tbl_bank == 2'(bank));
      gain_sweep_busy[bank] = init_active | gain_interp_req[bank];
      gain_sweep_hit[bank] = gain_sweep_req[bank] & ~gain_sweep_busy[bank];
      gain_request[bank] = init_active | gain_interp_req[bank] | gain_sweep_hit[bank] | gain_table_hit[bank];
      gain_wdata[bank] = init_active ? GAIN_INIT : {gain_sweep_gain[bank], gain_sweep_gain[bank]};
      gain_wmask[bank] = init_active ? '1 : (sweep_half ? {16'hFFFF, 16'h0} : {16'h0, 16'hFFFF});
      if (init_active) begin
        gain_write[bank] = 1'b1;
        gain_address[bank] = init_address;
      end else if (gain_table_hit[bank]) begin
        gain_write[bank] = 1'b0;
        gain_address[bank] = tbl_address;
      end else if (gain_interp_req[bank]) begin
        gain_write[bank] = 1'b0;
        gain_address[bank] = gain_interp_address[bank];
      end else if (gain_sweep_hit[bank]) begin
        gain_write[bank] = gain_sweep_write[bank];
        gain_address[bank] = gain_sweep_address[bank];
      end else begin
        gain_write[bank] = 1'b0;
        gain_address[bank] = tbl_address;
      end
    end
  end

  sram_256x32 u_gain_ram [3:0] (
    .clk   (clk_core),
    .scan_en (scan_en),
    .clear (core_reset),
    .req   (gain_request),
    .write (gain_write),
    .addr  (gain_address),
    .wdata (gain_wdata),
    .wmask (gain_wmask),
    .access (gain_access),
    .store (gain_store),
    .rdata (gain_rdata),
    .pin_write (gain_pin_write),
    .pin_addr  (gain_pin_address),
    .pin_wdata (gain_pin_wdata),
    .pin_wmask (gain_pin_wmask)
  );

endmodule
