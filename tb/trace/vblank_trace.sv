// Waveform dump of the first cell's corners, the token and the gain bank pins.
module vblank_trace;
  initial begin
    $dumpfile("build/trace/vblank_zero.vcd");
    $dumpvars(1, anteater_tb.dut.u_gain_interp);
    $dumpvars(1, anteater_tb.dut.u_frame_ctrl);
    $dumpvars(1, anteater_tb.dut.u_gain_ctrl);
    $dumpvars(1, anteater_tb.dut.u_gain_ram[0]);
    $dumpvars(1, anteater_tb.clk_core);
  end
endmodule

bind anteater_tb vblank_trace u_vblank_trace ();
