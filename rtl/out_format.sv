// Output register of the corrected video stream.
module out_format (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        reset_n,      // synchronized core reset, sampled here as data
  input  logic        beat_valid,
  input  logic [39:0] beat_data,
  input  logic [1:0]  beat_user,
  input  logic        beat_last,
  output logic        cv_tvalid,
  output logic [39:0] cv_tdata,
  output logic [1:0]  cv_tuser,
  output logic        cv_tlast
);

  // The synchronous reset flop acts one edge after the reset is asserted, so the
  // output valid also samples the synchronized reset itself and clears at the first
  // edge of the reset.
  always_ff @(posedge clk) begin
    if (reset || !reset_n) begin
      cv_tvalid <= 1'b0;
    end else begin
      cv_tvalid <= beat_valid;
    end
  end

  // tuser and tlast stay on the free clock, so they are known from the reset on.
  always_ff @(posedge clk) begin
    cv_tuser <= beat_user;
    cv_tlast <= beat_last;
  end

  logic data_clock;

  clock_gate u_data_gate (
    .clk     (clk),
    .enable  (beat_valid),
    .scan_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    cv_tdata <= beat_data;
  end

endmodule
