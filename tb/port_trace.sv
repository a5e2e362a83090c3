// Output port trace
module lkp_port_trace (
  input logic         clk,
  input logic         rst_n,
  input logic         pclk,
  input logic         presetn,
  input logic         s_axis_tready,
  input logic [1:0]   s_axis_fetch,
  input logic [255:0] m_axis_tdata,
  input logic         m_axis_tvalid,
  input logic         m_axis_tlast,
  input logic [1:0]   m_axis_tdest,
  input logic         term_valid,
  input logic [31:0]  term_num,
  input logic [31:0]  term_den,
  input logic         term_last,
  input logic [11:0]  apb_paddr,
  input logic         apb_pwrite,
  input logic [31:0]  apb_prdata,
  input logic         apb_pready,
  input logic         apb_pslverr,
  input logic [15:0]  scan_out,
  input logic         m_axis_tready,
  input logic         term_ready
);

  int file = 0;
  longint cycle = 0;
  longint apb_cycle = 0;
  bit released = 1'b0;

  // Open the trace named by the plusarg
  initial begin
    string path;
    if ($value$plusargs("port_trace=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) $fatal(1, "port trace: cannot open %s", path);
      $fwrite(file, "# clk cycle time s_axis_tready s_axis_fetch m_axis_tvalid m_axis_tlast m_axis_tdest m_axis_tdata");
      $fwrite(file, " term_valid term_last term_num term_den apb_prdata apb_pready apb_pslverr scan_out");
      $fwrite(file, " apb_paddr apb_pwrite m_axis_tready term_ready\n");
      $fwrite(file, "# pclk cycle time apb_prdata apb_pready apb_pslverr apb_paddr apb_pwrite\n");
    end
  end

  // Trace each clock from its first edge after rst_n and presetn have both been released once, and skip every
  // edge before it, because registers start at random values that differ between two builds. Later resets are
  // traced like any other cycle, and the cycle numbers count every clk edge from time 0 as the bench does.
  always @(posedge rst_n or posedge presetn) begin
    if (rst_n === 1'b1 && presetn === 1'b1) released = 1'b1;
  end

  // Write the outputs at each core clock edge, followed by the APB address and direction. These tell read data apart
  // by register, since the master holds them up to the edge at which it samples PREADY high.
  always @(posedge clk) begin
    if (file != 0 && released) begin
      $fwrite(file, "clk %0d %0.3f %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", cycle, $realtime,
              s_axis_tready, s_axis_fetch, m_axis_tvalid, m_axis_tlast, m_axis_tdest, m_axis_tdata,
              term_valid, term_last, term_num, term_den, apb_prdata, apb_pready, apb_pslverr, scan_out,
              apb_paddr, apb_pwrite, m_axis_tready, term_ready);
    end
    cycle++;
  end

  // Write the APB outputs, address and direction at each APB clock edge
  always @(posedge pclk) begin
    if (file != 0 && released) begin
      $fwrite(file, "pclk %0d %0.3f %h %h %h %h %h\n", apb_cycle, $realtime, apb_prdata, apb_pready, apb_pslverr,
              apb_paddr, apb_pwrite);
    end
    apb_cycle++;
  end

  final begin
    if (file != 0) $fclose(file);
  end

endmodule

bind doha_lkp lkp_port_trace u_port_trace (.*);
