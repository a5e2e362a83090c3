// Lookup permuted-column builder
module doha_lkp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [1:0]   s_axis_tdest,
  output logic [1:0]   s_axis_fetch,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tdest,
  output logic         term_valid,
  input  logic         term_ready,
  output logic [31:0]  term_num,
  output logic [31:0]  term_den,
  output logic         term_last,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int LANES = 8;
  localparam logic [1:0] KIND_SORT = 2'd0;
  localparam logic [1:0] KIND_MERGE = 2'd1;
  localparam logic [1:0] KIND_BUILD = 2'd2;
  localparam logic [1:0] KIND_FILL = 2'd3;

  // Resets and clocks
  logic         rst_c;
  logic         apb_rst_c;
  logic         rst_p;
  logic         core_in_reset_p;

  // Setup and status
  logic [1:0]   cfg_kind;
  logic [4:0]   cfg_log2_length;
  logic [4:0]   cfg_log2_run;
  logic [31:0]  cfg_beta;
  logic [31:0]  cfg_gamma;
  logic         start_toggle;
  logic         start_copy;
  logic [1:0]   kind;
  logic [4:0]   log2_length;
  logic [4:0]   log2_run;
  logic [31:0]  beta;
  logic [31:0]  gamma;
  logic         busy;
  logic         done;
  logic         nomatch;
  logic         noncanon;
  logic         framing_seen;
  logic         underflow_seen;
  logic [31:0]  nomatch_count;
  logic [31:0]  noncanon_count;
  logic [31:0]  sort_values;
  logic [31:0]  sort_cycles;

  // Pass control
  logic         phase;
  logic [3:0]   pass_clock_enable;
  logic         pass_start;
  logic         pass_active;
  logic         build_start;
  logic         fill_start;
  logic         merge_start;
  logic         merge_external;
  logic [3:0]   merge_level;
  logic [4:0]   merge_log2_run_chunks;
  logic [4:0]   merge_log2_pairs;
  logic         merge_running;
  logic         merge_source;
  logic         merge_busy;
  logic         merge_reads_done;
  logic         merge_steps_done;
  logic         merge_bank_write_bank;
  logic [21:0]  sort_allowed;
  logic         readout_start;
  logic         readout_bank;
  logic         readout_reads_done;
  logic         readout_busy;

  // Input stream
  logic         in_valid;
  logic         in_ready;
  logic [255:0] in_data;
  logic         in_last;
  logic         in_tag;
  logic         second_valid;
  logic         second_ready;
  logic [255:0] second_data;
  logic         second_tag;
  logic         prefetch_second_ready;
  logic [3:0]   noncanon_add;
  logic         framing;
  logic [9:0]   room_0;
  logic [9:0]   room_1;
  logic         to_sort;
  logic         to_prefetch;
  logic         to_banks;
  logic         prefetch_target;

  // Sort network and loads
  logic         sort_ready;
  logic         sort_enter;
  logic         load_write;
  logic [255:0] load_data;
  logic         load_bank;
  logic [7:0]   load_address;

  // Merger and SRAM ports
  logic         merge_bank_read;
  logic [7:0]   merge_bank_read_address;
  logic [255:0] source_data;
  logic         merge_bank_write;
  logic [7:0]   merge_bank_write_address;
  logic [255:0] merge_bank_write_data;
  logic [1:0]   prefetch_read;
  logic [1:0]   prefetch_available;
  logic [255:0] prefetch_data_0;
  logic [255:0] prefetch_data_1;
  logic         merge_out_valid;
  logic         merge_out_ready;
  logic [255:0] merge_out_data;
  logic         merge_out_last;
  logic         banks_in_ready;
  logic         banks_out_valid;
  logic         banks_out_ready;
  logic [255:0] banks_out_data;
  logic         banks_out_last;
  logic [9:0]   banks_free;
  logic         prefetch_in_ready;
  logic         prefetch_out_valid;
  logic         prefetch_out_ready;
  logic [255:0] prefetch_out_data;
  logic         prefetch_out_last;
  logic [6:0]   prefetch_free_0;
  logic [6:0]   prefetch_free_1;

  // Build, fill and quotient units
  logic         build_a_ready;
  logic         build_t_ready;
  logic         build_s_valid;
  logic [255:0] build_s_data;
  logic         build_s_last;
  logic         build_u_valid;
  logic [255:0] build_u_data;
  logic         build_u_last;
  logic         build_nomatch;
  logic         build_done;
  logic         fill_r_ready;
  logic         fill_u_ready;
  logic         fill_s_valid;
  logic [255:0] fill_s_data;
  logic         fill_s_last;
  logic         fill_q_valid;
  logic         fill_q_ready;
  logic [31:0]  fill_q_a;
  logic [31:0]  fill_q_s;
  logic [31:0]  fill_q_a_sorted;
  logic [31:0]  fill_q_s_sorted;
  logic         fill_q_last;
  logic         fill_underflow;
  logic         fill_done;
  logic         quotient_idle;

  // Output stream
  logic         out0_valid;
  logic         out0_ready;
  logic [255:0] out0_data;
  logic         out0_last;
  logic         out1_valid;
  logic         out1_ready;
  logic [255:0] out1_data;
  logic         out1_last;
  logic         output_idle;

  // Synchronize each reset in each domain
  lkp_reset_sync u_reset_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_out   (rst_c)
  );

  lkp_reset_sync u_reset_apb_core (
    .clk       (clk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_out   (apb_rst_c)
  );

  lkp_reset_sync u_reset_apb (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_out   (rst_p)
  );

  lkp_reset_sync u_reset_core_apb (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_out   (core_in_reset_p)
  );

  // Registers
  lkp_apb_regs u_apb_regs (
    .pclk                (pclk),
    .rst                 (rst_p),
    .core_in_reset       (core_in_reset_p),
    .apb_paddr           (apb_paddr),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .cfg_kind            (cfg_kind),
    .cfg_log2_length     (cfg_log2_length),
    .cfg_log2_run        (cfg_log2_run),
    .cfg_beta            (cfg_beta),
    .cfg_gamma           (cfg_gamma),
    .start_toggle        (start_toggle),
    .clk                 (clk),
    .core_start_copy     (start_copy),
    .core_busy           (busy),
    .core_done           (done),
    .core_nomatch        (nomatch),
    .core_noncanon       (noncanon),
    .core_framing        (framing_seen),
    .core_underflow      (underflow_seen),
    .core_nomatch_count  (nomatch_count),
    .core_noncanon_count (noncanon_count),
    .core_sort_values    (sort_values),
    .core_sort_cycles    (sort_cycles)
  );

  // Pass control
  lkp_ctrl u_ctrl (
    .clk                   (clk),
    .test_enable           (scan_en),
    .rst                   (rst_c),
    .apb_rst               (apb_rst_c),
    .start_toggle          (start_toggle),
    .cfg_kind              (cfg_kind),
    .cfg_log2_length       (cfg_log2_length),
    .cfg_log2_run          (cfg_log2_run),
    .cfg_beta              (cfg_beta),
    .cfg_gamma             (cfg_gamma),
    .start_copy            (start_copy),
    .kind                  (kind),
    .log2_length           (log2_length),
    .log2_run              (log2_run),
    .beta                  (beta),
    .gamma                 (gamma),
    .phase                 (phase),
    .pass_clock_enable     (pass_clock_enable),
    .pass_start            (pass_start),
    .pass_active           (pass_active),
    .build_start           (build_start),
    .fill_start            (fill_start),
    .merge_start           (merge_start),
    .merge_external        (merge_external),
    .merge_level           (merge_level),
    .merge_log2_run_chunks (merge_log2_run_chunks),
    .merge_log2_pairs      (merge_log2_pairs),
    .merge_running         (merge_running),
    .merge_source          (merge_source),
    .merge_busy            (merge_busy),
    .merge_reads_done      (merge_reads_done),
    .merge_steps_done      (merge_steps_done),
    .merge_write           (merge_bank_write),
    .sort_ready            (sort_ready),
    .sort_enter            (sort_enter),
    .load_write            (load_write),
    .load_bank             (load_bank),
    .load_address          (load_address),
    .sort_allowed          (sort_allowed),
    .readout_start         (readout_start),
    .readout_bank          (readout_bank),
    .readout_reads_done    (readout_reads_done),
    .readout_busy          (readout_busy),
    .build_done            (build_done),
    .fill_done             (fill_done),
    .output_idle           (output_idle),
    .quotient_idle         (quotient_idle),
    .nomatch_inc           (build_nomatch),
    .noncanon_add          (noncanon_add),
    .framing               (framing),
    .underflow             (fill_underflow),
    .busy                  (busy),
    .done                  (done),
    .nomatch               (nomatch),
    .noncanon              (noncanon),
    .framing_seen          (framing_seen),
    .underflow_seen        (underflow_seen),
    .nomatch_count         (nomatch_count),
    .noncanon_count        (noncanon_count),
    .sort_values           (sort_values),
    .sort_cycles           (sort_cycles)
  );

  // Input stream
  lkp_stream_in u_stream_in (
    .clk           (clk),
    .test_enable   (scan_en),
    .pass_clock_enable (pass_clock_enable),
    .rst           (rst_c),
    .rst_gate      (rst_c),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tdest  (s_axis_tdest),
    .s_axis_fetch  (s_axis_fetch),
    .start         (pass_start),
    .active        (pass_active),
    .kind          (kind),
    .log2_length   (log2_length),
    .log2_run      (log2_run),
    .sort_allowed  (sort_allowed),
    .room_0        (room_0),
    .room_1        (room_1),
    .out_valid     (in_valid),
    .out_ready     (in_ready),
    .out_data      (in_data),
    .out_last      (in_last),
    .out_tag       (in_tag),
    .second_valid  (second_valid),
    .second_ready  (second_ready),
    .second_data   (second_data),
    .second_tag    (second_tag),
    .noncanon_add  (noncanon_add),
    .framing       (framing)
  );

  // Route each tag to its buffer
  assign to_sort = (kind == KIND_SORT) && !in_tag;
  assign to_prefetch = (kind == KIND_MERGE) || ((kind == KIND_BUILD) && !in_tag) || ((kind == KIND_FILL) && in_tag);
  assign to_banks = ((kind == KIND_BUILD) && in_tag) || ((kind == KIND_FILL) && !in_tag);
  assign prefetch_target = (kind == KIND_MERGE) && in_tag;
  assign in_ready = (to_sort && sort_ready) || (to_prefetch && prefetch_in_ready) || (to_banks && banks_in_ready);
  assign sort_enter = in_valid && to_sort && sort_ready;
  assign second_ready = (kind == KIND_MERGE) && prefetch_second_ready;

  always_comb begin
    room_0 = {3'd0, prefetch_free_0};
    room_1 = banks_free;
    if (kind == KIND_MERGE) begin
      room_1 = {3'd0, prefetch_free_1};
    end else if (kind == KIND_FILL) begin
      room_0 = banks_free;
      room_1 = {3'd0, prefetch_free_0};
    end
  end

  // Sort network
  lkp_sort #(
    .LANES (LANES)
  ) u_sort (
    .clk       (clk),
    .test_enable(scan_en),
    .pass_clock_enable (pass_clock_enable),
    .rst       (rst_c),
    .in_valid  (sort_enter),
    .in_data   (in_data),
    .out_valid (load_write),
    .out_data  (load_data)
  );

  // Run merger
  lkp_merge #(
    .LANES (LANES)
  ) u_merge (
    .clk                (clk),
    .test_enable        (scan_en),
    .pass_clock_enable  (pass_clock_enable),
    .rst                (rst_c),
    .phase              (phase),
    .start              (merge_start),
    .external           (merge_external),
    .level              (merge_level),
    .log2_run_chunks    (merge_log2_run_chunks),
    .log2_pairs         (merge_log2_pairs),
    .source_bank        (merge_source),
    .source_data        (source_data),
    .prefetch_data_0    (prefetch_data_0),
    .prefetch_data_1    (prefetch_data_1),
    .prefetch_available (prefetch_available),
    .bank_read          (merge_bank_read),
    .bank_read_address  (merge_bank_read_address),
    .prefetch_read      (prefetch_read),
    .bank_write         (merge_bank_write),
    .bank_write_bank    (merge_bank_write_bank),
    .bank_write_address (merge_bank_write_address),
    .bank_write_data    (merge_bank_write_data),
    .out_valid          (merge_out_valid),
    .out_ready          (merge_out_ready),
    .out_data           (merge_out_data),
    .out_last           (merge_out_last),
    .reads_done         (merge_reads_done),
    .steps_done         (merge_steps_done),
    .busy               (merge_busy)
  );

  // Run banks
  lkp_run_banks u_run_banks (
    .clk                 (clk),
    .test_enable         (scan_en),
    .pass_clock_enable   (pass_clock_enable),
    .rst                 (rst_c),
    .phase               (phase),
    .start               (pass_start),
    .fifo_mode           ((kind == KIND_BUILD) || (kind == KIND_FILL)),
    .load_write          (load_write),
    .load_bank           (load_bank),
    .load_address        (load_address),
    .load_data           (load_data),
    .merge_running       (merge_running),
    .merge_source        (merge_source),
    .merge_reads_done    (merge_reads_done),
    .merge_read          (merge_bank_read),
    .merge_read_address  (merge_bank_read_address),
    .source_data         (source_data),
    .merge_write         (merge_bank_write),
    .merge_write_bank    (merge_bank_write_bank),
    .merge_write_address (merge_bank_write_address),
    .merge_write_data    (merge_bank_write_data),
    .readout_start       (readout_start),
    .readout_bank        (readout_bank),
    .readout_reads_done  (readout_reads_done),
    .readout_busy        (readout_busy),
    .in_valid            (in_valid && to_banks),
    .in_ready            (banks_in_ready),
    .in_data             (in_data),
    .in_last             (in_last),
    .out_valid           (banks_out_valid),
    .out_ready           (banks_out_ready),
    .out_data            (banks_out_data),
    .out_last            (banks_out_last),
    .fifo_free           (banks_free)
  );

  // Prefetch SRAMs
  lkp_prefetch u_prefetch (
    .clk         (clk),
    .test_enable (scan_en),
    .pass_clock_enable (pass_clock_enable),
    .rst         (rst_c),
    .phase       (phase),
    .start       (pass_start),
    .fifo_mode   ((kind == KIND_BUILD) || (kind == KIND_FILL)),
    .in_valid    (in_valid && to_prefetch),
    .in_target   (prefetch_target),
    .in_ready    (prefetch_in_ready),
    .in_data     (in_data),
    .in_last     (in_last),
    .second_valid  (second_valid && (kind == KIND_MERGE)),
    .second_target (second_tag),
    .second_ready  (prefetch_second_ready),
    .second_data   (second_data),
    .merge_read  (prefetch_read),
    .available   (prefetch_available),
    .read_data_0 (prefetch_data_0),
    .read_data_1 (prefetch_data_1),
    .out_valid   (prefetch_out_valid),
    .out_ready   (prefetch_out_ready),
    .out_data    (prefetch_out_data),
    .out_last    (prefetch_out_last),
    .free_0      (prefetch_free_0),
    .free_1      (prefetch_free_1)
  );

  // Build walk
  lkp_build u_build (
    .clk         (clk),
    .test_enable (scan_en),
    .pass_clock_enable (pass_clock_enable),
    .rst         (rst_c),
    .start       (build_start),
    .log2_length (log2_length),
    .a_valid     (prefetch_out_valid && (kind == KIND_BUILD)),
    .a_ready     (build_a_ready),
    .a_data      (prefetch_out_data),
    .a_last      (prefetch_out_last),
    .t_valid     (banks_out_valid && (kind == KIND_BUILD)),
    .t_ready     (build_t_ready),
    .t_data      (banks_out_data),
    .t_last      (banks_out_last),
    .s_valid     (build_s_valid),
    .s_ready     (out0_ready && (kind == KIND_BUILD)),
    .s_data      (build_s_data),
    .s_last      (build_s_last),
    .u_valid     (build_u_valid),
    .u_ready     (out1_ready && (kind == KIND_BUILD)),
    .u_data      (build_u_data),
    .u_last      (build_u_last),
    .nomatch_inc (build_nomatch),
    .done        (build_done)
  );

  // Hole fill
  lkp_fill u_fill (
    .clk          (clk),
    .test_enable  (scan_en),
    .pass_clock_enable (pass_clock_enable),
    .rst          (rst_c),
    .start        (fill_start),
    .log2_length  (log2_length),
    .r_valid      (banks_out_valid && (kind == KIND_FILL)),
    .r_ready      (fill_r_ready),
    .r_data       (banks_out_data),
    .r_last       (banks_out_last),
    .u_valid      (prefetch_out_valid && (kind == KIND_FILL)),
    .u_ready      (fill_u_ready),
    .u_data       (prefetch_out_data),
    .u_last       (prefetch_out_last),
    .s_valid      (fill_s_valid),
    .s_ready      (out0_ready && (kind == KIND_FILL)),
    .s_data       (fill_s_data),
    .s_last       (fill_s_last),
    .q_valid      (fill_q_valid),
    .q_ready      (fill_q_ready),
    .q_a          (fill_q_a),
    .q_s          (fill_q_s),
    .q_a_sorted   (fill_q_a_sorted),
    .q_s_sorted   (fill_q_s_sorted),
    .q_last       (fill_q_last),
    .underflow    (fill_underflow),
    .done         (fill_done)
  );

  // Quotient terms and the term port
  lkp_quotient u_quotient (
    .clk         (clk),
    .test_enable (scan_en),
    .pass_clock_enable (pass_clock_enable),
    .rst         (rst_c),
    .rst_gate    (rst_c),
    .beta        (beta),
    .gamma       (gamma),
    .in_valid    (fill_q_valid && (kind == KIND_FILL)),
    .in_ready    (fill_q_ready),
    .in_a        (fill_q_a),
    .in_s        (fill_q_s),
    .in_a_sorted (fill_q_a_sorted),
    .in_s_sorted (fill_q_s_sorted),
    .in_last     (fill_q_last),
    .term_valid  (term_valid),
    .term_ready  (term_ready),
    .term_num    (term_num),
    .term_den    (term_den),
    .term_last   (term_last),
    .idle        (quotient_idle)
  );

  // Pick the output of the pass
  always_comb begin
    out0_valid = banks_out_valid;
    out0_data = banks_out_data;
    out0_last = banks_out_last;
    out1_valid = 1'b0;
    out1_data = build_u_data;
    out1_last = build_u_last;
    case (kind)
      KIND_MERGE: begin
        out0_valid = merge_out_valid;
        out0_data = merge_out_data;
        out0_last = merge_out_last;
      end
      KIND_BUILD: begin
        out0_valid = build_s_valid;
        out0_data = build_s_data;
        out0_last = build_s_last;
        out1_valid = build_u_valid;
      end
      KIND_FILL: begin
        out0_valid = fill_s_valid;
        out0_data = fill_s_data;
        out0_last = fill_s_last;
      end
      default: begin
      end
    endcase
  end

  assign merge_out_ready = out0_ready;
  assign banks_out_ready = (kind == KIND_SORT) ? out0_ready : ((kind == KIND_BUILD) ? build_t_ready : fill_r_ready);
  assign prefetch_out_ready = (kind == KIND_BUILD) ? build_a_ready : fill_u_ready;

  // Output stream
  lkp_stream_out u_stream_out (
    .clk           (clk),
    .test_enable   (scan_en),
    .pass_clock_enable (pass_clock_enable),
    .rst           (rst_c),
    .rst_gate      (rst_c),
    .t0_valid      (out0_valid),
    .t0_ready      (out0_ready),
    .t0_data       (out0_data),
    .t0_last       (out0_last),
    .t1_valid      (out1_valid),
    .t1_ready      (out1_ready),
    .t1_data       (out1_data),
    .t1_last       (out1_last),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdest  (m_axis_tdest),
    .idle          (output_idle)
  );

  // Scan chains are stitched after placement
  assign scan_out = 16'd0;

endmodule
