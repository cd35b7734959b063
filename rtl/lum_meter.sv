// Tile luminance meter: linearizes each beat, sums it per tile and normalizes every completed tile.
module lum_meter
  import anteater_pkg::*;
#(
  parameter int TILE_COLUMNS = 30
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             beat_valid,
  input  logic             beat_sof,
  input  logic             beat_ancillary,
  input  logic             beat_last,
  input  logic [9:0]       beat_y0,
  input  logic [9:0]       beat_y1,
  input  geom_t            geom,
  input  logic             enable,
  output logic [1:0]       lin_req,
  output logic [1:0][5:0]  lin_address,
  input  logic [1:0][63:0] lin_rdata,
  output logic             tile_valid,
  output logic [4:0]       tile_column,
  output logic [4:0]       tile_row,
  output logic [15:0]      tile_mean,
  output logic [14:0]      tile_pixels,
  output logic             busy
);

  localparam int LOOKUP_STAGES = 3;  // table read latency

  typedef struct packed {
    logic            load;       // first inside beat of the tile
    logic [4:0]      column;
    logic [1:0][3:0] y_low;
  } lookup_t;

  typedef struct packed {
    logic [4:0]  row;
    logic [14:0] pixels;
    norm_t       norm;
  } tile_record_t;

  // INPUT REGISTER
  // The corrected stream reaches the output meter from across the die, so every beat
  // is registered before the raster position and the table request see it.
  logic       beat_valid_q;
  logic       beat_sof_q;
  logic       beat_ancillary_q;
  logic       beat_last_q;
  logic [9:0] beat_y0_q;
  logic [9:0] beat_y1_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_sof_q <= beat_sof;
    beat_ancillary_q <= beat_ancillary;
    beat_last_q <= beat_last;
  end

  // The samples are read only in a measured beat.
  logic sample_clock;

  clock_gate u_sample_gate (
    .clk     (clk),
    .enable  (beat_valid),
    .scan_en (scan_en),
    .gclk    (sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    beat_y0_q <= beat_y0;
    beat_y1_q <= beat_y1;
  end

  // FRAME GEOMETRY
  // Latched at the SOF beat and held for the whole frame, because the inputs may
  // move on to the next frame while tiles of this one are still in the pipeline.
  // geom and enable are sampled with the registered SOF beat, a cycle after it was on
  // the inputs. On the look-ahead stream they change with that SOF, and the top's
  // look-ahead copy already holds the same values from the next cycle to the end of
  // the frame. The delayed frame's copy is steady through the frame.
  logic        active;
  logic        frame_start;
  logic        geom_clock;
  logic        enable_q;
  logic        measuring;
  logic [10:0] active_width_q;
  logic [10:0] active_height_q;
  logic [7:0]  tile_width_q;
  logic [7:0]  tile_height_q;
  logic [4:0]  cols_used_q;
  logic [4:0]  rows_used_q;
  logic [7:0]  last_width_q;
  logic [7:0]  last_height_q;
  norm_t [3:0] norm_q;

  assign active = beat_valid_q & ~beat_ancillary_q;
  assign frame_start = active & beat_sof_q;

  clock_gate u_geom_gate (
    .clk     (clk),
    .enable  (frame_start),
    .scan_en (scan_en),
    .gclk    (geom_clock)
  );

  always_ff @(posedge geom_clock) begin
    active_width_q <= geom.active_width;
    active_height_q <= geom.active_height;
    tile_width_q <= geom.tile_width;
    tile_height_q <= geom.tile_height;
    cols_used_q <= geom.cols_used;
    rows_used_q <= geom.rows_used;
    last_width_q <= geom.last_width;
    last_height_q <= geom.last_height;
    norm_q <= geom.norm;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= 1'b0;
    end else if (frame_start) begin
      enable_q <= enable;
    end
  end

  assign measuring = frame_start ? enable : enable_q;

  // RASTER POSITION
  // The latch still holds the previous frame during the SOF beat. The height comes
  // from the input there, and the SOF beat is inside for every legal width.
  logic [10:0] active_height;
  logic [10:0] x;
  logic [10:0] y;
  logic        in_raster;
  logic        inside_raster;

  assign active_height = frame_start ? geom.active_height : active_height_q;

  raster_pos u_raster_pos (
    .clk            (clk),
    .reset          (reset),
    .beat_valid     (beat_valid_q),
    .beat_sof       (beat_sof_q),
    .beat_ancillary (beat_ancillary_q),
    .beat_last      (beat_last_q),
    .active_width   (active_width_q),
    .active_height  (active_height),
    .x              (x),
    .y              (y),
    .active         (),
    .frame_open     (),
    .in_raster      (in_raster),
    .frame_end      (),
    .early_close    ()
  );

  assign inside_raster = frame_start | in_raster;

  // TILE POSITION
  logic [5:0]  tile_beat_q;     // beat within the tile line
  logic [4:0]  column_q;
  logic [6:0]  tile_line_q;     // line within the tile row
  logic [4:0]  row_q;
  logic [4:0]  band_columns_q;  // columns covered by every earlier line of the tile row
  logic [5:0]  tile_beat;
  logic [4:0]  column;
  logic [6:0]  tile_line;
  logic [4:0]  row;
  logic        first_line;
  logic        column_end;
  logic        band_end;
  logic        line_reaches_end;
  logic        row_end;
  logic        used;
  logic [4:0]  covered;
  logic        in_tile;
  logic        complete;

  assign tile_beat = frame_start ? '0 : tile_beat_q;
  assign column = frame_start ? '0 : column_q;
  assign tile_line = frame_start ? '0 : tile_line_q;
  assign row = frame_start ? '0 : row_q;
  assign first_line = (tile_line == '0);

  // No tile ends at the SOF beat, so the stale latch is kept out of these terms there.
  assign column_end = ~frame_start & ({1'b0, tile_beat} + 7'd1 == tile_width_q[7:1]);
  assign band_end = ~frame_start & ({1'b0, tile_line} + 8'd1 == tile_height_q);
  assign line_reaches_end = ~frame_start & ({1'b0, x} + 12'd2 >= {1'b0, active_width_q});
  assign row_end = band_end | (y + 11'd1 == active_height);
  assign used = frame_start | ((column != cols_used_q) & (row != rows_used_q));

  // A line that stops short leaves every tile right of its end incomplete for the whole tile row.
  assign covered = (line_reaches_end | (column == cols_used_q)) ? 5'd31 : column + 5'(column_end);

  assign in_tile = inside_raster & measuring & used;
  assign complete = in_tile & (column_end | line_reaches_end) & row_end & (first_line | (column < band_columns_q));

  // The tile position and the first lookup stage move only with an active beat.
  logic beat_clock;

  clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (reset | active),
    .scan_en (scan_en),
    .gclk    (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    if (reset) begin
      tile_beat_q <= '0;
      column_q <= '0;
      tile_line_q <= '0;
      row_q <= '0;
      band_columns_q <= '0;
    end else if (active) begin
      tile_beat_q <= (beat_last_q | column_end) ? '0 : tile_beat + 6'd1;
      if (beat_last_q) begin
        column_q <= '0;
      end else if (column_end && column != cols_used_q) begin
        column_q <= column + 5'd1;
      end else begin
        column_q <= column;
      end
      if (beat_last_q && band_end) begin
        tile_line_q <= '0;
        row_q <= (row == rows_used_q) ? row : row + 5'd1;
      end else begin
        tile_line_q <= beat_last_q ? tile_line + 7'd1 : tile_line;
        row_q <= row;
      end
      if (beat_last_q) begin
        band_columns_q <= (first_line || covered < band_columns_q) ? covered : band_columns_q;
      end
    end
  end

  // TABLE LOOKUP
  assign lin_req = {2{in_tile}};
  assign lin_address = {beat_y1_q[9:4], beat_y0_q[9:4]};

  logic [LOOKUP_STAGES:1]    lookup_in_tile;
  logic [LOOKUP_STAGES:1]    lookup_complete;
  lookup_t [LOOKUP_STAGES:1] lookup;
  logic [4:0]                position_row;
  logic                      position_last_row;
  logic                      position_last_column;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_in_tile <= '0;
      lookup_complete <= '0;
    end else begin
      lookup_in_tile <= {lookup_in_tile[LOOKUP_STAGES-1:1], in_tile};
      lookup_complete <= {lookup_complete[LOOKUP_STAGES-1:1], complete};
    end
  end

  // Every stage from here on is read only behind its own valid bit, so it loads
  // behind the valid bit of the stage before. The first takes the active beat in
  // place of the in-tile decision, which is too deep for a gate enable.
  lookup_t lookup_first;

  always_ff @(posedge beat_clock) begin
    lookup_first.load <= (tile_beat == '0) & first_line;
    lookup_first.column <= column;
    lookup_first.y_low <= {beat_y1_q[3:0], beat_y0_q[3:0]};
    position_row <= row;
    position_last_row <= (row == rows_used_q - 5'd1);
    position_last_column <= (column == cols_used_q - 5'd1);
  end

  assign lookup[1] = lookup_first;

  for (genvar stage = 2; stage <= LOOKUP_STAGES; stage++) begin : g_lookup
    logic    lookup_stage_clock;
    lookup_t value;

    clock_gate u_lookup_gate (
      .clk     (clk),
      .enable  (lookup_in_tile[stage - 1]),
      .scan_en (scan_en),
      .gclk    (lookup_stage_clock)
    );

    always_ff @(posedge lookup_stage_clock) begin
      value <= lookup[stage - 1];
    end

    assign lookup[stage] = value;
  end

  // TILE RECORDS
  // One record per column parity, written one cycle after the completing beat while the
  // latch still holds its frame. Tiles of one parity complete at least 8 cycles apart and a
  // record is last read 8 cycles after its tile completed, so two records are enough.
  tile_record_t       record_data;
  tile_record_t [1:0] record;
  logic [1:0]         record_write;
  logic [1:0]         record_clock;
  logic [7:0]         record_width;
  logic [7:0]         record_height;
  logic [15:0]        record_area;

  assign record_width = position_last_column ? last_width_q : tile_width_q;
  assign record_height = position_last_row ? last_height_q : tile_height_q;
  assign record_data.row = position_row;
  assign record_area = record_width * record_height;
  assign record_data.pixels = record_area[14:0];
  assign record_data.norm = norm_q[{position_last_row, position_last_column}];

  for (genvar parity = 0; parity < 2; parity++) begin : g_record
    assign record_write[parity] = lookup_complete[1] & (lookup[1].column[0] == parity[0]);

    clock_gate u_gate (
      .clk     (clk),
      .enable  (record_write[parity]),
      .scan_en (scan_en),
      .gclk    (record_clock[parity])
    );

    tile_record_t value;

    always_ff @(posedge record_clock[parity]) begin
      value <= record_data;
    end

    assign record[parity] = value;
  end

  // LINEARIZATION
  function automatic logic [15:0] linearize(input logic [27:0] entry, input logic [3:0] y_low);
    logic [15:0] product;
    logic [16:0] value;
    product = entry[27:16] * y_low;
    value = {1'b0, entry[15:0]} + {5'b0, product[15:4]};
    return value[16] ? 16'hFFFF : value[15:0];
  endfunction

  logic             linear_in_tile;
  logic             linear_load;
  logic             linear_complete;
  logic [4:0]       linear_column;
  logic [1:0][15:0] linear_value;

  always_ff @(posedge clk) begin
    if (reset) begin
      linear_in_tile <= 1'b0;
      linear_complete <= 1'b0;
    end else begin
      linear_in_tile <= lookup_in_tile[LOOKUP_STAGES];
      linear_complete <= lookup_complete[LOOKUP_STAGES];
    end
  end

  logic linear_clock;

  clock_gate u_linear_gate (
    .clk     (clk),
    .enable  (lookup_in_tile[LOOKUP_STAGES]),
    .scan_en (scan_en),
    .gclk    (linear_clock)
  );

  always_ff @(posedge linear_clock) begin
    linear_load <= lookup[LOOKUP_STAGES].load;
    linear_column <= lookup[LOOKUP_STAGES].column;
    for (int lane = 0; lane < 2; lane++) begin
      linear_value[lane] <= linearize(lin_rdata[lane][27:0], lookup[LOOKUP_STAGES].y_low[lane]);
    end
  end

  // BEAT SUM AND OPERAND SELECT
  // The column select is registered ahead of the add. A beat for the column being
  // written in the same cycle takes the new sum instead of the stale accumulator.
  logic                          gather_in_tile;
  logic                          gather_load;
  logic                          gather_complete;
  logic [4:0]                    gather_column;
  logic [16:0]                   gather_beat;
  logic [29:0]                   gather_operand;
  logic [29:0]                   sum;
  logic [TILE_COLUMNS-1:0][29:0] accumulator;
  logic [29:0]                   selected;
  logic                          forward;

  assign forward = gather_in_tile & (gather_column == linear_column);

  always_ff @(posedge clk) begin
    if (reset) begin
      gather_in_tile <= 1'b0;
      gather_complete <= 1'b0;
    end else begin
      gather_in_tile <= linear_in_tile;
      gather_complete <= linear_complete;
    end
  end

  // Columns past the grid select nothing, because no beat ever uses them.
  always_comb begin
    selected = '0;
    for (int index = 0; index < TILE_COLUMNS; index++) begin
      selected |= (linear_column == 5'(index)) ? accumulator[index] : '0;
    end
  end

  logic gather_clock;

  clock_gate u_gather_gate (
    .clk     (clk),
    .enable  (linear_in_tile),
    .scan_en (scan_en),
    .gclk    (gather_clock)
  );

  always_ff @(posedge gather_clock) begin
    gather_load <= linear_load;
    gather_column <= linear_column;
    gather_beat <= {1'b0, linear_value[0]} + {1'b0, linear_value[1]};
    gather_operand <= forward ? sum : selected;
  end

  // COLUMN ACCUMULATORS
  logic [TILE_COLUMNS-1:0] column_write;
  logic [TILE_COLUMNS-1:0] column_clock;

  assign sum = (gather_load ? 30'd0 : gather_operand) + {13'b0, gather_beat};

  for (genvar index = 0; index < TILE_COLUMNS; index++) begin : g_column
    assign column_write[index] = gather_in_tile & (gather_column == 5'(index));

    clock_gate u_gate (
      .clk     (clk),
      .enable  (column_write[index]),
      .scan_en (scan_en),
      .gclk    (column_clock[index])
    );

    logic [29:0] value;

    always_ff @(posedge column_clock[index]) begin
      value <= sum;
    end

    assign accumulator[index] = value;
  end

  // NORMALIZATION
  // The reciprocal is taken from the record one stage early, so the product starts
  // from flops. The 30 x 17 product is split into four partial products by RECIP bits
  // 16:13, 12:9, 8:4 and 3:0, and the next stage adds them. Only product bits 46:16
  // reach the shift. The low 4 bits of the last partial product are product bits 3:0
  // and carry nothing, so they are dropped.
  logic        total_done;
  logic [4:0]  total_column;
  logic [29:0] total_sum;
  logic [16:0] total_recip;
  logic        partial_done;
  logic [4:0]  partial_column;
  logic [33:0] partial_13;     // total x RECIP[16:13]
  logic [33:0] partial_9;      // total x RECIP[12:9]
  logic [34:0] partial_4;      // total x RECIP[8:4]
  logic [29:0] partial_0;      // total x RECIP[3:0], bits 33:4
  logic [33:0] low_product;
  logic        product_done;
  logic [4:0]  product_column;
  logic [30:0] product;
  logic [42:0] product_sum;    // product bits 46:4
  tile_record_t product_record;
  logic [30:0] shifted;

  always_ff @(posedge clk) begin
    if (reset) begin
      total_done <= 1'b0;
      partial_done <= 1'b0;
      product_done <= 1'b0;
      tile_valid <= 1'b0;
    end else begin
      total_done <= gather_complete;
      partial_done <= total_done;
      product_done <= partial_done;
      tile_valid <= product_done;
    end
  end

  assign low_product = total_sum * total_recip[3:0];
  assign product_sum = {partial_13, 9'b0} + {4'b0, partial_9, 5'b0} + {8'b0, partial_4} + {13'b0, partial_0};
  assign product_record = record[product_column[0]];
  assign shifted = product >> product_record.norm.shift;

  logic total_clock;
  logic partial_clock;
  logic product_clock;
  logic tile_clock;

  clock_gate u_total_gate (
    .clk     (clk),
    .enable  (gather_complete),
    .scan_en (scan_en),
    .gclk    (total_clock)
  );

  always_ff @(posedge total_clock) begin
    total_column <= gather_column;
    total_sum <= sum;
    total_recip <= record[gather_column[0]].norm.recip;
  end

  clock_gate u_partial_gate (
    .clk     (clk),
    .enable  (total_done),
    .scan_en (scan_en),
    .gclk    (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    partial_column <= total_column;
    partial_13 <= total_sum * total_recip[16:13];
    partial_9 <= total_sum * total_recip[12:9];
    partial_4 <= total_sum * total_recip[8:4];
    partial_0 <= low_product[33:4];
  end

  clock_gate u_product_gate (
    .clk     (clk),
    .enable  (partial_done),
    .scan_en (scan_en),
    .gclk    (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_column <= partial_column;
    product <= product_sum[42:12];
  end

  // The tile outputs hold between tiles and are read only with tile_valid.
  clock_gate u_tile_gate (
    .clk     (clk),
    .enable  (product_done),
    .scan_en (scan_en),
    .gclk    (tile_clock)
  );

  always_ff @(posedge tile_clock) begin
    tile_column <= product_column;
    tile_row <= product_record.row;
    tile_pixels <= product_record.pixels;
    tile_mean <= (shifted[30:16] != '0) ? 16'hFFFF : shifted[15:0];
  end

  // BUSY
  // A beat on the inputs that can be measured already counts, so busy rises in the
  // cycle the beat arrives, as it did before the input register.
  logic beat_arriving;

  assign beat_arriving = beat_valid & ~beat_ancillary & (enable | enable_q);
  assign busy = beat_arriving | in_tile | (|lookup_in_tile) | linear_in_tile | gather_in_tile | total_done | partial_done | product_done | tile_valid;

  // INVARIANTS
  // Tiles of one column parity must be far enough apart for the two records.
  logic [1:0] record_pending;

  always_comb begin
    record_pending = '0;
    for (int stage = 2; stage <= LOOKUP_STAGES; stage++) begin
      record_pending[lookup[stage].column[0]] |= lookup_complete[stage];
    end
    record_pending[linear_column[0]] |= linear_complete;
    record_pending[gather_column[0]] |= gather_complete;
    record_pending[total_column[0]] |= total_done;
    record_pending[partial_column[0]] |= partial_done;
  end

  assert property (@(posedge clk) disable iff (reset) (record_write & record_pending) == '0);

endmodule
