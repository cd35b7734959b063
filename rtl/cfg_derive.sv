// Derives the tile grid and normalization values with a one-bit-per-cycle divider.
module cfg_derive
  import anteater_pkg::*;
#(
  parameter int TILE_COLUMNS = 30
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset_n,
  input  logic        start,            // ACTIVE or TILE was written
  input  logic [10:0] active_width,
  input  logic [10:0] active_height,
  input  logic [7:0]  tile_width,
  input  logic [7:0]  tile_height,
  output logic [4:0]  cols_used,
  output logic [4:0]  rows_used,
  output logic [7:0]  last_width,
  output logic [7:0]  last_height,
  output logic [12:0] recip_width,
  output logic [14:0] recip_height,
  output norm_t [3:0] norm,
  output logic        ready
);

  localparam logic [10:0] COLUMN_LIMIT = 11'(TILE_COLUMNS);
  localparam logic [10:0] ROW_LIMIT = 11'(TILE_ROWS);

  // Operations in order: columns, rows, width and height reciprocals, then the
  // four pixel classes, which need LAST_WIDTH and LAST_HEIGHT from the first two.
  localparam logic [2:0] OP_COLUMNS = 3'd0;
  localparam logic [2:0] OP_ROWS = 3'd1;
  localparam logic [2:0] OP_RECIP_WIDTH = 3'd2;
  localparam logic [2:0] OP_RECIP_HEIGHT = 3'd3;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_LOAD,
    PHASE_DIVIDE,
    PHASE_STORE
  } phase_t;

  phase_t      phase;
  logic [2:0]  op;
  logic [4:0]  steps;
  logic [16:0] numerator;       // dividend bits still to bring down, MSB first
  logic [14:0] remainder;
  logic [14:0] divisor;
  logic [16:0] quotient;
  logic [3:0]  class_shift;

  // CLASS PIXEL COUNT
  logic [7:0]  class_width;
  logic [7:0]  class_height;
  logic [15:0] class_pixels;
  logic [15:0] class_span;
  logic [3:0]  class_log;

  assign class_width = op[0] ? last_width : tile_width;
  assign class_height = op[1] ? last_height : tile_height;
  assign class_pixels = class_width * class_height;
  assign class_span = class_pixels - 16'd1;

  // Smallest K with N <= 2^K is the bit length of N - 1.
  always_comb begin
    class_log = '0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (class_span[bit_index]) begin
        class_log = 4'(bit_index + 1);
      end
    end
  end

  // DIVIDER STEP
  logic [15:0] trial;
  logic        fits;

  assign trial = {remainder, numerator[16]};
  assign fits = trial >= {1'b0, divisor};

  // STORE RESULTS
  logic [10:0] grid_quotient;
  logic        grid_partial;
  logic [10:0] grid_count;

  assign grid_quotient = quotient[10:0];
  assign grid_partial = remainder != '0;
  assign grid_count = grid_quotient + 11'(grid_partial);

  assign ready = phase == PHASE_IDLE;

  // SEQUENCE
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      phase <= PHASE_LOAD;
      op <= OP_COLUMNS;
    end else if (start) begin
      phase <= PHASE_LOAD;
      op <= OP_COLUMNS;
    end else begin
      case (phase)
        PHASE_LOAD: phase <= PHASE_DIVIDE;
        PHASE_DIVIDE: begin
          if (steps == 5'd1) begin
            phase <= PHASE_STORE;
          end
        end
        PHASE_STORE: begin
          op <= op + 3'd1;
          phase <= (op == 3'd7) ? PHASE_IDLE : PHASE_LOAD;
        end
        default: ;
      endcase
    end
  end

  // DIVIDER
  // Both banks are gated on the phase alone, and a write of ACTIVE or TILE in the same
  // cycle still holds them through start. The gates also open during the reset, because a
  // reset held from power-up has no edge of its own.
  logic divide_clock;
  logic result_clock;

  clock_gate u_divide_gate (
    .clk     (clk),
    .enable  ((phase == PHASE_LOAD) | (phase == PHASE_DIVIDE) | ~reset_n),
    .scan_en (scan_en),
    .gclk    (divide_clock)
  );

  always_ff @(posedge divide_clock or negedge reset_n) begin
    if (!reset_n) begin
      steps <= '0;
      numerator <= '0;
      remainder <= '0;
      divisor <= '0;
      quotient <= '0;
      class_shift <= '0;
    end else if (!start) begin
      case (phase)
        PHASE_LOAD: begin
          quotient <= '0;
          case (op)
            OP_COLUMNS: begin
              numerator <= {active_width, 6'd0};
              remainder <= '0;
              divisor <= 15'(tile_width);
              steps <= 5'd11;
            end
            OP_ROWS: begin
              numerator <= {active_height, 6'd0};
              remainder <= '0;
              divisor <= 15'(tile_height);
              steps <= 5'd11;
            end
            OP_RECIP_WIDTH: begin
              numerator <= 17'h1_0000;
              remainder <= '0;
              divisor <= 15'(tile_width);
              steps <= 5'd17;
            end
            OP_RECIP_HEIGHT: begin
              numerator <= 17'h1_0000;
              remainder <= '0;
              divisor <= 15'(tile_height);
              steps <= 5'd17;
            end
            default: begin
              // 2^(16 + K) / N: start from the partial remainder 2^(K - 1), which is
              // below N, so 17 steps of zero bits give the whole quotient.
              numerator <= (class_log == '0) ? 17'h1_0000 : '0;
              remainder <= (class_log == '0) ? '0 : 15'(16'd1 << (class_log - 4'd1));
              divisor <= class_pixels[14:0];
              class_shift <= class_log;
              steps <= 5'd17;
            end
          endcase
        end

        PHASE_DIVIDE: begin
          remainder <= fits ? 15'(trial - {1'b0, divisor}) : trial[14:0];
          quotient <= {quotient[15:0], fits};
          numerator <= {numerator[15:0], 1'b0};
          steps <= steps - 5'd1;
        end

        default: ;
      endcase
    end
  end

  // RESULTS
  clock_gate u_result_gate (
    .clk     (clk),
    .enable  ((phase == PHASE_STORE) | ~reset_n),
    .scan_en (scan_en),
    .gclk    (result_clock)
  );

  always_ff @(posedge result_clock or negedge reset_n) begin
    if (!reset_n) begin
      cols_used <= '0;
      rows_used <= '0;
      last_width <= '0;
      last_height <= '0;
      recip_width <= '0;
      recip_height <= '0;
      norm <= '0;
    end else if (!start) begin
      case (op)
        OP_COLUMNS: begin
          if (grid_count > COLUMN_LIMIT) begin
            cols_used <= COLUMN_LIMIT[4:0];
            last_width <= tile_width;
          end else begin
            cols_used <= grid_count[4:0];
            last_width <= grid_partial ? remainder[7:0] : tile_width;
          end
        end
        OP_ROWS: begin
          if (grid_count > ROW_LIMIT) begin
            rows_used <= ROW_LIMIT[4:0];
            last_height <= tile_height;
          end else begin
            rows_used <= grid_count[4:0];
            last_height <= grid_partial ? remainder[7:0] : tile_height;
          end
        end
        OP_RECIP_WIDTH: recip_width <= quotient[12:0];
        OP_RECIP_HEIGHT: recip_height <= quotient[14:0];
        default: begin
          norm[op[1:0]].recip <= quotient;
          norm[op[1:0]].shift <= class_shift;
        end
      endcase
    end
  end

endmodule
