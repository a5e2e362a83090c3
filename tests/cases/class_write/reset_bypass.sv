// Reset bypass cells
module reset_bypass (
  input  wire clk,
  input  wire pclk,
  input  wire rst_n,
  input  wire test_mode,
  output wire s_axis_tready,
  output wire bypass_run,
  output wire core_in_reset_p
);

  wire n_stage1;
  wire n_stage2;
  wire n_sync_run;
  wire n_bypass_run;
  wire n_core_run;
  wire n_tready;

  // Synchronizer stages on the core clock
  logic stage0_q;
  logic stage1_q;
  logic stage2_q;
  always @(posedge clk) stage0_q <= ~rst_n;
  always @(posedge clk) stage1_q <= stage0_q;
  always @(posedge clk) stage2_q <= stage1_q;
  assign n_stage1 = ~stage1_q;
  assign n_stage2 = ~stage2_q;

  // Select the bypass in test mode
  assign n_sync_run = (~test_mode & n_stage1) & n_stage2;
  assign n_bypass_run = rst_n & test_mode;
  assign n_core_run = n_sync_run | n_bypass_run;

  // Gate the ready flop with the core reset
  logic tready_q;
  always @(posedge clk) tready_q <= n_core_run;
  assign n_tready = tready_q;
  assign s_axis_tready = n_core_run & n_tready;
  assign bypass_run = n_bypass_run;

  // Sample the bypass on the APB clock
  logic core_in_reset_q;
  always @(posedge pclk) core_in_reset_q <= ~n_bypass_run;
  assign core_in_reset_p = core_in_reset_q;

endmodule
