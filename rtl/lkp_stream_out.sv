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
  logic         loaded_q;

  logic         last_tag_q;
  logic         pop;
  logic         head;
  logic         candidate_valid;
  logic         space;
  logic         grant0;
  logic         grant1;
  logic         push;
  logic [255:0] push_data;
  logic         push_last;
  logic         push_tag;
  logic         port_load;

  // Retire the entry that the port took at the last edge
  assign pop = loaded_q || (offered_q && tready_q);

  // Offer the entry behind the one retired
  assign head = skid_read_q ^ pop;
  assign candidate_valid = (skid_count_q == 2'd2) || ((skid_count_q == 2'd1) && !pop);

  // Accept while an entry is free after the pop
  assign space = (skid_count_q != 2'd2) || pop;

  // Alternate between the tags when both offer
  assign grant0 = t0_valid && (!t1_valid || last_tag_q);
  assign grant1 = t1_valid && (!t0_valid || !last_tag_q);
  assign t0_ready = space && (!t1_valid || last_tag_q);
  assign t1_ready = space && (!t0_valid || !last_tag_q);
  assign push = space && (grant0 || grant1);
  assign push_data = grant1 ? t1_data : t0_data;
  assign push_last = grant1 ? t1_last : t0_last;
  assign push_tag = grant1;

  // Write the skid buffer
  always_ff @(posedge clk) begin
    if (push) begin
      skid_data_q[skid_write_q] <= push_data;
      skid_last_q[skid_write_q] <= push_last;
      skid_tag_q[skid_write_q] <= push_tag;
    end
  end

  // Track pointers, count and arbitration
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_read_q <= 1'b0;
      skid_write_q <= 1'b0;
      skid_count_q <= 2'd0;
      last_tag_q <= 1'b0;
    end else begin
      if (pop) begin
        skid_read_q <= ~skid_read_q;
      end
      if (push) begin
        skid_write_q <= ~skid_write_q;
        last_tag_q <= push_tag;
      end
      skid_count_q <= skid_count_q + {1'b0, push} - {1'b0, pop};
    end
  end

  // The pin's ready drives this enable through buffers only, so the port register knows at every edge
  // whether its word was taken. Everything behind it sees that ready one cycle later.
  assign port_load = !port_valid_q || m_axis_tready;

  // Load the port register
  always_ff @(posedge clk) begin
    if (port_load) begin
      port_data_q <= skid_data_q[head];
    end
  end

  always_ff @(posedge clk) begin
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

  // Register what the port register will do with the offered entry
  always_ff @(posedge clk) begin
    if (rst) begin
      tready_q <= 1'b0;
      offered_q <= 1'b0;
      loaded_q <= 1'b0;
    end else begin
      tready_q <= m_axis_tready;
      offered_q <= candidate_valid && port_valid_q;
      loaded_q <= candidate_valid && !port_valid_q;
    end
  end

  // Drive the pins
  assign m_axis_tdata = port_data_q;
  assign m_axis_tvalid = port_valid_q & ~rst_gate;
  assign m_axis_tlast = port_last_q;
  assign m_axis_tdest = {1'b0, port_tag_q};

  assign idle = !port_valid_q && (skid_count_q == 2'd0);

endmodule
