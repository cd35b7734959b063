// Gain and legal-range clamp of each video beat around black and the chroma midpoint.
module pixel_limiter (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        beat_valid,
  input  logic [39:0] beat_data,
  input  logic [1:0]  beat_user,
  input  logic        beat_last,
  input  logic [15:0] gain0,
  input  logic [15:0] gain1,
  output logic        out_valid,
  output logic [39:0] out_data,
  output logic [1:0]  out_user,
  output logic        out_last
);

  // Lanes in data order: Y0, Cb, Y1, Cr.
  localparam logic [3:0][9:0] OFFSET  = {10'd512, 10'd64, 10'd512, 10'd64};
  localparam logic [3:0][9:0] CEILING = {10'd960, 10'd940, 10'd960, 10'd940};
  localparam logic [9:0]      FLOOR   = 10'd64;

  logic [3:0][15:0] gain;
  logic [3:0][18:0] product_low;
  logic [3:0][18:0] product_high;
  logic [3:0][11:0] scaled;
  logic [2:0]       valid;
  logic [1:0][1:0]  user;
  logic [1:0]       last;

  // Ancillary beats arrive with unity gain from the interpolator and pass the
  // clamp stage with the clamp off, which returns every sample unchanged. The
  // gain is not forced here because that select would sit in front of the
  // multipliers, so no copy of the data rides along either.
  assign gain = {gain0, gain1, gain0, gain0};

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[1:0], beat_valid};
    end
  end

  // STAGE CLOCKS
  // Each data stage loads only behind a valid beat, and tuser and tlast stay on
  // the free clock.
  logic product_clock;
  logic scaled_clock;
  logic clamp_clock;

  clock_gate u_product_gate (
    .clk     (clk),
    .enable  (beat_valid),
    .scan_en (scan_en),
    .gclk    (product_clock)
  );

  clock_gate u_scaled_gate (
    .clk     (clk),
    .enable  (valid[0]),
    .scan_en (scan_en),
    .gclk    (scaled_clock)
  );

  clock_gate u_clamp_gate (
    .clk     (clk),
    .enable  (valid[1]),
    .scan_en (scan_en),
    .gclk    (clamp_clock)
  );

  always_ff @(posedge clk) begin
    user[0] <= beat_user;
    last[0] <= beat_last;
    user[1] <= user[0];
    last[1] <= last[0];
    out_user <= user[1];
    out_last <= last[1];
  end

  // PRODUCTS
  always_ff @(posedge product_clock) begin
    for (int lane = 0; lane < 4; lane++) begin
      logic signed [10:0] centred;
      centred = signed'({1'b0, beat_data[10*lane +: 10]}) - signed'({1'b0, OFFSET[lane]});
      product_low[lane] <= 19'(centred * signed'({1'b0, gain[lane][7:0]}));
      product_high[lane] <= 19'(centred * signed'({1'b0, gain[lane][15:8]}));
    end
  end

  // SUM AND SHIFT
  always_ff @(posedge scaled_clock) begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [26:0] product;
      product = {product_high[lane], 8'd0} + {{8{product_low[lane][18]}}, product_low[lane]};
      scaled[lane] <= product[26:15];
    end
  end

  // OFFSET AND CLAMP
  always_ff @(posedge clamp_clock) begin
    for (int lane = 0; lane < 4; lane++) begin
      logic signed [12:0] level;
      level = signed'({scaled[lane][11], scaled[lane]}) + signed'({3'd0, OFFSET[lane]});
      if (user[1][1]) begin
        out_data[10*lane +: 10] <= level[9:0];
      end else if (level < signed'({3'd0, FLOOR})) begin
        out_data[10*lane +: 10] <= FLOOR;
      end else if (level > signed'({3'd0, CEILING[lane]})) begin
        out_data[10*lane +: 10] <= CEILING[lane];
      end else begin
        out_data[10*lane +: 10] <= level[9:0];
      end
    end
  end

  assign out_valid = valid[2];

endmodule
