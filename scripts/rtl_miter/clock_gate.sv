// Latch and AND of the gating cell, for the proof.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  logic open_q;

  always_latch begin
    if (!clk) begin
      open_q = enable | scan_en;
    end
  end

  assign gclk = clk & open_q;

endmodule
