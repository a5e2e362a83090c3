// Output port wait check

module lkp_output_wait_check (
  input logic       clk,
  input logic       rst_n,
  input logic       m_axis_tready,
  input logic       build_pass,
  input logic       stall,
  input logic       s_valid,
  input logic       s_ready,
  input logic       u_valid,
  input logic       u_ready,
  input logic       compact_valid,
  input logic [4:0] total,
  input logic       flush_pending,
  input logic       idle
);

  int words[3] = '{0, 0, 0};
  bit clean = 1'b0;
  bit pass_failed = 1'b0;

  initial doha_lkp_tb.output_wait_probe = 1'b1;

  function automatic string waiting(bit s_waiting, bit u_waiting, bit due);
    string text;
    text = s_waiting ? "S' waiting" : "S' not waiting";
    if (u_waiting) text = {text, due ? ", unused values waiting with the next due" : ", unused values waiting"};
    return text;
  endfunction

  always @(posedge clk) begin
    bit s_waiting;
    bit u_waiting;
    bit due;
    int count;

    // Keep the words that the port took at this edge and the two before
    words[2] = words[1];
    words[1] = words[0];
    words[0] = int'(s_valid === 1'b1 && s_ready === 1'b1) + int'(u_valid === 1'b1 && u_ready === 1'b1);

    // Open a clean window at an idle port and close it at an edge without TREADY
    if (idle === 1'b1) clean = 1'b1;
    if (m_axis_tready !== 1'b1) clean = 1'b0;

    // Start again in core reset, since the registers behind these signals start at random
    if (rst_n !== 1'b1 || !doha_lkp_tb.power_on_done) begin
      words = '{0, 0, 0};
      clean = 1'b0;
    end
    if (build_pass !== 1'b1) pass_failed = 1'b0;

    // Count what the port has taken and has waiting at each wait of the walk
    // A wait below four words in three cycles is failed once a pass and counted after that, so that the run
    // reaches its later cases.
    s_waiting = s_valid === 1'b1 && s_ready !== 1'b1;
    u_waiting = u_valid === 1'b1 && u_ready !== 1'b1;
    due = (compact_valid === 1'b1) ? (total > 5'd8) === 1'b1 : flush_pending === 1'b1;
    if (doha_lkp_tb.cases_2_4 && build_pass === 1'b1 && stall === 1'b1 && (s_waiting || u_waiting)) begin
      count = words[0] + words[1] + words[2] + int'(s_waiting) + int'(u_waiting) + int'(u_waiting && due);
      if (!clean) begin
        doha_lkp_tb.output_waits_outside++;
      end else begin
        doha_lkp_tb.output_waits_checked++;
        if (doha_lkp_tb.output_wait_smallest < 0 || count < doha_lkp_tb.output_wait_smallest)
          doha_lkp_tb.output_wait_smallest = count;
        if (count < 4) begin
          doha_lkp_tb.output_waits_short++;
          if (!pass_failed) begin
            pass_failed = 1'b1;
            doha_lkp_tb.fail($sformatf("BUILD waits for the output port at %0d words, below four (taken %0d %0d %0d, %s)",
                                       count, words[2], words[1], words[0], waiting(s_waiting, u_waiting, due)));
          end
        end
      end
    end
  end

endmodule

// Probe BUILD and the output port of each RTL that has them, release 2.3's included
bind doha_lkp lkp_output_wait_check u_output_wait_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .m_axis_tready (m_axis_tready),
  .build_pass    (u_build.build_pass),
  .stall         (u_build.stall),
  .s_valid       (u_build.s_valid),
  .s_ready       (u_build.s_ready),
  .u_valid       (u_build.u_valid),
  .u_ready       (u_build.u_ready),
  .compact_valid (u_build.compact_valid),
  .total         (u_build.total),
  .flush_pending (u_build.flush_pending),
  .idle          (u_stream_out.idle)
);
