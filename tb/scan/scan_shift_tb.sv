// Shifts a random pattern through every scan chain of the routed netlist.
module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam int MAX_CYCLES = 8192;
  localparam int MARGIN = 512;       // pattern bits beyond twice the longest chain
  localparam int MIN_OVERLAP = 256;  // fewest compared bits for a measured length
  localparam real HALF_PERIOD = 20.0;

  // DUT PORTS
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_fs = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fab_n = 1'b1;
  logic rst_fs_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic la_tvalid = 1'b0;
  logic la_tlast = 1'b0;
  logic [39:0] la_tdata = '0;
  logic [1:0] la_tuser = '0;
  wire la_tready;
  logic dv_tvalid = 1'b0;
  logic dv_tlast = 1'b0;
  logic [39:0] dv_tdata = '0;
  logic [1:0] dv_tuser = '0;
  wire dv_tready;
  wire cv_tvalid;
  wire cv_tlast;
  wire [39:0] cv_tdata;
  wire [1:0] cv_tuser;

  logic ahb_hsel = 1'b0;
  logic ahb_hready = 1'b1;
  logic ahb_hwrite = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [2:0] ahb_hsize = '0;
  logic [1:0] ahb_htrans = '0;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire irq;

  logic [127:0] fsi_data = '0;
  logic [15:0] fsi_ctrl = '0;
  wire [127:0] fso_data;
  wire [15:0] fso_ctrl;

  anteater dut (.*);

  // CHAIN LIST
  int chain_length [CHAINS];
  string chain_clock [CHAINS];
  bit listed [CHAINS];

  function automatic bit read_chains(string path);
    int fd;
    int index;
    int length;
    int fields;
    string line;
    string clock;
    string first;
    string last;
    bit ok = 1'b1;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("error: cannot open chain list %s", path);
      return 1'b0;
    end
    while ($fgets(line, fd)) begin
      if (line == "\n") continue;
      fields = $sscanf(line, "%d %s %d %s %s", index, clock, length, first, last);
      if (fields != 5 || index < 0 || index >= CHAINS || listed[index] || length < 1) begin
        $display("error: unparsed chain list line: %s", line);
        ok = 1'b0;
        continue;
      end
      listed[index] = 1'b1;
      chain_length[index] = length;
      chain_clock[index] = clock;
    end
    $fclose(fd);
    for (int chain = 0; chain < CHAINS; chain++)
      if (!listed[chain]) begin
        $display("error: chain %0d missing from %s", chain, path);
        ok = 1'b0;
      end
    return ok;
  endfunction

  // SHIFT
  bit pattern [CHAINS][MAX_CYCLES];
  logic captured [CHAINS][MAX_CYCLES];

  // The strobe comes before the capture edge, so a bit driven in cycle k reaches
  // the strobe of cycle k plus the chain length.
  task automatic shift(int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      #(HALF_PERIOD);
      {clk_core, clk_fab, clk_fs} = 3'b111;
      #(HALF_PERIOD);
      {clk_core, clk_fab, clk_fs} = 3'b000;
    end
  endtask

  // CHECKS
  function automatic int errors_at(int chain, int delay, int cycles);
    int errors = 0;
    for (int cycle = 0; cycle + delay < cycles; cycle++)
      if (captured[chain][cycle + delay] !== pattern[chain][cycle]) errors++;
    return errors;
  endfunction

  // Returns the delay at which scan_out repeats scan_in bit for bit, or -1.
  function automatic int measured_length(int chain, int cycles);
    for (int delay = 1; delay <= cycles - MIN_OVERLAP; delay++) begin
      bit match = 1'b1;
      for (int cycle = 0; cycle + delay < cycles && match; cycle++)
        if (captured[chain][cycle + delay] !== pattern[chain][cycle]) match = 1'b0;
      if (match) return delay;
    end
    return -1;
  endfunction

  initial begin
    string chains_path;
    int seed;
    int longest;
    int cycles;
    int failed;

    if (!$value$plusargs("chains=%s", chains_path)) begin
      $display("error: +chains=<scan chain list> is required");
      $display("SCAN FAIL");
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!read_chains(chains_path)) begin
      $display("SCAN FAIL");
      $fatal(1);
    end

    longest = 0;
    foreach (chain_length[chain])
      if (chain_length[chain] > longest) longest = chain_length[chain];
    cycles = 2 * longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("error: %0d shift cycles exceed the testbench limit of %0d", cycles, MAX_CYCLES);
      $display("SCAN FAIL");
      $fatal(1);
    end

    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < cycles; cycle++)
        pattern[chain][cycle] = $urandom_range(1, 0);

    #(HALF_PERIOD);
    shift(cycles);

    // REPORT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = chain_length[chain];
      automatic int measured = measured_length(chain, cycles);
      automatic int errors = errors_at(chain, length, cycles);
      if (measured != length || errors != 0) failed++;
      $display("chain %0d clock %s length %0d measured %0d errors %0d", chain, chain_clock[chain],
               length, measured, errors);
    end

    if (failed == 0) begin
      $display("SCAN PASS");
      $finish;
    end
    $display("SCAN FAIL");
    $fatal(1, "%0d of %0d chains failed", failed, CHAINS);
  end

endmodule
