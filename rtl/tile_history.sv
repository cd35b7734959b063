// Per-tile transition history: read, age, count and write back both history words of every measured tile.
module tile_history
  import anteater_pkg::*;
#(
  parameter int TILE_COLUMNS = 30
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset,
  input  logic             tile_valid,
  input  logic [4:0]       tile_column,
  input  logic [4:0]       tile_row,
  input  logic [15:0]      tile_mean,
  input  logic [14:0]      tile_pixels,
  input  detect_t          detect,
  input  logic             fresh,
  input  logic [7:0]       stamp,
  output logic [3:0]       hist_req,
  output logic [3:0]       hist_write,
  output logic [3:0][7:0]  hist_address,
  output logic [3:0][47:0] hist_wdata,
  input  logic [3:0][47:0] hist_rdata,
  output logic             result_valid,
  output logic [2:0]       result_count,
  output logic [14:0]      result_pixels,
  output logic             busy
);

  localparam int READ_STAGES = 3;  // history read latency
  localparam int STAMPS = 6;

  typedef struct packed {
    logic        parity;
    logic [7:0]  address;
    logic [15:0] mean;
    logic [14:0] pixels;
  } tile_t;

  // WORD A FIELDS
  typedef struct packed {
    logic [10:0] zero;
    logic        valid;
    logic [2:0]  count;
    logic        direction;
    logic [15:0] extreme;
    logic [15:0] mean;
  } word_a_t;

  // READ
  // Every tile issues its write READ_STAGES + 1 cycles after its read. Tiles of one
  // column parity arrive at least 8 cycles apart, so a read never meets a write on its
  // bank and always sees the previous write to its word.
  logic [7:0]             read_address;
  logic [READ_STAGES:1]   read_valid;
  tile_t [READ_STAGES:1]  read_tile;

  assign read_address = tile_address(tile_column, tile_row, TILE_COLUMNS);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[READ_STAGES-1:1], tile_valid};
    end
  end

  // Each stage loads only with a tile and holds the tile that its valid bit marks.
  tile_t                 arriving;
  logic [READ_STAGES:1]  read_load;
  logic [READ_STAGES:1]  read_clock;
  tile_t [READ_STAGES:1] read_next;

  assign arriving = '{parity: tile_column[0], address: read_address, mean: tile_mean, pixels: tile_pixels};
  assign read_load = {read_valid[READ_STAGES-1:1], tile_valid};
  assign read_next = {read_tile[READ_STAGES-1:1], arriving};

  for (genvar stage = 1; stage <= READ_STAGES; stage++) begin : g_read
    clock_gate u_read_gate (
      .clk     (clk),
      .enable  (read_load[stage]),
      .scan_en (scan_en),
      .gclk    (read_clock[stage])
    );

    tile_t value;

    always_ff @(posedge read_clock[stage]) begin
      value <= read_next[stage];
    end

    assign read_tile[stage] = value;
  end

  // UPDATE
  tile_t                 tile;
  word_a_t               old_a;
  logic [STAMPS-1:0][7:0] old_stamps;
  logic [STAMPS-1:0]     young;
  logic [2:0]            aged;
  logic                  initialize;
  logic                  extend;
  logic                  transition;
  logic [17:0]           rise_margin;   // m - EXTREME - STEP_THRESHOLD
  logic [17:0]           fall_margin;   // EXTREME - m - STEP_THRESHOLD
  word_a_t               new_a;
  logic [STAMPS-1:0][7:0] new_stamps;

  assign tile = read_tile[READ_STAGES];
  assign old_a = hist_rdata[{1'b0, tile.parity}];
  assign old_stamps = hist_rdata[{1'b1, tile.parity}];
  assign initialize = ~old_a.valid | fresh;

  // Aging counts the newest stamps inside the window and stops at the first one outside it.
  always_comb begin
    logic [7:0] age;
    logic       counting;
    for (int index = 0; index < STAMPS; index++) begin
      age = stamp - old_stamps[index];
      young[index] = (age < {1'b0, detect.window_frames});
    end
    aged = '0;
    counting = 1'b1;
    for (int index = 0; index < STAMPS; index++) begin
      counting = counting & young[index] & (3'(index) < old_a.count);
      aged = aged + 3'(counting);
    end
  end

  assign rise_margin = {2'b0, tile.mean} - {2'b0, old_a.extreme} - {2'b0, detect.step_threshold};
  assign fall_margin = {2'b0, old_a.extreme} - {2'b0, tile.mean} - {2'b0, detect.step_threshold};

  always_comb begin
    if (old_a.direction) begin
      extend = tile.mean > old_a.extreme;
      transition = ~extend & ~fall_margin[17] & (tile.mean < detect.dark_threshold);
    end else begin
      extend = tile.mean < old_a.extreme;
      transition = ~extend & ~rise_margin[17] & (old_a.extreme < detect.dark_threshold);
    end
  end

  always_comb begin
    new_a = '0;
    new_a.valid = 1'b1;
    new_a.mean = tile.mean;
    if (initialize) begin
      new_a.extreme = tile.mean;
      new_stamps = '0;
    end else if (transition) begin
      new_a.extreme = tile.mean;
      new_a.direction = ~old_a.direction;
      new_a.count = (aged == 3'(STAMPS)) ? aged : aged + 3'd1;
      new_stamps = {old_stamps[STAMPS-2:0], stamp};
    end else begin
      new_a.extreme = extend ? tile.mean : old_a.extreme;
      new_a.direction = old_a.direction;
      new_a.count = aged;
      new_stamps = old_stamps;
    end
  end

  // WRITE
  logic                   write_valid;
  logic                   write_parity;
  logic [7:0]             write_address;
  word_a_t                write_a;
  logic [STAMPS-1:0][7:0] write_stamps;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= read_valid[READ_STAGES];
    end
  end

  logic write_clock;

  clock_gate u_write_gate (
    .clk     (clk),
    .enable  (read_valid[READ_STAGES]),
    .scan_en (scan_en),
    .gclk    (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_parity <= tile.parity;
    write_address <= tile.address;
    write_a <= new_a;
    write_stamps <= new_stamps;
    result_pixels <= tile.pixels;
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (write_valid && write_parity == bank[0]) begin
        hist_req[bank] = 1'b1;
        hist_write[bank] = 1'b1;
        hist_address[bank] = write_address;
      end else begin
        hist_req[bank] = tile_valid & (tile_column[0] == bank[0]);
        hist_write[bank] = 1'b0;
        hist_address[bank] = read_address;
      end
      hist_wdata[bank] = (bank < 2) ? write_a : write_stamps;
    end
  end

  assign result_valid = write_valid;
  assign result_count = write_a.count;
  assign busy = tile_valid | (|read_valid) | write_valid;

  // INVARIANTS
  assert property (@(posedge clk) disable iff (reset) !(tile_valid && write_valid && tile_column[0] == write_parity));

endmodule
