// Raster-order position over the used tiles of a sweep.
module tile_walker (
  input  logic       clk,
  input  logic       start,
  input  logic       advance,
  input  logic [4:0] last_column,
  input  logic [4:0] last_row,
  output logic [4:0] column,
  output logic [4:0] row,
  output logic       last
);

  logic row_end;

  assign row_end = column == last_column;
  assign last = row_end & (row == last_row);

  always_ff @(posedge clk) begin
    if (start) begin
      column <= '0;
      row <= '0;
    end else if (advance) begin
      column <= row_end ? 5'd0 : column + 5'd1;
      row <= row_end ? row + 5'd1 : row;
    end
  end

endmodule
