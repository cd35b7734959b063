// Unit testbench for the pass-through pipeline.
module tb_fs_pipe;

  localparam realtime HALF_PERIOD = 4ns;
  localparam realtime DRIVE_DELAY = 0.5ns;
  localparam int      LATENCY = 2;
  localparam int      REPORT_LIMIT = 10;

  logic         clk;
  logic         rst_n;
  logic [127:0] fsi_data;
  logic [15:0]  fsi_ctrl;
  logic [127:0] fso_data;
  logic [15:0]  fso_ctrl;

  logic [143:0] sampled [$];  // inputs at each edge since reset, oldest first
  int cycle;
  int checks;
  int errors;

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  fs_pipe u_fs_pipe (
    .clk      (clk),
    .rst_n    (rst_n),
    .fsi_data (fsi_data),
    .fsi_ctrl (fsi_ctrl),
    .fso_data (fso_data),
    .fso_ctrl (fso_ctrl)
  );

  task automatic fail(input string what);
    errors = errors + 1;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic check_zero(input string when);
    checks = checks + 1;
    if (fso_data !== '0 || fso_ctrl !== '0) begin
      fail($sformatf("outputs %h %h are not zero %s", fso_data, fso_ctrl, when));
    end
  endtask

  // Record what the inputs hold at each edge, then drive new random values a little
  // later, because in Verilator driving them at the edge itself races the design's
  // flops. Outputs are checked on the falling edge against the value sampled LATENCY
  // edges earlier, or zero while the pipeline has not filled since reset.
  task automatic run(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      logic [143:0] word;
      @(posedge clk);
      cycle = cycle + 1;
      sampled.push_back({fsi_data, fsi_ctrl});
      #(DRIVE_DELAY);
      word = {$urandom(), $urandom(), $urandom(), $urandom(), 16'($urandom())};
      fsi_data = word[143:16];
      fsi_ctrl = word[15:0];
      @(negedge clk);
      checks = checks + 1;
      if (sampled.size() >= LATENCY) begin
        if ({fso_data, fso_ctrl} !== sampled[sampled.size() - LATENCY]) begin
          fail($sformatf("got %h %h, expected %h", fso_data, fso_ctrl, sampled[sampled.size() - LATENCY]));
        end
      end else if (fso_data !== '0 || fso_ctrl !== '0) begin
        fail("pipeline not empty after reset");
      end
    end
  endtask

  // WATCHDOG
  initial begin
    #1ms;
    $error("watchdog expired in cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // SEQUENCE
  initial begin
    cycle = 0;
    checks = 0;
    errors = 0;
    rst_n = 1'b0;
    fsi_data = '1;
    fsi_ctrl = '1;
    repeat (3) @(posedge clk);
    check_zero("in reset");

    // Release just after an edge, as the reset synchronizer does.
    #1ns;
    rst_n = 1'b1;
    sampled.delete();
    run(500);

    // Asynchronous assertion clears both stages before the next edge.
    @(negedge clk);
    #1ns;
    rst_n = 1'b0;
    #1ns;
    check_zero("just after reset assertion");
    repeat (2) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      fsi_data = {$urandom(), $urandom(), $urandom(), $urandom()};
      fsi_ctrl = 16'($urandom());
      check_zero("in reset with inputs moving");
    end
    @(negedge clk);
    rst_n = 1'b1;
    sampled.delete();
    run(500);

    // RESULT
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 1000) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
