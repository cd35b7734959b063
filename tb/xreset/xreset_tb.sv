module xreset_tb;

  localparam real CORE_PERIOD = 7.142;
  localparam real FAB_PERIOD = 20.0;
  localparam real FS_PERIOD = 8.0;
  localparam real SAMPLE_DELAY = 1.0;      // after the rising edge of each clock
  localparam real RESET_ASSERT_NS = 1.0;
  localparam int  CORE_RESET_CYCLES = 8;
  localparam int  FAB_RESET_CYCLES = 8;
  localparam int  FS_RESET_CYCLES = 4;
  localparam int  CHECK_CYCLES = 600;      // clk_core cycles after rst_core_n rises
  localparam int  READ_WAIT_LIMIT = 16;
  localparam logic [31:0] ID_VALUE = 32'h464C_4101;
  localparam real TIMEOUT_NS = 50_000.0;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_fs = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(FAB_PERIOD / 2) clk_fab = ~clk_fab;
  always #(FS_PERIOD / 2) clk_fs = ~clk_fs;

  // IDLE INPUTS
  logic         rst_core_n = 1'b1;
  logic         rst_fab_n = 1'b1;
  logic         rst_fs_n = 1'b1;
  logic [39:0]  la_tdata = '0;
  logic         la_tvalid = 1'b0;
  logic [1:0]   la_tuser = '0;
  logic         la_tlast = 1'b0;
  logic [39:0]  dv_tdata = '0;
  logic         dv_tvalid = 1'b0;
  logic [1:0]   dv_tuser = '0;
  logic         dv_tlast = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic [127:0] fsi_data = '0;
  logic [15:0]  fsi_ctrl = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [9:0]   scan_in = '0;

  // OUTPUTS
  logic         la_tready;
  logic         dv_tready;
  logic [39:0]  cv_tdata;
  logic         cv_tvalid;
  logic [1:0]   cv_tuser;
  logic         cv_tlast;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         irq;
  logic [127:0] fso_data;
  logic [15:0]  fso_ctrl;
  logic [9:0]   scan_out;

  anteater u_dut (.*);

  // FAILURE LOG
  // Each check prints its first failure only and counts the rest, so a signal that
  // stays unknown gives one line and not one per cycle.
  int failures;
  int failed_samples[string];

  function automatic void fail(string check, string detail);
    failures++;
    if (!failed_samples.exists(check)) begin
      failed_samples[check] = 0;
      $display("xreset: %s failed at %0.3f ns: %s", check, $realtime, detail);
    end
    failed_samples[check]++;
  endfunction

  function automatic void expect_known(string name, logic [127:0] value);
    if ($isunknown(value)) fail({name, " known"}, $sformatf("value %0h", value));
  endfunction

  function automatic void expect_value(string name, logic [127:0] value, logic [127:0] expected);
    if (value !== expected) fail({name, " reset value"}, $sformatf("value %0h, expected %0h", value, expected));
  endfunction

  // RESET SEQUENCE
  // The resets are driven high at time 0 and asserted before the first clock edge,
  // because an asynchronous clear written as a negedge event does not see a reset
  // that is already low when the simulation starts. Each is then held for exactly
  // its minimum length, which ends 1 ns after a falling edge of its clock.
  typedef enum int {BEFORE_RESET, IN_RESET, RELEASED} phase_t;

  phase_t core_phase = BEFORE_RESET;
  phase_t fab_phase = BEFORE_RESET;
  phase_t fs_phase = BEFORE_RESET;
  int     core_cycles_after_release;

  initial begin
    #(RESET_ASSERT_NS);
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_fs_n = 1'b0;
    core_phase = IN_RESET;
    fab_phase = IN_RESET;
    fs_phase = IN_RESET;
    fork
      #(CORE_RESET_CYCLES * CORE_PERIOD) begin
        rst_core_n = 1'b1;
        core_phase = RELEASED;
      end
      #(FAB_RESET_CYCLES * FAB_PERIOD) begin
        rst_fab_n = 1'b1;
        fab_phase = RELEASED;
      end
      #(FS_RESET_CYCLES * FS_PERIOD) begin
        rst_fs_n = 1'b1;
        fs_phase = RELEASED;
      end
    join
  end

  // ASYNCHRONOUS CLEARS
  // The port handshake flops, the register slave and the pass-through stages clear
  // at the assertion itself, before any clock edge. cv_tvalid follows at the first
  // clk_core edge and is checked from there on.
  int assertion_samples;

  initial begin
    wait (core_phase == IN_RESET);
    #(SAMPLE_DELAY / 2);
    assertion_samples++;
    expect_value("la_tready at assertion", la_tready, 0);
    expect_value("dv_tready at assertion", dv_tready, 0);
    expect_value("ahb_hreadyout at assertion", ahb_hreadyout, 1);
    expect_value("ahb_hresp at assertion", ahb_hresp, 0);
    expect_value("irq at assertion", irq, 0);
    expect_value("fso_ctrl at assertion", fso_ctrl, 0);
    expect_value("fso_data at assertion", fso_data, 0);
  end

  // CORE OUTPUTS
  int core_reset_samples;
  int core_run_samples;
  bit dv_tready_rose;

  always @(posedge clk_core) begin
    #(SAMPLE_DELAY);
    expect_known("scan_out", scan_out);
    if (core_phase == IN_RESET) begin
      core_reset_samples++;
      expect_value("la_tready", la_tready, 0);
      expect_value("dv_tready", dv_tready, 0);
      expect_value("cv_tvalid", cv_tvalid, 0);
    end else if (core_phase == RELEASED) begin
      core_run_samples++;
      core_cycles_after_release++;
      expect_known("la_tready", la_tready);
      expect_known("dv_tready", dv_tready);
      expect_known("cv_tvalid", cv_tvalid);
      expect_known("cv_tuser", cv_tuser);
      expect_known("cv_tlast", cv_tlast);
      if (dv_tready === 1'b1) dv_tready_rose = 1'b1;
    end
  end

  // REGISTER OUTPUTS
  // hrdata is checked only in the data phase of the ID read, because between
  // transfers it is a data output that the interface leaves undefined.
  int fab_reset_samples;
  int fab_run_samples;

  always @(posedge clk_fab) begin
    #(SAMPLE_DELAY);
    if (fab_phase == IN_RESET) begin
      fab_reset_samples++;
      expect_value("ahb_hreadyout", ahb_hreadyout, 1);
      expect_value("ahb_hresp", ahb_hresp, 0);
      expect_value("irq", irq, 0);
    end else if (fab_phase == RELEASED) begin
      fab_run_samples++;
      expect_known("ahb_hreadyout", ahb_hreadyout);
      expect_known("ahb_hresp", ahb_hresp);
      expect_known("irq", irq);
    end
  end

  // PASS-THROUGH OUTPUTS
  // fsi is held at a known value, so fso_data is defined after the reset as well.
  int fs_reset_samples;
  int fs_run_samples;

  always @(posedge clk_fs) begin
    #(SAMPLE_DELAY);
    if (fs_phase == IN_RESET) begin
      fs_reset_samples++;
      expect_value("fso_ctrl", fso_ctrl, 0);
      expect_value("fso_data", fso_data, 0);
    end else if (fs_phase == RELEASED) begin
      fs_run_samples++;
      expect_known("fso_ctrl", fso_ctrl);
      expect_known("fso_data", fso_data);
    end
  end

  // ID READ
  // The address phase is placed one cycle later than the earliest the interface
  // allows after rst_fab_n, so that it does not rest on where that count starts.
  bit id_read_done;

  initial begin
    int waits;
    wait (fab_phase == RELEASED);
    repeat (3) @(posedge clk_fab);

    @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 16'h0000;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;

    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    waits = 0;
    while (ahb_hreadyout === 1'b0 && waits < READ_WAIT_LIMIT) begin
      @(negedge clk_fab);
      waits++;
    end

    if (ahb_hreadyout !== 1'b1) begin
      fail("ID read hreadyout", $sformatf("value %b after %0d wait states", ahb_hreadyout, waits));
    end else begin
      if (ahb_hresp !== 1'b0) fail("ID read hresp", $sformatf("value %b", ahb_hresp));
      if ($isunknown(ahb_hrdata)) fail("ID read hrdata known", $sformatf("value %h", ahb_hrdata));
      else if (ahb_hrdata !== ID_VALUE) fail("ID read value", $sformatf("value %h, expected %h", ahb_hrdata, ID_VALUE));
    end
    id_read_done = 1'b1;
  end

  // VERDICT
  // A phase without samples means that part of the test never ran, and counts as
  // a failure like any other.
  task automatic expect_samples(string phase, int count);
    if (count == 0) fail({phase, " sampled"}, "no samples");
  endtask

  initial begin
    fork
      begin
        wait (core_cycles_after_release >= CHECK_CYCLES && id_read_done);
      end
      begin
        #(TIMEOUT_NS);
        fail("time-out", $sformatf("window or ID read not finished after %0.0f ns", TIMEOUT_NS));
      end
    join_any
    disable fork;

    expect_samples("assertion", assertion_samples);
    expect_samples("clk_core reset", core_reset_samples);
    expect_samples("clk_core run", core_run_samples);
    expect_samples("clk_fab reset", fab_reset_samples);
    expect_samples("clk_fab run", fab_run_samples);
    expect_samples("clk_fs reset", fs_reset_samples);
    expect_samples("clk_fs run", fs_run_samples);
    if (!dv_tready_rose) fail("dv_tready rise", "still low at the end of the window");

    $display("xreset: samples in reset core %0d fab %0d fs %0d, after reset core %0d fab %0d fs %0d",
             core_reset_samples, fab_reset_samples, fs_reset_samples,
             core_run_samples, fab_run_samples, fs_run_samples);
    foreach (failed_samples[check]) begin
      $display("xreset: %s failed in %0d samples", check, failed_samples[check]);
    end

    // $error sets the exit status, and the verdict line stays the last one printed.
    if (failures != 0) begin
      $error("%0d failed samples", failures);
      $display("XRESET FAIL");
    end else begin
      $display("XRESET PASS");
    end
    $finish;
  end

endmodule
