// Output register of the corrected video stream.
module out_format (
  input  logic        clk,
  input  logic        reset,
  input  logic        beat_valid,
  input  logic [39:0] beat_data,
  input  logic [1:0]  beat_user,
  input  logic        beat_last,
  output logic        cv_tvalid,
  output logic [39:0] cv_tdata,
  output logic [1:0]  cv_tuser,
  output logic        cv_tlast
);

  always_ff @(posedge clk) begin
    if (reset) begin
      cv_tvalid <= 1'b0;
    end else begin
      cv_tvalid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    cv_tdata <= beat_data;
    cv_tuser <= beat_user;
    cv_tlast <= beat_last;
  end

endmodule
