// Bitonic sort network
module lkp_sort #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                test_enable,
  input  logic           [3:0] pass_clock_enable,
  input  logic                rst,
  input  logic                in_valid,
  input  logic [32*LANES-1:0] in_data,
  output logic                out_valid,
  output logic [32*LANES-1:0] out_data
);

  localparam int LOG_LANES = $clog2(LANES);
  localparam int LEVELS = LOG_LANES * (LOG_LANES + 1) / 2;
  localparam int STAGES = (LEVELS + 1) / 2;

  // Find the block size of a level
  function automatic int level_block(input int level);
    int count;
    level_block = 0;
    count = 0;
    for (int block = 1; block <= LOG_LANES; block++) begin
      for (int distance = block - 1; distance >= 0; distance--) begin
        if (count == level) begin
          level_block = 1 << block;
        end
        count++;
      end
    end
  endfunction

  // Find the compare distance of a level
  function automatic int level_distance(input int level);
    int count;
    level_distance = 0;
    count = 0;
    for (int block = 1; block <= LOG_LANES; block++) begin
      for (int distance = block - 1; distance >= 0; distance--) begin
        if (count == level) begin
          level_distance = 1 << distance;
        end
        count++;
      end
    end
  endfunction

  // Compare and exchange every lane pair of one level
  function automatic logic [32*LANES-1:0] exchange(input logic [32*LANES-1:0] data, input int level);
    int block;
    int distance;
    logic [31:0] low;
    logic [31:0] high;
    logic ascending;
    logic swap;
    block = level_block(level);
    distance = level_distance(level);
    exchange = data;
    for (int lane = 0; lane < LANES; lane++) begin
      if ((lane & distance) == 0) begin
        low = data[32*lane +: 32];
        high = data[32*(lane + distance) +: 32];
        ascending = ((lane & block) == 0);
        swap = ascending ? (high < low) : (low < high);
        exchange[32*lane +: 32] = swap ? high : low;
        exchange[32*(lane + distance) +: 32] = swap ? low : high;
      end
    end
  endfunction

  logic [32*LANES-1:0] stage_data [STAGES+1];
  logic [STAGES:0]     stage_valid;
  logic                in_valid_q;
  logic                input_enable;
  logic [LANES-1:0]    input_clk;

  // Gate the input register on SORT passes only, because its valid comes from the input pin too late for a gate
  assign input_enable = rst || pass_clock_enable[0];

  // Register the beat before the first level, since it arrives through the input queue's muxes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_input
    logic [31:0] data_q;

    lkp_clock_gate u_gate_input (
      .clk         (clk),
      .enable      (input_enable),
      .test_enable (test_enable),
      .gclk        (input_clk[lane])
    );

    always_ff @(posedge input_clk[lane]) begin
      data_q <= in_data[32*lane +: 32];
    end

    assign stage_data[0][32*lane +: 32] = data_q;
  end

  always_ff @(posedge input_clk[0]) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
    end
  end

  assign stage_valid[0] = in_valid_q;

  // Register after every second level
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [32*LANES-1:0] first_level;
    logic [32*LANES-1:0] second_level;
    logic                valid_q;
    logic                stage_enable;
    logic [LANES-1:0]    stage_clk;

    assign first_level = exchange(stage_data[stage], 2 * stage);

    if (2 * stage + 1 < LEVELS) begin : g_second
      assign second_level = exchange(first_level, 2 * stage + 1);
    end else begin : g_single
      assign second_level = first_level;
    end

    // Gate each lane on the valid of the beat it takes
    assign stage_enable = rst || stage_valid[stage];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic [31:0] data_q;

      lkp_clock_gate u_gate_stage (
        .clk         (clk),
        .enable      (stage_enable),
        .test_enable (test_enable),
        .gclk        (stage_clk[lane])
      );

      always_ff @(posedge stage_clk[lane]) begin
        data_q <= second_level[32*lane +: 32];
      end

      assign stage_data[stage+1][32*lane +: 32] = data_q;
    end

    always_ff @(posedge input_clk[0]) begin
      if (rst) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= stage_valid[stage];
      end
    end

    assign stage_valid[stage+1] = valid_q;
  end

  assign out_valid = stage_valid[STAGES];
  assign out_data = stage_data[STAGES];

endmodule
