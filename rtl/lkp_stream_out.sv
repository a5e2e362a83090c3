// Output stream port
module lkp_stream_out (
  input  logic         clk,
  input  logic         test_enable,
  input  logic    [3:0] pass_clock_enable,
  input  logic         rst,
  input  logic         rst_gate,
  input  logic         t0_valid,
  output logic         t0_ready,
  input  logic [255:0] t0_data,
  input  logic         t0_last,
  input  logic         t1_valid,
  output logic         t1_ready,
  input  logic [255:0] t1_data,
  input  logic         t1_last,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tdest,
  output logic         idle
);

  // Skid buffer entries
  logic [255:0] skid_data_q [2];
  logic [1:0]   skid_last_q;
  logic [1:0]   skid_tag_q;
  logic [1:0]   skid_count_q;
  logic         skid_read_q;
  logic         skid_write_q;

  // Port register
  logic [255:0] port_data_q;
  logic         port_valid_q;
  logic         port_last_q;
  logic         port_tag_q;

  // Registered ready and the state it qualifies
  logic         tready_q;
  logic         offered_q;

  logic         taken;
  logic         loading;
  logic         pop;
  logic         head;
  logic         candidate_valid;
  logic         space;
  logic         space_both;
  logic         first_tag;
  logic         push;
  logic         push_both;
  logic [1:0]   entry_tag;
  logic         port_load;
  logic         port_enable;
  logic [7:0]   port_clk;
  logic [7:0]   skid_clk [2];

  // Retire the entry that a full port register took at the last edge, once its ready is registered
  assign taken = offered_q && tready_q;

  // Offer the entry behind it
  assign head = skid_read_q ^ taken;
  assign candidate_valid = (skid_count_q == 2'd2) || ((skid_count_q == 2'd1) && !taken);

  // Retire the offered entry at once where the port register is empty, since it loads the entry whatever the
  // ready. The port register and both entries then hold three words after an idle port too. A taken entry leaves
  // the port register full, so the two retirements never meet.
  assign loading = !port_valid_q && candidate_valid;
  assign pop = taken || loading;

  // Accept one word while an entry is free after the pop, and two while both are
  assign space = (skid_count_q != 2'd2) || pop;
  assign space_both = (skid_count_q == 2'd0) || ((skid_count_q == 2'd1) && pop);

  // Put tag 0 first when both offer, and take the second word too where both entries are free. BUILD's S' then
  // never waits for its unused values, and the unused values wait without holding up the walk.
  assign first_tag = !t0_valid;
  assign t0_ready = space;
  assign t1_ready = space_both || (space && !t0_valid);
  assign push = space && (t0_valid || t1_valid);
  assign push_both = space_both && t0_valid && t1_valid;

  // Write the first word at the write pointer and the second behind it
  assign entry_tag[0] = first_tag ^ (skid_write_q != 1'b0);
  assign entry_tag[1] = first_tag ^ (skid_write_q != 1'b1);

  // Write the skid buffer. An entry's gate opens only on a write, so the entry needs no hold mux.
  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic write;
    logic last_q;
    logic tag_q;

    assign write = (push && (skid_write_q == entry[0])) || (push_both && (skid_write_q != entry[0]));

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      logic [31:0] data_q;

      lkp_clock_gate u_gate_skid (
        .clk         (clk),
        .enable      (rst | write),
        .test_enable (test_enable),
        .gclk        (skid_clk[entry][lane])
      );

      always_ff @(posedge skid_clk[entry][lane]) begin
        data_q <= entry_tag[entry] ? t1_data[32*lane +: 32] : t0_data[32*lane +: 32];
      end

      assign skid_data_q[entry][32*lane +: 32] = data_q;
    end

    // Keep the entry's TLAST and tag on the gate of lane 0
    always_ff @(posedge skid_clk[entry][0]) begin
      last_q <= entry_tag[entry] ? t1_last : t0_last;
      tag_q <= entry_tag[entry];
    end

    assign skid_last_q[entry] = last_q;
    assign skid_tag_q[entry] = tag_q;
  end

  // Track pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_read_q <= 1'b0;
      skid_write_q <= 1'b0;
      skid_count_q <= 2'd0;
    end else begin
      if (pop) begin
        skid_read_q <= ~skid_read_q;
      end
      if (push && !push_both) begin
        skid_write_q <= ~skid_write_q;
      end
      skid_count_q <= skid_count_q + {1'b0, push} + {1'b0, push_both} - {1'b0, pop};
    end
  end

  // The pin's ready drives this enable through buffers only, so the port register knows at every edge
  // whether its word was taken. Everything behind it sees that ready one cycle later.
  assign port_load = !port_valid_q || m_axis_tready;

  // Gate the port register while neither it nor the skid buffer holds a word. Its hold mux stays, because the
  // ready pin must reach it through buffers only. With both empty the port register already holds the word
  // under the read pointer, which is what it would load, so the gate may stay closed.
  assign port_enable = rst | port_valid_q | (skid_count_q != 2'd0);

  for (genvar lane = 0; lane < 8; lane++) begin : g_port_lane
    logic [31:0] data_q;

    lkp_clock_gate u_gate_port (
      .clk         (clk),
      .enable      (port_enable),
      .test_enable (test_enable),
      .gclk        (port_clk[lane])
    );

    always_ff @(posedge port_clk[lane]) begin
      if (port_load) begin
        data_q <= skid_data_q[head][32*lane +: 32];
      end
    end

    assign port_data_q[32*lane +: 32] = data_q;
  end

  // Keep the handshake bits on the gate of lane 0
  always_ff @(posedge port_clk[0]) begin
    if (rst) begin
      port_valid_q <= 1'b0;
      port_last_q <= 1'b0;
      port_tag_q <= 1'b0;
    end else if (port_load) begin
      port_valid_q <= candidate_valid;
      port_last_q <= candidate_valid && skid_last_q[head];
      port_tag_q <= candidate_valid && skid_tag_q[head];
    end
  end

  // Register what the port register will do with the offered entry. The ready copy matters only while
  // offered_q is set, and then the gate was open at the edge that loaded it.
  always_ff @(posedge port_clk[0]) begin
    if (rst) begin
      tready_q <= 1'b0;
      offered_q <= 1'b0;
    end else begin
      tready_q <= m_axis_tready;
      offered_q <= candidate_valid && port_valid_q;
    end
  end

  // Drive the pins
  assign m_axis_tdata = port_data_q;
  assign m_axis_tvalid = port_valid_q & ~rst_gate;
  assign m_axis_tlast = port_last_q;
  assign m_axis_tdest = {1'b0, port_tag_q};

  assign idle = !port_valid_q && (skid_count_q == 2'd0);

endmodule
