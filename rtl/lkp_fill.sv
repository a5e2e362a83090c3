// Hole fill

module lkp_fill (
  input  logic         clk,
  input  logic         test_enable,
  input  logic    [3:0] pass_clock_enable,
  input  logic         rst,
  input  logic         start,
  input  logic [4:0]   log2_length,
  input  logic         r_valid,
  output logic         r_ready,
  input  logic [255:0] r_data,
  input  logic         r_last,
  input  logic         u_valid,
  output logic         u_ready,
  input  logic [255:0] u_data,
  input  logic         u_last,
  output logic         s_valid,
  input  logic         s_ready,
  output logic [255:0] s_data,
  output logic         s_last,
  output logic         q_valid,
  input  logic         q_ready,
  output logic [31:0]  q_a,
  output logic [31:0]  q_s,
  output logic [31:0]  q_a_sorted,
  output logic [31:0]  q_s_sorted,
  output logic         q_last,
  output logic         underflow,
  output logic         done
);

  localparam logic [31:0] HOLE = 32'hFFFFFFFF;

  logic [22:0]  length;
  logic         active;
  logic         stall;

  logic [127:0] row_slot [3];
  logic [127:0] first_slot;
  logic [127:0] second_slot;
  logic [127:0] third_slot;
  logic         first_hole;
  logic         second_hole;
  logic         third_hole;
  logic [1:0]   row_count;
  logic [1:0]   row_kept;
  logic [21:0]  r_chunks_left;
  logic         r_more;
  logic         r_accept;
  logic [22:0]  rows_left;
  logic         rows_more;
  logic         row_final;

  logic [31:0]  u_lane [8];
  logic [3:0]   u_count;
  logic [255:0] u_buffer;
  logic         u_buffer_valid;
  logic         u_buffer_last;
  logic         u_current_last;
  logic         u_last_received;
  logic         u_exhausted;
  logic         u_reload;
  logic         u_accept;

  logic [31:0]  row_a;
  logic [31:0]  row_s;
  logic [31:0]  row_a_sorted;
  logic [31:0]  row_s_sorted;
  logic         hole;
  logic         row_step;
  logic         take;
  logic [31:0]  filled;

  logic         s_transfer;
  logic [2:0]   s_count;
  logic         s_last_taken;
  logic         q_last_taken;

  logic         fill_pass;
  logic         rows_held;
  logic         pass_clk;
  logic [2:0]   slot_clk;
  logic         operand_clk;

  assign length = 23'd1 << log2_length;

  // Gate the unit outside FILL passes
  assign fill_pass = pass_clock_enable[3];
  assign rows_held = row_count != '0;

  lkp_clock_gate u_gate_pass (
    .clk         (clk),
    .enable      (rst | fill_pass),
    .test_enable (test_enable),
    .gclk        (pass_clk)
  );

  // Freeze the unit while an output word waits
  assign stall = (s_valid && !s_ready) || (q_valid && !q_ready);

  // Fill the current row
  assign row_a = row_slot[0][31:0];
  assign row_s = row_slot[0][63:32];
  assign row_a_sorted = row_slot[0][95:64];
  assign row_s_sorted = row_slot[0][127:96];
  assign hole = first_hole;
  assign u_exhausted = u_current_last && u_count == '0;

  assign row_step = !stall && row_count != '0 && rows_more && (!hole || u_count != '0 || u_exhausted);
  assign take = row_step && hole && u_count != '0;

  always_comb begin
    if (!hole) begin
      filled = row_s_sorted;
    end else if (u_count != '0) begin
      filled = u_lane[0];
    end else begin
      filled = 32'b0;
    end
  end

  // Pass control
  always_ff @(posedge pass_clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (s_last_taken && q_last_taken && u_last_received) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge pass_clk) begin
    if (rst || start) begin
      done <= 1'b0;
      underflow <= 1'b0;
    end else begin
      done <= active && s_last_taken && q_last_taken && u_last_received;
      underflow <= row_step && hole && u_count == '0;
    end
  end

  // Queue up to three rows, taking a chunk while at most one is left, with a registered ready
  assign r_accept = r_valid && r_ready;
  assign row_kept = row_count - 2'(row_step);

  always_ff @(posedge pass_clk) begin
    if (rst || start) begin
      row_count <= '0;
      r_chunks_left <= length[22:1];
      r_more <= !rst;
      r_ready <= !rst;
    end else begin
      row_count <= row_kept + (r_accept ? 2'd2 : 2'd0);
      r_ready <= (r_accept ? r_chunks_left != 22'd1 : r_more) && row_kept + (r_accept ? 2'd2 : 2'd0) <= 2'd1;
      if (r_accept) begin
        r_chunks_left <= r_chunks_left - 1'b1;
        r_more <= r_chunks_left != 22'd1;
      end
    end
  end

  // Gate each slot while it can shift or take a chunk
  lkp_clock_gate u_gate_first_slot (
    .clk         (clk),
    .enable      (rst | (fill_pass & (rows_held | r_ready))),
    .test_enable (test_enable),
    .gclk        (slot_clk[0])
  );

  lkp_clock_gate u_gate_second_slot (
    .clk         (clk),
    .enable      (rst | (fill_pass & (rows_held | r_ready))),
    .test_enable (test_enable),
    .gclk        (slot_clk[1])
  );

  lkp_clock_gate u_gate_third_slot (
    .clk         (clk),
    .enable      (rst | (fill_pass & r_valid & r_ready)),
    .test_enable (test_enable),
    .gclk        (slot_clk[2])
  );

  always_ff @(posedge slot_clk[0]) begin
    if (r_accept && row_kept == 2'd0) begin
      first_slot <= r_data[127:0];
    end else if (row_step) begin
      first_slot <= second_slot;
    end
  end

  always_ff @(posedge slot_clk[1]) begin
    if (r_accept && row_kept == 2'd0) begin
      second_slot <= r_data[255:128];
    end else if (r_accept && row_kept == 2'd1) begin
      second_slot <= r_data[127:0];
    end else if (row_step) begin
      second_slot <= third_slot;
    end
  end

  always_ff @(posedge slot_clk[2]) begin
    if (r_accept && row_kept == 2'd1) begin
      third_slot <= r_data[255:128];
    end
  end

  // Flag a hole as each row enters its slot, so that the unused-lane gates take a flip-flop instead of a 32-bit compare
  always_ff @(posedge slot_clk[0]) begin
    if (rst) begin
      first_hole <= 1'b0;
    end else if (r_accept && row_kept == 2'd0) begin
      first_hole <= r_data[127:96] == HOLE;
    end else if (row_step) begin
      first_hole <= second_hole;
    end
  end

  always_ff @(posedge slot_clk[1]) begin
    if (rst) begin
      second_hole <= 1'b0;
    end else if (r_accept && row_kept == 2'd0) begin
      second_hole <= r_data[255:224] == HOLE;
    end else if (r_accept && row_kept == 2'd1) begin
      second_hole <= r_data[127:96] == HOLE;
    end else if (row_step) begin
      second_hole <= third_hole;
    end
  end

  always_ff @(posedge slot_clk[2]) begin
    if (rst) begin
      third_hole <= 1'b0;
    end else if (r_accept && row_kept == 2'd1) begin
      third_hole <= r_data[255:224] == HOLE;
    end
  end

  assign row_slot[0] = first_slot;
  assign row_slot[1] = second_slot;
  assign row_slot[2] = third_slot;

  // Take unused-value chunks into a buffer, and drop them once every row is done
  assign u_accept = u_valid && u_ready;
  assign u_reload = u_buffer_valid && rows_more && (u_count == '0 || (u_count == 4'd1 && take));

  for (genvar lane = 0; lane < 8; lane++) begin : g_buffer_lane
    logic        buffer_clk;
    logic [31:0] buffer_q;

    // Gate the lane on the accepted chunk
    lkp_clock_gate u_gate_buffer (
      .clk         (clk),
      .enable      (rst | (fill_pass & u_valid & u_ready)),
      .test_enable (test_enable),
      .gclk        (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      buffer_q <= u_data[32*lane +: 32];
    end

    assign u_buffer[32*lane +: 32] = buffer_q;
  end

  always_ff @(posedge pass_clk) begin
    if (u_accept) begin
      u_buffer_last <= u_last;
    end
  end

  always_ff @(posedge pass_clk) begin
    if (rst || start) begin
      u_buffer_valid <= 1'b0;
      u_last_received <= 1'b0;
      u_count <= '0;
      u_current_last <= 1'b0;
      u_ready <= !rst;
    end else begin
      if (u_accept) begin
        u_buffer_valid <= 1'b1;
        u_last_received <= u_last;
        u_ready <= 1'b0;
      end else if (u_reload || !rows_more) begin
        u_buffer_valid <= 1'b0;
        u_ready <= active && !u_last_received;
      end
      if (u_reload) begin
        u_count <= 4'd8;
        u_current_last <= u_buffer_last;
      end else if (take) begin
        u_count <= u_count - 1'b1;
      end
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_unused_lane
    logic        unused_clk;
    logic [31:0] unused_q;

    // Gate the lane on a hole with values left or on a reload
    lkp_clock_gate u_gate_unused (
      .clk         (clk),
      .enable      (rst | (fill_pass & ((hole & u_count != '0) | (u_buffer_valid & u_count == '0)))),
      .test_enable (test_enable),
      .gclk        (unused_clk)
    );

    always_ff @(posedge unused_clk) begin
      if (u_reload) begin
        unused_q <= u_buffer[32*lane +: 32];
      end else if (take && lane < 7) begin
        unused_q <= u_lane[(lane+1)%8];
      end
    end

    assign u_lane[lane] = unused_q;
  end

  // Count rows
  always_ff @(posedge pass_clk) begin
    if (rst || start) begin
      rows_left <= length;
      rows_more <= !rst;
      row_final <= 1'b0;
    end else if (row_step) begin
      rows_left <= rows_left - 1'b1;
      rows_more <= !row_final;
      row_final <= rows_left == 23'd2;
    end
  end

  // Assemble the final S' in a shift register, eight rows a chunk
  assign s_transfer = s_valid && s_ready;

  for (genvar lane = 0; lane < 8; lane++) begin : g_output_lane
    logic        output_clk;
    logic [31:0] output_q;

    // Gate the lane while rows are queued
    lkp_clock_gate u_gate_output (
      .clk         (clk),
      .enable      (rst | (fill_pass & rows_held)),
      .test_enable (test_enable),
      .gclk        (output_clk)
    );

    always_ff @(posedge output_clk) begin
      if (row_step) begin
        output_q <= lane == 7 ? filled : s_data[32*((lane+1)%8) +: 32];
      end
    end

    assign s_data[32*lane +: 32] = output_q;
  end

  always_ff @(posedge pass_clk) begin
    if (rst || start) begin
      s_count <= '0;
      s_valid <= 1'b0;
      s_last <= 1'b0;
      s_last_taken <= 1'b0;
    end else begin
      if (s_transfer) begin
        s_valid <= 1'b0;
        s_last <= 1'b0;
        s_last_taken <= s_last;
      end
      if (row_step) begin
        s_count <= s_count + 1'b1;
        if (s_count == 3'd7) begin
          s_valid <= 1'b1;
          s_last <= row_final;
        end
      end
    end
  end

  // Send the row operands to the quotient unit
  always_ff @(posedge pass_clk) begin
    if (rst || start) begin
      q_valid <= 1'b0;
      q_last_taken <= 1'b0;
    end else begin
      if (q_valid && q_ready) begin
        q_valid <= 1'b0;
        q_last_taken <= q_last;
      end
      if (row_step) begin
        q_valid <= 1'b1;
      end
    end
  end

  // Gate the operands while rows are queued
  lkp_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (rst | (fill_pass & rows_held)),
    .test_enable (test_enable),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (row_step) begin
      q_a <= row_a;
      q_s <= row_s;
      q_a_sorted <= row_a_sorted;
      q_s_sorted <= filled;
      q_last <= row_final;
    end
  end

endmodule
