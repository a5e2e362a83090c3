// Run banks and their port muxing
module lkp_run_banks (
  input  logic         clk,
  input  logic         test_enable,
  input  logic    [3:0] pass_clock_enable,
  input  logic         rst,
  input  logic         phase,
  input  logic         start,
  input  logic         fifo_mode,
  input  logic         load_write,
  input  logic         load_bank,
  input  logic [7:0]   load_address,
  input  logic [255:0] load_data,
  input  logic         merge_running,
  input  logic         merge_source,
  input  logic         merge_reads_done,
  input  logic         merge_read,
  input  logic [7:0]   merge_read_address,
  output logic [255:0] source_data,
  input  logic         merge_write,
  input  logic         merge_write_bank,
  input  logic [7:0]   merge_write_address,
  input  logic [255:0] merge_write_data,
  input  logic         readout_start,
  input  logic         readout_bank,
  output logic         readout_reads_done,
  output logic         readout_busy,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_last,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_last,
  output logic [9:0]   fifo_free
);

  localparam logic [9:0] FIFO_DEPTH = 10'd512;

  // Bank ports
  logic [1:0]   bank_enable;
  logic [1:0]   bank_write;
  logic [7:0]   bank_address [2];
  logic [7:0]   other_address [2];
  logic [255:0] bank_write_data [2];
  logic [255:0] bank_read_data [2];

  // Merger read roles, registered so that its read address passes one mux
  logic [1:0]   merge_reads_q;

  // Read-out and FIFO counters
  logic         readout_active_q;
  logic         readout_bank_q;
  logic [9:0]   write_count_q;
  logic [9:0]   read_count_q;
  logic [9:0]   move_count_q;
  logic [9:0]   last_index_q;
  logic         last_seen_q;
  logic [9:0]   stored;
  logic [9:0]   pending;
  logic         move;
  logic         move_bank;
  logic         fifo_write;
  logic         fifo_read;
  logic         readout_read;
  logic         read_bank;
  logic         write_slot;
  logic         holding_q;
  logic         control_clk;
  logic [7:0]   output_clk;

  // Macros, four per bank at one address, two values a macro
  lkp_sram_256x64 u_bank0_sram_0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0][63:0]),
    .read_data  (bank_read_data[0][63:0])
  );

  lkp_sram_256x64 u_bank0_sram_1 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0][127:64]),
    .read_data  (bank_read_data[0][127:64])
  );

  lkp_sram_256x64 u_bank0_sram_2 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0][191:128]),
    .read_data  (bank_read_data[0][191:128])
  );

  lkp_sram_256x64 u_bank0_sram_3 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0][255:192]),
    .read_data  (bank_read_data[0][255:192])
  );

  lkp_sram_256x64 u_bank1_sram_0 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1][63:0]),
    .read_data  (bank_read_data[1][63:0])
  );

  lkp_sram_256x64 u_bank1_sram_1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1][127:64]),
    .read_data  (bank_read_data[1][127:64])
  );

  lkp_sram_256x64 u_bank1_sram_2 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1][191:128]),
    .read_data  (bank_read_data[1][191:128])
  );

  lkp_sram_256x64 u_bank1_sram_3 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1][255:192]),
    .read_data  (bank_read_data[1][255:192])
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_reads_q <= 2'b00;
    end else begin
      merge_reads_q[0] <= merge_running && !merge_source && !merge_reads_done;
      merge_reads_q[1] <= merge_running && merge_source && !merge_reads_done;
    end
  end

  // Count FIFO and read-out traffic
  assign stored = write_count_q - read_count_q;
  assign pending = read_count_q - move_count_q;
  assign fifo_free = FIFO_DEPTH - stored;

  // Read bank b in its read slot, with room in its read register
  assign read_bank = fifo_mode ? read_count_q[0] : readout_bank_q;
  assign fifo_read = fifo_mode && (phase != read_count_q[0]) && (stored != 10'd0) && (pending < 10'd2);

  // Write bank b in its own slot, or in its read slot when it does not read
  assign write_slot = (phase == write_count_q[0]) || !(fifo_read && (read_bank == write_count_q[0]));
  assign in_ready = fifo_mode && write_slot && (stored != FIFO_DEPTH);
  assign fifo_write = in_valid && in_ready;
  assign move = (pending != 10'd0) && (!out_valid || out_ready);
  assign move_bank = fifo_mode ? move_count_q[0] : readout_bank_q;

  // The read-out reads one bank, so it may read again only when its word moves on
  assign readout_read = readout_active_q && (read_count_q != 10'd256)
                     && ((pending == 10'd0) || ((pending == 10'd1) && move));

  // Route each bank port
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_enable[bank] = 1'b0;
      bank_write[bank] = 1'b0;
      other_address[bank] = read_count_q[8:1];
      bank_write_data[bank] = merge_write_data;
      if (fifo_mode) begin
        bank_write[bank] = fifo_write && (write_count_q[0] == bank[0]);
        other_address[bank] = bank_write[bank] ? write_count_q[8:1] : read_count_q[8:1];
        bank_write_data[bank] = in_data;
        bank_enable[bank] = bank_write[bank] || (fifo_read && (read_bank == bank[0]));
      end else begin
        if (merge_write && (merge_write_bank == bank[0])) begin
          other_address[bank] = merge_write_address;
          bank_write[bank] = 1'b1;
        end else if (load_write && (load_bank == bank[0])) begin
          other_address[bank] = load_address;
          bank_write_data[bank] = load_data;
          bank_write[bank] = 1'b1;
        end else begin
          other_address[bank] = read_count_q[7:0];
        end
        bank_enable[bank] = bank_write[bank]
                         || (merge_running && merge_read && (merge_source == bank[0]))
                         || (readout_read && (readout_bank_q == bank[0]));
      end
      bank_address[bank] = (merge_reads_q[bank] && !bank_write[bank]) ? merge_read_address : other_address[bank];
    end
  end

  assign source_data = merge_source ? bank_read_data[1] : bank_read_data[0];

  // Gate the counters outside BUILD, FILL and the read-out of a SORT tile. The read-out ends with its last
  // move, so in SORT nothing is pending once readout_active_q and out_valid are low.
  lkp_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (rst | start | readout_start | readout_active_q | out_valid
                  | pass_clock_enable[2] | pass_clock_enable[3]),
    .test_enable (test_enable),
    .gclk        (control_clk)
  );

  // Step the counters
  always_ff @(posedge control_clk) begin
    if (rst || start) begin
      readout_active_q <= 1'b0;
      write_count_q <= '0;
      read_count_q <= '0;
      move_count_q <= '0;
      last_seen_q <= 1'b0;
    end else begin
      if (readout_start) begin
        readout_active_q <= 1'b1;
        read_count_q <= '0;
        move_count_q <= '0;
      end else begin
        if (fifo_read || readout_read) begin
          read_count_q <= read_count_q + 1'b1;
        end
        if (move) begin
          move_count_q <= move_count_q + 1'b1;
        end
        if (readout_active_q && move && (move_count_q == 10'd255)) begin
          readout_active_q <= 1'b0;
        end
      end
      if (fifo_write) begin
        write_count_q <= write_count_q + 1'b1;
        if (in_last) begin
          last_seen_q <= 1'b1;
        end
      end
    end
  end

  // Register whether read data waits, so that the output gate does not see the count subtraction
  always_ff @(posedge control_clk) begin
    if (rst || start || readout_start) begin
      holding_q <= 1'b0;
    end else begin
      holding_q <= fifo_read || readout_read || (pending > {9'd0, move});
    end
  end

  always_ff @(posedge control_clk) begin
    if (readout_start) begin
      readout_bank_q <= readout_bank;
    end
    if (fifo_write && in_last) begin
      last_index_q <= write_count_q;
    end
  end

  // Move read data into the output register
  always_ff @(posedge control_clk) begin
    if (rst || start || readout_start) begin
      out_valid <= 1'b0;
    end else if (move) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  // Gate the output register while no read data waits. The move itself is too deep for a gate, because in
  // SORT its ready comes through the output stream's skid logic, so the register keeps its own enable.
  for (genvar lane = 0; lane < 8; lane++) begin : g_output_lane
    logic [31:0] data_q;

    lkp_clock_gate u_gate_output (
      .clk         (clk),
      .enable      (rst | holding_q),
      .test_enable (test_enable),
      .gclk        (output_clk[lane])
    );

    always_ff @(posedge output_clk[lane]) begin
      if (move) begin
        data_q <= bank_read_data[move_bank][32*lane +: 32];
      end
    end

    assign out_data[32*lane +: 32] = data_q;
  end

  always_ff @(posedge output_clk[0]) begin
    if (move) begin
      out_last <= fifo_mode ? (last_seen_q && (move_count_q == last_index_q)) : (move_count_q == 10'd255);
    end
  end

  // Report the read-out as started in the cycle of its start, before readout_active_q follows
  assign readout_reads_done = !readout_active_q && !readout_start;
  assign readout_busy = readout_active_q || out_valid || readout_start;

endmodule
