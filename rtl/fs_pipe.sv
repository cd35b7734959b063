// Two-stage pass-through pipeline on clk_fs.
module fs_pipe (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic [127:0] fsi_data,
  input  logic [15:0]  fsi_ctrl,
  output logic [127:0] fso_data,
  output logic [15:0]  fso_ctrl
);

  logic [127:0] in_data_q;   // placed by the south pins
  logic [15:0]  in_ctrl_q;
  logic [127:0] out_data_q;  // placed by the north pins
  logic [15:0]  out_ctrl_q;

  // INPUT STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data_q <= '0;
      in_ctrl_q <= '0;
    end else begin
      in_data_q <= fsi_data;
      in_ctrl_q <= fsi_ctrl;
    end
  end

  // OUTPUT STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data_q <= '0;
      out_ctrl_q <= '0;
    end else begin
      out_data_q <= in_data_q;
      out_ctrl_q <= in_ctrl_q;
    end
  end

  assign fso_data = out_data_q;
  assign fso_ctrl = out_ctrl_q;

endmodule
