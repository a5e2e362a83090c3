// Clock gate duty
module lkp_gate_duty (
  input logic clk,
  input logic enable
);

  longint edges = 0;
  longint enabled_edges = 0;
  string gate_name;

  // Name the gate, not this counter
  initial begin
    gate_name = $sformatf("%m");
    for (int index = gate_name.len() - 1; index > 0; index--) begin
      if (gate_name[index] == ".") begin
        gate_name = gate_name.substr(0, index - 1);
        break;
      end
    end
  end

  // Count the edges outside the core reset
  always @(posedge clk) begin
    if (doha_lkp.rst_n === 1'b1) begin
      edges++;
      if (enable === 1'b1) enabled_edges++;
    end
  end

  // Report at the end of the run
  final begin
    real percent;
    percent = (edges == 0) ? 0.0 : 100.0 * real'(enabled_edges) / real'(edges);
    $display("GATE %s enabled %0d of %0d edges (%0.1f%%)", gate_name, enabled_edges, edges, percent);
  end

endmodule

bind lkp_clock_gate lkp_gate_duty u_gate_duty (.clk(clk), .enable(enable));
