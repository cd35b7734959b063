// Position of each video beat in the raster, and frame open and close events.
module raster_pos (
  input  logic        clk,
  input  logic        reset,
  input  logic        beat_valid,
  input  logic        beat_sof,
  input  logic        beat_ancillary,
  input  logic        beat_last,
  input  logic [10:0] active_width,     // of the frame this beat belongs to
  input  logic [10:0] active_height,
  output logic [10:0] x,
  output logic [10:0] y,
  output logic        active,           // an active (not ancillary) beat
  output logic        frame_open,
  output logic        in_raster,
  output logic        frame_end,        // counted end of the frame
  output logic        early_close       // SOF that closes an open frame
);

  logic        open_q;
  logic [10:0] x_q;
  logic [10:0] y_q;
  logic        start;

  // CURRENT BEAT
  assign active = beat_valid & ~beat_ancillary;
  assign start = active & beat_sof;
  assign x = start ? 11'd0 : x_q;
  assign y = start ? 11'd0 : y_q;
  assign frame_open = start | open_q;
  assign early_close = start & open_q;
  assign in_raster = active & frame_open & (x < active_width) & (y < active_height);
  assign frame_end = active & frame_open & beat_last & (y == active_height - 11'd1);

  // NEXT POSITION
  always_ff @(posedge clk) begin
    if (reset) begin
      open_q <= 1'b0;
      x_q <= '0;
      y_q <= '0;
    end else if (active) begin
      open_q <= frame_open & ~frame_end;
      if (beat_last) begin
        x_q <= '0;
        y_q <= (y == 11'h7FF) ? y : y + 11'd1;
      end else begin
        x_q <= (x == 11'h7FE) ? x : x + 11'd2;
        y_q <= y;
      end
    end
  end

endmodule
