// Scan shift testbench
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 256;
  localparam time PERIOD = 10ns;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit inverts [CHAINS];
  bit pattern [CHAINS][PATTERN_BITS];
  int compared [CHAINS];
  int wrong [CHAINS];
  int done_groups = 0;

  doha_lkp dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run pclk a quarter period after clk
  // A flop on the other clock then takes a bit one edge early, and its chain comes out short.
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) pclk = ~pclk;
  end

  // Read the chains and make the patterns
  initial begin
    string path;
    int file;
    int chain;
    int flops;
    int parity;
    logic [31:0] lfsr;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan-shift: FAIL no +chains= file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan-shift: FAIL cannot open %s", path);
    end
    for (int i = 0; i < CHAINS; i++) begin
      if ($fscanf(file, "%d %d %d", chain, flops, parity) != 3 || chain != i) begin
        $fatal(1, "scan-shift: FAIL %s has no line for chain %0d", path, i);
      end
      length[i] = flops;
      inverts[i] = parity[0];
    end
    $fclose(file);

    // Give each chain its own sequence, so that crossed chains show too
    for (int i = 0; i < CHAINS; i++) begin
      lfsr = 32'hACE1_0000 + 32'(i) * 32'h9E37;
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[i][bit_index] = lfsr[0];
      end
    end
  end

  // Shift one clock's chains
  // Each falling edge first checks the bit that reached scan_out and then drives the next bit in.
  task automatic shift_chains(input int first, input int last, input bit on_pclk);
    int longest = 0;
    string clock_name;
    if (on_pclk) begin
      clock_name = "pclk";
    end else begin
      clock_name = "clk";
    end
    for (int i = first; i <= last; i++) begin
      longest = (length[i] > longest) ? length[i] : longest;
    end
    $display("scan-shift: shifting chains %0d to %0d on %s, %0d shifts", first, last, clock_name, longest + PATTERN_BITS);
    for (int shift = 0; shift <= longest + PATTERN_BITS; shift++) begin
      if (on_pclk) begin
        @(negedge pclk);
      end else begin
        @(negedge clk);
      end
      for (int i = first; i <= last; i++) begin
        int position = shift - length[i];
        if (position >= 0 && position < PATTERN_BITS) begin
          compared[i]++;
          if (scan_out[i] !== (pattern[i][position] ^ inverts[i])) begin
            if (wrong[i] < 4) begin
              $display("scan-shift: chain %0d bit %0d reads %b, expected %b", i, position, scan_out[i],
                       pattern[i][position] ^ inverts[i]);
            end
            wrong[i]++;
          end
        end
        scan_in[i] = (shift < PATTERN_BITS) ? pattern[i][shift] : 1'($urandom);
      end
      if (shift % 200 == 0) begin
        $display("scan-shift: %s shift %0d", clock_name, shift);
      end
    end
    done_groups++;
  endtask

  initial begin
    #1;
    fork
      shift_chains(0, CHAINS - 2, 1'b0);
      shift_chains(CHAINS - 1, CHAINS - 1, 1'b1);
    join
  end

  // Report every chain
  initial begin
    int failed = 0;
    wait (done_groups == 2);
    for (int i = 0; i < CHAINS; i++) begin
      if (wrong[i] != 0 || compared[i] != PATTERN_BITS) begin
        failed++;
        $display("scan-shift: FAIL chain %0d: %0d flops, %0d of %0d bits wrong", i, length[i], wrong[i], compared[i]);
      end else begin
        $display("scan-shift: ok   chain %0d: %0d flops, %0d bits flushed through, none wrong", i, length[i],
                 compared[i]);
      end
    end
    if (failed != 0) begin
      $fatal(1, "scan-shift: FAIL %0d of %0d chains", failed, CHAINS);
    end
    $display("scan-shift: PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
