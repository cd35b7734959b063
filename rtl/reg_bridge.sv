// Crossing between clk_fab and clk_core for table accesses and configuration copies.
module reg_bridge
  import anteater_pkg::*;
(
  // CLK_FAB SIDE
  input  logic        clk_fab,
  input  logic        scan_en,
  input  logic        fab_reset_n,
  input  logic        table_start,
  input  logic        table_write,
  input  logic [15:0] table_address,
  input  logic [31:0] table_wdata,
  output logic        table_done,
  output logic        table_error,
  output logic [31:0] table_rdata,
  input  cfg_t        fab_cfg,
  input  logic        fab_cfg_ready,
  output logic        fab_status_valid,
  output status_t     fab_status,
  output logic        fab_core_ready,
  output logic        fab_core_bypass,
  output logic        fab_shadow_enable,

  // CLK_CORE SIDE
  input  logic        clk_core,
  input  logic        core_reset_n,     // synchronizers only
  input  logic        core_reset,
  input  logic        copy_enable,
  input  logic        copy_once,
  output logic        copy_valid,
  output cfg_t        copy_cfg,
  input  status_t     core_status,
  input  logic        core_ready,
  input  logic        core_bypass,
  output logic        tbl_req,
  output logic        tbl_write,
  output logic [1:0]  tbl_kind,         // 0 lin, 1 hist, 2 orec, 3 gain
  output logic [1:0]  tbl_bank,
  output logic [7:0]  tbl_address,
  output logic        tbl_half,
  output logic [31:0] tbl_wdata,
  input  logic        tbl_done,
  input  logic [31:0] tbl_rdata
);

  // HANDSHAKES
  logic table_req;      // clk_fab
  logic table_ack;      // clk_core
  logic copy_req;       // clk_core
  logic copy_ack;       // clk_fab

  // HELD DATA
  // No reset on these, so a reset on one side never changes what the other side captures.
  logic        hold_write;      // clk_fab, table request
  logic [14:2] hold_address;
  logic [31:0] hold_wdata;
  logic        hold_error;      // clk_core, table response
  logic [31:0] hold_rdata;
  cfg_t        cfg_shadow;      // clk_fab, configuration copy
  status_t     status_hold;     // clk_core, status snapshot

  // SYNCHRONIZERS
  logic core_table_req;
  logic fab_table_ack;
  logic fab_copy_req;
  logic core_copy_ack;

  sync_2ff u_sync_table_req (
    .clk   (clk_core),
    .rst_n (core_reset_n),
    .d     (table_req),
    .q     (core_table_req)
  );

  sync_2ff u_sync_table_ack (
    .clk   (clk_fab),
    .rst_n (fab_reset_n),
    .d     (table_ack),
    .q     (fab_table_ack)
  );

  sync_2ff u_sync_copy_req (
    .clk   (clk_fab),
    .rst_n (fab_reset_n),
    .d     (copy_req),
    .q     (fab_copy_req)
  );

  sync_2ff u_sync_copy_ack (
    .clk   (clk_core),
    .rst_n (core_reset_n),
    .d     (copy_ack),
    .q     (core_copy_ack)
  );

  sync_2ff u_sync_core_ready (
    .clk   (clk_fab),
    .rst_n (fab_reset_n),
    .d     (core_ready),
    .q     (fab_core_ready)
  );

  sync_2ff u_sync_core_bypass (
    .clk   (clk_fab),
    .rst_n (fab_reset_n),
    .d     (core_bypass),
    .q     (fab_core_bypass)
  );

  // FAB TABLE CHANNEL
  typedef enum logic [1:0] {
    FAB_IDLE,
    FAB_ARM,      // held, waiting for the previous acknowledge to fall
    FAB_WAIT,     // request high
    FAB_DRAIN     // gave up on a core that left ready, waiting for its acknowledge to fall
  } fab_table_t;

  fab_table_t fab_table;
  logic       start_waiting;
  logic       start_now;
  logic       hold_load;
  logic       table_answer;

  assign start_now = table_start | start_waiting;
  assign hold_load = (fab_table == FAB_IDLE) & start_now;
  assign table_answer = (fab_table == FAB_WAIT) & fab_table_ack;

  logic hold_clock;

  clock_gate u_hold_gate (
    .clk     (clk_fab),
    .enable  (hold_load),
    .scan_en (scan_en),
    .gclk    (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_write <= table_write;
    hold_address <= table_address[14:2];
    hold_wdata <= table_wdata;
  end

  always_ff @(posedge clk_fab or negedge fab_reset_n) begin
    if (!fab_reset_n) begin
      fab_table <= FAB_IDLE;
      table_req <= 1'b0;
      start_waiting <= 1'b0;
      table_done <= 1'b0;
      table_error <= 1'b0;
    end else begin
      table_done <= 1'b0;
      case (fab_table)
        FAB_IDLE: begin
          start_waiting <= 1'b0;
          if (start_now) begin
            if (fab_table_ack) begin
              fab_table <= FAB_ARM;
            end else begin
              table_req <= 1'b1;
              fab_table <= FAB_WAIT;
            end
          end
        end

        FAB_ARM: begin
          if (!fab_core_ready) begin
            table_error <= 1'b1;
            table_done <= 1'b1;
            fab_table <= FAB_DRAIN;
          end else if (!fab_table_ack) begin
            table_req <= 1'b1;
            fab_table <= FAB_WAIT;
          end
        end

        FAB_WAIT: begin
          if (fab_table_ack) begin
            table_error <= hold_error;
            table_done <= 1'b1;
            table_req <= 1'b0;
            fab_table <= FAB_IDLE;
          end else if (!fab_core_ready) begin
            table_error <= 1'b1;
            table_done <= 1'b1;
            table_req <= 1'b0;
            fab_table <= FAB_DRAIN;
          end
        end

        default: begin
          if (table_start) begin
            start_waiting <= 1'b1;
          end
          if (!fab_table_ack) begin
            fab_table <= FAB_IDLE;
          end
        end
      endcase
    end
  end

  // Read data of an answered request. Like the other gates of asynchronously reset banks,
  // it also opens during the reset, because a reset held from power-up has no edge of its own.
  logic answer_clock;

  clock_gate u_answer_gate (
    .clk     (clk_fab),
    .enable  (table_answer | ~fab_reset_n),
    .scan_en (scan_en),
    .gclk    (answer_clock)
  );

  always_ff @(posedge answer_clock or negedge fab_reset_n) begin
    if (!fab_reset_n) begin
      table_rdata <= '0;
    end else begin
      table_rdata <= hold_rdata;
    end
  end

  // CORE TABLE CHANNEL
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,  // waiting for the read return
    CORE_ACK      // acknowledge high until the request falls
  } core_table_t;

  core_table_t core_table;
  logic        table_req_seen;
  logic        table_take;
  logic        access_write;
  logic [14:2] access_address;
  logic [31:0] access_wdata;
  logic        table_refuse;
  logic        table_return;
  logic        response_load;

  assign table_take = (core_table == CORE_IDLE) & core_table_req & ~table_req_seen;
  assign table_refuse = table_take & ~(core_ready & core_bypass);
  assign table_return = (core_table == CORE_ACCESS) & tbl_done;
  assign response_load = table_refuse | table_return;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      core_table <= CORE_IDLE;
      table_req_seen <= 1'b0;
      table_ack <= 1'b0;
      tbl_req <= 1'b0;
    end else begin
      table_req_seen <= core_table_req;
      tbl_req <= 1'b0;
      case (core_table)
        CORE_IDLE: begin
          if (table_take) begin
            if (core_ready && core_bypass) begin
              tbl_req <= 1'b1;
              core_table <= CORE_ACCESS;
            end else begin
              table_ack <= 1'b1;
              core_table <= CORE_ACK;
            end
          end
        end

        CORE_ACCESS: begin
          if (tbl_done) begin
            table_ack <= 1'b1;
            core_table <= CORE_ACK;
          end
        end

        default: begin
          if (!core_table_req) begin
            table_ack <= 1'b0;
            core_table <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Request captured from the fabric side
  logic access_clock;

  clock_gate u_access_gate (
    .clk     (clk_core),
    .enable  (core_reset | table_take),
    .scan_en (scan_en),
    .gclk    (access_clock)
  );

  always_ff @(posedge access_clock) begin
    if (core_reset) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_wdata <= '0;
    end else begin
      access_write <= hold_write;
      access_address <= hold_address;
      access_wdata <= hold_wdata;
    end
  end

  // Response held for the fabric side
  logic response_clock;

  clock_gate u_response_gate (
    .clk     (clk_core),
    .enable  (response_load),
    .scan_en (scan_en),
    .gclk    (response_clock)
  );

  always_ff @(posedge response_clock) begin
    hold_error <= table_refuse;
    hold_rdata <= tbl_rdata;
  end

  // TABLE DECODE
  // 0x1000 lin (t, s, h), 0x2000 hist (b, a, h), 0x4000 orec (b, a), 0x5000 gain (b, a).
  // Bits 15 and 1:0 are zero for every window that ahb_regs lets through.
  logic [2:0] unused_address;

  assign unused_address = {table_address[15], table_address[1:0]};

  always_comb begin
    tbl_kind = 2'd0;
    tbl_bank = 2'd0;
    tbl_address = 8'd0;
    tbl_half = 1'b0;
    case (access_address[14:12])
      3'b001: begin
        tbl_kind = 2'd0;
        tbl_bank = access_address[10:9];
        tbl_address = {2'b00, access_address[8:3]};
        tbl_half = access_address[2];
      end
      3'b010, 3'b011: begin
        tbl_kind = 2'd1;
        tbl_bank = access_address[12:11];
        tbl_address = access_address[10:3];
        tbl_half = access_address[2];
      end
      3'b100: begin
        tbl_kind = 2'd2;
        tbl_bank = {1'b0, access_address[10]};
        tbl_address = access_address[9:2];
      end
      default: begin
        tbl_kind = 2'd3;
        tbl_bank = access_address[11:10];
        tbl_address = access_address[9:2];
      end
    endcase
  end

  // Only the linearization tables are writable.
  assign tbl_write = access_write & (tbl_kind == 2'd0);
  assign tbl_wdata = access_wdata;

  // CORE COPY CHANNEL
  // Copies start only once the core is ready, so a request cut short by a core reset
  // has been answered and cleared long before the next one.
  logic copy_pending;
  logic copy_ack_seen;
  logic copy_begin;
  logic copy_take;

  assign copy_begin = ~copy_req & ~core_copy_ack & core_ready & (copy_enable | copy_once | copy_pending);
  assign copy_take = copy_req & core_copy_ack & ~copy_ack_seen;

  logic status_clock;

  clock_gate u_status_gate (
    .clk     (clk_core),
    .enable  (copy_begin),
    .scan_en (scan_en),
    .gclk    (status_clock)
  );

  always_ff @(posedge status_clock) begin
    status_hold <= core_status;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      copy_req <= 1'b0;
      copy_pending <= 1'b0;
      copy_ack_seen <= 1'b0;
      copy_valid <= 1'b0;
    end else begin
      copy_ack_seen <= core_copy_ack;
      copy_pending <= (copy_pending | copy_once) & ~copy_begin;
      copy_valid <= copy_take;
      if (copy_begin) begin
        copy_req <= 1'b1;
      end else if (copy_take) begin
        copy_req <= 1'b0;
      end
    end
  end

  logic copy_clock;

  clock_gate u_copy_gate (
    .clk     (clk_core),
    .enable  (core_reset | copy_take),
    .scan_en (scan_en),
    .gclk    (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    if (core_reset) begin
      copy_cfg <= '0;
    end else begin
      copy_cfg <= cfg_shadow;
    end
  end

  // FAB COPY CHANNEL
  logic shadow_load;

  assign shadow_load = fab_copy_req & ~copy_ack & fab_cfg_ready;

  // The shadow's gate stays closed through a fabric reset. A copy that the core takes
  // meanwhile is then never a mixture.
  logic shadow_clock;
  logic fab_status_clock;

  clock_gate u_shadow_gate (
    .clk     (clk_fab),
    .enable  (shadow_load),
    .scan_en (scan_en),
    .gclk    (shadow_clock)
  );

  always_ff @(posedge shadow_clock) begin
    cfg_shadow <= fab_cfg;
  end

  clock_gate u_fab_status_gate (
    .clk     (clk_fab),
    .enable  (shadow_load | ~fab_reset_n),
    .scan_en (scan_en),
    .gclk    (fab_status_clock)
  );

  always_ff @(posedge fab_status_clock or negedge fab_reset_n) begin
    if (!fab_reset_n) begin
      fab_status <= '0;
    end else begin
      fab_status <= status_hold;
    end
  end

  always_ff @(posedge clk_fab or negedge fab_reset_n) begin
    if (!fab_reset_n) begin
      copy_ack <= 1'b0;
      fab_status_valid <= 1'b0;
    end else begin
      fab_status_valid <= shadow_load;
      if (shadow_load) begin
        copy_ack <= 1'b1;
      end else if (!fab_copy_req) begin
        copy_ack <= 1'b0;
      end
    end
  end

  assign fab_shadow_enable = cfg_shadow.enable;

  // HELD DATA CHECKS
  // Each held word is loaded only while its own handshake level is low.
  hold_quiet: assert property (@(posedge clk_fab) hold_load |-> !table_req);
  shadow_quiet: assert property (@(posedge clk_fab) shadow_load |-> !copy_ack);
  response_quiet: assert property (@(posedge clk_core) disable iff (core_reset) response_load |-> !table_ack);
  status_quiet: assert property (@(posedge clk_core) disable iff (core_reset) copy_begin |-> !copy_req);

endmodule
