// Field multiplier modulo p

module lkp_mul_mod (
  input  logic        clk,
  input  logic        pass_clk,
  input  logic        test_enable,
  input  logic        pass_enable,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        out_valid,
  output logic [31:0] product
);

  localparam int LATENCY = 6;
  localparam int TREE_LEVELS = 8;
  localparam int FIRST_LEVELS = 5;

  // Bits that the first five carry-save levels can set in each of the five rows left
  localparam int SPLIT_LOW [5] = '{0, 6, 15, 22, 30};
  localparam int SPLIT_HIGH [5] = '{53, 45, 60, 59, 60};

  // Reduction constants modulo 2^33: 2 restores the two negated terms, and the second also subtracts p
  localparam logic [32:0] REMAINDER_OFFSET = 33'h000000002;
  localparam logic [32:0] REDUCED_OFFSET = 33'h188000001;

  function automatic logic [63:0] save_sum(input logic [63:0] x, input logic [63:0] y, input logic [63:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [63:0] save_carry(input logic [63:0] x, input logic [63:0] y, input logic [63:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Count the rows left after a number of carry-save levels
  function automatic int tree_rows(input int level);
    int rows;
    rows = 31;
    for (int step = 0; step < level; step++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  logic [LATENCY-1:0] valid_q;

  logic [63:0] partial [31];
  logic [63:0] split_q [31];
  logic [63:0] product_sum;
  logic [63:0] product_carry;
  logic [31:0] low_product;
  logic [30:0] low_product_q;
  logic        low_carry_q;
  logic [61:31] high_sum_q;
  logic [61:31] high_carry_q;

  logic [61:0] full_product_q;

  logic [32:0] high_part;
  logic [63:0] estimate_row [10];
  logic [63:0] estimate_sum0;
  logic [63:0] estimate_carry0;
  logic [63:0] estimate_sum1;
  logic [63:0] estimate_carry1;
  logic [63:0] estimate_sum2;
  logic [63:0] estimate_carry2;
  logic [63:0] estimate_sum3;
  logic [63:0] estimate_carry3;
  logic [63:0] estimate_sum4;
  logic [63:0] estimate_carry4;
  logic [63:0] estimate_sum5;
  logic [63:0] estimate_carry5;
  logic [63:0] estimate_sum6;
  logic [63:0] estimate_carry6;
  logic [63:0] estimate_sum7;
  logic [63:0] estimate_carry7;
  logic [37:0] estimate_sum_q;
  logic [37:1] estimate_carry_q;
  logic [32:0] low_part_q;

  logic [37:0] estimate;
  logic [30:0] quotient_q;
  logic [32:0] low_part_qq;

  logic [63:0] remainder_row [4];
  logic [63:0] remainder_sum0;
  logic [63:0] remainder_carry0;
  logic [63:0] remainder_sum1;
  logic [63:0] remainder_carry1;
  logic [63:0] remainder_sum2;
  logic [63:0] remainder_carry2;
  logic [63:0] remainder_sum3;
  logic [63:0] remainder_carry3;
  logic [32:0] remainder;
  logic [32:0] reduced;
  logic [30:0] product_q;

  logic        sum_clk;
  logic        full_product_clk;
  logic        estimate_clk;
  logic        quotient_clk;
  logic        product_clk;

  // Track valid through the fixed latency
  always_ff @(posedge pass_clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[LATENCY-2:0], in_valid};
    end
  end

  // Stage 1: partial products
  for (genvar row = 0; row < 31; row++) begin : g_partial
    assign partial[row] = b[row] ? {33'b0, a[30:0]} << row : 64'b0;
  end

  // Reduce 31 rows to five in stage 1 and to two in stage 2
  for (genvar level = 0; level < TREE_LEVELS; level++) begin : g_level
    localparam int ROWS = tree_rows(level);
    localparam int GROUPS = ROWS / 3;
    logic [63:0] rows_in [31];
    logic [63:0] rows_out [31];

    if (level == 0) begin : g_first
      assign rows_in = partial;
    end else if (level == FIRST_LEVELS) begin : g_split
      assign rows_in = split_q;
    end else begin : g_next
      assign rows_in = g_level[level-1].rows_out;
    end

    for (genvar row = 0; row < 31; row++) begin : g_row
      if (row < 2 * GROUPS && row % 2 == 0) begin : g_sum
        assign rows_out[row] = save_sum(rows_in[3*(row/2)], rows_in[3*(row/2)+1], rows_in[3*(row/2)+2]);
      end else if (row < 2 * GROUPS) begin : g_carry
        assign rows_out[row] = save_carry(rows_in[3*(row/2)], rows_in[3*(row/2)+1], rows_in[3*(row/2)+2]);
      end else if (row < 2 * GROUPS + ROWS % 3) begin : g_pass
        assign rows_out[row] = rows_in[row+GROUPS];
      end else begin : g_empty
        assign rows_out[row] = 64'b0;
      end
    end
  end

  // Register the five rows left after stage 1
  for (genvar row = 0; row < 31; row++) begin : g_split_row
    if (row < 5) begin : g_kept
      logic [SPLIT_HIGH[row]:SPLIT_LOW[row]] kept_q;
      logic                                  split_clk;

      // Gate each row on the input valid
      lkp_clock_gate u_gate_split (
        .clk         (clk),
        .enable      (rst | (pass_enable & in_valid)),
        .test_enable (test_enable),
        .gclk        (split_clk)
      );

      always_ff @(posedge split_clk) begin
        kept_q <= g_level[FIRST_LEVELS-1].rows_out[row][SPLIT_HIGH[row]:SPLIT_LOW[row]];
      end

      assign split_q[row] = 64'(kept_q) << SPLIT_LOW[row];
    end else begin : g_unused
      assign split_q[row] = 64'b0;
    end
  end

  // Add the low 31 columns of the two rows left after stage 2
  assign product_sum = g_level[TREE_LEVELS-1].rows_out[0];
  assign product_carry = g_level[TREE_LEVELS-1].rows_out[1];
  assign low_product = {1'b0, product_sum[30:0]} + {1'b0, product_carry[30:0]};

  lkp_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (rst | (pass_enable & valid_q[0])),
    .test_enable (test_enable),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    low_product_q <= low_product[30:0];
    low_carry_q <= low_product[31];
    high_sum_q <= product_sum[61:31];
    high_carry_q <= product_carry[61:31];
  end

  // Stage 3: add the high columns to complete the 62-bit product
  lkp_clock_gate u_gate_full_product (
    .clk         (clk),
    .enable      (rst | (pass_enable & valid_q[1])),
    .test_enable (test_enable),
    .gclk        (full_product_clk)
  );

  always_ff @(posedge full_product_clk) begin
    full_product_q <= {high_sum_q + high_carry_q + 31'(low_carry_q), low_product_q};
  end

  // Stage 4: Barrett estimate, the high part times floor(2^63 / p) = 0x11111110E with the columns below 28 dropped
  assign high_part = full_product_q[61:29];
  assign estimate_row[0] = {27'b0, high_part, 4'b0};
  assign estimate_row[1] = {31'b0, high_part};
  assign estimate_row[2] = {35'b0, high_part[32:4]};
  assign estimate_row[3] = {39'b0, high_part[32:8]};
  assign estimate_row[4] = {43'b0, high_part[32:12]};
  assign estimate_row[5] = {47'b0, high_part[32:16]};
  assign estimate_row[6] = {51'b0, high_part[32:20]};
  assign estimate_row[7] = {56'b0, high_part[32:25]};
  assign estimate_row[8] = {57'b0, high_part[32:26]};
  assign estimate_row[9] = {58'b0, high_part[32:27]};

  // Reduce ten rows to two in five carry-save levels
  assign estimate_sum0 = save_sum(estimate_row[0], estimate_row[1], estimate_row[2]);
  assign estimate_carry0 = save_carry(estimate_row[0], estimate_row[1], estimate_row[2]);
  assign estimate_sum1 = save_sum(estimate_row[3], estimate_row[4], estimate_row[5]);
  assign estimate_carry1 = save_carry(estimate_row[3], estimate_row[4], estimate_row[5]);
  assign estimate_sum2 = save_sum(estimate_row[6], estimate_row[7], estimate_row[8]);
  assign estimate_carry2 = save_carry(estimate_row[6], estimate_row[7], estimate_row[8]);
  assign estimate_sum3 = save_sum(estimate_sum0, estimate_carry0, estimate_sum1);
  assign estimate_carry3 = save_carry(estimate_sum0, estimate_carry0, estimate_sum1);
  assign estimate_sum4 = save_sum(estimate_carry1, estimate_sum2, estimate_carry2);
  assign estimate_carry4 = save_carry(estimate_carry1, estimate_sum2, estimate_carry2);
  assign estimate_sum5 = save_sum(estimate_sum3, estimate_carry3, estimate_sum4);
  assign estimate_carry5 = save_carry(estimate_sum3, estimate_carry3, estimate_sum4);
  assign estimate_sum6 = save_sum(estimate_sum5, estimate_carry5, estimate_carry4);
  assign estimate_carry6 = save_carry(estimate_sum5, estimate_carry5, estimate_carry4);
  assign estimate_sum7 = save_sum(estimate_sum6, estimate_carry6, estimate_row[9]);
  assign estimate_carry7 = save_carry(estimate_sum6, estimate_carry6, estimate_row[9]);

  lkp_clock_gate u_gate_estimate (
    .clk         (clk),
    .enable      (rst | (pass_enable & valid_q[2])),
    .test_enable (test_enable),
    .gclk        (estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    estimate_sum_q <= estimate_sum7[37:0];
    estimate_carry_q <= estimate_carry7[37:1];
    low_part_q <= full_product_q[32:0];
  end

  // Stage 5: resolve the quotient estimate, which is low by at most one
  assign estimate = estimate_sum_q + {estimate_carry_q, 1'b0};

  lkp_clock_gate u_gate_quotient (
    .clk         (clk),
    .enable      (rst | (pass_enable & valid_q[3])),
    .test_enable (test_enable),
    .gclk        (quotient_clk)
  );

  always_ff @(posedge quotient_clk) begin
    quotient_q <= estimate[36:6];
    low_part_qq <= low_part_q;
  end

  // Stage 6: remainder modulo 2^33 as low part - (q << 31) + (q << 27) - q
  assign remainder_row[0] = {31'b0, low_part_qq};
  assign remainder_row[1] = {31'b0, ~{quotient_q[1:0], 31'b0}};
  assign remainder_row[2] = {31'b0, quotient_q[5:0], 27'b0};
  assign remainder_row[3] = {31'b0, ~{2'b0, quotient_q}};

  assign remainder_sum0 = save_sum(remainder_row[0], remainder_row[1], remainder_row[2]);
  assign remainder_carry0 = save_carry(remainder_row[0], remainder_row[1], remainder_row[2]);
  assign remainder_sum1 = save_sum(remainder_sum0, remainder_carry0, remainder_row[3]);
  assign remainder_carry1 = save_carry(remainder_sum0, remainder_carry0, remainder_row[3]);

  // Form the remainder and the remainder less p side by side
  assign remainder_sum2 = save_sum(remainder_sum1, remainder_carry1, {31'b0, REMAINDER_OFFSET});
  assign remainder_carry2 = save_carry(remainder_sum1, remainder_carry1, {31'b0, REMAINDER_OFFSET});
  assign remainder_sum3 = save_sum(remainder_sum1, remainder_carry1, {31'b0, REDUCED_OFFSET});
  assign remainder_carry3 = save_carry(remainder_sum1, remainder_carry1, {31'b0, REDUCED_OFFSET});
  assign remainder = remainder_sum2[32:0] + remainder_carry2[32:0];
  assign reduced = remainder_sum3[32:0] + remainder_carry3[32:0];

  lkp_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (rst | (pass_enable & valid_q[4])),
    .test_enable (test_enable),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_q <= reduced[32] ? remainder[30:0] : reduced[30:0];
  end

  assign out_valid = valid_q[LATENCY-1];
  assign product = {1'b0, product_q};

endmodule
