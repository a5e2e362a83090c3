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
  int since_idle = 1000;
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
    int needed;
    bit early;
    string detail;
    string cycles;

    // Keep the words that the port took at this edge and the two before
    words[2] = words[1];
    words[1] = words[0];
    words[0] = int'(s_valid === 1'b1 && s_ready === 1'b1) + int'(u_valid === 1'b1 && u_ready === 1'b1);

    // Open a clean window at an idle port and close it at an edge without TREADY
    if (idle === 1'b1) clean = 1'b1;
    if (m_axis_tready !== 1'b1) clean = 1'b0;

    // Count edges since the port was last idle
    if (idle === 1'b1) since_idle = 0;
    else if (since_idle < 1000) since_idle++;

    // Start again in core reset, since the registers behind these signals start at random
    // The count of edges since idle restarts high, so that no wait counts as early before the port has been idle.
    if (rst_n !== 1'b1 || !doha_lkp_tb.power_on_done) begin
      words = '{0, 0, 0};
      clean = 1'b0;
      since_idle = 1000;
    end
    if (build_pass !== 1'b1) pass_failed = 1'b0;

    // Count what the port has taken and has waiting at each wait of the walk
    // A wait below the rule is failed once a pass and counted after that, so that the run reaches its later cases.
    s_waiting = s_valid === 1'b1 && s_ready !== 1'b1;
    u_waiting = u_valid === 1'b1 && u_ready !== 1'b1;
    due = (compact_valid === 1'b1) ? (total > 5'd8) === 1'b1 : flush_pending === 1'b1;
    if (doha_lkp_tb.cases_2_4 && build_pass === 1'b1 && stall === 1'b1 && (s_waiting || u_waiting)) begin
      count = words[0] + words[1] + words[2] + int'(s_waiting) + int'(u_waiting) + int'(u_waiting && due);
      early = since_idle >= 1 && since_idle <= 3;
      needed = early ? 5 : 4;
      if (!clean) begin
        doha_lkp_tb.output_waits_outside++;
      end else begin
        doha_lkp_tb.output_waits_checked++;
        if (doha_lkp_tb.output_wait_smallest < 0 || count < doha_lkp_tb.output_wait_smallest)
          doha_lkp_tb.output_wait_smallest = count;

        // Early waits, within three cycles of an idle port
        if (early) begin
          doha_lkp_tb.output_waits_early++;
          if (doha_lkp_tb.output_wait_early_smallest < 0 || count < doha_lkp_tb.output_wait_early_smallest)
            doha_lkp_tb.output_wait_early_smallest = count;
        end

        if (count < needed) begin
          doha_lkp_tb.output_waits_short++;
          if (!pass_failed) begin
            pass_failed = 1'b1;
            cycles = (since_idle == 1) ? "cycle" : "cycles";
            detail = $sformatf("taken %0d %0d %0d, %s", words[2], words[1], words[0], waiting(s_waiting, u_waiting, due));
            if (early)
              doha_lkp_tb.fail($sformatf("BUILD waits for the output port at %0d words, below five within %0d %s of an idle port (%s)",
                                         count, since_idle, cycles, detail));
            else
              doha_lkp_tb.fail($sformatf("BUILD waits for the output port at %0d words, below four (%s)", count, detail));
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
