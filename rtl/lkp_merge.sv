// Two-context run merger
module lkp_merge #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                test_enable,
  input  logic           [3:0] pass_clock_enable,
  input  logic                rst,
  input  logic                phase,
  input  logic                start,
  input  logic                external,
  input  logic [3:0]          level,
  input  logic [4:0]          log2_run_chunks,
  input  logic [4:0]          log2_pairs,
  input  logic                source_bank,
  input  logic [32*LANES-1:0] source_data,
  input  logic [32*LANES-1:0] prefetch_data_0,
  input  logic [32*LANES-1:0] prefetch_data_1,
  input  logic [1:0]          prefetch_available,
  output logic                bank_read,
  output logic [$clog2(2048/LANES)-1:0] bank_read_address,
  output logic [1:0]          prefetch_read,
  output logic                bank_write,
  output logic                bank_write_bank,
  output logic [$clog2(2048/LANES)-1:0] bank_write_address,
  output logic [32*LANES-1:0] bank_write_data,
  output logic                out_valid,
  input  logic                out_ready,
  output logic [32*LANES-1:0] out_data,
  output logic                out_last,
  output logic                reads_done,
  output logic                steps_done,
  output logic                busy
);

  localparam int WIDTH = 32 * LANES;
  localparam int CHUNKS = 2048 / LANES;
  localparam int HALF = CHUNKS / 2;
  localparam int ADDRESS_BITS = $clog2(CHUNKS);
  localparam int LAST_LEVEL = ADDRESS_BITS - 1;
  localparam int RUN_BITS = 20;
  localparam int PAIR_BITS = 11;

  // Reverse the lane order of a chunk
  function automatic logic [WIDTH-1:0] lanes_reversed(input logic [WIDTH-1:0] data);
    for (int lane = 0; lane < LANES; lane++) begin
      lanes_reversed[32*lane +: 32] = data[32*(LANES-1-lane) +: 32];
    end
  endfunction

  // Sort each half of a bitonic sequence by one compare level
  function automatic logic [WIDTH-1:0] half_clean(input logic [WIDTH-1:0] data, input int distance);
    logic [31:0] low;
    logic [31:0] high;
    half_clean = data;
    for (int lane = 0; lane < LANES; lane++) begin
      if ((lane & distance) == 0) begin
        low = data[32*lane +: 32];
        high = data[32*(lane + distance) +: 32];
        half_clean[32*lane +: 32] = (high < low) ? high : low;
        half_clean[32*(lane + distance) +: 32] = (high < low) ? low : high;
      end
    end
  endfunction

  // Pass setup
  logic                    external_q;
  logic                    source_bank_q;
  logic                    last_pass_q;
  logic [RUN_BITS-1:0]     run_mask_q;
  logic [ADDRESS_BITS-1:0] run_size_q;

  // Context state
  logic [1:0]              active_q;
  logic [1:0]              flush_q;
  logic [1:0]              first_q;
  // Pack the head flags, because synthesis reads a flag set alone in an array row as a write with unknown bits
  logic [1:0][1:0]         head_valid_q;
  logic [1:0]              exhausted_q [2];
  logic [1:0]              run_last_q [2];
  logic [RUN_BITS-1:0]     run_count_q [2][2];
  logic [ADDRESS_BITS-1:0] pair_count_q [2];
  logic [PAIR_BITS-1:0]    pairs_left_q [2];
  logic [ADDRESS_BITS-1:0] read_pointer_q [2][2];
  logic [ADDRESS_BITS-1:0] write_pointer_q [2];

  // Head chunks and the keys of context 1
  logic [WIDTH-1:0]        head_q [2][2];
  logic [31:0]             key_q [2];
  logic [WIDTH-1:0]        head_next [2];

  // Pending reads
  logic [1:0]              pending_q;
  logic                    pending_context_q;

  // Step decision for the context of this cycle
  logic                    context_id;
  logic                    final_step;
  logic                    heads_ready;
  logic                    room;
  logic                    can_step;
  logic                    consume;
  logic                    write_out;
  logic                    preload;
  logic                    less_0;
  logic                    less_1;
  logic                    less;
  logic                    force_one;
  logic                    force_zero;
  logic                    select;
  logic                    pair_end;
  logic [1:0]              read_run;
  logic                    reverse_now;

  // Merge loop
  logic [WIDTH-1:0]        chunk_next;
  logic [WIDTH-1:0]        chunk_q;
  logic                    chunk_flush_q;
  logic                    chunk_bubble_q;
  logic                    chunk_write_q;
  logic                    chunk_reverse_q;
  logic                    chunk_last_q;
  logic [ADDRESS_BITS-1:0] chunk_address_q;
  logic                    chunk_bank_q;
  logic [WIDTH-1:0]        kept_q;
  logic [WIDTH-1:0]        low_q;
  logic [WIDTH-1:0]        high_q;
  logic                    half_write_q;
  logic                    half_reverse_q;
  logic                    half_last_q;
  logic [ADDRESS_BITS-1:0] half_address_q;
  logic                    half_bank_q;
  logic [WIDTH-1:0]        first_low;
  logic [WIDTH-1:0]        first_high;
  logic [WIDTH-1:0]        low_next;
  logic [WIDTH-1:0]        high_next;
  logic [WIDTH-1:0]        sorted_low;
  logic [WIDTH-1:0]        sorted_high;
  logic [WIDTH-1:0]        result;

  // Output queue
  logic [1:0]              queue_valid_q;
  logic [WIDTH-1:0]        queue_data_q [2];
  logic [1:0]              queue_last_q;
  logic [ADDRESS_BITS-1:0] queue_address_q [2];
  logic [1:0]              queue_bank_q;
  logic [1:0]              queue_reverse_q;
  logic                    queue_read_q;
  logic                    queue_write_q;
  logic                    head_valid;
  logic                    writes_pending;
  logic                    pop;
  logic [1:0]              queue_count;
  logic [1:0]              in_flight;

  // Gated clocks
  logic                    pass_enable;
  logic                    setup_enable;
  logic                    context_enable;
  logic                    loop_enable;
  logic                    low_enable;
  logic                    pass_clk;
  logic                    setup_clk;
  logic                    context_clk;
  logic                    pointer_clk;
  logic [LANES-1:0]        loop_clk;
  logic [LANES-1:0]        low_clk;

  assign context_id = phase;

  // Decide whether the context steps
  assign final_step = flush_q[context_id] && (pairs_left_q[context_id] == '0);
  assign heads_ready = (head_valid_q[context_id][0] || exhausted_q[context_id][0])
                    && (head_valid_q[context_id][1] || exhausted_q[context_id][1]);
  assign queue_count = {1'b0, queue_valid_q[0]} + {1'b0, queue_valid_q[1]};
  assign in_flight = {1'b0, chunk_write_q} + {1'b0, half_write_q};
  assign room = !external_q || ({1'b0, queue_count} + {1'b0, in_flight} < 3'd2);
  assign can_step = active_q[context_id] && room && (final_step || heads_ready);
  assign consume = can_step && !final_step;
  assign write_out = can_step && (!flush_q[context_id] || (!first_q[context_id] && !last_pass_q));

  // Preload the first heads once the previous pass has written its last chunk to this bank
  assign writes_pending = chunk_write_q || half_write_q || (|queue_valid_q);
  assign preload = first_q[context_id] && !consume && active_q[context_id] && !writes_pending
                && !(head_valid_q[context_id][0] && head_valid_q[context_id][1]);

  // Compare the first values of both heads
  assign less_0 = head_q[0][1][31:0] < head_q[0][0][31:0];
  assign less_1 = key_q[1] < key_q[0];
  assign less = context_id ? less_1 : less_0;

  // Force the run when one is exhausted, or pick the missing head while preloading
  assign force_one = consume ? exhausted_q[context_id][0] : head_valid_q[context_id][0];
  assign force_zero = consume ? exhausted_q[context_id][1] : !head_valid_q[context_id][0];
  assign select = force_one || (!force_zero && less);

  // Read the next chunk of the selected run, past the end of the last pair too, where it is harmless
  assign bank_read = !external_q && (consume || preload);
  assign bank_read_address = select ? read_pointer_q[context_id][1] : read_pointer_q[context_id][0];

  // Refill from the prefetch SRAMs in the read slot of context 0
  always_comb begin
    for (int run = 0; run < 2; run++) begin
      prefetch_read[run] = external_q && !phase && active_q[0] && prefetch_available[run]
                        && ((consume && (select == run[0])) || !head_valid_q[0][run]);
    end
  end

  always_comb begin
    read_run = 2'b00;
    if (external_q) begin
      read_run = prefetch_read;
    end else if (bank_read) begin
      read_run[select] = 1'b1;
    end
  end

  assign pair_end = last_pass_q ? (pair_count_q[context_id] == ADDRESS_BITS'(HALF))
                                : (run_last_q[context_id][select] && exhausted_q[context_id][!select]);

  // Gate the control flags on SORT and MERGE passes
  assign pass_enable = rst || pass_clock_enable[0] || pass_clock_enable[1];

  lkp_clock_gate u_gate_pass (
    .clk         (clk),
    .enable      (pass_enable),
    .test_enable (test_enable),
    .gclk        (pass_clk)
  );

  // Load the pass setup
  assign setup_enable = rst || start;

  lkp_clock_gate u_gate_setup (
    .clk         (clk),
    .enable      (setup_enable),
    .test_enable (test_enable),
    .gclk        (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    external_q <= external;
    source_bank_q <= source_bank;
    last_pass_q <= !external && (level == 4'(LAST_LEVEL));
    run_mask_q <= external ? RUN_BITS'((1 << log2_run_chunks) - 1) : RUN_BITS'((1 << level) - 1);
    run_size_q <= ADDRESS_BITS'(1 << level);
  end

  // Step the contexts
  always_ff @(posedge pass_clk) begin
    if (rst) begin
      active_q <= 2'b00;
    end else if (start) begin
      active_q <= external ? 2'b01 : 2'b11;
    end else if (can_step && final_step) begin
      active_q[context_id] <= 1'b0;
    end
  end

  // Gate the context state while a context runs or a read of it returns
  assign context_enable = rst || start || (|active_q) || (|pending_q);

  lkp_clock_gate u_gate_context (
    .clk         (clk),
    .enable      (context_enable),
    .test_enable (test_enable),
    .gclk        (context_clk)
  );

  lkp_clock_gate u_gate_pointer (
    .clk         (clk),
    .enable      (context_enable),
    .test_enable (test_enable),
    .gclk        (pointer_clk)
  );

  always_ff @(posedge context_clk) begin
    if (start) begin
      for (int context_index = 0; context_index < 2; context_index++) begin
        flush_q[context_index] <= 1'b1;
        first_q[context_index] <= 1'b1;
        head_valid_q[context_index] <= 2'b00;
        exhausted_q[context_index] <= 2'b00;
        run_last_q[context_index] <= external ? {2{log2_run_chunks == 5'd0}} : {2{level == 4'd0}};
        run_count_q[context_index][0] <= '0;
        run_count_q[context_index][1] <= '0;
        pair_count_q[context_index] <= '0;
        if (external) begin
          pairs_left_q[context_index] <= PAIR_BITS'(1 << log2_pairs);
        end else if (level == 4'(LAST_LEVEL)) begin
          pairs_left_q[context_index] <= PAIR_BITS'(1);
        end else begin
          pairs_left_q[context_index] <= PAIR_BITS'((HALF >> 1) >> level);
        end
      end
    end else begin
      // Open and close pairs
      if (can_step && flush_q[context_id]) begin
        first_q[context_id] <= 1'b0;
        flush_q[context_id] <= 1'b0;
        if (!final_step) begin
          pairs_left_q[context_id] <= pairs_left_q[context_id] - 1'b1;
        end
      end

      // Count the consumed chunk
      if (consume) begin
        head_valid_q[context_id][select] <= 1'b0;
        if (run_last_q[context_id][select]) begin
          exhausted_q[context_id][select] <= 1'b1;
          run_count_q[context_id][select] <= '0;
          run_last_q[context_id][select] <= (run_mask_q == '0);
        end else begin
          run_count_q[context_id][select] <= run_count_q[context_id][select] + 1'b1;
          run_last_q[context_id][select] <= (run_count_q[context_id][select] + 1'b1 == run_mask_q);
        end
        pair_count_q[context_id] <= pair_count_q[context_id] + 1'b1;
        if (pair_end) begin
          flush_q[context_id] <= 1'b1;
          exhausted_q[context_id] <= 2'b00;
          pair_count_q[context_id] <= '0;
        end
      end

      // Capture the read data a cycle after the read
      for (int run = 0; run < 2; run++) begin
        if (pending_q[run]) begin
          head_valid_q[pending_context_q][run] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge pointer_clk) begin
    if (start) begin
      if (!external && (level == 4'(LAST_LEVEL))) begin
        read_pointer_q[0][0] <= '0;
        read_pointer_q[0][1] <= ADDRESS_BITS'(HALF);
        read_pointer_q[1][0] <= ADDRESS_BITS'(HALF - 1);
        read_pointer_q[1][1] <= ADDRESS_BITS'(CHUNKS - 1);
        write_pointer_q[0] <= '0;
        write_pointer_q[1] <= ADDRESS_BITS'(CHUNKS - 1);
      end else begin
        read_pointer_q[0][0] <= '0;
        read_pointer_q[0][1] <= ADDRESS_BITS'(1 << level);
        read_pointer_q[1][0] <= ADDRESS_BITS'(HALF);
        read_pointer_q[1][1] <= ADDRESS_BITS'(HALF + (1 << level));
        write_pointer_q[0] <= '0;
        write_pointer_q[1] <= ADDRESS_BITS'(HALF);
      end
    end else begin
      // Advance the read pointer of the run just read
      if (bank_read) begin
        if (last_pass_q && context_id) begin
          read_pointer_q[context_id][select] <= read_pointer_q[context_id][select] - 1'b1;
        end else if (!last_pass_q
                     && ((read_pointer_q[context_id][select] & run_mask_q[ADDRESS_BITS-1:0])
                         == run_mask_q[ADDRESS_BITS-1:0])) begin
          read_pointer_q[context_id][select] <= read_pointer_q[context_id][select] + run_size_q + 1'b1;
        end else begin
          read_pointer_q[context_id][select] <= read_pointer_q[context_id][select] + 1'b1;
        end
      end

      // Give each written chunk its address when the step is taken
      if (write_out) begin
        if (last_pass_q && context_id) begin
          write_pointer_q[1] <= write_pointer_q[1] - 1'b1;
        end else begin
          write_pointer_q[context_id] <= write_pointer_q[context_id] + 1'b1;
        end
      end
    end
  end

  // Track reads in flight
  always_ff @(posedge pass_clk) begin
    if (rst || start) begin
      pending_q <= 2'b00;
    end else begin
      pending_q <= read_run;
    end
    pending_context_q <= context_id;
  end

  // Register read data next to the network, with a gate for each lane of each head
  assign head_next[0] = external_q ? prefetch_data_0 : source_data;
  assign head_next[1] = external_q ? prefetch_data_1 : source_data;

  for (genvar context_index = 0; context_index < 2; context_index++) begin : g_head
    for (genvar run = 0; run < 2; run++) begin : g_run
      logic             head_enable;
      logic [LANES-1:0] head_clk;

      assign head_enable = rst || (pending_q[run] && (pending_context_q == 1'(context_index)));

      for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [31:0] data_q;

        lkp_clock_gate u_gate_head (
          .clk         (clk),
          .enable      (head_enable),
          .test_enable (test_enable),
          .gclk        (head_clk[lane])
        );

        always_ff @(posedge head_clk[lane]) begin
          data_q <= head_next[run][32*lane +: 32];
        end

        assign head_q[context_index][run][32*lane +: 32] = data_q;
      end

      // Keep the compare keys of context 1, complemented from the top lane in the last pass
      if (context_index == 1) begin : g_key
        logic [31:0] data_q;

        always_ff @(posedge head_clk[0]) begin
          data_q <= last_pass_q ? ~source_data[WIDTH-1 -: 32] : source_data[31:0];
        end

        assign key_q[run] = data_q;
      end
    end
  end

  // Take the selected head into the loop, reversed for the half cleaner
  assign reverse_now = last_pass_q && context_id;

  assign chunk_next = reverse_now ? ~head_q[context_id][select] : lanes_reversed(head_q[context_id][select]);

  // Run the loop only while a context is active, since every kept value is dead once both have finished
  assign loop_enable = rst || (|active_q);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_loop
    logic [31:0] chunk_data_q;
    logic [31:0] high_data_q;
    logic [31:0] kept_data_q;

    lkp_clock_gate u_gate_loop (
      .clk         (clk),
      .enable      (loop_enable),
      .test_enable (test_enable),
      .gclk        (loop_clk[lane])
    );

    always_ff @(posedge loop_clk[lane]) begin
      chunk_data_q <= chunk_next[32*lane +: 32];
      high_data_q <= high_next[32*lane +: 32];
      kept_data_q <= sorted_high[32*lane +: 32];
    end

    assign chunk_q[32*lane +: 32] = chunk_data_q;
    assign high_q[32*lane +: 32] = high_data_q;
    assign kept_q[32*lane +: 32] = kept_data_q;
  end

  always_ff @(posedge loop_clk[0]) begin
    chunk_reverse_q <= reverse_now;
    chunk_last_q <= flush_q[context_id];
    chunk_address_q <= write_pointer_q[context_id];
    chunk_bank_q <= !source_bank_q;
  end

  always_ff @(posedge pass_clk) begin
    if (rst) begin
      chunk_flush_q <= 1'b0;
      chunk_bubble_q <= 1'b1;
      chunk_write_q <= 1'b0;
    end else begin
      chunk_flush_q <= can_step && flush_q[context_id];
      chunk_bubble_q <= !can_step;
      chunk_write_q <= write_out;
    end
  end

  // Split kept and new values, a bubble keeps the values and a flush sends them
  always_comb begin
    logic lower;
    for (int lane = 0; lane < LANES; lane++) begin
      lower = chunk_flush_q || (!chunk_bubble_q && (kept_q[32*lane +: 32] < chunk_q[32*lane +: 32]));
      first_low[32*lane +: 32] = lower ? kept_q[32*lane +: 32] : chunk_q[32*lane +: 32];
      first_high[32*lane +: 32] = lower ? chunk_q[32*lane +: 32] : kept_q[32*lane +: 32];
    end
  end

  // Run the second level before the loop register
  assign low_next = half_clean(first_low, LANES / 2);
  assign high_next = half_clean(first_high, LANES / 2);

  // Take the low half only for a chunk that is written
  assign low_enable = rst || chunk_write_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_low
    logic [31:0] data_q;

    lkp_clock_gate u_gate_low (
      .clk         (clk),
      .enable      (low_enable),
      .test_enable (test_enable),
      .gclk        (low_clk[lane])
    );

    always_ff @(posedge low_clk[lane]) begin
      data_q <= low_next[32*lane +: 32];
    end

    assign low_q[32*lane +: 32] = data_q;
  end

  always_ff @(posedge low_clk[0]) begin
    half_reverse_q <= chunk_reverse_q;
    half_last_q <= chunk_last_q;
    half_address_q <= chunk_address_q;
    half_bank_q <= chunk_bank_q;
  end

  always_ff @(posedge pass_clk) begin
    if (rst) begin
      half_write_q <= 1'b0;
    end else begin
      half_write_q <= chunk_write_q;
    end
  end

  // Finish both halves
  always_comb begin
    sorted_low = low_q;
    sorted_high = high_q;
    for (int stage = 2; stage <= $clog2(LANES); stage++) begin
      sorted_low = half_clean(sorted_low, LANES >> stage);
      sorted_high = half_clean(sorted_high, LANES >> stage);
    end
  end

  // Queue the results in two fixed entries, so that the network output passes only an enable
  assign head_valid = queue_valid_q[queue_read_q];
  assign pop = head_valid && (!external_q || out_ready);

  always_ff @(posedge pass_clk) begin
    if (rst) begin
      queue_valid_q <= 2'b00;
      queue_read_q <= 1'b0;
      queue_write_q <= 1'b0;
    end else begin
      if (pop) begin
        queue_valid_q[queue_read_q] <= 1'b0;
        queue_read_q <= ~queue_read_q;
      end
      if (half_write_q) begin
        queue_valid_q[queue_write_q] <= 1'b1;
        queue_write_q <= ~queue_write_q;
      end
    end
  end

  // Gate each lane of each entry on the write of that entry
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic                    queue_enable;
    logic [LANES-1:0]        queue_clk;
    logic                    last_q;
    logic [ADDRESS_BITS-1:0] address_q;
    logic                    bank_q;
    logic                    reverse_q;

    assign queue_enable = rst || (half_write_q && (queue_write_q == 1'(entry)));

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic [31:0] data_q;

      lkp_clock_gate u_gate_queue (
        .clk         (clk),
        .enable      (queue_enable),
        .test_enable (test_enable),
        .gclk        (queue_clk[lane])
      );

      always_ff @(posedge queue_clk[lane]) begin
        data_q <= sorted_low[32*lane +: 32];
      end

      assign queue_data_q[entry][32*lane +: 32] = data_q;
    end

    always_ff @(posedge queue_clk[0]) begin
      last_q <= half_last_q;
      address_q <= half_address_q;
      bank_q <= half_bank_q;
      reverse_q <= half_reverse_q;
    end

    assign queue_last_q[entry] = last_q;
    assign queue_address_q[entry] = address_q;
    assign queue_bank_q[entry] = bank_q;
    assign queue_reverse_q[entry] = reverse_q;
  end

  // Undo the complement of the backward context
  assign result = queue_reverse_q[queue_read_q] ? ~lanes_reversed(queue_data_q[queue_read_q])
                                                : queue_data_q[queue_read_q];

  // Write in-tile results to the other bank
  assign bank_write = head_valid && !external_q;
  assign bank_write_address = queue_address_q[queue_read_q];
  assign bank_write_bank = queue_bank_q[queue_read_q];
  assign bank_write_data = result;

  // Offer external results to the output stream
  assign out_valid = head_valid && external_q;
  assign out_data = result;
  assign out_last = queue_last_q[queue_read_q];

  // Report when neither context will read again
  assign reads_done = !start
                   && (!active_q[0] || (flush_q[0] && (pairs_left_q[0] == '0)))
                   && (!active_q[1] || (flush_q[1] && (pairs_left_q[1] == '0)));
  assign steps_done = !start && (active_q == 2'b00);
  assign busy = start || (|active_q) || chunk_write_q || half_write_q || (|queue_valid_q);

endmodule
