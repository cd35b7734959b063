// Unit testbench for the register file, its derivation and the register bridge.
module tb_regs;
  import anteater_pkg::*;

  localparam realtime FAB_HALF = 10ns;
  localparam realtime FAB_DRIVE = 1ns;
  localparam realtime CORE_DRIVE = 0.5ns;
  localparam int      TILE_COLUMNS = 30;
  localparam int      INIT_CYCLES = 256;
  localparam int      WINDOW_LIMIT = 16;
  localparam int      DERIVE_LIMIT = 200;
  localparam int      FAB_RESET_CYCLES = 10;
  localparam int      CORE_RESET_CYCLES = 10;
  localparam int      RANDOM_PAIRS = 150;
  localparam int      RANDOM_WINDOWS = 300;
  localparam int      REPORT_LIMIT = 20;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_ACTIVE = 16'h0008;
  localparam logic [15:0] ADDR_TILE = 16'h000C;
  localparam logic [15:0] ADDR_STEP = 16'h0010;
  localparam logic [15:0] ADDR_DARK = 16'h0014;
  localparam logic [15:0] ADDR_WINDOW = 16'h0018;
  localparam logic [15:0] ADDR_AREA_LIMIT = 16'h001C;
  localparam logic [15:0] ADDR_ATTEN = 16'h0020;
  localparam logic [15:0] ADDR_LOOP = 16'h0024;
  localparam logic [15:0] ADDR_CEILING = 16'h0028;
  localparam logic [15:0] ADDR_GRID = 16'h002C;
  localparam logic [15:0] ADDR_RECIP = 16'h0030;
  localparam logic [15:0] ADDR_NORM0 = 16'h0034;
  localparam logic [15:0] ADDR_STATUS = 16'h0044;
  localparam logic [15:0] ADDR_FLASH_AREA = 16'h0048;
  localparam logic [15:0] ADDR_EVENTS = 16'h004C;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0050;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0054;

  // CLOCKS AND RESETS
  logic clk_fab;
  logic clk_core;
  logic rst_fab_n;
  logic rst_core_n;
  logic fab_reset_n;
  logic core_reset_n;
  logic core_reset;
  realtime core_half = 3.571ns;      // +period_ns sets the clk_core period

  initial begin
    clk_fab = 1'b0;
    forever #(FAB_HALF) clk_fab = ~clk_fab;
  end

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) core_half = period_ns * 0.5ns;
    clk_core = 1'b0;
    #1.3ns;
    forever #(core_half) clk_core = ~clk_core;
  end

  reset_sync u_fab_reset_sync (
    .clk       (clk_fab),
    .rst_in_n  (rst_fab_n),
    .test_mode (1'b0),
    .rst_out_n (fab_reset_n)
  );

  reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out_n (core_reset_n)
  );

  always @(posedge clk_core) begin
    core_reset <= ~core_reset_n;
  end

  // DUT SIGNALS
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        irq;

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
  logic        core_ready;
  logic        core_bypass;

  logic        tbl_req;
  logic        tbl_write;
  logic [1:0]  tbl_kind;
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
    .scan_en        (1'b0),
    .reset_n        (fab_reset_n),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hreadyout),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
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
    .scan_en          (1'b0),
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

  // BOOKKEEPING
  int checks;
  int errors;
  int window_accesses;
  int window_waits_max;
  int window_waits [WINDOW_LIMIT + 1];    // accepted accesses by hreadyout-low cycles
  int derive_cycles;
  int derive_cycles_max;
  int fab_reset_taken;
  int fab_reset_dropped;
  int copy_reset_held;
  int copy_reset_fresh;
  int core_reset_errors;

  task automatic fail(input string what);
    errors = errors + 1;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR at %0t: %s", $realtime, what);
    end
  endtask

  task automatic check(input bit condition, input string what);
    checks = checks + 1;
    if (!condition) begin
      fail(what);
    end
  endtask

  // CORE MODEL
  // Ready follows the initialization pass after each core reset. Bypass is a level the
  // sequence sets. The table port returns read data three cycles after a request.
  logic bypass_level;
  int   init_count;

  always @(posedge clk_core) begin
    if (core_reset) begin
      core_ready <= 1'b0;
      core_bypass <= 1'b1;
      init_count <= 0;
    end else begin
      core_bypass <= bypass_level;
      if (init_count < INIT_CYCLES) begin
        init_count <= init_count + 1;
      end else begin
        core_ready <= 1'b1;
      end
    end
  end

  typedef struct {
    int          kind;
    int          bank;
    int          address;
    int          half;
    bit          write;
    logic [31:0] wdata;
  } access_t;

  logic [63:0] lin_mem [4][64];
  logic [47:0] hist_mem [4][256];
  logic [31:0] orec_mem [2][256];
  logic [31:0] gain_mem [4][256];

  access_t     accesses [$];
  int          completed = 0;     // table returns seen by the core model
  logic [2:0]  return_pending;
  logic [31:0] return_data [3];

  function automatic logic [31:0] memory_word(input int kind, input int bank, input int address, input int half);
    logic [63:0] word;
    case (kind)
      0: word = lin_mem[bank][address % 64];
      1: word = {16'h0, hist_mem[bank][address]};
      2: word = {32'h0, orec_mem[bank % 2][address]};
      default: word = {32'h0, gain_mem[bank][address]};
    endcase
    return half != 0 ? word[63:32] : word[31:0];
  endfunction

  always @(posedge clk_core) begin
    return_data[1] <= return_data[0];
    return_data[2] <= return_data[1];
    if (core_reset) begin
      return_pending <= '0;
    end else begin
      return_pending <= {return_pending[1:0], tbl_req};
      if (return_pending[2]) begin
        completed <= completed + 1;
      end
      if (tbl_req) begin
        access_t access;
        access.kind = int'(tbl_kind);
        access.bank = int'(tbl_bank);
        access.address = int'(tbl_address);
        access.half = int'(tbl_half);
        access.write = tbl_write;
        access.wdata = tbl_wdata;
        accesses.push_back(access);
        if (tbl_write && tbl_kind != 2'd0) begin
          fail("write request to a read-only kind");
        end
        if (tbl_kind == 2'd0 && tbl_address > 8'd63) begin
          fail("linearization address above 63");
        end
        return_data[0] <= memory_word(int'(tbl_kind), int'(tbl_bank), int'(tbl_address), int'(tbl_half));
        if (tbl_write && tbl_kind == 2'd0) begin
          if (tbl_half) begin
            lin_mem[tbl_bank][tbl_address[5:0]][63:32] <= tbl_wdata;
          end else begin
            lin_mem[tbl_bank][tbl_address[5:0]][31:0] <= tbl_wdata;
          end
        end
      end
    end
  end

  assign tbl_done = return_pending[2];
  assign tbl_rdata = return_data[2];

  // COPY MONITOR
  cfg_t copies [$];

  always @(posedge clk_core) begin
    if (copy_valid && core_reset_n && !core_reset) begin
      copies.push_back(copy_cfg);
    end
  end

  // AHB PROTOCOL MONITOR
  // Sampled at the falling edge, where every input driven after the rising edge has settled.
  bit error_first_seen;

  // The clock's first step from X at time 0 counts as an edge, before anything has settled.
  always @(negedge clk_fab) begin
    if ($realtime == 0) begin
      error_first_seen = 1'b0;
    end else if (!fab_reset_n) begin
      checks = checks + 1;
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail("hreadyout or hresp wrong during reset");
      end
      error_first_seen = 1'b0;
    end else begin
      if (error_first_seen) begin
        if (hresp !== 1'b1 || hreadyout !== 1'b1) begin
          fail("second ERROR cycle missing");
        end
      end else if (hresp === 1'b1 && hreadyout === 1'b1) begin
        fail("ERROR without its first cycle");
      end
      error_first_seen = (hresp === 1'b1) && (hreadyout === 1'b0);
    end
  end

  // INTERRUPT MONITOR
  always @(negedge clk_fab) begin
    if ($realtime > 0 && fab_reset_n) begin
      if (irq !== |(u_ahb_regs.irq_status & u_ahb_regs.irq_enable)) begin
        fail("irq differs from IRQ_STATUS & IRQ_ENABLE");
      end
    end
  end

  // DERIVATION MONITOR
  always @(negedge clk_fab) begin
    if (!fab_reset_n) begin
      derive_cycles = 0;
    end else if (u_ahb_regs.derive_start) begin
      derive_cycles = 0;
    end else if (!fab_cfg_ready) begin
      derive_cycles = derive_cycles + 1;
      if (derive_cycles > derive_cycles_max) begin
        derive_cycles_max = derive_cycles;
      end
      if (derive_cycles == DERIVE_LIMIT + 1) begin
        fail("derivation longer than the limit");
      end
    end
  end

  // AHB MASTER
  typedef struct packed {
    logic [15:0] addr;
    logic        write;
    logic [31:0] wdata;
    logic [2:0]  size;
  } request_t;

  typedef struct {
    logic        resp;
    logic [31:0] rdata;
    int          waits;
  } result_t;

  request_t requests [$];
  result_t  results [$];
  bit       bus_aborted;
  realtime  fab_edge_time;

  always @(posedge clk_fab) begin
    fab_edge_time = $realtime;
  end

  task automatic bus_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 16'($urandom());
    hwrite = 1'($urandom());
    hsize = 3'd2;
  endtask

  // Runs the queued requests back to back, called just after a rising edge. A reset
  // ends the run at once, as it would for the master.
  task automatic ahb_run();
    int       issued;
    int       active;
    int       waits;
    logic     ready_sample;
    logic     resp_sample;
    logic [31:0] rdata_sample;
    result_t  result;

    // Callers that last waited on clk_core are moved to the drive point of clk_fab.
    if ($realtime - fab_edge_time != FAB_DRIVE) begin
      @(posedge clk_fab);
      #(FAB_DRIVE);
    end
    results.delete();
    bus_aborted = 1'b0;
    issued = 0;
    active = -1;
    waits = 0;
    forever begin
      if (issued < requests.size()) begin
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = requests[issued].addr;
        hwrite = requests[issued].write;
        hsize = requests[issued].size;
      end else begin
        bus_idle();
      end
      if (active >= 0 && requests[active].write) begin
        hwdata = requests[active].wdata;
      end else if (waits == 0) begin
        hwdata = $urandom();
      end
      @(negedge clk_fab);
      ready_sample = hreadyout;
      resp_sample = hresp;
      rdata_sample = hrdata;
      @(posedge clk_fab);
      if (!rst_fab_n || !fab_reset_n) begin
        bus_aborted = 1'b1;
        bus_idle();
        #(FAB_DRIVE);
        return;
      end
      if (ready_sample) begin
        if (active >= 0) begin
          result.resp = resp_sample;
          result.rdata = rdata_sample;
          result.waits = waits;
          results.push_back(result);
        end
        waits = 0;
        if (issued < requests.size()) begin
          active = issued;
          issued = issued + 1;
        end else begin
          active = -1;
        end
      end else begin
        waits = waits + 1;
        if (waits > 100) begin
          fail("transfer never ends");
          bus_aborted = 1'b1;
          bus_idle();
          #(FAB_DRIVE);
          return;
        end
      end
      #(FAB_DRIVE);
      if (active < 0 && issued >= requests.size()) begin
        break;
      end
    end
  endtask

  task automatic transfer(input logic [15:0] addr, input logic write, input logic [31:0] wdata,
                          input logic [2:0] size, output result_t result);
    request_t request;
    request.addr = addr;
    request.write = write;
    request.wdata = wdata;
    request.size = size;
    requests.delete();
    requests.push_back(request);
    ahb_run();
    if (results.size() == 1) begin
      result = results[0];
    end else begin
      result.resp = 1'bx;
      result.rdata = 'x;
      result.waits = -1;
    end
  endtask

  // Writes to the registers with a range take one wait state for the check.
  function automatic int check_waits(input logic [15:0] addr, input logic write, input logic [2:0] size);
    return (write && size == 3'd2 && addr inside {ADDR_ACTIVE, ADDR_TILE, ADDR_STEP, ADDR_WINDOW, ADDR_ATTEN}) ? 1 : 0;
  endfunction

  task automatic expect_okay(input result_t result, input string what, input int extra = 0);
    check(result.resp === 1'b0 && result.waits == extra, $sformatf("%s: resp %b after %0d waits, expected OKAY after %0d", what, result.resp, result.waits, extra));
  endtask

  task automatic expect_error(input result_t result, input string what, input int extra = 0);
    check(result.resp === 1'b1 && result.waits == 1 + extra, $sformatf("%s: resp %b after %0d waits, expected a two-cycle ERROR after %0d", what, result.resp, result.waits, extra));
  endtask

  task automatic write_ok(input logic [15:0] addr, input logic [31:0] data);
    result_t result;
    transfer(addr, 1'b1, data, 3'd2, result);
    expect_okay(result, $sformatf("write %h to %h", data, addr), check_waits(addr, 1'b1, 3'd2));
  endtask

  task automatic write_refused(input logic [15:0] addr, input logic [31:0] data, input logic [2:0] size, input string what);
    result_t result;
    transfer(addr, 1'b1, data, size, result);
    expect_error(result, what, check_waits(addr, 1'b1, size));
  endtask

  task automatic read_word(input logic [15:0] addr, output logic [31:0] data);
    result_t result;
    transfer(addr, 1'b0, '0, 3'd2, result);
    expect_okay(result, $sformatf("read %h", addr));
    data = result.rdata;
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_word(addr, data);
    check(data === expected, $sformatf("%s: read %h from %h, expected %h", what, data, addr, expected));
  endtask

  task automatic fab_cycles(input int count);
    repeat (count) @(posedge clk_fab);
    #(FAB_DRIVE);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #(CORE_DRIVE);
  endtask

  // REGISTER MODEL
  logic [31:0] model [22];

  localparam logic [31:0] WRITABLE_MASK [22] = '{
    32'h0, 32'h1, 32'h07FF_07FF, 32'h00FF_00FF, 32'hFFFF, 32'hFFFF, 32'h077F, 32'h3F_FFFF,
    32'hFFFF, 32'hFF07, 32'hFFFF, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
    32'h0, 32'h0, 32'h3
  };

  task automatic model_reset();
    model = '{default: 32'h0};
    model[0] = 32'h464C_4101;
    model[2] = 32'h0438_0780;
    model[3] = 32'h0040_0040;
    model[4] = 32'h0000_199A;
    model[5] = 32'h0000_CCCC;
    model[6] = 32'h0000_063C;
    model[7] = 32'h0007_E900;
    model[8] = 32'h0000_4000;
    model[9] = 32'h0000_4002;
    model[10] = 32'h0000_6666;
  endtask

  // Expected derived words for one geometry, computed directly.
  typedef struct {
    logic [31:0] grid;
    logic [31:0] recip;
    logic [31:0] norm [4];
    int          cols;
    int          rows;
    int          last_width;
    int          last_height;
  } derived_t;

  function automatic derived_t derive_model(input int width, input int height, input int tile_w, input int tile_h);
    derived_t result;
    int       cols;
    int       rows;
    int       last_w;
    int       last_h;
    cols = (width + tile_w - 1) / tile_w;
    if (cols > TILE_COLUMNS) cols = TILE_COLUMNS;
    rows = (height + tile_h - 1) / tile_h;
    if (rows > TILE_ROWS) rows = TILE_ROWS;
    last_w = width - (cols - 1) * tile_w;
    if (last_w > tile_w) last_w = tile_w;
    last_h = height - (rows - 1) * tile_h;
    if (last_h > tile_h) last_h = tile_h;
    result.cols = cols;
    result.rows = rows;
    result.last_width = last_w;
    result.last_height = last_h;
    result.grid = 32'(cols) | (32'(rows) << 8) | (32'(last_w) << 16) | (32'(last_h) << 24);
    result.recip = 32'(65536 / tile_w) | (32'(65536 / tile_h) << 16);
    for (int k = 0; k < 4; k++) begin
      longint pixels;
      int     shift;
      longint recip;
      pixels = longint'(k % 2 == 1 ? last_w : tile_w) * longint'(k / 2 == 1 ? last_h : tile_h);
      shift = 0;
      while ((longint'(1) << shift) < pixels) shift++;
      recip = (longint'(1) << (16 + shift)) / pixels;
      result.norm[k] = 32'(recip) | (32'(shift) << 24);
    end
    return result;
  endfunction

  task automatic wait_derived(input string what);
    int waited;
    waited = 0;
    while (fab_cfg_ready !== 1'b1) begin
      fab_cycles(1);
      waited++;
      if (waited > DERIVE_LIMIT + 10) begin
        fail($sformatf("%s: derivation never finished", what));
        return;
      end
    end
  endtask

  task automatic check_derived(input int width, input int height, input int tile_w, input int tile_h);
    derived_t expected;
    string    what;
    expected = derive_model(width, height, tile_w, tile_h);
    what = $sformatf("%0dx%0d tiles %0dx%0d", width, height, tile_w, tile_h);
    expect_read(ADDR_GRID, expected.grid, {what, " GRID"});
    expect_read(ADDR_RECIP, expected.recip, {what, " RECIP"});
    for (int k = 0; k < 4; k++) begin
      expect_read(ADDR_NORM0 + 16'(4 * k), expected.norm[k], $sformatf("%s NORM%0d", what, k));
    end
    check(fab_cfg.geom.cols_used == 5'(expected.cols) && fab_cfg.geom.rows_used == 5'(expected.rows)
          && fab_cfg.geom.last_width == 8'(expected.last_width) && fab_cfg.geom.last_height == 8'(expected.last_height)
          && fab_cfg.geom.active_width == 11'(width) && fab_cfg.geom.active_height == 11'(height)
          && fab_cfg.geom.tile_width == 8'(tile_w) && fab_cfg.geom.tile_height == 8'(tile_h),
          {what, " cfg geometry"});
    for (int k = 0; k < 4; k++) begin
      check({15'h0, fab_cfg.geom.norm[k].recip} == expected.norm[k][16:0] && fab_cfg.geom.norm[k].shift == expected.norm[k][27:24],
            $sformatf("%s cfg norm %0d", what, k));
    end
  endtask

  task automatic set_geometry(input int width, input int height, input int tile_w, input int tile_h);
    write_ok(ADDR_ACTIVE, 32'(width) | (32'(height) << 16));
    write_ok(ADDR_TILE, 32'(tile_w) | (32'(tile_h) << 16));
    model[2] = 32'(width) | (32'(height) << 16);
    model[3] = 32'(tile_w) | (32'(tile_h) << 16);
    wait_derived("geometry");
    check_derived(width, height, tile_w, tile_h);
  endtask

  // WINDOW ADDRESSES
  function automatic logic [15:0] window_address(input int kind, input int bank, input int address, input int half);
    case (kind)
      0: return 16'(32'h1000 + 32'h200 * bank + 8 * address + 4 * half);
      1: return 16'(32'h2000 + 32'h800 * bank + 8 * address + 4 * half);
      2: return 16'(32'h4000 + 32'h400 * bank + 4 * address);
      default: return 16'(32'h5000 + 32'h400 * bank + 4 * address);
    endcase
  endfunction

  task automatic random_window(output int kind, output int bank, output int address, output int half);
    kind = $urandom_range(0, 3);
    case (kind)
      0: begin bank = $urandom_range(0, 3); address = $urandom_range(0, 63); half = $urandom_range(0, 1); end
      1: begin bank = $urandom_range(0, 3); address = $urandom_range(0, 255); half = $urandom_range(0, 1); end
      2: begin bank = $urandom_range(0, 1); address = $urandom_range(0, 255); half = 0; end
      default: begin bank = $urandom_range(0, 3); address = $urandom_range(0, 255); half = 0; end
    endcase
  endtask

  function automatic bit same_access(input access_t seen, input int kind, input int bank, input int address,
                                     input int half, input bit write, input logic [31:0] wdata);
    return seen.kind == kind && seen.bank == bank && seen.address == address && seen.half == half
           && seen.write == write && (!write || seen.wdata === wdata);
  endfunction

  // One accepted window access, checked for data, bound and the request the core saw.
  task automatic window_access(input int kind, input int bank, input int address, input int half,
                               input bit write, input logic [31:0] wdata);
    result_t     result;
    logic [31:0] expected;
    int          prior;
    string       what;
    what = $sformatf("window kind %0d bank %0d word %0d half %0d %s", kind, bank, address, half, write ? "write" : "read");
    expected = memory_word(kind, bank, address, half);
    prior = accesses.size();
    transfer(window_address(kind, bank, address, half), write, wdata, 3'd2, result);
    window_accesses++;
    if (result.waits > window_waits_max) begin
      window_waits_max = result.waits;
    end
    if (result.waits >= 0 && result.waits <= WINDOW_LIMIT) begin
      window_waits[result.waits]++;
    end
    check(result.resp === 1'b0, {what, ": ERROR"});
    check(result.waits >= 1 && result.waits <= WINDOW_LIMIT, $sformatf("%s: %0d wait cycles", what, result.waits));
    if (!write) begin
      check(result.rdata === expected, $sformatf("%s: read %h, expected %h", what, result.rdata, expected));
    end else begin
      check(memory_word(kind, bank, address, half) === wdata, {what, ": memory not written"});
    end
    check(accesses.size() == prior + 1, $sformatf("%s: %0d core requests", what, accesses.size() - prior));
    if (accesses.size() == prior + 1) begin
      check(same_access(accesses[prior], kind, bank, address, half, write, wdata), {what, ": core request fields"});
    end
  endtask

  task automatic window_refused(input int kind, input int bank, input int address, input int half,
                                input bit write, input string what);
    result_t result;
    int      prior;
    prior = accesses.size();
    transfer(window_address(kind, bank, address, half), write, $urandom(), 3'd2, result);
    check(result.resp === 1'b1, {what, ": not refused"});
    check(result.waits >= 1 && result.waits <= WINDOW_LIMIT, $sformatf("%s: %0d wait cycles", what, result.waits));
    core_cycles(8);
    check(accesses.size() == prior, {what, ": reached the core"});
  endtask

  // COPIES
  task automatic pulse_copy_once();
    @(posedge clk_core);
    #(CORE_DRIVE);
    copy_once = 1'b1;
    @(posedge clk_core);
    #(CORE_DRIVE);
    copy_once = 1'b0;
  endtask

  task automatic wait_copy(input int prior, input string what);
    int waited;
    waited = 0;
    while (copies.size() <= prior) begin
      core_cycles(1);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("%s: no copy arrived", what));
        return;
      end
    end
  endtask

  task automatic copy_now(input string what);
    int prior;
    prior = copies.size();
    pulse_copy_once();
    wait_copy(prior, what);
    check(copies[copies.size() - 1] === fab_cfg, {what, ": copy differs from the registers"});
    fab_cycles(2);
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (fab_core_ready !== 1'b1) begin
      fab_cycles(1);
      waited++;
      if (waited > 400) begin
        fail("core never became ready");
        return;
      end
    end
  endtask

  task automatic reset_fab(input int cycles);
    rst_fab_n = 1'b0;
    repeat (cycles) @(posedge clk_fab);
    #(FAB_DRIVE + 2ns);
    rst_fab_n = 1'b1;
    fab_cycles(3);
    model_reset();
  endtask

  // WATCHDOG
  initial begin
    #20ms;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $fatal(1, "watchdog expired");
  end

  // SEQUENCE
  initial begin
    result_t     result;
    logic [31:0] data;
    logic [31:0] value;
    cfg_t        reset_cfg;
    cfg_t        programmed_cfg;
    status_t     status;
    int          kind;
    int          bank;
    int          address;
    int          half;
    int          prior;

    checks = 0;
    errors = 0;
    window_accesses = 0;
    window_waits_max = 0;
    window_waits = '{default: 0};
    derive_cycles = 0;
    derive_cycles_max = 0;
    fab_reset_taken = 0;
    fab_reset_dropped = 0;
    copy_reset_held = 0;
    copy_reset_fresh = 0;
    core_reset_errors = 0;
    error_first_seen = 1'b0;
    rst_fab_n = 1'b0;
    rst_core_n = 1'b0;
    bus_idle();
    hwdata = '0;
    copy_enable = 1'b0;
    copy_once = 1'b0;
    core_status = '0;
    bypass_level = 1'b1;
    for (int bank_index = 0; bank_index < 4; bank_index++) begin
      for (int word = 0; word < 256; word++) begin
        if (word < 64) lin_mem[bank_index][word] = {$urandom(), $urandom()};
        hist_mem[bank_index][word] = {16'($urandom()), $urandom()};
        gain_mem[bank_index][word] = $urandom();
        if (bank_index < 2) orec_mem[bank_index][word] = $urandom();
      end
    end
    model_reset();

    // RESET VALUES
    repeat (5) @(posedge clk_fab);
    #3ns;
    rst_fab_n = 1'b1;
    rst_core_n = 1'b1;
    fab_cycles(2);
    read_word(ADDR_STATUS, data);
    check(data[2] === 1'b1 && data[0] === 1'b0, "STATUS right after reset: DERIVING low or READY high");
    wait_derived("reset");
    for (int index = 0; index <= 10; index++) begin
      expect_read(16'(4 * index), model[index], $sformatf("reset value of register %0d", index));
    end
    check_derived(1920, 1080, 64, 64);
    expect_read(ADDR_FLASH_AREA, 32'h0, "reset value of FLASH_AREA");
    expect_read(ADDR_EVENTS, 32'h0, "reset value of EVENTS");
    expect_read(ADDR_IRQ_STATUS, 32'h0, "reset value of IRQ_STATUS");
    expect_read(ADDR_IRQ_ENABLE, 32'h0, "reset value of IRQ_ENABLE");
    check(irq === 1'b0, "irq after reset");
    wait_core_ready();
    expect_read(ADDR_STATUS, 32'h3, "STATUS once the core is ready and in bypass");
    reset_cfg = fab_cfg;

    // FIRST COPY
    copy_now("first copy");
    check(copies[0] === reset_cfg, "first copy carries the reset values");

    // WRITE AND READ BACK
    for (int round = 0; round < 20; round++) begin
      for (int index = 1; index <= 21; index++) begin
        if (WRITABLE_MASK[index] == '0 || index == 20) continue;
        value = $urandom();
        case (index)
          2: value = (value & 32'hF800_F800) | 32'(4 * $urandom_range(4, 511)) | (32'($urandom_range(1, 2047)) << 16);
          3: value = (value & 32'hFF00_FF00) | 32'(4 * $urandom_range(4, 32)) | (32'(2 * $urandom_range(2, 64)) << 16);
          4: value = (value & 32'hFFFF_0000) | 32'($urandom_range(1, 65535));
          6: value = (value & 32'hFFFF_F880) | 32'($urandom_range(1, 127)) | (32'($urandom_range(1, 6)) << 8);
          8: value = (value & 32'hFFFF_0000) | 32'($urandom_range(0, 32768));
          default: ;
        endcase
        if (index == 1) value[0] = 1'b0;
        write_ok(16'(4 * index), value);
        model[index] = value & WRITABLE_MASK[index];
        expect_read(16'(4 * index), model[index], $sformatf("read back of register %0d", index));
      end
    end
    write_ok(ADDR_CTRL, 32'hFFFF_FFFF);
    model[1] = 32'h1;
    expect_read(ADDR_CTRL, 32'h1, "CTRL.ENABLE set");
    write_ok(ADDR_CTRL, 32'hFFFF_FFFE);
    model[1] = 32'h0;
    expect_read(ADDR_CTRL, 32'h0, "CTRL.ENABLE clear");
    for (int index = 1; index <= 10; index++) begin
      expect_read(16'(4 * index), model[index], $sformatf("register %0d after the others", index));
    end
    wait_derived("after write and read back");

    // FIELD RANGES
    // Each refused write must leave the register as it was.
    begin
      logic [15:0] bad_addr [$];
      logic [31:0] bad_value [$];
      logic [15:0] good_addr [$];
      logic [31:0] good_value [$];
      bad_addr = '{ADDR_ACTIVE, ADDR_ACTIVE, ADDR_ACTIVE, ADDR_ACTIVE, ADDR_ACTIVE, ADDR_ACTIVE, ADDR_ACTIVE,
                   ADDR_TILE, ADDR_TILE, ADDR_TILE, ADDR_TILE, ADDR_TILE, ADDR_TILE, ADDR_TILE, ADDR_TILE, ADDR_TILE,
                   ADDR_STEP, ADDR_WINDOW, ADDR_WINDOW, ADDR_WINDOW, ADDR_ATTEN, ADDR_ATTEN, ADDR_ATTEN};
      bad_value = '{32'h0438_000C, 32'h0438_0782, 32'h0438_0000, 32'h0000_0780, 32'h0438_07FE, 32'h0438_0011,
                    32'h0438_0781,
                    32'h0040_000C, 32'h0040_0084, 32'h0040_0042, 32'h0040_0000, 32'h0002_0040, 32'h0082_0040,
                    32'h0041_0040, 32'h0000_0040, 32'h0081_0040,
                    32'hFFFF_0000, 32'h0000_0600, 32'h0000_003C, 32'h0000_073C, 32'h0000_8001, 32'h0000_FFFF,
                    32'h0000_C000};
      foreach (bad_addr[i]) begin
        write_refused(bad_addr[i], bad_value[i], 3'd2, $sformatf("out-of-range write %h to %h", bad_value[i], bad_addr[i]));
        expect_read(bad_addr[i], model[bad_addr[i] >> 2], $sformatf("register %h after a refused write", bad_addr[i]));
      end
      check(fab_cfg_ready === 1'b1, "refused geometry write started a derivation");
      good_addr = '{ADDR_ACTIVE, ADDR_ACTIVE, ADDR_TILE, ADDR_TILE, ADDR_STEP, ADDR_STEP, ADDR_WINDOW, ADDR_WINDOW,
                    ADDR_ATTEN, ADDR_ATTEN};
      good_value = '{32'h0001_0010, 32'h07FF_07FC, 32'h0004_0010, 32'h0080_0080, 32'h0000_0001, 32'h0000_FFFF,
                     32'h0000_0101, 32'h0000_067F, 32'h0000_0000, 32'h0000_8000};
      foreach (good_addr[i]) begin
        write_ok(good_addr[i], good_value[i]);
        model[good_addr[i] >> 2] = good_value[i];
        expect_read(good_addr[i], good_value[i], $sformatf("boundary value %h at %h", good_value[i], good_addr[i]));
      end
      wait_derived("boundaries");
    end

    // SIZE, ALIGNMENT, MAP AND READ-ONLY ERRORS
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      write_refused(ADDR_STEP, 32'h0000_1234, 3'(size), $sformatf("write of size %0d", size));
      transfer(ADDR_ID, 1'b0, '0, 3'(size), result);
      expect_error(result, $sformatf("read of size %0d", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      write_refused(ADDR_STEP + 16'(offset), 32'h0000_1234, 3'd2, $sformatf("write misaligned by %0d", offset));
      transfer(ADDR_ID + 16'(offset), 1'b0, '0, 3'd2, result);
      expect_error(result, $sformatf("read misaligned by %0d", offset));
      transfer(window_address(0, 1, 5, 0) + 16'(offset), 1'b0, '0, 3'd2, result);
      expect_error(result, $sformatf("window read misaligned by %0d", offset));
    end
    expect_read(ADDR_STEP, model[4], "STEP after refused writes");
    begin
      logic [15:0] unmapped [$];
      unmapped = '{16'h0058, 16'h005C, 16'h007C, 16'h0080, 16'h00FC, 16'h0800, 16'h0FFC, 16'h1800, 16'h1FFC,
                   16'h4800, 16'h4FFC, 16'h6000, 16'h8000, 16'h9054, 16'hFFFC};
      foreach (unmapped[i]) begin
        prior = accesses.size();
        transfer(unmapped[i], 1'b0, '0, 3'd2, result);
        expect_error(result, $sformatf("read of unmapped %h", unmapped[i]));
        write_refused(unmapped[i], $urandom(), 3'd2, $sformatf("write of unmapped %h", unmapped[i]));
        check(accesses.size() == prior, $sformatf("unmapped %h reached the core", unmapped[i]));
      end
    end
    begin
      logic [15:0] readonly [$];
      readonly = '{ADDR_ID, ADDR_GRID, ADDR_RECIP, ADDR_NORM0, ADDR_NORM0 + 16'h4, ADDR_NORM0 + 16'h8,
                   ADDR_NORM0 + 16'hC, ADDR_STATUS, ADDR_FLASH_AREA, ADDR_EVENTS};
      foreach (readonly[i]) begin
        read_word(readonly[i], data);
        write_refused(readonly[i], ~data, 3'd2, $sformatf("write of read-only %h", readonly[i]));
        expect_read(readonly[i], data, $sformatf("read-only %h after a write", readonly[i]));
      end
    end
    check(fab_cfg_ready === 1'b1, "a refused transfer started a derivation");

    // BACK-TO-BACK TRANSFERS
    begin
      request_t request;
      requests.delete();
      request = '{addr: ADDR_DARK, write: 1'b1, wdata: 32'h0000_5A5A, size: 3'd2};
      requests.push_back(request);
      request = '{addr: ADDR_DARK, write: 1'b0, wdata: '0, size: 3'd2};
      requests.push_back(request);
      request = '{addr: ADDR_DARK, write: 1'b0, wdata: '0, size: 3'd1};
      requests.push_back(request);
      request = '{addr: ADDR_ID, write: 1'b0, wdata: '0, size: 3'd2};
      requests.push_back(request);
      request = '{addr: ADDR_TILE, write: 1'b1, wdata: 32'h0000_0001, size: 3'd2};
      requests.push_back(request);
      request = '{addr: ADDR_DARK, write: 1'b1, wdata: 32'h0000_A5A5, size: 3'd2};
      requests.push_back(request);
      request = '{addr: ADDR_DARK, write: 1'b0, wdata: '0, size: 3'd2};
      requests.push_back(request);
      ahb_run();
      check(results.size() == 7, "back-to-back run incomplete");
      if (results.size() == 7) begin
        expect_okay(results[0], "back-to-back write");
        expect_okay(results[1], "read right after a write");
        check(results[1].rdata === 32'h0000_5A5A, "read right after a write sees the new value");
        expect_error(results[2], "bad size between good transfers");
        expect_okay(results[3], "read after an ERROR");
        check(results[3].rdata === 32'h464C_4101, "ID after an ERROR");
        expect_error(results[4], "bad tile value between good transfers", 1);
        expect_okay(results[5], "write after an ERROR");
        check(results[6].rdata === 32'h0000_A5A5, "read after the second write");
      end
      model[5] = 32'h0000_A5A5;
      expect_read(ADDR_TILE, model[3], "TILE after the refused back-to-back write");
    end

    // DERIVED VALUES
    begin
      for (int tw = 64; tw <= 96; tw += 16) begin
        for (int th = 64; th <= 96; th += 16) begin
          set_geometry(1920, 1080, tw, th);
        end
      end
      set_geometry(1920, 1080, 128, 128);
      set_geometry(1920, 1080, 16, 4);
      set_geometry(1280, 720, 64, 64);
      set_geometry(2044, 2047, 16, 4);
      set_geometry(2044, 2047, 128, 128);
      set_geometry(16, 1, 16, 4);
      set_geometry(16, 4, 16, 4);
      set_geometry(20, 3, 16, 4);
      set_geometry(64, 2, 128, 128);
      set_geometry(100, 33, 48, 30);
      set_geometry(1924, 1081, 64, 64);
      set_geometry(484, 95, 16, 6);
      for (int pair = 0; pair < RANDOM_PAIRS; pair++) begin
        int width;
        int height;
        int tile_w;
        int tile_h;
        width = 4 * $urandom_range(4, 511);
        height = $urandom_range(1, 2047);
        tile_w = 4 * $urandom_range(4, 32);
        tile_h = 2 * $urandom_range(2, 64);
        if (pair % 3 == 0) begin
          width = 4 * $urandom_range(4, 40);
          height = $urandom_range(1, 40);
        end
        set_geometry(width, height, tile_w, tile_h);
      end

      // A second write while deriving restarts from the newest values.
      write_ok(ADDR_ACTIVE, 32'(1000) | (32'(500) << 16));
      fab_cycles(37);
      write_ok(ADDR_TILE, 32'(40) | (32'(22) << 16));
      fab_cycles(90);
      write_ok(ADDR_ACTIVE, 32'(1200) | (32'(611) << 16));
      model[2] = 32'(1200) | (32'(611) << 16);
      model[3] = 32'(40) | (32'(22) << 16);
      read_word(ADDR_STATUS, data);
      check(data[2] === 1'b1, "STATUS.DERIVING low while deriving");
      wait_derived("restart");
      check_derived(1200, 611, 40, 22);
      read_word(ADDR_STATUS, data);
      check(data[2] === 1'b0, "STATUS.DERIVING high after deriving");
      set_geometry(1920, 1080, 64, 64);
    end

    // COPY HANDSHAKE AND STATUS
    write_ok(ADDR_IRQ_ENABLE, 32'hFFFF_FFFD);
    model[21] = 32'h1;
    expect_read(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE");
    write_ok(ADDR_STEP, 32'h0000_2345);
    model[4] = 32'h0000_2345;
    status.frame = 8'h5C;
    status.violation = 1'b1;
    status.flash_area = 22'h2A_BCDE;
    status.violation_count = 8'd0;
    status.late_count = 8'd0;
    core_status = status;
    copy_now("status copy without count change");
    expect_read(ADDR_STATUS, 32'h0000_5C0B, "STATUS after a copy");
    expect_read(ADDR_FLASH_AREA, 32'h002A_BCDE, "FLASH_AREA after a copy");
    expect_read(ADDR_EVENTS, 32'h0, "EVENTS after a copy");
    expect_read(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS without count change");
    check(irq === 1'b0, "irq without count change");

    status.violation_count = 8'd1;
    status.violation = 1'b0;
    status.frame = 8'h5D;
    core_status = status;
    copy_now("copy with a new violation");
    expect_read(ADDR_STATUS, 32'h0000_5D03, "STATUS after the second copy");
    expect_read(ADDR_EVENTS, 32'h0000_0001, "EVENTS after a violation");
    expect_read(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS violation bit");
    check(irq === 1'b1, "irq on a violation");

    status.late_count = 8'd7;
    core_status = status;
    copy_now("copy with a late sweep");
    expect_read(ADDR_EVENTS, 32'h0000_0701, "EVENTS after a late sweep");
    expect_read(ADDR_IRQ_STATUS, 32'h3, "IRQ_STATUS both bits");
    write_ok(ADDR_IRQ_STATUS, 32'hFFFF_FFFE);
    expect_read(ADDR_IRQ_STATUS, 32'h1, "W1C of bit 1 keeps bit 0");
    check(irq === 1'b1, "irq after clearing the disabled bit");
    write_ok(ADDR_IRQ_STATUS, 32'h0000_0001);
    expect_read(ADDR_IRQ_STATUS, 32'h0, "W1C of bit 0");
    fab_cycles(1);
    check(irq === 1'b0, "irq after W1C");
    status.late_count = 8'd8;
    core_status = status;
    copy_now("late sweep with its interrupt disabled");
    expect_read(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS late bit");
    check(irq === 1'b0, "irq for a disabled bit");
    write_ok(ADDR_IRQ_ENABLE, 32'h2);
    model[21] = 32'h2;
    fab_cycles(1);
    check(irq === 1'b1, "irq once the late bit is enabled");
    write_ok(ADDR_IRQ_STATUS, 32'h0);
    expect_read(ADDR_IRQ_STATUS, 32'h2, "W1C of nothing");
    write_ok(ADDR_IRQ_STATUS, 32'h2);
    fab_cycles(1);
    check(irq === 1'b0, "irq after the last clear");
    copy_now("copy with no change");
    expect_read(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS stays clear when counts repeat");

    // Back to back while copy_enable is high.
    prior = copies.size();
    @(posedge clk_core);
    #(CORE_DRIVE);
    copy_enable = 1'b1;
    core_cycles(700);
    copy_enable = 1'b0;
    core_cycles(60);
    check(copies.size() - prior >= 10, $sformatf("only %0d copies in 5 us with copy_enable", copies.size() - prior));
    foreach (copies[i]) begin
      if (i >= prior) check(copies[i] === fab_cfg, "back-to-back copy differs");
    end
    prior = copies.size();
    core_cycles(200);
    check(copies.size() == prior, "copy without a request");

    // A copy waits while the registers are being derived.
    write_ok(ADDR_TILE, 32'(96) | (32'(80) << 16));
    model[3] = 32'(96) | (32'(80) << 16);
    prior = copies.size();
    pulse_copy_once();
    core_cycles(30);
    check(copies.size() == prior, "copy given while deriving");
    wait_copy(prior, "copy after deriving");
    check(fab_cfg_ready === 1'b1 && copies[copies.size() - 1] === fab_cfg, "copy after deriving carries the new values");
    set_geometry(1920, 1080, 64, 64);
    copy_now("copy of the default geometry");

    // WINDOWS
    write_ok(ADDR_CTRL, 32'h1);
    window_refused(0, 0, 3, 0, 1'b0, "window read with ENABLE set");
    window_refused(0, 2, 9, 1, 1'b1, "window write with ENABLE set");
    copy_now("copy with ENABLE");
    write_ok(ADDR_CTRL, 32'h0);
    window_refused(3, 1, 7, 0, 1'b0, "window read while the last copy had ENABLE");
    copy_now("copy with ENABLE clear");
    window_access(3, 1, 7, 0, 1'b0, '0);

    bypass_level = 1'b0;
    fab_cycles(4);
    expect_read(ADDR_STATUS, 32'h0000_0001 | (32'(status.frame) << 8), "STATUS out of bypass");
    window_refused(1, 2, 100, 1, 1'b0, "window read out of bypass");
    bypass_level = 1'b1;
    fab_cycles(4);

    for (int kind_index = 1; kind_index < 4; kind_index++) begin
      window_refused(kind_index, 1, 17, 0, 1'b1, $sformatf("write to read-only window %0d", kind_index));
    end

    for (int access_index = 0; access_index < RANDOM_WINDOWS; access_index++) begin
      bit write;
      random_window(kind, bank, address, half);
      write = (kind == 0) && ($urandom_range(0, 1) == 1);
      window_access(kind, bank, address, half, write, $urandom());
      if ($urandom_range(0, 3) == 0) begin
        #(1ns * $urandom_range(1, 19));
        @(posedge clk_fab);
        #(FAB_DRIVE);
      end
    end

    // Window accesses back to back with register reads between them.
    for (int round = 0; round < 20; round++) begin
      request_t request;
      int       kinds [3];
      int       banks [3];
      int       words [3];
      int       halves [3];
      requests.delete();
      for (int slot = 0; slot < 3; slot++) begin
        random_window(kinds[slot], banks[slot], words[slot], halves[slot]);
        request = '{addr: window_address(kinds[slot], banks[slot], words[slot], halves[slot]), write: 1'b0, wdata: '0, size: 3'd2};
        requests.push_back(request);
      end
      request = '{addr: ADDR_ID, write: 1'b0, wdata: '0, size: 3'd2};
      requests.push_back(request);
      ahb_run();
      check(results.size() == 4, "window burst incomplete");
      if (results.size() == 4) begin
        for (int slot = 0; slot < 3; slot++) begin
          window_accesses++;
          if (results[slot].waits > window_waits_max) window_waits_max = results[slot].waits;
          if (results[slot].waits <= WINDOW_LIMIT) window_waits[results[slot].waits]++;
          check(results[slot].resp === 1'b0 && results[slot].waits <= WINDOW_LIMIT
                && results[slot].rdata === memory_word(kinds[slot], banks[slot], words[slot], halves[slot]),
                $sformatf("window burst slot %0d: resp %b waits %0d", slot, results[slot].resp, results[slot].waits));
        end
        expect_okay(results[3], "register read after a window burst");
      end
    end

    // Bypass leaves the core after ahb_regs let the access through: the core refuses.
    for (int delay = 0; delay < 3; delay++) begin
      request_t request;
      prior = accesses.size();
      requests.delete();
      request = '{addr: window_address(2, 1, 33, 0), write: 1'b0, wdata: '0, size: 3'd2};
      requests.push_back(request);
      fork
        ahb_run();
        begin
          #(1ns * (2 + 6 * delay));
          bypass_level = 1'b0;
        end
      join
      check(results.size() == 1 && results[0].resp === 1'b1 && results[0].waits <= WINDOW_LIMIT,
            $sformatf("access refused by the core %0d: resp %b", delay, results.size() == 1 ? results[0].resp : 1'bx));
      check(accesses.size() == prior, "access out of bypass reached the memories");
      bypass_level = 1'b1;
      fab_cycles(6);
    end
    window_access(2, 1, 33, 0, 1'b0, '0);

    // FAB RESET DURING A TABLE ACCESS
    // The core performs either the whole held request or none of it.
    for (int offset = 0; offset < 12; offset++) begin
      for (int phase = 0; phase < 4; phase++) begin
        request_t    request;
        logic [63:0] old_entry;
        logic [31:0] new_half;
        int          entry;
        int          table_index;
        int          entry_half;
        table_index = $urandom_range(0, 3);
        entry = $urandom_range(0, 63);
        entry_half = $urandom_range(0, 1);
        new_half = $urandom();
        old_entry = lin_mem[table_index][entry];
        prior = accesses.size();
        requests.delete();
        request = '{addr: window_address(0, table_index, entry, entry_half), write: 1'b1, wdata: new_half, size: 3'd2};
        requests.push_back(request);
        fork
          ahb_run();
          begin
            repeat (offset) @(posedge clk_fab);
            #(FAB_DRIVE + 5ns * phase);
            rst_fab_n = 1'b0;
          end
        join
        repeat (FAB_RESET_CYCLES) @(posedge clk_fab);
        #(FAB_DRIVE + 2ns);
        rst_fab_n = 1'b1;
        fab_cycles(6);
        model_reset();
        check(accesses.size() <= prior + 1, $sformatf("fab reset at %0d.%0d: more than one core request", offset, phase));
        if (accesses.size() == prior + 1) begin
          fab_reset_taken++;
          check(same_access(accesses[prior], 0, table_index, entry, entry_half, 1'b1, new_half),
                $sformatf("fab reset at %0d.%0d: mixed request reached the core", offset, phase));
          check(lin_mem[table_index][entry] === (entry_half ? {new_half, old_entry[31:0]} : {old_entry[63:32], new_half}),
                $sformatf("fab reset at %0d.%0d: entry not written whole", offset, phase));
        end else begin
          fab_reset_dropped++;
          check(lin_mem[table_index][entry] === old_entry, $sformatf("fab reset at %0d.%0d: entry changed without a request", offset, phase));
        end
        if (!bus_aborted) begin
          check(results.size() == 1 && results[0].resp === 1'b0, $sformatf("fab reset at %0d.%0d: completed access ended in ERROR", offset, phase));
        end
        window_access(0, table_index, entry, entry_half, 1'b0, '0);
      end
    end
    wait_derived("after fab resets");

    // FAB RESET DURING A COPY
    // The core takes the held copy or, after the reset, the reset values, never a mixture.
    for (int offset = 0; offset < 40; offset++) begin
      write_ok(ADDR_STEP, 32'h0000_0777);
      write_ok(ADDR_WINDOW, 32'h0000_0305);
      write_ok(ADDR_ACTIVE, 32'(640) | (32'(480) << 16));
      write_ok(ADDR_TILE, 32'(80) | (32'(60) << 16));
      wait_derived("copy reset setup");
      programmed_cfg = fab_cfg;
      prior = copies.size();
      fork
        pulse_copy_once();
        begin
          @(posedge clk_core);
          repeat (offset) @(posedge clk_core);
          #(CORE_DRIVE + 1ns);
          rst_fab_n = 1'b0;
        end
      join
      repeat (FAB_RESET_CYCLES) @(posedge clk_fab);
      #(FAB_DRIVE + 2ns);
      rst_fab_n = 1'b1;
      fab_cycles(3);
      model_reset();
      wait_copy(prior, $sformatf("copy with fab reset at %0d", offset));
      core_cycles(100);
      check(copies.size() == prior + 1, $sformatf("copy with fab reset at %0d: %0d copies", offset, copies.size() - prior));
      if (copies.size() > prior) begin
        if (copies[prior] === programmed_cfg) copy_reset_held++;
        if (copies[prior] === reset_cfg) copy_reset_fresh++;
        check(copies[prior] === programmed_cfg || copies[prior] === reset_cfg,
              $sformatf("copy with fab reset at %0d: neither the held copy nor the reset values", offset));
      end
      wait_derived("after copy reset");
    end
    copy_now("copy after the copy resets");
    check(copies[copies.size() - 1] === reset_cfg, "copy after the resets carries the reset values");

    // CORE RESET DURING A TABLE ACCESS
    for (int offset = 0; offset < 24; offset++) begin
      request_t request;
      int       table_index;
      int       entry;
      int       done_before;
      bit       reset_before_return;
      table_index = $urandom_range(0, 3);
      entry = $urandom_range(0, 63);
      wait_core_ready();
      fab_cycles(4);
      prior = accesses.size();
      done_before = completed;
      reset_before_return = 1'b0;
      requests.delete();
      request = '{addr: window_address(0, table_index, entry, 1), write: 1'b0, wdata: '0, size: 3'd2};
      requests.push_back(request);
      fork
        ahb_run();
        begin
          @(posedge table_start);
          repeat (offset) @(posedge clk_core);
          #(CORE_DRIVE + 1ns);
          reset_before_return = completed == done_before;
          rst_core_n = 1'b0;
          repeat (CORE_RESET_CYCLES) @(posedge clk_core);
          #(CORE_DRIVE);
          rst_core_n = 1'b1;
        end
      join
      check(results.size() == 1, $sformatf("core reset at %0d: transfer lost", offset));
      if (results.size() == 1) begin
        check(results[0].waits <= WINDOW_LIMIT, $sformatf("core reset at %0d: %0d wait cycles", offset, results[0].waits));
        if (reset_before_return) begin
          check(results[0].resp === 1'b1, $sformatf("core reset at %0d: no ERROR", offset));
        end else if (results[0].resp === 1'b0) begin
          check(results[0].rdata === lin_mem[table_index][entry][63:32], $sformatf("core reset at %0d: wrong data", offset));
        end
        if (results[0].waits > window_waits_max) window_waits_max = results[0].waits;
        if (results[0].resp === 1'b1) core_reset_errors++;
      end
      transfer(window_address(0, table_index, entry, 0), 1'b0, '0, 3'd2, result);
      check(result.resp === 1'b1, $sformatf("core reset at %0d: access accepted while initializing", offset));
    end
    wait_core_ready();
    fab_cycles(4);
    window_access(0, 1, 2, 1, 1'b1, 32'hC0FF_EE00);
    window_access(0, 1, 2, 1, 1'b0, '0);

    // RESULT
    $display("window accesses %0d, longest %0d hreadyout-low cycles", window_accesses, window_waits_max);
    for (int waits = 0; waits <= WINDOW_LIMIT; waits++) begin
      if (window_waits[waits] != 0) $display("  %0d accepted accesses with %0d hreadyout-low cycles", window_waits[waits], waits);
    end
    $display("longest derivation %0d clk_fab cycles", derive_cycles_max);
    $display("fab reset in a table write: %0d taken whole, %0d dropped", fab_reset_taken, fab_reset_dropped);
    $display("fab reset in a copy: %0d held copies, %0d reset values", copy_reset_held, copy_reset_fresh);
    $display("core reset in a table read: %0d ERROR of 24", core_reset_errors);
    $display("%0d checks, %0d errors", checks, errors);
    // The verdict comes before $fatal, which ends a Verilator run at once.
    if (errors == 0 && checks > 3000) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors in %0d checks", errors, checks);
    end
  end

endmodule
