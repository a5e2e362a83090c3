// Reset synchronizer
module lkp_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic [2:0] stage_q;

  // Shift the pin through the chain
  always_ff @(posedge clk) begin
    stage_q <= {stage_q[1:0], ~rst_n_in};
  end

  // Assert from the second stage and release from the third, so that the reset acts at the third edge
  // after the pin falls, as the ports require, and the release still has the full chain to settle.
  assign rst_out = test_mode ? ~rst_n_in : (stage_q[1] | stage_q[2]);

endmodule
