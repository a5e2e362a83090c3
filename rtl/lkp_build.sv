// Build walk

module lkp_build (
  input  logic         clk,
  input  logic         test_enable,
  input  logic    [3:0] pass_clock_enable,
  input  logic         rst,
  input  logic         start,
  input  logic [4:0]   log2_length,
  input  logic         a_valid,
  output logic         a_ready,
  input  logic [255:0] a_data,
  input  logic         a_last,
  input  logic         t_valid,
  output logic         t_ready,
  input  logic [255:0] t_data,
  input  logic         t_last,
  output logic         s_valid,
  input  logic         s_ready,
  output logic [255:0] s_data,
  output logic         s_last,
  output logic         u_valid,
  input  logic         u_ready,
  output logic [255:0] u_data,
  output logic         u_last,
  output logic         nomatch_inc,
  output logic         done
);

  localparam logic [31:0] HOLE = 32'hFFFFFFFF;

  logic [22:0]  length;
  logic         active;
  logic         stall;
  logic         u_load;

  logic [31:0]  a_lane [8];
  logic [31:0]  a_stepped [8];
  logic         a_reload_idle;
  logic         a_reload_after_step;
  logic [3:0]   a_count;
  logic [255:0] a_buffer;
  logic         a_buffer_valid;
  logic [19:0]  a_chunks_left;
  logic         a_more;
  logic [22:0]  rows_left;
  logic         rows_more;
  logic         row_final;
  logic [31:0]  previous_value;
  logic         first_row;
  logic         previous_unmatched;

  logic [255:0] t_buffer [2];
  logic [1:0]   t_buffer_count;
  logic         t_head;
  logic         t_tail;
  logic [255:0] t_next;
  logic [19:0]  t_chunks_left;
  logic         t_more;
  logic [31:0]  table_lane [8];
  logic         table_valid;
  logic [2:0]   offset;
  logic [7:0]   matched;
  logic [19:0]  retire_left;

  logic [31:0]  current;
  logic         row_pending;
  logic         repeat_row;
  logic         table_done;
  logic         table_last;
  logic         next_known;
  logic [31:0]  window_value [15];
  logic [14:0]  beyond;
  logic [14:0]  known;
  logic [14:0]  above;
  logic [14:0]  equal;
  logic [14:0]  stop;
  logic [14:0]  first;
  logic         stop_found;
  logic         stop_known;
  logic         match;
  logic         earlier;
  logic         search;
  logic         row_step;
  logic         skip_step;
  logic         tail_step;
  logic [2:0]   next_offset;
  logic         table_move;
  logic [7:0]   final_matched;
  logic         t_fill;
  logic         t_pop;
  logic         t_push;

  logic         s_transfer;
  logic [2:0]   s_count;
  logic         s_last_taken;

  logic         retire_valid;
  logic         retire_final;
  logic [31:0]  retire_lane [8];
  logic [7:0]   retire_unused;

  logic [3:0]   rank [8];
  logic [3:0]   pack_count;
  logic [255:0] compact;
  logic         compact_valid;
  logic         compact_final;
  logic [255:0] compact_q;
  logic [3:0]   compact_count;
  logic [511:0] combined;
  logic [3:0]   fill;
  logic [4:0]   total;
  logic [255:0] held;
  logic [255:0] held_masked;
  logic         flush_pending;
  logic         u_transfer;
  logic         u_last_taken;

  logic         build_pass;
  logic         retire_stale;
  logic         pass_clk;
  logic         previous_clk;

  assign length = 23'd1 << log2_length;

  // Gate the unit outside BUILD passes
  assign build_pass = pass_clock_enable[2];

  lkp_clock_gate u_gate_pass (
    .clk         (clk),
    .enable      (rst | build_pass),
    .test_enable (test_enable),
    .gclk        (pass_clk)
  );

  // Freeze the unit while S' waits, since the next row shifts its register, but while a word of unused values
  // waits only when the packer has the next one
  assign u_load = compact_valid ? total > 5'd8 : flush_pending;
  assign stall = (s_valid && !s_ready) || (u_valid && !u_ready && u_load);

  // Compare the current row with the table window
  // The window covers nine positions from the offset but stops at lane 6 of the next chunk, so that a step retires at most one chunk.
  assign current = a_lane[0];
  assign row_pending = rows_more && a_count != '0;
  assign repeat_row = !first_row && current == previous_value;
  assign next_known = t_buffer_count != 2'd0 || table_last || table_done;

  always_comb begin
    for (int p = 0; p < 15; p++) begin
      if (p < 8) begin
        window_value[p] = table_lane[p];
        beyond[p] = table_done;
        known[p] = table_valid || table_done;
      end else begin
        window_value[p] = t_next[32*(p-8) +: 32];
        beyond[p] = table_last || table_done;
        known[p] = next_known;
      end
      above[p] = beyond[p] || window_value[p] >= current;
      equal[p] = !beyond[p] && window_value[p] == current;
      stop[p] = 4'(p) >= {1'b0, offset} && 4'(p) <= {1'b0, offset} + 4'd8 && (!known[p] || above[p]);
    end
  end

  // Mark the first table position at or above the row
  always_comb begin
    earlier = 1'b0;
    for (int p = 0; p < 15; p++) begin
      first[p] = stop[p] && !earlier;
      earlier = earlier || stop[p];
    end
  end

  assign stop_found = stop != '0;
  assign stop_known = (first & known) != '0;
  assign match = (first & equal) != '0;

  // Decide this cycle's step
  assign search = !stall && row_pending && !repeat_row;
  assign row_step = !stall && row_pending && (repeat_row || (stop_found && stop_known));
  assign skip_step = search && !stop_found;
  assign tail_step = !stall && !rows_more && table_valid;
  assign table_move = (search && stop_known && (first[14:8] != '0 || (first[7] && equal[7]))) || skip_step || tail_step;
  assign t_fill = t_buffer_count != 2'd0 && !table_valid && !table_done;
  assign t_pop = t_fill || (t_buffer_count != 2'd0 && table_move);

  // Encode the next table offset
  always_comb begin
    next_offset = offset;
    for (int p = 0; p < 15; p++) begin
      if (first[p]) begin
        next_offset = 3'(p) + 3'(equal[p]);
      end
    end
  end

  always_comb begin
    final_matched = matched;
    if (row_step && !repeat_row) begin
      final_matched = matched | (first[7:0] & equal[7:0]);
    end
  end

  // Pass control
  always_ff @(posedge pass_clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (s_last_taken && u_last_taken) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge pass_clk) begin
    if (rst || start) begin
      done <= 1'b0;
    end else begin
      done <= active && s_last_taken && u_last_taken;
    end
  end

  // Accept A' chunks into the buffer
  for (genvar lane = 0; lane < 8; lane++) begin : g_a_buffer_lane
    logic        a_buffer_clk;
    logic [31:0] a_buffer_q;

    // Gate the lane on an accepted chunk
    lkp_clock_gate u_gate_a_buffer (
      .clk         (clk),
      .enable      (rst | (build_pass & a_valid & a_ready)),
      .test_enable (test_enable),
      .gclk        (a_buffer_clk)
    );

    always_ff @(posedge a_buffer_clk) begin
      a_buffer_q <= a_data[32*lane +: 32];
    end

    assign a_buffer[32*lane +: 32] = a_buffer_q;
  end

  // Shift the current chunk one row a step
  always_ff @(posedge pass_clk) begin
    if (rst || start) begin
      a_buffer_valid <= 1'b0;
      a_count <= '0;
      a_chunks_left <= length[22:3];
      a_more <= !rst;
      a_ready <= !rst;
    end else begin
      if (a_valid && a_ready) begin
        a_buffer_valid <= 1'b1;
        a_chunks_left <= a_chunks_left - 1'b1;
        a_more <= a_chunks_left != 20'd1;
        a_ready <= 1'b0;
      end
      if (row_step ? a_reload_after_step : a_reload_idle) begin
        a_buffer_valid <= 1'b0;
        a_ready <= a_more;
        a_count <= 4'd8;
      end else if (row_step) begin
        a_count <= a_count - 1'b1;
      end
    end
  end

  // Prepare both next chunks so that the row step only selects between them
  assign a_reload_idle = a_buffer_valid && a_count == '0;
  assign a_reload_after_step = a_buffer_valid && a_count == 4'd1;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (a_reload_after_step) begin
        a_stepped[lane] = a_buffer[32*lane +: 32];
      end else if (lane < 7) begin
        a_stepped[lane] = a_lane[lane+1];
      end else begin
        a_stepped[lane] = a_lane[lane];
      end
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_a_lane
    logic        a_lane_clk;
    logic [31:0] a_lane_q;

    // Gate the lane while rows or a chunk are left
    lkp_clock_gate u_gate_a_lane (
      .clk         (clk),
      .enable      (rst | (build_pass & (a_buffer_valid | a_count != '0))),
      .test_enable (test_enable),
      .gclk        (a_lane_clk)
    );

    always_ff @(posedge a_lane_clk) begin
      if (row_step) begin
        a_lane_q <= a_stepped[lane];
      end else if (a_reload_idle) begin
        a_lane_q <= a_buffer[32*lane +: 32];
      end
    end

    assign a_lane[lane] = a_lane_q;
  end

  // Track rows and the previous value
  always_ff @(posedge pass_clk) begin
    if (rst || start) begin
      rows_left <= length;
      rows_more <= !rst;
      row_final <= 1'b0;
      first_row <= 1'b1;
      previous_unmatched <= 1'b0;
      nomatch_inc <= 1'b0;
    end else begin
      nomatch_inc <= row_step && (repeat_row ? previous_unmatched : !match);
      if (row_step) begin
        rows_left <= rows_left - 1'b1;
        rows_more <= !row_final;
        row_final <= rows_left == 23'd2;
        first_row <= 1'b0;
        if (!repeat_row) begin
          previous_unmatched <= !match;
        end
      end
    end
  end

  // Gate the previous value while rows are pending
  lkp_clock_gate u_gate_previous (
    .clk         (clk),
    .enable      (rst | (build_pass & row_pending)),
    .test_enable (test_enable),
    .gclk        (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    if (row_step) begin
      previous_value <= current;
    end
  end

  // Accept T chunks into a two-entry buffer whose head is the next chunk, with a registered ready
  assign t_push = t_valid && t_ready;

  always_ff @(posedge pass_clk) begin
    if (rst || start) begin
      t_buffer_count <= '0;
      t_chunks_left <= length[22:3];
      t_more <= !rst;
      t_ready <= !rst;
    end else begin
      t_buffer_count <= t_buffer_count + 2'(t_push) - 2'(t_pop);
      t_ready <= (t_push ? t_chunks_left != 20'd1 : t_more) && t_buffer_count + 2'(t_push) - 2'(t_pop) != 2'd2;
      if (t_push) begin
        t_chunks_left <= t_chunks_left - 1'b1;
        t_more <= t_chunks_left != 20'd1;
      end
    end
  end

  // Keep the buffer as a ring, so that a table move flips the head and moves no data
  assign t_next = t_buffer[t_head];

  always_ff @(posedge pass_clk) begin
    if (rst || start) begin
      t_head <= 1'b0;
      t_tail <= 1'b0;
    end else begin
      if (t_pop) begin
        t_head <= !t_head;
      end
      if (t_push) begin
        t_tail <= !t_tail;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_t_entry
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      logic        t_buffer_clk;
      logic [31:0] t_buffer_q;

      // Gate the lane on a push into this entry
      lkp_clock_gate u_gate_t_buffer (
        .clk         (clk),
        .enable      (rst | (build_pass & t_valid & t_ready & (t_tail == 1'(entry)))),
        .test_enable (test_enable),
        .gclk        (t_buffer_clk)
      );

      always_ff @(posedge t_buffer_clk) begin
        t_buffer_q <= t_data[32*lane +: 32];
      end

      assign t_buffer[entry][32*lane +: 32] = t_buffer_q;
    end
  end

  // Advance the table position and retire the current chunk
  always_ff @(posedge pass_clk) begin
    if (rst || start) begin
      table_valid <= 1'b0;
      offset <= '0;
      matched <= '0;
      retire_left <= length[22:3];
      table_done <= rst;
      table_last <= 1'b0;
    end else begin
      if (table_move) begin
        table_valid <= t_pop;
        offset <= tail_step ? 3'd0 : next_offset;
        matched <= skip_step || tail_step ? 8'b0 : {1'b0, first[14:8] & equal[14:8]};
        retire_left <= retire_left - 1'b1;
        table_done <= table_last;
        table_last <= retire_left == 20'd2;
      end else begin
        if (t_pop) begin
          table_valid <= 1'b1;
        end
        if (row_step && !repeat_row) begin
          offset <= next_offset;
          matched <= final_matched;
        end
      end
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_table_lane
    logic        table_clk;
    logic [31:0] table_q;

    // Gate the lane while the buffer holds a chunk
    lkp_clock_gate u_gate_table (
      .clk         (clk),
      .enable      (rst | (build_pass & t_buffer_count != '0)),
      .test_enable (test_enable),
      .gclk        (table_clk)
    );

    always_ff @(posedge table_clk) begin
      if (t_pop) begin
        table_q <= t_next[32*lane +: 32];
      end
    end

    assign table_lane[lane] = table_q;
  end

  // Hand the retired chunk and its unused lanes to the packer
  always_ff @(posedge pass_clk) begin
    if (rst || start) begin
      retire_valid <= 1'b0;
      retire_final <= 1'b0;
    end else if (!stall) begin
      retire_valid <= table_move;
      retire_final <= table_move && table_last;
    end
  end

  always_ff @(posedge pass_clk) begin
    if (table_move) begin
      retire_unused <= ~final_matched;
    end
  end

  // Clock the copy only after a pop, a hold or a reset, because at any other edge it already equals the current chunk
  always_ff @(posedge pass_clk) begin
    if (rst) begin
      retire_stale <= 1'b1;
    end else begin
      retire_stale <= t_pop || (stall && retire_valid);
    end
  end

  // Copy the current chunk, which leaves the retired one here after a move
  for (genvar lane = 0; lane < 8; lane++) begin : g_retire_lane
    logic        retire_clk;
    logic [31:0] retire_q;

    lkp_clock_gate u_gate_retire (
      .clk         (clk),
      .enable      (rst | (build_pass & retire_stale)),
      .test_enable (test_enable),
      .gclk        (retire_clk)
    );

    always_ff @(posedge retire_clk) begin
      if (!(stall && retire_valid)) begin
        retire_q <= table_lane[lane];
      end
    end

    assign retire_lane[lane] = retire_q;
  end

  // Assemble S' in a shift register, eight rows a chunk
  assign s_transfer = s_valid && s_ready;

  for (genvar lane = 0; lane < 8; lane++) begin : g_s_lane
    logic        s_clk;
    logic [31:0] s_q;

    // Gate the lane while rows are pending
    lkp_clock_gate u_gate_s_data (
      .clk         (clk),
      .enable      (rst | (build_pass & row_pending)),
      .test_enable (test_enable),
      .gclk        (s_clk)
    );

    always_ff @(posedge s_clk) begin
      if (row_step) begin
        s_q <= lane == 7 ? (repeat_row || !match ? HOLE : current) : s_data[32*((lane+1)%8) +: 32];
      end
    end

    assign s_data[32*lane +: 32] = s_q;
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

  // Compact the unused lanes of a retired chunk
  always_comb begin
    pack_count = '0;
    for (int lane = 0; lane < 8; lane++) begin
      rank[lane] = pack_count;
      pack_count = pack_count + 4'(retire_unused[lane]);
    end
    compact = '0;
    for (int out_lane = 0; out_lane < 8; out_lane++) begin
      for (int lane = out_lane; lane < 8; lane++) begin
        if (retire_unused[lane] && rank[lane] == 4'(out_lane)) begin
          compact[32*out_lane +: 32] = compact[32*out_lane +: 32] | retire_lane[lane];
        end
      end
    end
  end

  always_ff @(posedge pass_clk) begin
    if (rst || start) begin
      compact_valid <= 1'b0;
      compact_final <= 1'b0;
    end else if (!stall) begin
      compact_valid <= retire_valid;
      compact_final <= retire_valid && retire_final;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_compact_lane
    logic        compact_clk;
    logic [31:0] compact_lane_q;

    // Gate the lane while a retired chunk waits
    lkp_clock_gate u_gate_compact (
      .clk         (clk),
      .enable      (rst | (build_pass & retire_valid)),
      .test_enable (test_enable),
      .gclk        (compact_clk)
    );

    always_ff @(posedge compact_clk) begin
      if (!stall && retire_valid) begin
        compact_lane_q <= compact[32*lane +: 32];
      end
    end

    assign compact_q[32*lane +: 32] = compact_lane_q;
  end

  always_ff @(posedge pass_clk) begin
    if (!stall && retire_valid) begin
      compact_count <= pack_count;
    end
  end

  // Append them behind the held values
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      held_masked[32*lane +: 32] = 4'(lane) < fill ? held[32*lane +: 32] : 32'b0;
    end
  end

  assign combined = ({256'b0, compact_q} << (32 * fill)) | {256'b0, held_masked};
  assign total = {1'b0, fill} + {1'b0, compact_count};

  // Send a chunk once a value follows it, so that the last chunk can carry u_last
  assign u_transfer = u_valid && u_ready;

  always_ff @(posedge pass_clk) begin
    if (rst || start) begin
      fill <= '0;
      flush_pending <= 1'b0;
      u_valid <= 1'b0;
      u_last <= 1'b0;
      u_last_taken <= 1'b0;
    end else begin
      if (u_transfer) begin
        u_valid <= 1'b0;
        u_last <= 1'b0;
        u_last_taken <= u_last;
      end
      if (!stall && compact_valid) begin
        flush_pending <= compact_final;
        if (total > 5'd8) begin
          fill <= 4'(total - 5'd8);
          u_valid <= 1'b1;
        end else begin
          fill <= total[3:0];
        end
      end else if (!stall && flush_pending) begin
        flush_pending <= 1'b0;
        u_valid <= 1'b1;
        u_last <= 1'b1;
      end
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_pack_lane
    logic        pack_clk;
    logic [31:0] u_q;
    logic [31:0] held_q;

    // Gate the lane while packed values or a flush wait
    lkp_clock_gate u_gate_pack (
      .clk         (clk),
      .enable      (rst | (build_pass & (compact_valid | flush_pending))),
      .test_enable (test_enable),
      .gclk        (pack_clk)
    );

    always_ff @(posedge pack_clk) begin
      if (!stall && compact_valid) begin
        if (total > 5'd8) begin
          u_q <= combined[32*lane +: 32];
          held_q <= combined[256+32*lane +: 32];
        end else begin
          held_q <= combined[32*lane +: 32];
        end
      end else if (!stall && flush_pending) begin
        u_q <= held_masked[32*lane +: 32];
      end
    end

    assign u_data[32*lane +: 32] = u_q;
    assign held[32*lane +: 32] = held_q;
  end

endmodule
