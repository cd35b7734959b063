// Flagged area of the look-ahead frame and the violation decision.
module flash_predictor (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        clear,
  input  logic        result_valid,
  input  logic [2:0]  result_count,
  input  logic [14:0] result_pixels,
  input  logic [2:0]  flash_limit,
  input  logic [21:0] area_limit,
  output logic [21:0] area,
  output logic        violation
);

  logic [22:0] total;
  logic [21:0] area_next;

  // A result in the clear cycle still belongs to the frame before, so it is dropped.
  assign total = {1'b0, area} + {8'b0, result_pixels};

  always_comb begin
    if (clear) begin
      area_next = '0;
    end else if (result_valid && result_count >= flash_limit) begin
      area_next = total[22] ? '1 : total[21:0];
    end else begin
      area_next = area;
    end
  end

  // The area moves only with a clear or a result. The flag follows every cycle, because
  // AREA_LIMIT may change while the area holds.
  logic area_clock;

  clock_gate u_area_gate (
    .clk     (clk),
    .enable  (reset | clear | result_valid),
    .scan_en (scan_en),
    .gclk    (area_clock)
  );

  always_ff @(posedge area_clock) begin
    if (reset) begin
      area <= '0;
    end else begin
      area <= area_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      violation <= 1'b0;
    end else begin
      violation <= (area_next > area_limit);
    end
  end

endmodule
