// Quotient terms and term port

module lkp_quotient (
  input  logic        clk,
  input  logic        test_enable,
  input  logic   [3:0] pass_clock_enable,
  input  logic        rst,
  input  logic        rst_gate,
  input  logic [31:0] beta,
  input  logic [31:0] gamma,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_a,
  input  logic [31:0] in_s,
  input  logic [31:0] in_a_sorted,
  input  logic [31:0] in_s_sorted,
  input  logic        in_last,
  output logic        term_valid,
  input  logic        term_ready,
  output logic [31:0] term_num,
  output logic [31:0] term_den,
  output logic        term_last,
  output logic        idle
);

  localparam logic [31:0] MODULUS = 32'h78000001;

  // Size the FIFO to the credit loop (two operand stages, the multiplier, the FIFO write and the pop) for a row a cycle
  localparam int MULTIPLIER_LATENCY = 6;
  localparam int FIFO_DEPTH = MULTIPLIER_LATENCY + 4;
  localparam int POINTER_WIDTH = $clog2(FIFO_DEPTH);
  localparam int COUNT_WIDTH = $clog2(FIFO_DEPTH + 1);

  logic                     accept;
  logic [COUNT_WIDTH-1:0]   credit_count;

  logic                     input_valid_q;
  logic [31:0]              input_a_q;
  logic [31:0]              input_s_q;
  logic [31:0]              input_a_sorted_q;
  logic [31:0]              input_s_sorted_q;

  logic [31:0]              a_plus_beta;
  logic [31:0]              s_plus_gamma;
  logic [31:0]              a_sorted_plus_beta;
  logic [31:0]              s_sorted_plus_gamma;
  logic                     factor_valid_q;
  logic [31:0]              a_plus_beta_q;
  logic [31:0]              s_plus_gamma_q;
  logic [31:0]              a_sorted_plus_beta_q;
  logic [31:0]              s_sorted_plus_gamma_q;

  logic [MULTIPLIER_LATENCY+1:0] last_pipe_q;

  logic                     product_valid;
  logic                     num_valid;
  logic                     den_valid;
  logic [31:0]              num_product;
  logic [31:0]              den_product;

  logic [64:0]              fifo_entry [FIFO_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   fifo_count;
  logic                     fifo_pop;
  logic [64:0]              fifo_head;

  logic [64:0]              skid_entry [2];
  logic [64:0]              first_skid;
  logic [64:0]              second_skid;
  logic [1:0]               skid_count;
  logic [1:0]               skid_kept;
  logic                     taken;

  logic [64:0]              next_term;
  logic                     next_valid;
  logic                     next_valid_q;
  logic                     term_valid_q;
  logic                     term_last_q;
  logic                     term_valid_before_q;
  logic                     term_ready_q;

  logic                     fill_pass;
  logic                     pass_clk;
  logic                     input_clk;
  logic                     factor_clk;
  logic [FIFO_DEPTH-1:0]    entry_clk;
  logic                     first_skid_clk;
  logic                     second_skid_clk;

  // Gate the unit outside FILL passes
  assign fill_pass = pass_clock_enable[3];

  lkp_clock_gate u_gate_pass (
    .clk         (clk),
    .enable      (rst | fill_pass),
    .test_enable (test_enable),
    .gclk        (pass_clk)
  );

  // Grant a row while a FIFO slot is free for it
  assign in_ready = credit_count < COUNT_WIDTH'(FIFO_DEPTH);
  assign accept = in_valid && in_ready;

  always_ff @(posedge pass_clk) begin
    if (rst) begin
      credit_count <= '0;
    end else begin
      credit_count <= credit_count + COUNT_WIDTH'(accept) - COUNT_WIDTH'(fifo_pop);
    end
  end

  // Register the row with operands at or above p replaced by 0
  always_ff @(posedge pass_clk) begin
    if (rst) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= accept;
    end
  end

  lkp_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (rst | (fill_pass & accept)),
    .test_enable (test_enable),
    .gclk        (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_a_q <= in_a < MODULUS ? in_a : 32'b0;
    input_s_q <= in_s < MODULUS ? in_s : 32'b0;
    input_a_sorted_q <= in_a_sorted < MODULUS ? in_a_sorted : 32'b0;
    input_s_sorted_q <= in_s_sorted < MODULUS ? in_s_sorted : 32'b0;
  end

  // Add beta and gamma
  lkp_add_mod u_add_a (
    .a   (input_a_q),
    .b   (beta),
    .sum (a_plus_beta)
  );

  lkp_add_mod u_add_s (
    .a   (input_s_q),
    .b   (gamma),
    .sum (s_plus_gamma)
  );

  lkp_add_mod u_add_a_sorted (
    .a   (input_a_sorted_q),
    .b   (beta),
    .sum (a_sorted_plus_beta)
  );

  lkp_add_mod u_add_s_sorted (
    .a   (input_s_sorted_q),
    .b   (gamma),
    .sum (s_sorted_plus_gamma)
  );

  always_ff @(posedge pass_clk) begin
    if (rst) begin
      factor_valid_q <= 1'b0;
    end else begin
      factor_valid_q <= input_valid_q;
    end
  end

  lkp_clock_gate u_gate_factor (
    .clk         (clk),
    .enable      (rst | (fill_pass & input_valid_q)),
    .test_enable (test_enable),
    .gclk        (factor_clk)
  );

  always_ff @(posedge factor_clk) begin
    a_plus_beta_q <= a_plus_beta;
    s_plus_gamma_q <= s_plus_gamma;
    a_sorted_plus_beta_q <= a_sorted_plus_beta;
    s_sorted_plus_gamma_q <= s_sorted_plus_gamma;
  end

  // Carry the last flag alongside the operands and products
  always_ff @(posedge pass_clk) begin
    last_pipe_q <= {last_pipe_q[MULTIPLIER_LATENCY:0], in_last};
  end

  // Multiply
  lkp_mul_mod u_mul_num (
    .clk         (clk),
    .pass_clk    (pass_clk),
    .test_enable (test_enable),
    .pass_enable (fill_pass),
    .rst         (rst),
    .in_valid    (factor_valid_q),
    .a           (a_plus_beta_q),
    .b           (s_plus_gamma_q),
    .out_valid   (num_valid),
    .product     (num_product)
  );

  lkp_mul_mod u_mul_den (
    .clk         (clk),
    .pass_clk    (pass_clk),
    .test_enable (test_enable),
    .pass_enable (fill_pass),
    .rst         (rst),
    .in_valid    (factor_valid_q),
    .a           (a_sorted_plus_beta_q),
    .b           (s_sorted_plus_gamma_q),
    .out_valid   (den_valid),
    .product     (den_product)
  );

  assign product_valid = num_valid && den_valid;

  // Write every product into the FIFO, which the credits keep from overflowing
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    logic [64:0] entry_q;

    // Gate the entry on a write at its address
    lkp_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (rst | (fill_pass & product_valid & (write_pointer == POINTER_WIDTH'(entry)))),
      .test_enable (test_enable),
      .gclk        (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      entry_q <= {last_pipe_q[MULTIPLIER_LATENCY+1], num_product, den_product};
    end

    assign fifo_entry[entry] = entry_q;
  end

  always_ff @(posedge pass_clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (product_valid) begin
        write_pointer <= write_pointer == POINTER_WIDTH'(FIFO_DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (fifo_pop) begin
        read_pointer <= read_pointer == POINTER_WIDTH'(FIFO_DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      fifo_count <= fifo_count + COUNT_WIDTH'(product_valid) - COUNT_WIDTH'(fifo_pop);
    end
  end

  // Read the head entry over the entries alone, because the pointer has more codes than the FIFO has entries
  always_comb begin
    fifo_head = fifo_entry[0];
    for (int entry = 1; entry < FIFO_DEPTH; entry++) begin
      if (read_pointer == POINTER_WIDTH'(entry)) begin
        fifo_head = fifo_entry[entry];
      end
    end
  end

  // Account a term taken at the previous edge, since the port ready arrives registered
  assign taken = (!term_valid_before_q || term_ready_q) && next_valid_q;
  assign skid_kept = skid_count - 2'(taken);
  assign fifo_pop = fifo_count != '0 && skid_kept != 2'd2;

  // Refill the skid buffer from the FIFO
  always_ff @(posedge pass_clk) begin
    if (rst) begin
      skid_count <= '0;
    end else begin
      skid_count <= skid_kept + 2'(fifo_pop);
    end
  end

  // Gate each skid entry on its own load
  lkp_clock_gate u_gate_first_skid (
    .clk         (clk),
    .enable      (rst | (fill_pass & (taken | skid_count == 2'd0))),
    .test_enable (test_enable),
    .gclk        (first_skid_clk)
  );

  always_ff @(posedge first_skid_clk) begin
    first_skid <= taken && skid_count == 2'd2 ? second_skid : fifo_head;
  end

  lkp_clock_gate u_gate_second_skid (
    .clk         (clk),
    .enable      (rst | (fill_pass & skid_kept == 2'd1)),
    .test_enable (test_enable),
    .gclk        (second_skid_clk)
  );

  always_ff @(posedge second_skid_clk) begin
    second_skid <= fifo_head;
  end

  assign skid_entry[0] = first_skid;
  assign skid_entry[1] = second_skid;

  // Offer the entry after the one taken at the previous edge
  assign next_term = taken ? skid_entry[1] : skid_entry[0];
  assign next_valid = taken ? skid_count == 2'd2 : skid_count != 2'd0;

  always_ff @(posedge pass_clk) begin
    if (rst) begin
      next_valid_q <= 1'b0;
      term_valid_before_q <= 1'b0;
    end else begin
      next_valid_q <= next_valid;
      term_valid_before_q <= term_valid_q;
    end
  end

  always_ff @(posedge pass_clk) begin
    term_ready_q <= term_ready;
  end

  // Port registers, held by term_ready alone
  always_ff @(posedge pass_clk) begin
    if (rst) begin
      term_valid_q <= 1'b0;
    end else if (!term_valid_q || term_ready) begin
      term_valid_q <= next_valid;
    end
  end

  // Clear the last flag whenever no term is offered, because the neighbor may sample it as a control bit
  always_ff @(posedge pass_clk) begin
    if (rst) begin
      term_last_q <= 1'b0;
    end else if (!term_valid_q || term_ready) begin
      term_last_q <= next_valid && next_term[64];
    end
  end

  always_ff @(posedge pass_clk) begin
    if (!term_valid_q || term_ready) begin
      term_num <= next_term[63:32];
      term_den <= next_term[31:0];
    end
  end

  assign term_valid = term_valid_q && !rst_gate;
  assign term_last = term_last_q && !rst_gate;

  assign idle = credit_count == '0 && skid_count == 2'd0 && !term_valid_q;

endmodule
