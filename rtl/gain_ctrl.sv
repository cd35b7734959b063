// End-of-frame sweep that computes the gain and integrator of every used tile.
module gain_ctrl
  import anteater_pkg::*;
#(
  parameter int TILE_COLUMNS = 30
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset,

  input  logic             start,
  input  logic [4:0]       cols_used,
  input  logic [4:0]       rows_used,
  input  logic [2:0]       flash_limit,
  input  loop_t            loop,
  input  logic             fresh,
  input  logic             violation,
  input  logic             trim,
  input  logic             half,
  output logic             busy,
  output logic             done,

  output logic [1:0]       hist_req,
  output logic [1:0][7:0]  hist_address,
  input  logic [1:0]       hist_busy,
  input  logic [1:0][47:0] hist_rdata,

  output logic [1:0]       orec_req,
  output logic [1:0]       orec_write,
  output logic [1:0][7:0]  orec_address,
  output logic [1:0][15:0] orec_integrator,
  input  logic [1:0]       orec_busy,
  input  logic [1:0][31:0] orec_rdata,

  output logic [3:0]       gain_req,
  output logic [3:0]       gain_write,
  output logic [3:0][7:0]  gain_address,
  output logic [3:0][15:0] gain_value,
  input  logic [3:0]       gain_busy,
  input  logic [3:0][31:0] gain_rdata
);

  // Tiles between their read and their write, enough to cover the read latency and the
  // compute stages at better than one tile every second cycle.
  localparam int CREDITS = 4;

  localparam logic signed [16:0] INTEGRATOR_FLOOR = -17'sd16384;

  // SWEEP SETTINGS
  logic [4:0] last_column_q;
  logic [4:0] last_row_q;
  logic [2:0] flash_limit_q;
  loop_t      loop_q;
  logic       fresh_q;
  logic       violation_q;
  logic       trim_q;
  logic       half_q;

  // No clock gate here. The frame controller decides start too deep for a gate's enable,
  // and this unit sees no earlier sign of it.
  always_ff @(posedge clk) begin
    if (start) begin
      last_column_q <= cols_used - 5'd1;
      last_row_q <= rows_used - 5'd1;
      flash_limit_q <= flash_limit;
      loop_q <= loop;
      fresh_q <= fresh;
      violation_q <= violation;
      trim_q <= trim;
      half_q <= half;
    end
  end

  // RUN STATE
  logic       running_q;
  logic       reading_q;
  logic [2:0] in_flight_q;   // tiles read and not yet written
  logic       read_fire;
  logic       write_fire;
  logic       read_last;
  logic       write_last;
  logic [1:0] write_bank;     // gain bank of the queue head

  assign busy = start | running_q;
  assign done = write_fire & write_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      running_q <= 1'b0;
      reading_q <= 1'b0;
      in_flight_q <= '0;
    end else begin
      if (start) begin
        running_q <= 1'b1;
      end else if (done) begin
        running_q <= 1'b0;
      end
      if (start) begin
        reading_q <= 1'b1;
      end else if (read_fire & read_last) begin
        reading_q <= 1'b0;
      end
      in_flight_q <= in_flight_q + 3'(read_fire) - 3'(write_fire);
    end
  end

  // READ ISSUE
  // All three words of a tile are read in one cycle or not at all, so they come back together.
  logic [4:0] read_column;
  logic [4:0] read_row;
  logic [1:0] read_bank;      // gain bank, {row parity, column parity}
  logic [7:0] read_address;
  logic [7:0] read_gain_address;
  logic       read_room;

  tile_walker u_read_walker (
    .clk         (clk),
    .start       (start),
    .advance     (read_fire),
    .last_column (last_column_q),
    .last_row    (last_row_q),
    .column      (read_column),
    .row         (read_row),
    .last        (read_last)
  );

  // A gain bank holds every second tile row, so its word address counts row pairs.
  assign read_bank = {read_row[0], read_column[0]};
  assign read_address = tile_address(read_column, read_row, TILE_COLUMNS);
  assign read_gain_address = tile_address(read_column, {1'b0, read_row[4:1]}, TILE_COLUMNS);

  assign read_room = in_flight_q < 3'(CREDITS);
  assign read_fire = reading_q & read_room & ~hist_busy[read_column[0]]
                   & ~orec_busy[read_column[0]] & ~gain_busy[read_bank];

  // READ RETURN
  logic [2:0]      return_valid_q;
  logic [2:0][1:0] return_bank_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid_q <= '0;
    end else begin
      return_valid_q <= {return_valid_q[1:0], read_fire};
    end
  end

  always_ff @(posedge clk) begin
    return_bank_q <= {return_bank_q[1:0], read_bank};
  end

  // STAGE 1: FLAG, PREVIOUS GAIN AND INTEGRATOR
  logic               history_valid;
  logic [2:0]         history_count;
  logic [31:0]        record;
  logic [31:0]        gain_word;
  logic               flagged;
  logic               attenuate;
  logic [15:0]        gain_prev;
  logic signed [15:0] integrator;
  logic               trimming;
  logic signed [16:0] deeper;
  logic signed [16:0] relaxed;
  logic signed [15:0] integrator_next;

  assign history_valid = hist_rdata[return_bank_q[2][0]][36];
  assign history_count = hist_rdata[return_bank_q[2][0]][35:33];
  assign record = orec_rdata[return_bank_q[2][0]];
  assign gain_word = gain_rdata[return_bank_q[2]];

  assign flagged = history_valid & (history_count >= flash_limit_q);
  assign attenuate = violation_q & flagged;
  assign gain_prev = fresh_q ? UNITY_GAIN : (half_q ? gain_word[15:0] : gain_word[31:16]);
  assign integrator = fresh_q ? 16'sd0 : signed'(record[31:16]);
  assign trimming = trim_q & ~gain_prev[15];
  assign deeper = 17'(integrator) - signed'({9'd0, loop_q.trim_step});
  assign relaxed = 17'(integrator) + signed'({9'd0, loop_q.trim_step});

  always_comb begin
    if (!attenuate) begin
      integrator_next = '0;
    end else if (trimming && record[15:0] > loop_q.out_ceiling) begin
      integrator_next = (deeper < INTEGRATOR_FLOOR) ? 16'(INTEGRATOR_FLOOR) : deeper[15:0];
    end else if (trimming) begin
      integrator_next = (relaxed > 17'sd0) ? 16'sd0 : relaxed[15:0];
    end else begin
      integrator_next = integrator;
    end
  end

  logic                     stage1_valid_q;
  logic                     stage1_attenuate_q;
  logic [15:0]              stage1_prev_q;
  logic signed [15:0]       stage1_integrator_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= return_valid_q[2];
    end
  end

  // Both stages load only with a tile.
  logic stage1_clock;

  clock_gate u_stage1_gate (
    .clk     (clk),
    .enable  (return_valid_q[2]),
    .scan_en (scan_en),
    .gclk    (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_attenuate_q <= attenuate;
    stage1_prev_q <= gain_prev;
    stage1_integrator_q <= integrator_next;
  end

  // STAGE 2: TARGET AND DISTANCE TO THE PREVIOUS GAIN
  // gap = GT - G_prev - 1, so the rounded-up rise is G_prev + (gap >> S) + 1. While the
  // target sum is not negative, gap lies in [-65536, 65534] and 17 bits hold it.
  logic signed [17:0] target_sum;
  logic signed [16:0] gap;

  assign target_sum = signed'({2'b00, stage1_attenuate_q ? loop_q.atten_gain : UNITY_GAIN})
                    + 18'(stage1_integrator_q);
  assign gap = target_sum[16:0] + signed'({1'b1, ~stage1_prev_q});

  logic               stage2_valid_q;
  logic               stage2_rise_q;
  logic [15:0]        stage2_target_q;
  logic [15:0]        stage2_gap_q;
  logic [15:0]        stage2_prev_q;
  logic [15:0]        stage2_integrator_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid_q <= 1'b0;
    end else begin
      stage2_valid_q <= stage1_valid_q;
    end
  end

  logic stage2_clock;

  clock_gate u_stage2_gate (
    .clk     (clk),
    .enable  (stage1_valid_q),
    .scan_en (scan_en),
    .gclk    (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_rise_q <= ~target_sum[17] & ~gap[16];
    stage2_target_q <= target_sum[17] ? 16'd0 : target_sum[15:0];
    stage2_gap_q <= gap[15:0];
    stage2_prev_q <= stage1_prev_q;
    stage2_integrator_q <= stage1_integrator_q;
  end

  // STAGE 3: NEW GAIN
  logic [15:0] gain_next;

  assign gain_next = stage2_rise_q ? stage2_prev_q + (stage2_gap_q >> loop_q.gain_shift) + 16'd1
                                   : stage2_target_q;

  // WRITE QUEUE
  // Credits bound the queue, so a push always finds room while the banks hold off the writes.
  logic [CREDITS-1:0][31:0] queue_q;
  logic [1:0]               queue_head_q;
  logic [1:0]               queue_tail_q;
  logic [2:0]               queue_count_q;
  logic [15:0]              write_gain;
  logic [15:0]              write_integrator;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head_q <= '0;
      queue_tail_q <= '0;
      queue_count_q <= '0;
    end else begin
      queue_tail_q <= queue_tail_q + 2'(stage2_valid_q);
      queue_head_q <= queue_head_q + 2'(write_fire);
      queue_count_q <= queue_count_q + 3'(stage2_valid_q) - 3'(write_fire);
    end
  end

  for (genvar entry = 0; entry < CREDITS; entry++) begin : g_queue
    logic queue_clock;

    clock_gate u_queue_gate (
      .clk     (clk),
      .enable  (stage2_valid_q & (queue_tail_q == 2'(entry))),
      .scan_en (scan_en),
      .gclk    (queue_clock)
    );

    logic [31:0] value;

    always_ff @(posedge queue_clock) begin
      value <= {gain_next, stage2_integrator_q};
    end

    assign queue_q[entry] = value;
  end

  assign {write_gain, write_integrator} = queue_q[queue_head_q];

  // WRITE ISSUE
  logic [4:0] write_column;
  logic [4:0] write_row;
  logic [7:0] write_address;
  logic [7:0] write_gain_address;

  tile_walker u_write_walker (
    .clk         (clk),
    .start       (start),
    .advance     (write_fire),
    .last_column (last_column_q),
    .last_row    (last_row_q),
    .column      (write_column),
    .row         (write_row),
    .last        (write_last)
  );

  assign write_bank = {write_row[0], write_column[0]};
  assign write_address = tile_address(write_column, write_row, TILE_COLUMNS);
  assign write_gain_address = tile_address(write_column, {1'b0, write_row[4:1]}, TILE_COLUMNS);
  // Reads go first, because a write that gave way to the reads of the same bank parity
  // locked the reads into the updater's free slots at one tile every four cycles. A full
  // set of credits stops the reads, so the writes cannot starve. Equal gain banks imply
  // equal record banks, so the record bank alone decides a clash.
  assign write_fire = (queue_count_q != 3'd0) & ~orec_busy[write_column[0]] & ~gain_busy[write_bank]
                    & ~(read_fire & (read_column[0] == write_column[0]));

  // BANK PORTS
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      hist_req[bank] = read_fire & (read_column[0] == bank[0]);
      hist_address[bank] = read_address;
      orec_write[bank] = write_fire & (write_column[0] == bank[0]);
      orec_req[bank] = hist_req[bank] | orec_write[bank];
      orec_address[bank] = orec_write[bank] ? write_address : read_address;
      orec_integrator[bank] = write_integrator;
    end
    for (int bank = 0; bank < 4; bank++) begin
      gain_write[bank] = write_fire & (write_bank == bank[1:0]);
      gain_req[bank] = (read_fire & (read_bank == bank[1:0])) | gain_write[bank];
      gain_address[bank] = gain_write[bank] ? write_gain_address : read_gain_address;
      gain_value[bank] = write_gain;
    end
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(start && (cols_used == 5'd0 || rows_used == 5'd0)));
      assert (!(start && running_q));
      assert (!(read_fire && write_fire && read_column[0] == write_column[0]));
      assert (!(stage2_valid_q && queue_count_q == 3'(CREDITS) && !write_fire));
      assert (!(done && (reading_q || in_flight_q != 3'd1)));
    end
  end

endmodule
