// Registered wrapper around the 64 x 64 single-port SRAM macro.
module sram_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        req,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        store,        // loads wdata and wmask; covers every write, within req
  output logic [63:0] rdata
);

  // A read in cycle t gives rdata after edge t+3, held to the next read, and a write in cycle t lands at edge t+2.

  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [5:0]  addr_q;
  logic [63:0] wdata_q;
  logic [63:0] wmask_q;
  logic [63:0] dout;
  logic [63:0] rdata_q;
  logic        capture_q;
  logic        store_clock;
  logic        capture_clock;

  // PIN REGISTERS
  // No flop here has an asynchronous reset, and clear acts on the enables only at the edge.
  // The macro pins then change only at clock edges, and a reset cannot turn an access into a
  // write to another word.
  always_ff @(posedge clk) begin
    men_q <= req & ~clear;
    wen_q <= req & write & ~clear;
    ren_q <= req & ~write & ~clear;
  end

  // The meter's request comes from its in-raster decision, which is too deep for a
  // gate enable, and it asks in nearly every beat, so the address keeps the free clock.
  always_ff @(posedge clk) begin
    if (req) begin
      addr_q <= addr;
    end
  end

  clock_gate u_store_gate (
    .clk     (clk),
    .enable  (store),
    .scan_en (scan_en),
    .gclk    (store_clock)
  );

  always_ff @(posedge store_clock) begin
    wdata_q <= wdata;
    wmask_q <= wmask;
  end

  // MACRO
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_BM        (wmask_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // READ CAPTURE
  // Keep A_DOUT straight into these flops, because the read uses most of the period.
  // A_DOUT moves only at an edge that finds ren_q set, so the capture opens in the
  // cycle after it.
  always_ff @(posedge clk) begin
    capture_q <= ren_q;
  end

  clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (capture_q),
    .scan_en (scan_en),
    .gclk    (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    rdata_q <= dout;
  end

  assign rdata = rdata_q;

endmodule
