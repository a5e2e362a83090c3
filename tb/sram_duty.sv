// SRAM enable count
module sram_duty (
  input logic clk,
  input logic enable
);

  longint unsigned edges = 0;
  longint unsigned enabled = 0;

  // Count the edges and the enabled ones
  always @(posedge clk) begin
    edges <= edges + 1;
    if (enable) begin
      enabled <= enabled + 1;
    end
  end

  // Print the share at the end of the run
  final begin
    $display("SRAM %m enabled %0d of %0d edges (%0.1f%% idle)", enabled, edges,
             edges == 0 ? 0.0 : 100.0 * real'(edges - enabled) / real'(edges));
  end

endmodule

bind lkp_sram_256x64 sram_duty u_sram_duty (.clk(clk), .enable(enable));
bind lkp_sram_64x256 sram_duty u_sram_duty (.clk(clk), .enable(enable));
