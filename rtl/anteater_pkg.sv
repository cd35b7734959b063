// Shared sizes and configuration types of the flash attenuator.
package anteater_pkg;

  localparam int TILE_ROWS = 17;
  localparam int MAX_COLUMNS = 30;
  localparam logic [15:0] UNITY_GAIN = 16'h8000;

  // mean = (sum * recip) >> (16 + shift)
  typedef struct packed {
    logic [16:0] recip;
    logic [3:0]  shift;
  } norm_t;

  // GEOMETRY AND DERIVED VALUES
  typedef struct packed {
    logic [10:0]     active_width;
    logic [10:0]     active_height;
    logic [7:0]      tile_width;
    logic [7:0]      tile_height;
    logic [4:0]      cols_used;
    logic [4:0]      rows_used;
    logic [7:0]      last_width;
    logic [7:0]      last_height;
    logic [12:0]     recip_width;      // floor(65536 / tile_width)
    logic [14:0]     recip_height;     // floor(65536 / tile_height)
    norm_t [3:0]     norm;             // index {last row, last column}
  } geom_t;

  // TRANSITION DETECTION AND AREA
  typedef struct packed {
    logic [15:0] step_threshold;
    logic [15:0] dark_threshold;
    logic [6:0]  window_frames;
    logic [2:0]  flash_limit;
    logic [21:0] area_limit;
  } detect_t;

  // GAIN LOOP
  typedef struct packed {
    logic [15:0] atten_gain;
    logic [2:0]  gain_shift;
    logic [7:0]  trim_step;
    logic [15:0] out_ceiling;
  } loop_t;

  typedef struct packed {
    logic    enable;
    geom_t   geom;
    detect_t detect;
    loop_t   loop;
  } cfg_t;

  // STATUS RETURNED WITH EACH COPY
  typedef struct packed {
    logic [7:0]  frame;
    logic        violation;
    logic [21:0] flash_area;
    logic [7:0]  violation_count;
    logic [7:0]  late_count;
  } status_t;

  // Tile address inside a bank: row * ceil(columns / 2) + column / 2.
  function automatic logic [7:0] tile_address(input logic [4:0] column, input logic [4:0] row, input int columns);
    tile_address = 8'(row * ((columns + 1) / 2) + column[4:1]);
  endfunction

endpackage
