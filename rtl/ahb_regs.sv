// AHB-Lite register file with the memory window gate and the interrupt.
module ahb_regs
  import anteater_pkg::*;
#(
  parameter int TILE_COLUMNS = 30
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset_n,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        irq,

  output cfg_t        cfg,
  output logic        cfg_ready,

  output logic        table_start,
  output logic        table_write,
  output logic [15:0] table_address,
  output logic [31:0] table_wdata,
  input  logic        table_done,
  input  logic        table_error,
  input  logic [31:0] table_rdata,

  input  logic        status_valid,
  input  status_t     status,
  input  logic        core_ready,       // synchronized
  input  logic        core_bypass,      // synchronized
  input  logic        shadow_enable     // ENABLE of the last copy given to the core
);

  // Tiles wide enough for the built columns to cover a 1920-pixel line: 96 at 20 columns.
  localparam logic [7:0] RESET_TILE_WIDTH = 8'(4 * ((1920 + 4 * TILE_COLUMNS - 1) / (4 * TILE_COLUMNS)));

  // REGISTER INDEX (offset / 4)
  localparam logic [4:0] REG_ID = 5'd0;
  localparam logic [4:0] REG_CTRL = 5'd1;
  localparam logic [4:0] REG_ACTIVE = 5'd2;
  localparam logic [4:0] REG_TILE = 5'd3;
  localparam logic [4:0] REG_STEP = 5'd4;
  localparam logic [4:0] REG_DARK = 5'd5;
  localparam logic [4:0] REG_WINDOW = 5'd6;
  localparam logic [4:0] REG_AREA_LIMIT = 5'd7;
  localparam logic [4:0] REG_ATTEN = 5'd8;
  localparam logic [4:0] REG_LOOP = 5'd9;
  localparam logic [4:0] REG_CEILING = 5'd10;
  localparam logic [4:0] REG_GRID = 5'd11;
  localparam logic [4:0] REG_RECIP = 5'd12;
  localparam logic [4:0] REG_NORM0 = 5'd13;
  localparam logic [4:0] REG_NORM3 = 5'd16;
  localparam logic [4:0] REG_STATUS = 5'd17;
  localparam logic [4:0] REG_FLASH_AREA = 5'd18;
  localparam logic [4:0] REG_EVENTS = 5'd19;
  localparam logic [4:0] REG_IRQ_STATUS = 5'd20;
  localparam logic [4:0] REG_IRQ_ENABLE = 5'd21;

  localparam logic [31:0] BLOCK_ID = 32'h464C_4101;

  // REGISTERS
  logic        enable;
  logic [10:0] active_width;
  logic [10:0] active_height;
  logic [7:0]  tile_width;
  logic [7:0]  tile_height;
  logic [15:0] step_threshold;
  logic [15:0] dark_threshold;
  logic [6:0]  window_frames;
  logic [2:0]  flash_limit;
  logic [21:0] area_limit;
  logic [15:0] atten_gain;
  logic [2:0]  gain_shift;
  logic [7:0]  trim_step;
  logic [15:0] out_ceiling;
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic        violation;
  logic [7:0]  frame;
  logic [21:0] flash_area;
  logic [7:0]  violation_count;
  logic [7:0]  late_count;

  // DERIVED VALUES
  logic        derive_start;
  logic [4:0]  cols_used;
  logic [4:0]  rows_used;
  logic [7:0]  last_width;
  logic [7:0]  last_height;
  logic [12:0] recip_width;
  logic [14:0] recip_height;
  norm_t [3:0] norm;

  cfg_derive #(
    .TILE_COLUMNS (TILE_COLUMNS)
  ) u_cfg_derive (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset_n       (reset_n),
    .start         (derive_start),
    .active_width  (active_width),
    .active_height (active_height),
    .tile_width    (tile_width),
    .tile_height   (tile_height),
    .cols_used     (cols_used),
    .rows_used     (rows_used),
    .last_width    (last_width),
    .last_height   (last_height),
    .recip_width   (recip_width),
    .recip_height  (recip_height),
    .norm          (norm),
    .ready         (cfg_ready)
  );

  // ADDRESS PHASE DECODE
  logic       take;
  logic       at_register;
  logic       at_table;
  logic       at_readonly_window;
  logic [4:0] index;
  logic       register_writable;
  logic       refused_early;

  // NONSEQ and SEQ are taken alike.
  logic unused_htrans;

  assign unused_htrans = htrans[0];
  assign take = hsel & hready & htrans[1];
  assign index = haddr[6:2];
  assign at_register = (haddr[15:7] == '0) && (index <= REG_IRQ_ENABLE);
  assign at_table = haddr[15:11] == 5'b0_0010;                      // 0x1000 to 0x17FF
  assign at_readonly_window = (haddr[15:13] == 3'b001)             // 0x2000 to 0x3FFF
                            | (haddr[15:11] == 5'b0_1000)          // 0x4000 to 0x47FF
                            | (haddr[15:12] == 4'b0101);           // 0x5000 to 0x5FFF

  always_comb begin
    case (index)
      REG_CTRL, REG_ACTIVE, REG_TILE, REG_STEP, REG_DARK, REG_WINDOW, REG_AREA_LIMIT,
      REG_ATTEN, REG_LOOP, REG_CEILING, REG_IRQ_STATUS, REG_IRQ_ENABLE: register_writable = 1'b1;
      default: register_writable = 1'b0;
    endcase
  end

  assign refused_early = (hsize != 3'b010) | (haddr[1:0] != 2'b00)
                       | ~(at_register | at_table | at_readonly_window)
                       | (hwrite & ((at_register & ~register_writable) | at_readonly_window));

  // DATA PHASE
  logic        data_valid;
  logic        data_write;
  logic [15:0] data_address;
  logic        data_refused;
  logic        data_register;
  logic        data_window;
  logic [4:0]  data_index;
  logic [4:0]  data_checks;     // ACTIVE, TILE, STEP, WINDOW, ATTEN write
  logic [4:0]  range_checks;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      data_valid <= 1'b0;
      data_write <= 1'b0;
      data_address <= '0;
      data_refused <= 1'b0;
      data_register <= 1'b0;
      data_window <= 1'b0;
      data_checks <= '0;
    end else if (hready) begin
      data_valid <= take;
      data_write <= hwrite;
      data_address <= haddr;
      data_refused <= take & refused_early;
      data_register <= take & ~refused_early & at_register;
      data_window <= take & ~refused_early & ~at_register;
      data_checks <= (take & ~refused_early & at_register & hwrite) ? range_checks : '0;
    end
  end

  always_comb begin
    range_checks = '0;
    case (index)
      REG_ACTIVE: range_checks[0] = 1'b1;
      REG_TILE: range_checks[1] = 1'b1;
      REG_STEP: range_checks[2] = 1'b1;
      REG_WINDOW: range_checks[3] = 1'b1;
      REG_ATTEN: range_checks[4] = 1'b1;
      default: ;
    endcase
  end

  assign data_index = data_address[6:2];

  // FIELD RANGES
  // Checked on hwdata during one wait state, because the input and output budgets
  // leave only 2 ns for a check that would drive hresp in the same cycle.
  logic [4:0] range_errors;
  logic       value_error;

  assign range_errors[0] = (hwdata[1:0] != '0) | (hwdata[10:4] == '0) | (hwdata[26:16] == '0);
  assign range_errors[1] = (hwdata[1:0] != '0) | (hwdata[7:4] == '0) | (hwdata[7] & (hwdata[6:0] != '0))
                         | hwdata[16] | (hwdata[23:18] == '0) | (hwdata[23] & (hwdata[22:16] != '0));
  assign range_errors[2] = hwdata[15:0] == '0;
  assign range_errors[3] = (hwdata[6:0] == '0) | (hwdata[10:8] == '0) | (hwdata[10:8] == 3'd7);
  assign range_errors[4] = hwdata[15] & (hwdata[14:0] != '0);
  assign value_error = |(data_checks & range_errors);

  // RESPONSE
  typedef enum logic [1:0] {
    RESPONSE_IDLE,
    RESPONSE_TABLE,
    RESPONSE_ERROR,
    RESPONSE_CHECK
  } response_t;

  response_t response;
  logic      first_cycle;
  logic      window_open;
  logic      refuse;
  logic      check;
  logic      check_error_q;
  logic      register_write;

  assign window_open = ~enable & core_ready & core_bypass & ~shadow_enable;
  assign first_cycle = (response == RESPONSE_IDLE) & data_valid;
  assign refuse = first_cycle & (data_refused | (data_window & ~window_open));
  assign check = first_cycle & (data_checks != '0);
  assign table_start = first_cycle & data_window & window_open;
  assign register_write = (first_cycle & data_register & data_write & (data_checks == '0))
                        | ((response == RESPONSE_CHECK) & ~check_error_q);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      check_error_q <= 1'b0;
    end else if (check) begin
      check_error_q <= value_error;
    end
  end

  assign table_write = data_write;
  assign table_address = data_address;
  // The master holds hwdata through the wait states.
  assign table_wdata = hwdata;

  always_comb begin
    case (response)
      RESPONSE_TABLE: begin
        hreadyout = table_done & ~table_error;
        hresp = table_done & table_error;
      end
      RESPONSE_ERROR: begin
        hreadyout = 1'b1;
        hresp = 1'b1;
      end
      RESPONSE_CHECK: begin
        hreadyout = ~check_error_q;
        hresp = check_error_q;
      end
      default: begin
        hreadyout = ~(refuse | table_start | check);
        hresp = refuse;
      end
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      response <= RESPONSE_IDLE;
    end else begin
      case (response)
        RESPONSE_TABLE: begin
          if (table_done) begin
            response <= table_error ? RESPONSE_ERROR : RESPONSE_IDLE;
          end
        end
        RESPONSE_ERROR: response <= RESPONSE_IDLE;
        RESPONSE_CHECK: response <= check_error_q ? RESPONSE_ERROR : RESPONSE_IDLE;
        default: begin
          if (refuse) begin
            response <= RESPONSE_ERROR;
          end else if (table_start) begin
            response <= RESPONSE_TABLE;
          end else if (check) begin
            response <= RESPONSE_CHECK;
          end
        end
      endcase
    end
  end

  // REGISTER WRITES
  logic [REG_IRQ_ENABLE:0] write_strobe;

  always_comb begin
    for (int reg_index = 0; reg_index <= int'(REG_IRQ_ENABLE); reg_index++) begin
      write_strobe[reg_index] = register_write & (data_index == 5'(reg_index));
    end
  end

  assign derive_start = write_strobe[REG_ACTIVE] | write_strobe[REG_TILE];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      enable <= 1'b0;
    end else if (write_strobe[REG_CTRL]) begin
      enable <= hwdata[0];
    end
  end

  // One gate per register from ACTIVE to CEILING. The gates also open during the reset,
  // because a reset held from power-up has no edge of its own.
  logic [REG_CEILING:REG_ACTIVE] register_clock;

  for (genvar register_index = int'(REG_ACTIVE); register_index <= int'(REG_CEILING); register_index++) begin : g_register
    clock_gate u_register_gate (
      .clk     (clk),
      .enable  (write_strobe[register_index] | ~reset_n),
      .scan_en (scan_en),
      .gclk    (register_clock[register_index])
    );
  end

  always_ff @(posedge register_clock[REG_ACTIVE] or negedge reset_n) begin
    if (!reset_n) begin
      active_width <= 11'd1920;
      active_height <= 11'd1080;
    end else begin
      active_width <= hwdata[10:0];
      active_height <= hwdata[26:16];
    end
  end

  always_ff @(posedge register_clock[REG_TILE] or negedge reset_n) begin
    if (!reset_n) begin
      tile_width <= RESET_TILE_WIDTH;
      tile_height <= 8'd64;
    end else begin
      tile_width <= hwdata[7:0];
      tile_height <= hwdata[23:16];
    end
  end

  always_ff @(posedge register_clock[REG_STEP] or negedge reset_n) begin
    if (!reset_n) begin
      step_threshold <= 16'h199A;
    end else begin
      step_threshold <= hwdata[15:0];
    end
  end

  always_ff @(posedge register_clock[REG_DARK] or negedge reset_n) begin
    if (!reset_n) begin
      dark_threshold <= 16'hCCCC;
    end else begin
      dark_threshold <= hwdata[15:0];
    end
  end

  always_ff @(posedge register_clock[REG_WINDOW] or negedge reset_n) begin
    if (!reset_n) begin
      window_frames <= 7'd60;
      flash_limit <= 3'd6;
    end else begin
      window_frames <= hwdata[6:0];
      flash_limit <= hwdata[10:8];
    end
  end

  always_ff @(posedge register_clock[REG_AREA_LIMIT] or negedge reset_n) begin
    if (!reset_n) begin
      area_limit <= 22'h07_E900;
    end else begin
      area_limit <= hwdata[21:0];
    end
  end

  always_ff @(posedge register_clock[REG_ATTEN] or negedge reset_n) begin
    if (!reset_n) begin
      atten_gain <= 16'h4000;
    end else begin
      atten_gain <= hwdata[15:0];
    end
  end

  always_ff @(posedge register_clock[REG_LOOP] or negedge reset_n) begin
    if (!reset_n) begin
      gain_shift <= 3'd2;
      trim_step <= 8'h40;
    end else begin
      gain_shift <= hwdata[2:0];
      trim_step <= hwdata[15:8];
    end
  end

  always_ff @(posedge register_clock[REG_CEILING] or negedge reset_n) begin
    if (!reset_n) begin
      out_ceiling <= 16'h6666;
    end else begin
      out_ceiling <= hwdata[15:0];
    end
  end

  // STATUS FROM THE CORE
  logic status_clock;

  clock_gate u_status_gate (
    .clk     (clk),
    .enable  (status_valid | ~reset_n),
    .scan_en (scan_en),
    .gclk    (status_clock)
  );

  always_ff @(posedge status_clock or negedge reset_n) begin
    if (!reset_n) begin
      violation <= 1'b0;
      frame <= '0;
      flash_area <= '0;
      violation_count <= '0;
      late_count <= '0;
    end else begin
      violation <= status.violation;
      frame <= status.frame;
      flash_area <= status.flash_area;
      violation_count <= status.violation_count;
      late_count <= status.late_count;
    end
  end

  // INTERRUPT
  // A new event wins over a clear written in the same cycle, so none is lost.
  logic [1:0] irq_status_next;
  logic [1:0] irq_enable_next;
  logic [1:0] irq_events;

  assign irq_events[0] = status_valid & (status.violation_count != violation_count);
  assign irq_events[1] = status_valid & (status.late_count != late_count);

  always_comb begin
    irq_status_next = irq_status;
    if (write_strobe[REG_IRQ_STATUS]) begin
      irq_status_next = irq_status_next & ~hwdata[1:0];
    end
    irq_status_next = irq_status_next | irq_events;
    irq_enable_next = write_strobe[REG_IRQ_ENABLE] ? hwdata[1:0] : irq_enable;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // READ DATA
  logic [31:0] register_rdata;

  always_comb begin
    register_rdata = '0;
    case (data_index)
      REG_ID: register_rdata = BLOCK_ID;
      REG_CTRL: register_rdata[0] = enable;
      REG_ACTIVE: begin
        register_rdata[10:0] = active_width;
        register_rdata[26:16] = active_height;
      end
      REG_TILE: begin
        register_rdata[7:0] = tile_width;
        register_rdata[23:16] = tile_height;
      end
      REG_STEP: register_rdata[15:0] = step_threshold;
      REG_DARK: register_rdata[15:0] = dark_threshold;
      REG_WINDOW: begin
        register_rdata[6:0] = window_frames;
        register_rdata[10:8] = flash_limit;
      end
      REG_AREA_LIMIT: register_rdata[21:0] = area_limit;
      REG_ATTEN: register_rdata[15:0] = atten_gain;
      REG_LOOP: begin
        register_rdata[2:0] = gain_shift;
        register_rdata[15:8] = trim_step;
      end
      REG_CEILING: register_rdata[15:0] = out_ceiling;
      REG_GRID: begin
        register_rdata[4:0] = cols_used;
        register_rdata[12:8] = rows_used;
        register_rdata[23:16] = last_width;
        register_rdata[31:24] = last_height;
      end
      REG_RECIP: begin
        register_rdata[12:0] = recip_width;
        register_rdata[30:16] = recip_height;
      end
      REG_STATUS: begin
        register_rdata[0] = core_ready;
        register_rdata[1] = core_bypass;
        register_rdata[2] = ~cfg_ready;
        register_rdata[3] = violation;
        register_rdata[15:8] = frame;
      end
      REG_FLASH_AREA: register_rdata[21:0] = flash_area;
      REG_EVENTS: begin
        register_rdata[7:0] = violation_count;
        register_rdata[15:8] = late_count;
      end
      REG_IRQ_STATUS: register_rdata[1:0] = irq_status;
      REG_IRQ_ENABLE: register_rdata[1:0] = irq_enable;
      default: begin
        if (data_index >= REG_NORM0 && data_index <= REG_NORM3) begin
          register_rdata[16:0] = norm[2'(data_index - REG_NORM0)].recip;
          register_rdata[27:24] = norm[2'(data_index - REG_NORM0)].shift;
        end
      end
    endcase
  end

  assign hrdata = data_window ? table_rdata : register_rdata;

  // CONFIGURATION
  always_comb begin
    cfg = '0;
    cfg.enable = enable;
    cfg.geom.active_width = active_width;
    cfg.geom.active_height = active_height;
    cfg.geom.tile_width = tile_width;
    cfg.geom.tile_height = tile_height;
    cfg.geom.cols_used = cols_used;
    cfg.geom.rows_used = rows_used;
    cfg.geom.last_width = last_width;
    cfg.geom.last_height = last_height;
    cfg.geom.recip_width = recip_width;
    cfg.geom.recip_height = recip_height;
    cfg.geom.norm = norm;
    cfg.detect.step_threshold = step_threshold;
    cfg.detect.dark_threshold = dark_threshold;
    cfg.detect.window_frames = window_frames;
    cfg.detect.flash_limit = flash_limit;
    cfg.detect.area_limit = area_limit;
    cfg.loop.atten_gain = atten_gain;
    cfg.loop.gain_shift = gain_shift;
    cfg.loop.trim_step = trim_step;
    cfg.loop.out_ceiling = out_ceiling;
  end

endmodule
