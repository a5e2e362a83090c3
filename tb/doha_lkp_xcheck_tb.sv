// Control outputs after reset

`timescale 1ns / 1ps

module doha_lkp_xcheck_tb;

  localparam real RESET_LOW_NS = 200.0;
  localparam real RUN_AFTER_RELEASE_NS = 600.0;

  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic [255:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic s_axis_tlast;
  logic [1:0] s_axis_tdest;
  logic [1:0] s_axis_fetch;
  logic [255:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic m_axis_tlast;
  logic [1:0] m_axis_tdest;
  logic term_valid;
  logic term_ready;
  logic [31:0] term_num;
  logic [31:0] term_den;
  logic term_last;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  doha_lkp dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tdest(s_axis_tdest),
    .s_axis_fetch(s_axis_fetch),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tdest(m_axis_tdest),
    .term_valid(term_valid),
    .term_ready(term_ready),
    .term_num(term_num),
    .term_den(term_den),
    .term_last(term_last),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real clk_period_ns = 1.0;
  int error_count = 0;
  int core_edges = 0;
  int apb_edges = 0;
  int core_checks = 0;
  int apb_checks = 0;
  bit checking = 1'b0;

  // Clocks
  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 1.0;
    clk = 1'b0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin : apb_clock
    pclk = 1'b0;
    #3.31;
    forever #5.0 pclk = ~pclk;
  end

  // Check the core outputs once the core reset has acted
  always @(posedge clk) begin : core_outputs
    if (checking) begin
      core_edges++;
      if (core_edges > 3) begin
        core_checks++;
        if ($isunknown({s_axis_tready, s_axis_fetch, m_axis_tvalid, m_axis_tlast, m_axis_tdest, term_valid, term_last})) begin
          error_count++;
          if (error_count <= 20)
            $display("ERROR at %0t: unknown core output: s_axis_tready %b s_axis_fetch %b m_axis_tvalid %b m_axis_tlast %b m_axis_tdest %b term_valid %b term_last %b",
                     $realtime, s_axis_tready, s_axis_fetch, m_axis_tvalid, m_axis_tlast, m_axis_tdest, term_valid, term_last);
        end
      end
    end
  end

  // Check the APB outputs once the APB reset has acted
  always @(posedge pclk) begin : apb_outputs
    if (checking) begin
      apb_edges++;
      if (apb_edges > 3) begin
        apb_checks++;
        if ($isunknown({apb_pready, apb_pslverr})) begin
          error_count++;
          if (error_count <= 20)
            $display("ERROR at %0t: unknown APB output: apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
        end
      end
    end
  end

  initial begin : main
    $timeformat(-9, 1, " ns", 12);

    // Hold every input at a known idle value
    rst_n = 1'b0;
    presetn = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdest = 2'b00;
    m_axis_tready = 1'b0;
    term_ready = 1'b0;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Assert both resets, then check from their third edges on
    #1.7;
    checking = 1'b1;
    $display("[%0t] both resets asserted", $realtime);
    #(RESET_LOW_NS);
    rst_n = 1'b1;
    #13.3;
    presetn = 1'b1;
    $display("[%0t] both resets released", $realtime);
    #(RUN_AFTER_RELEASE_NS);

    $display("[%0t] %0d core and %0d APB edges checked", $realtime, core_checks, apb_checks);
    if (core_checks == 0 || apb_checks == 0) begin
      error_count++;
      $display("ERROR: no edge was checked");
    end
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
