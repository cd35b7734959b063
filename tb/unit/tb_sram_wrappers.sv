// Unit testbench for the three SRAM wrappers, driven in lockstep.
module tb_sram_wrappers;

  localparam realtime HALF_PERIOD = 3.571ns;
  localparam realtime DRIVE_DELAY = 0.5ns;
  localparam int      READ_LATENCY = 3;
  localparam int      RANDOM_CYCLES = 3000;
  localparam int      REPORT_LIMIT = 10;

  // DUT SIGNALS
  logic        clk;
  logic        clear;
  logic        req;
  logic        write;
  logic [7:0]  addr;
  logic [63:0] wdata;
  logic [63:0] wmask;
  logic [47:0] rdata_256x48;
  logic [31:0] rdata_256x32;
  logic [63:0] rdata_64x64;

  // REFERENCE MODEL
  logic [47:0] model_256x48 [256];
  logic [31:0] model_256x32 [256];
  logic [63:0] model_64x64 [64];

  int          due_cycle [$];
  logic [47:0] due_256x48 [$];
  logic [31:0] due_256x32 [$];
  logic [63:0] due_64x64 [$];

  logic [47:0] expect_256x48;
  logic [31:0] expect_256x32;
  logic [63:0] expect_64x64;
  bit          expect_valid;

  int cycle;
  int reads;
  int checks;
  int errors;

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  sram_256x48 u_sram_256x48 (
    .clk   (clk),
    .clear (clear),
    .req   (req),
    .write (write),
    .addr  (addr),
    .wdata (wdata[47:0]),
    .wmask (wmask[47:0]),
    .rdata (rdata_256x48)
  );

  sram_256x32 u_sram_256x32 (
    .clk   (clk),
    .clear (clear),
    .req   (req),
    .write (write),
    .addr  (addr),
    .wdata (wdata[31:0]),
    .wmask (wmask[31:0]),
    .rdata (rdata_256x32)
  );

  sram_64x64 u_sram_64x64 (
    .clk   (clk),
    .clear (clear),
    .req   (req),
    .write (write),
    .addr  (addr[5:0]),
    .wdata (wdata),
    .wmask (wmask),
    .rdata (rdata_64x64)
  );

  // STIMULUS TASKS
  // Inputs change a little after the rising edge, as if driven by flops. Driving them
  // at the edge itself races the design's flops in Verilator. An access set up here in
  // cycle t is sampled at edge t+1.
  task automatic tick();
    @(posedge clk);
    #(DRIVE_DELAY);
    cycle = cycle + 1;
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  task automatic access(input logic do_write, input logic [7:0] a, input logic [63:0] d,
                        input logic [63:0] m, input logic do_clear);
    tick();
    clear = do_clear;
    req = 1'b1;
    write = do_write;
    addr = a;
    wdata = d;
    wmask = m;
    if (!do_clear) begin
      if (do_write) begin
        model_256x48[a] = (model_256x48[a] & ~m[47:0]) | (d[47:0] & m[47:0]);
        model_256x32[a] = (model_256x32[a] & ~m[31:0]) | (d[31:0] & m[31:0]);
        model_64x64[a[5:0]] = (model_64x64[a[5:0]] & ~m) | (d & m);
      end else begin
        due_cycle.push_back(cycle + READ_LATENCY);
        due_256x48.push_back(model_256x48[a]);
        due_256x32.push_back(model_256x32[a]);
        due_64x64.push_back(model_64x64[a[5:0]]);
        reads = reads + 1;
      end
    end
  endtask

  // Idle pins carry random values, which must not reach the array.
  task automatic idle(input logic do_clear);
    tick();
    clear = do_clear;
    req = 1'b0;
    write = 1'($urandom());
    addr = 8'($urandom());
    wdata = random_word();
    wmask = random_word();
  endtask

  task automatic write_word(input logic [7:0] a, input logic [63:0] d, input logic [63:0] m);
    access(1'b1, a, d, m, 1'b0);
  endtask

  task automatic read_word(input logic [7:0] a);
    access(1'b0, a, random_word(), random_word(), 1'b0);
  endtask

  task automatic read_all();
    for (int a = 0; a < 256; a++) begin
      read_word(8'(a));
    end
  endtask

  task automatic drain();
    for (int i = 0; i < READ_LATENCY + 1; i++) begin
      idle(1'b0);
    end
  endtask

  // CHECKER
  // Checked on the falling edge, so rdata must match from the due edge on and hold
  // until the next read is due.
  initial forever begin
    @(negedge clk);
    while (due_cycle.size() > 0 && due_cycle[0] <= cycle) begin
      if (due_cycle[0] < cycle) begin
        errors = errors + 1;
        $display("ERROR cycle %0d: read due in cycle %0d was skipped", cycle, due_cycle[0]);
      end
      void'(due_cycle.pop_front());
      expect_256x48 = due_256x48.pop_front();
      expect_256x32 = due_256x32.pop_front();
      expect_64x64 = due_64x64.pop_front();
      expect_valid = 1'b1;
    end

    if (expect_valid) begin
      checks = checks + 1;
      if (rdata_256x48 !== expect_256x48 || rdata_256x32 !== expect_256x32 || rdata_64x64 !== expect_64x64) begin
        errors = errors + 1;
        if (errors <= REPORT_LIMIT) begin
          $display("ERROR cycle %0d: 256x48 %h (expected %h), 256x32 %h (expected %h), 64x64 %h (expected %h)",
                   cycle, rdata_256x48, expect_256x48, rdata_256x32, expect_256x32,
                   rdata_64x64, expect_64x64);
        end
      end
    end
  end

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
    reads = 0;
    checks = 0;
    errors = 0;
    expect_valid = 1'b0;
    clear = 1'b1;
    req = 1'b0;
    write = 1'b0;
    addr = '0;
    wdata = '0;
    wmask = '0;
    repeat (4) idle(1'b1);
    repeat (2) idle(1'b0);

    // Fill every word, then read it all back in a stream of one read per cycle.
    for (int a = 0; a < 256; a++) begin
      write_word(8'(a), random_word(), '1);
    end
    read_all();
    drain();

    // Masked writes with random masks, then stripes of single bits.
    for (int i = 0; i < 200; i++) begin
      write_word(8'($urandom()), random_word(), random_word());
    end
    for (int i = 0; i < 64; i++) begin
      write_word(8'(i), '0, 64'h5555_5555_5555_5555 << (i % 2));
      write_word(8'(i + 128), '1, 64'h1 << i);
    end
    read_all();
    drain();

    // Read after write to the same word in the next cycle, and write after read.
    for (int i = 0; i < 32; i++) begin
      logic [7:0] a;
      a = 8'($urandom());
      write_word(a, random_word(), random_word());
      read_word(a);
      write_word(a, random_word(), '1);
      read_word(a);
    end
    drain();

    // rdata holds the last read over idle cycles and writes.
    read_word(8'd17);
    repeat (5) idle(1'b0);
    for (int a = 0; a < 16; a++) begin
      write_word(8'(a), random_word(), '1);
    end
    repeat (3) idle(1'b0);

    // Clear in the middle of traffic. A write issued the cycle before clear rises
    // still lands in its own word, and every write issued under clear is dropped.
    write_word(8'd40, 64'h0123_4567_89ab_cdef, '1);
    access(1'b1, 8'd41, 64'hdead_beef_dead_beef, '1, 1'b1);
    access(1'b1, 8'd42, 64'hdead_beef_dead_beef, '1, 1'b1);
    access(1'b0, 8'd43, '0, '0, 1'b1);
    access(1'b1, 8'd40, 64'hdead_beef_dead_beef, '1, 1'b1);
    read_word(8'd40);
    read_word(8'd41);
    read_word(8'd42);
    drain();

    read_word(8'd99);
    access(1'b1, 8'd99, 64'hdead_beef_dead_beef, '1, 1'b1);
    repeat (3) idle(1'b1);
    idle(1'b0);

    // Random traffic with clear pulses, then a full read-back.
    for (int i = 0; i < RANDOM_CYCLES; i++) begin
      int kind;
      logic do_clear;
      kind = $urandom_range(0, 9);
      do_clear = ($urandom_range(0, 15) == 0);
      if (kind < 2) begin
        idle(do_clear);
      end else if (kind < 6) begin
        access(1'b1, 8'($urandom()), random_word(), random_word(), do_clear);
      end else begin
        access(1'b0, 8'($urandom()), random_word(), random_word(), do_clear);
      end
    end
    idle(1'b0);
    read_all();
    drain();

    // RESULT
    if (due_cycle.size() != 0) begin
      errors = errors + 1;
      $display("ERROR: %0d reads never came due", due_cycle.size());
    end
    $display("%0d reads, %0d checks, %0d errors", reads, checks, errors);
    if (errors == 0 && reads > 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
