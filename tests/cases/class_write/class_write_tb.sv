// Class write bench
module class_write_tb;

  logic clk;
  logic pclk;
  logic rst_n;
  logic test_mode;
  wire s_axis_tready;
  wire bypass_run;
  wire core_in_reset_p;
  int stale_count = 0;
  int checked_edges = 0;

  reset_bypass dut (
    .clk             (clk),
    .pclk            (pclk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .s_axis_tready   (s_axis_tready),
    .bypass_run      (bypass_run),
    .core_in_reset_p (core_in_reset_p)
  );

  // Clocks
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.31;
    forever #5.015 pclk = ~pclk;
  end

  // Compare the bypass gate with its inputs at each core clock edge
  always @(posedge clk) begin
    if (rst_n !== 1'bx && test_mode === 1'b1) begin
      checked_edges++;
      if (bypass_run !== (rst_n & test_mode) || (rst_n === 1'b0 && s_axis_tready !== 1'b0)) begin
        stale_count++;
        $display("case class_write: stale value seen at %0.3f ns: rst_n %b test_mode %b, gate rst_n AND test_mode %b, s_axis_tready %b",
                 $realtime, rst_n, test_mode, bypass_run, s_axis_tready);
      end
    end
  end

  // Write the reset pin from class tasks alone, as the block bench does
  class reset_driver;
    task pulse_reset(real low_ns);
      rst_n = 1'b0;
      #(low_ns);
      rst_n = 1'b1;
    endtask

    task run();
      #63.7;
      rst_n = 1'b1;
      $display("case class_write: power-on reset released at %0.3f ns", $realtime);
      #1007.9;
      $display("case class_write: core reset pulsed low for 50 ns at %0.3f ns", $realtime);
      pulse_reset(50.0);
      #200.0;
    endtask
  endclass

  reset_driver driver;

  // Wait on the APB clock alone in this process, as the block bench does. The gate then follows rst_n only at
  // APB clock edges in the failing build, and a plain delay here instead hides the fault.
  initial begin
    rst_n = 1'b0;
    test_mode = 1'b1;
    driver = new();
    driver.run();
    repeat (10) @(posedge pclk);
    if (stale_count > 0) $display("case class_write: stale value seen at %0d of %0d core clock edges", stale_count, checked_edges);
    else $display("case class_write: not reproduced in %0d core clock edges", checked_edges);
    $finish;
  end

endmodule
