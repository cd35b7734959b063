// Unit testbench for the transaction-level reference model.
module tb_model;
  /* verilator lint_off WIDTHEXPAND */
  /* verilator lint_off WIDTHTRUNC */
  import anteater_model_pkg::*;

  localparam int REPORT_LIMIT = 20;

  anteater_model model;
  int checks;
  int errors;

  bit bright;  // flashing tiles (0,0) and (2,1) at the bright level

  function automatic void fail(string what);
    errors++;
    if (errors <= REPORT_LIMIT) $display("ERROR: %s", what);
  endfunction

  function automatic void expect_value(string what, longint got, longint expected);
    checks++;
    if (got != expected) fail($sformatf("%s: got %0d (0x%0h), expected %0d (0x%0h)", what, got, got, expected, expected));
  endfunction

  function automatic void expect_write(string what, logic [15:0] address, logic [31:0] data, bit okay,
                                       logic [2:0] size = 3'd2);
    expect_value(what, model.ahb_write(address, data, size), okay);
  endfunction

  function automatic logic [31:0] read_register(logic [15:0] address);
    logic [31:0] data;
    bit okay;
    okay = model.ahb_read(address, data);
    expect_value($sformatf("read 0x%03h response", address), okay, 1);
    return data;
  endfunction

  function automatic logic [39:0] pixels(logic [9:0] y0, logic [9:0] y1, logic [9:0] cb, logic [9:0] cr);
    return {cr, y1, cb, y0};
  endfunction

  // LOOK-AHEAD FRAME
  // 56 x 20 raster with 24 x 8 tiles. Tile (0,2) mixes two levels so its mean
  // is not a plain table value.
  function automatic void send_look_ahead();
    logic [9:0] y0, y1;
    int c, r;
    for (int y = 0; y < 20; y++) begin
      for (int x = 0; x < 56; x += 2) begin
        c = x / 24;
        r = y / 8;
        y0 = 89;
        y1 = 89;
        if (c == 0 && r == 2) y1 = 100;
        if (bright && ((c == 0 && r == 0) || (c == 2 && r == 1))) begin
          y0 = 208;
          y1 = 208;
        end
        model.la_beat(pixels(y0, y1, 512, 512), {1'b0, x == 0 && y == 0}, x == 54);
      end
    end
  endfunction

  // DELAYED FRAME
  // Lines first to last - 1 of a flat frame, with the SOF on line 0
  function automatic void send_delayed(int first, int last);
    logic [39:0] result;
    for (int y = first; y < last; y++) begin
      for (int x = 0; x < 56; x += 2) begin
        result = model.dv_beat(pixels(940, 940, 1000, 100), {1'b0, x == 0 && y == 0}, x == 54);
      end
    end
  endfunction

  function automatic logic [47:0] word_a(int c, int r);
    return model.memory_word(1, c % 2, r * 15 + c / 2);
  endfunction

  function automatic logic [47:0] word_b(int c, int r);
    return model.memory_word(1, 2 + c % 2, r * 15 + c / 2);
  endfunction

  function automatic logic [31:0] gain_word(int c, int r);
    return model.memory_word(3, 2 * (r % 2) + c % 2, (r / 2) * 15 + c / 2);
  endfunction

  function automatic logic [31:0] output_record(int c, int r);
    return model.memory_word(2, c % 2, r * 15 + c / 2);
  endfunction

  function automatic logic [47:0] history(int mean, int extreme, bit direction, int count);
    return {11'h0, 1'b1, 3'(count), direction, 16'(extreme), 16'(mean)};
  endfunction

  initial begin
    logic [39:0] result;
    logic [31:0] data;
    bit okay;
    checks = 0;
    errors = 0;
    bright = 0;
    model = new();

    // IDENTIFICATION AND RESET STATE
    expect_value("ID", read_register(16'h000), 32'h464C_4101);
    expect_value("ACTIVE reset", read_register(16'h008), 32'h0438_0780);
    expect_value("GRID reset", read_register(16'h02C), 32'h3840_111E);
    expect_value("bypass after reset", model.bypass(), 1);
    expect_value("gain word after reset", model.memory_word(3, 3, 200), 32'h8000_8000);

    // LINEARIZATION TABLES
    // Bits 31:28 and the upper half carry junk that the meters must ignore.
    for (int t = 0; t < 4; t++) begin
      for (int s = 0; s < 64; s++) begin
        int base, slope;
        base = s == 63 ? 65000 : s * 1000;
        slope = s == 63 ? 4095 : 1000;
        expect_write("table low half", 16'h1000 + 16'(t * 512 + s * 8), {4'hA, 12'(slope), 16'(base)}, 1);
        expect_write("table high half", 16'h1004 + 16'(t * 512 + s * 8), 32'h1234_5600 + 32'(s), 1);
      end
    end
    okay = model.ahb_read(16'h1000 + 16'(2 * 512 + 5 * 8), data);
    expect_value("table read", data, 32'hA3E8_1388);
    expect_value("table word", model.memory_word(0, 1, 63), 64'h1234_563F_AFFF_FDE8);

    // REGISTER CHECKS
    expect_write("ACTIVE", 16'h008, (20 << 16) | 56, 1);
    expect_write("TILE", 16'h00C, (8 << 16) | 24, 1);
    expect_write("WINDOW", 16'h018, 32'h0000_0103, 1);
    expect_write("AREA_LIMIT", 16'h01C, 255, 1);
    expect_write("IRQ_ENABLE", 16'h054, 3, 1);
    expect_value("GRID", read_register(16'h02C), 32'h0408_0303);
    expect_value("RECIP", read_register(16'h030), 32'h2000_0AAA);
    expect_value("NORM0", read_register(16'h034), 32'h0801_5555);
    expect_value("NORM1", read_register(16'h038), 32'h0601_0000);
    expect_value("NORM2", read_register(16'h03C), 32'h0701_5555);
    expect_value("NORM3", read_register(16'h040), 32'h0501_0000);

    expect_write("width not a multiple of 4", 16'h008, (20 << 16) | 58, 0);
    expect_write("odd tile height", 16'h00C, (5 << 16) | 24, 0);
    expect_write("flash limit 7", 16'h018, 32'h0000_0703, 0);
    expect_write("attenuation above unity", 16'h020, 32'h0000_8001, 0);
    expect_write("zero step", 16'h010, 0, 0);
    expect_write("unmapped", 16'h058, 1, 0);
    expect_write("halfword", 16'h004, 1, 0, 3'd1);
    expect_write("misaligned", 16'h006, 1, 0);
    expect_write("read-only register", 16'h02C, 0, 1);
    expect_write("read-only window", 16'h2000, 0, 0);
    expect_value("ACTIVE kept", read_register(16'h008), (20 << 16) | 56);
    expect_value("GRID kept", read_register(16'h02C), 32'h0408_0303);

    expect_write("CTRL", 16'h004, 1, 1);
    expect_value("no bypass once enabled", model.bypass(), 0);
    expect_write("window while enabled", 16'h1000, 0, 0);

    // FRAME 1: FRESH INITIALIZATION
    send_look_ahead();
    expect_value("frame 1 stamp", model.frame, 1);
    expect_value("linearized tile (2,0)", word_a(2, 0), history(5562, 5562, 0, 0));
    expect_value("partial tile (0,2) mean", word_a(0, 2), history(5905, 5905, 0, 0));
    expect_value("full tile (1,1) mean", word_a(1, 1), history(5561, 5561, 0, 0));
    expect_value("sweeps after frame 1", model.sweeps, 1);

    // FRAME 2: UPWARD TRANSITION ON TWO TILES
    bright = 1;
    send_look_ahead();
    expect_value("transition word A", word_a(0, 0), history(12999, 12999, 1, 1));
    expect_value("transition stamp", word_b(0, 0), 48'h02);
    expect_value("tile (2,1) word A", word_a(2, 1), history(13000, 13000, 1, 1));
    expect_value("steady tile (1,0)", word_a(1, 0), history(5561, 5561, 0, 0));
    expect_value("frame 2 area", model.flash_area, 256);
    expect_value("frame 2 violation", model.violation, 1);
    expect_value("gain (0,0) attenuated", gain_word(0, 0), 32'h8000_4000);
    expect_value("gain (2,1) attenuated", gain_word(2, 1), 32'h8000_4000);
    expect_value("gain (1,0) unity", gain_word(1, 0), 32'h8000_8000);
    expect_value("violation count", model.violation_count, 1);
    expect_value("EVENTS", read_register(16'h04C), 1);
    expect_value("FLASH_AREA", read_register(16'h048), 256);
    expect_value("IRQ_STATUS", read_register(16'h050), 1);
    expect_value("irq raised", model.irq(), 1);
    expect_write("IRQ_STATUS clear", 16'h050, 1, 1);
    expect_value("irq cleared", model.irq(), 0);

    // DELAYED FRAME WITH THE GAINS OF FRAME 2
    result = model.dv_beat(pixels(940, 940, 1000, 100), 2'b01, 1'b0);
    expect_value("gain at centre (12,4)", model.pixel_gain(12, 4), 16384);
    expect_value("gain at clamp (2,2)", model.pixel_gain(2, 2), 16384);
    expect_value("gain at clamp (0,0)", model.pixel_gain(0, 0), 16384);
    expect_value("gain midway (24,4)", model.pixel_gain(24, 4), 24574);
    expect_value("gain midway (25,4)", model.pixel_gain(25, 4), 25256);
    expect_value("falling gain (48,12)", model.pixel_gain(48, 12), 24578);
    expect_value("falling gain (49,12)", model.pixel_gain(49, 12), 23895);
    expect_value("bilinear gain (30,8)", model.pixel_gain(30, 8), 30718);
    expect_value("bilinear gain (55,19)", model.pixel_gain(55, 19), 31147);
    expect_value("gain outside width", model.pixel_gain(56, 4), 32768);
    expect_value("corrected SOF beat", result, pixels(502, 502, 756, 306));
    for (int x = 2; x < 56; x += 2) begin
      result = model.dv_beat(pixels(940, 940, 1000, 100), 2'b00, x == 54);
    end
    for (int x = 0; x < 56; x += 2) begin
      result = model.dv_beat(pixels(940, 940, 1000, 100), 2'b00, x == 54);
    end
    for (int y = 2; y < 5; y++) begin
      for (int x = 0; x < 56; x += 2) begin
        result = model.dv_beat(pixels(940, 940, 1000, 100), 2'b00, x == 54);
        if (y == 4 && x == 24) expect_value("corrected beat (24,4)", result, pixels(720, 739, 877, 203));
      end
    end
    result = model.dv_beat(pixels(940, 940, 1000, 100), 2'b10, 1'b1);
    expect_value("ancillary beat unchanged", result, pixels(940, 940, 1000, 100));
    send_delayed(5, 20);
    expect_value("output mean of tile (0,2)", output_record(0, 2), 58749);
    result = model.dv_beat(pixels(1000, 10, 1000, 0), 2'b00, 1'b0);
    expect_value("limiter clamp", result, pixels(940, 64, 960, 64));

    // FRAME 3: DOWNWARD TRANSITION AND INTEGRATOR TRIM
    bright = 0;
    send_look_ahead();
    expect_value("second transition word A", word_a(0, 0), history(5561, 5561, 0, 2));
    expect_value("second transition stamps", word_b(0, 0), 48'h0203);
    expect_value("trimmed gain (0,0)", gain_word(0, 0), 32'h3FC0_4000);
    expect_value("trimmed integrator (0,0)", output_record(0, 0) >> 16, 16'hFFC0);
    expect_value("unflagged gain (1,0)", gain_word(1, 0), 32'h8000_8000);

    // FRAMES 4 TO 6: AGING AND RELEASE
    send_look_ahead();
    expect_value("frame 4 count", word_a(0, 0), history(5561, 5561, 0, 2));
    expect_value("frame 4 gain", gain_word(0, 0), 32'h3FC0_3FC0);
    send_look_ahead();
    expect_value("frame 5 count", word_a(0, 0), history(5561, 5561, 0, 1));
    expect_value("frame 5 stamps kept", word_b(0, 0), 48'h0203);
    send_look_ahead();
    expect_value("frame 6 count", word_a(0, 0), history(5561, 5561, 0, 0));
    expect_value("frame 6 area", model.flash_area, 0);
    expect_value("frame 6 violation", model.violation, 0);
    expect_value("released gain (0,0)", gain_word(0, 0), 32'h3FC0_4FD0);
    expect_value("released integrator (0,0)", output_record(0, 0) >> 16, 0);
    expect_value("violation frames", model.violation_count, 4);
    expect_value("STATUS", read_register(16'h044), 32'h0000_0601);

    // LATE SWEEP
    // A look-ahead frame closes inside a delayed frame that then closes early.
    expect_write("IRQ_STATUS clear", 16'h050, 3, 1);
    send_delayed(0, 3);
    send_look_ahead();
    expect_value("sweep waits for the delayed frame", model.sweeps, 6);
    expect_value("pending sweep blocks bypass", model.bypass(), 0);
    send_delayed(0, 20);
    expect_value("late sweeps", model.late_count, 1);
    expect_value("sweep after the delayed frame", model.sweeps, 7);
    expect_value("late interrupt", read_register(16'h050), 2);

    // WINDOW READS IN BYPASS
    expect_write("disable", 16'h004, 0, 1);
    expect_value("bypass", model.bypass(), 1);
    okay = model.ahb_read(16'h2000, data);
    expect_value("history window low", data, word_a(0, 0) & 48'hFFFF_FFFF);
    okay = model.ahb_read(16'h2004, data);
    expect_value("history window high", data, 32'h10);
    okay = model.ahb_read(16'h5000, data);
    expect_value("gain window", data, gain_word(0, 0));
    okay = model.ahb_read(16'h4800, data);
    expect_value("unmapped window", okay, 0);

    // SPEED
    // Worst-case grid: 480 x 68 with 16 x 4 tiles fills all 510 tiles.
    expect_write("ACTIVE 480 x 68", 16'h008, (68 << 16) | 480, 1);
    expect_write("TILE 16 x 4", 16'h00C, (4 << 16) | 16, 1);
    expect_write("enable", 16'h004, 1, 1);
    expect_value("GRID 510 tiles", read_register(16'h02C), 32'h0410_111E);
    for (int n = 0; n < 4; n++) begin
      for (int y = 0; y < 68; y++) begin
        for (int x = 0; x < 480; x += 2) begin
          logic [9:0] level;
          level = 10'((n % 2 == 1 && x < 240) ? 300 + x : 64 + y);
          model.la_beat(pixels(level, level, 512, 512), {1'b0, x == 0 && y == 0}, x == 478);
          result = model.dv_beat(pixels(level, level, 600, 400), {1'b0, x == 0 && y == 0}, x == 478);
        end
      end
    end
    expect_value("speed frames stamped", model.frame, 11);

    // RESULT
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 100) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
