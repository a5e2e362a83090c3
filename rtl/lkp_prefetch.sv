// Prefetch SRAMs and their FIFOs
module lkp_prefetch (
  input  logic         clk,
  input  logic         test_enable,
  input  logic    [3:0] pass_clock_enable,
  input  logic         rst,
  input  logic         phase,
  input  logic         start,
  input  logic         fifo_mode,
  input  logic         in_valid,
  input  logic         in_target,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_last,
  input  logic         second_valid,
  input  logic         second_target,
  output logic         second_ready,
  input  logic [255:0] second_data,
  input  logic [1:0]   merge_read,
  output logic [1:0]   available,
  output logic [255:0] read_data_0,
  output logic [255:0] read_data_1,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_last,
  output logic [6:0]   free_0,
  output logic [6:0]   free_1
);

  localparam logic [6:0] DEPTH = 7'd64;

  // SRAM ports
  logic [1:0]   enable;
  logic [1:0]   write;
  logic [5:0]   address [2];
  logic [255:0] read_data [2];
  logic [255:0] write_data [2];

  // FIFO pointers, one entry more than the depth so that full and empty differ
  logic [6:0]   write_pointer_q [2];
  logic [6:0]   read_pointer_q [2];
  logic [6:0]   stored [2];
  logic [1:0]   read;

  // Output register of SRAM 0
  logic         pending_q;
  logic [6:0]   move_count_q;
  logic [6:0]   last_index_q;
  logic         last_seen_q;
  logic         fifo_read;
  logic         move;
  logic         write_slot;
  logic         control_clk;
  logic [7:0]   output_clk;

  lkp_sram_64x256 u_prefetch_sram_0 (
    .clk        (clk),
    .enable     (enable[0]),
    .write      (write[0]),
    .address    (address[0]),
    .write_data (write_data[0]),
    .read_data  (read_data[0])
  );

  lkp_sram_64x256 u_prefetch_sram_1 (
    .clk        (clk),
    .enable     (enable[1]),
    .write      (write[1]),
    .address    (address[1]),
    .write_data (write_data[1]),
    .read_data  (read_data[1])
  );

  assign read_data_0 = read_data[0];
  assign read_data_1 = read_data[1];

  // Count each FIFO
  always_comb begin
    for (int sram = 0; sram < 2; sram++) begin
      stored[sram] = write_pointer_q[sram] - read_pointer_q[sram];
      available[sram] = (stored[sram] != 7'd0);
    end
  end

  assign free_0 = DEPTH - stored[0];
  assign free_1 = DEPTH - stored[1];

  // Write in odd slots, and in BUILD and FILL also in an even slot without a read
  assign write_slot = phase || (fifo_mode && !fifo_read);
  assign in_ready = write_slot && (stored[in_target] != DEPTH);

  // Write the next beat in the same slot when it goes to the other SRAM
  assign second_ready = phase && (second_target != in_target) && (stored[second_target] != DEPTH);

  // Read SRAM 0 into the output register when its read data has moved on
  assign fifo_read = fifo_mode && !phase && available[0] && !pending_q;
  assign move = pending_q && (!out_valid || out_ready);
  assign read = fifo_mode ? {1'b0, fifo_read} : merge_read;

  always_comb begin
    for (int sram = 0; sram < 2; sram++) begin
      write[sram] = (in_valid && in_ready && (in_target == sram[0]))
                 || (in_valid && in_ready && second_valid && second_ready && (second_target == sram[0]));
      write_data[sram] = (in_target == sram[0]) ? in_data : second_data;
      enable[sram] = write[sram] || read[sram];
      address[sram] = write_slot ? write_pointer_q[sram][5:0] : read_pointer_q[sram][5:0];
    end
  end

  // Gate the pointers and counters outside MERGE, BUILD and FILL
  lkp_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (rst | pass_clock_enable[1] | pass_clock_enable[2] | pass_clock_enable[3]),
    .test_enable (test_enable),
    .gclk        (control_clk)
  );

  // Step the pointers
  always_ff @(posedge control_clk) begin
    if (rst || start) begin
      write_pointer_q[0] <= '0;
      write_pointer_q[1] <= '0;
      read_pointer_q[0] <= '0;
      read_pointer_q[1] <= '0;
      pending_q <= 1'b0;
      move_count_q <= '0;
      last_seen_q <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      for (int sram = 0; sram < 2; sram++) begin
        if (write[sram]) begin
          write_pointer_q[sram] <= write_pointer_q[sram] + 1'b1;
        end
        if (read[sram]) begin
          read_pointer_q[sram] <= read_pointer_q[sram] + 1'b1;
        end
      end
      if (write[0] && in_last) begin
        last_seen_q <= 1'b1;
      end
      if (fifo_read || move) begin
        pending_q <= fifo_read;
      end
      if (move) begin
        move_count_q <= move_count_q + 1'b1;
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (write[0] && in_last) begin
      last_index_q <= write_pointer_q[0];
    end
  end

  // Load the output register on its own gate. The consumer's ready is a register in the build and fill units,
  // so the move is shallow enough to drive the gate directly.
  for (genvar lane = 0; lane < 8; lane++) begin : g_output_lane
    logic [31:0] data_q;

    lkp_clock_gate u_gate_output (
      .clk         (clk),
      .enable      (rst | move),
      .test_enable (test_enable),
      .gclk        (output_clk[lane])
    );

    always_ff @(posedge output_clk[lane]) begin
      data_q <= read_data[0][32*lane +: 32];
    end

    assign out_data[32*lane +: 32] = data_q;
  end

  always_ff @(posedge output_clk[0]) begin
    out_last <= last_seen_q && (move_count_q == last_index_q);
  end

endmodule
