// Pass control
module lkp_ctrl (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         rst,
  input  logic         apb_rst,
  input  logic         start_toggle,
  input  logic [1:0]   cfg_kind,
  input  logic [4:0]   cfg_log2_length,
  input  logic [4:0]   cfg_log2_run,
  input  logic [31:0]  cfg_beta,
  input  logic [31:0]  cfg_gamma,
  output logic         start_copy,
  output logic [1:0]   kind,
  output logic [4:0]   log2_length,
  output logic [4:0]   log2_run,
  output logic [31:0]  beta,
  output logic [31:0]  gamma,
  output logic         phase,
  output logic [3:0]   pass_clock_enable,
  output logic         pass_start,
  output logic         pass_active,
  output logic         build_start,
  output logic         fill_start,
  output logic         merge_start,
  output logic         merge_external,
  output logic [3:0]   merge_level,
  output logic [4:0]   merge_log2_run_chunks,
  output logic [4:0]   merge_log2_pairs,
  output logic         merge_running,
  output logic         merge_source,
  input  logic         merge_busy,
  input  logic         merge_reads_done,
  input  logic         merge_steps_done,
  input  logic         merge_write,
  output logic         sort_ready,
  input  logic         sort_enter,
  input  logic         load_write,
  output logic         load_bank,
  output logic [7:0]   load_address,
  output logic [21:0]  sort_allowed,
  output logic         readout_start,
  output logic         readout_bank,
  input  logic         readout_reads_done,
  input  logic         readout_busy,
  input  logic         build_done,
  input  logic         fill_done,
  input  logic         output_idle,
  input  logic         quotient_idle,
  input  logic         nomatch_inc,
  input  logic [3:0]   noncanon_add,
  input  logic         framing,
  input  logic         underflow,
  output logic         busy,
  output logic         done,
  output logic         nomatch,
  output logic         noncanon,
  output logic         framing_seen,
  output logic         underflow_seen,
  output logic [31:0]  nomatch_count,
  output logic [31:0]  noncanon_count,
  output logic [31:0]  sort_values,
  output logic [31:0]  sort_cycles
);

  localparam logic [1:0] KIND_SORT = 2'd0;
  localparam logic [1:0] KIND_MERGE = 2'd1;
  localparam logic [1:0] KIND_BUILD = 2'd2;
  localparam logic [1:0] KIND_FILL = 2'd3;

  // Delay from the load window opening to the first beat taken, so that the beats granted at the
  // opening arrive before the early ones run out
  localparam logic [2:0] LOAD_DELAY = 3'd4;

  typedef enum logic [2:0] {
    PASS_IDLE,
    PASS_OPEN,
    PASS_LAUNCH,
    PASS_RUN,
    PASS_DRAIN,
    PASS_CLOSE
  } pass_state_t;

  typedef enum logic [2:0] {
    SORTER_WAIT,
    SORTER_SETTLE,
    SORTER_RUN,
    SORTER_READOUT,
    SORTER_FINISH
  } sorter_state_t;

  typedef enum logic [1:0] {
    LOADER_IDLE,
    LOADER_DELAY,
    LOADER_OPEN,
    LOADER_FULL
  } loader_state_t;

  logic          start_sync;
  logic          start_request;
  logic          pass_opening;
  pass_state_t   pass_state_q;
  sorter_state_t sorter_state_q;
  loader_state_t loader_state_q;
  logic [2:0]    wait_q;
  logic          unit_done_q;
  logic          merge_started_q;

  // Tile bookkeeping
  logic [11:0]   tiles_left_q;
  logic [11:0]   loads_left_q;
  logic          sort_tile_q;
  logic          load_tile_q;
  logic          load_permit_q;
  logic          loaded_q;
  logic [8:0]    entered_q;
  logic [8:0]    written_q;
  logic [2:0]    load_delay_q;
  logic [21:0]   admitted_q;
  logic [21:0]   column_beats;
  logic [11:0]   tile_count;
  logic [3:0]    level_q;
  logic          load_opening;
  logic          tile_begin;
  logic          level_begin;
  logic          tile_merged;
  sorter_state_t sorter_next;

  // Performance counting
  logic          load_counting_q;
  logic [7:0]    load_writes_q;
  logic          merge_counting_q;
  logic [7:0]    merge_writes_q;
  logic [1:0]    cycle_add;
  logic [1:0]    write_add;
  logic          sort_pass;

  // Gated clocks
  logic          setup_clk;
  logic          sort_count_enable;
  logic          sort_count_clk;
  logic          nomatch_count_enable;
  logic          nomatch_count_clk;
  logic          noncanon_count_enable;
  logic          noncanon_count_clk;

  // Follow the start toggle
  lkp_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_start_sync (
    .clk (clk),
    .d   (start_toggle),
    .q   (start_sync)
  );

  assign start_request = (start_sync != start_copy) && (pass_state_q == PASS_IDLE);
  assign pass_opening = start_request && !apb_rst;

  always_ff @(posedge clk) begin
    if (rst || apb_rst) begin
      start_copy <= start_sync;
    end else if (start_request) begin
      start_copy <= start_sync;
    end
  end

  // Capture the setup when a pass starts
  always_ff @(posedge clk) begin
    if (rst) begin
      kind <= KIND_SORT;
    end else if (!apb_rst && start_request) begin
      kind <= cfg_kind;
    end
  end

  // Gate the setup registers, which load only as a pass opens and have no reset
  lkp_clock_gate u_gate_setup (
    .clk         (clk),
    .enable      (pass_opening),
    .test_enable (test_enable),
    .gclk        (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    if (!rst) begin
      log2_length <= cfg_log2_length;
      log2_run <= cfg_log2_run;
      beta <= cfg_beta;
      gamma <= cfg_gamma;
    end
  end

  assign sort_pass = (kind == KIND_SORT);
  assign tile_count = 12'd1 << (log2_length - 5'd11);
  assign column_beats = 22'd1 << (log2_length - 5'd3);

  // Alternate the merge contexts and the SRAM slots
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Sequence the pass
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_state_q <= PASS_IDLE;
      pass_start <= 1'b0;
      build_start <= 1'b0;
      fill_start <= 1'b0;
      unit_done_q <= 1'b0;
      wait_q <= '0;
      pass_clock_enable <= '1;
    end else begin
      pass_start <= 1'b0;
      build_start <= 1'b0;
      fill_start <= 1'b0;
      pass_clock_enable <= '0;
      if (build_done || fill_done) begin
        unit_done_q <= 1'b1;
      end
      case (pass_state_q)
        PASS_IDLE: begin
          if (pass_opening) begin
            unit_done_q <= 1'b0;
            pass_state_q <= PASS_OPEN;
          end
        end
        PASS_OPEN: begin
          pass_state_q <= PASS_LAUNCH;
        end
        PASS_LAUNCH: begin
          pass_start <= 1'b1;
          build_start <= (kind == KIND_BUILD);
          fill_start <= (kind == KIND_FILL);
          pass_state_q <= PASS_RUN;
        end
        PASS_RUN: begin
          case (kind)
            KIND_SORT: begin
              if (!pass_start && sorter_state_q == SORTER_FINISH && !readout_start && !readout_busy && output_idle) begin
                pass_state_q <= PASS_DRAIN;
              end
            end
            KIND_MERGE: begin
              if (!merge_start && !merge_busy && !pass_start && output_idle && merge_started_q) begin
                pass_state_q <= PASS_DRAIN;
              end
            end
            default: begin
              if (unit_done_q && output_idle && quotient_idle) begin
                pass_state_q <= PASS_DRAIN;
              end
            end
          endcase
        end
        PASS_DRAIN: begin
          wait_q <= 3'd4;
          pass_state_q <= PASS_CLOSE;
        end
        default: begin
          wait_q <= wait_q - 1'b1;
          if (wait_q == 3'd0) begin
            pass_state_q <= PASS_IDLE;
          end
        end
      endcase
      if (pass_state_q != PASS_IDLE) begin
        pass_clock_enable[kind] <= 1'b1;
      end
    end
  end

  // Flag the pass as busy from its start, active from its launch, and done at its drain
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      pass_active <= 1'b0;
    end else begin
      if (pass_opening || (pass_state_q == PASS_DRAIN)) begin
        busy <= pass_opening;
        done <= !pass_opening;
      end
      if ((pass_state_q == PASS_LAUNCH) || (pass_state_q == PASS_DRAIN)) begin
        pass_active <= (pass_state_q == PASS_LAUNCH);
      end
    end
  end

  // Run the merge of a MERGE pass
  always_ff @(posedge clk) begin
    if (rst) begin
      merge_started_q <= 1'b0;
    end else if (pass_start) begin
      merge_started_q <= 1'b0;
    end else if (merge_start) begin
      merge_started_q <= 1'b1;
    end
  end

  // Load tiles into the bank that the previous tile does not use
  assign sort_ready = (loader_state_q == LOADER_OPEN) && (entered_q != 9'd256);
  assign load_bank = load_tile_q;
  assign load_address = written_q[7:0];
  assign sort_allowed = (admitted_q + 22'd64 < column_beats) ? admitted_q + 22'd64 : column_beats;
  assign load_opening = (loader_state_q == LOADER_IDLE) && load_permit_q && (loads_left_q != 12'd0);

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      loader_state_q <= LOADER_IDLE;
      load_tile_q <= 1'b0;
      loaded_q <= 1'b0;
      admitted_q <= '0;
      loads_left_q <= (pass_start && sort_pass) ? tile_count : 12'd0;
    end else begin
      case (loader_state_q)
        LOADER_IDLE: begin
          if (load_opening) begin
            admitted_q <= admitted_q + 22'd256;
            loads_left_q <= loads_left_q - 1'b1;
            loader_state_q <= LOADER_DELAY;
          end
        end
        LOADER_DELAY: begin
          if (load_delay_q == 3'd1) begin
            loader_state_q <= LOADER_OPEN;
          end
        end
        LOADER_OPEN: begin
          if (load_write) begin
            if (written_q == 9'd255) begin
              loaded_q <= 1'b1;
              loader_state_q <= LOADER_FULL;
            end
          end
        end
        default: begin
          if (sorter_state_q == SORTER_SETTLE) begin
            loaded_q <= 1'b0;
            load_tile_q <= ~load_tile_q;
            loader_state_q <= LOADER_IDLE;
          end
        end
      endcase
    end
  end

  // Count the beats of the load window and the delay before it
  always_ff @(posedge clk) begin
    if (rst || pass_start || load_opening) begin
      entered_q <= '0;
      written_q <= '0;
    end else if (loader_state_q == LOADER_OPEN) begin
      if (sort_enter) begin
        entered_q <= entered_q + 1'b1;
      end
      if (load_write) begin
        written_q <= written_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      load_delay_q <= '0;
    end else if (load_opening || (loader_state_q == LOADER_DELAY)) begin
      load_delay_q <= load_opening ? LOAD_DELAY : load_delay_q - 1'b1;
    end
  end

  // Sort each loaded tile by eight merge passes, then read it out
  assign merge_external = (kind == KIND_MERGE);
  assign merge_level = level_q;
  assign merge_log2_run_chunks = log2_run - 5'd3;
  assign merge_log2_pairs = log2_length - log2_run - 5'd1;

  // Decide the sorter steps of a SORT pass
  assign tile_begin = (kind != KIND_MERGE) && (sorter_state_q == SORTER_WAIT) && loaded_q && readout_reads_done
                   && (tiles_left_q != 12'd0);
  assign level_begin = (kind != KIND_MERGE) && (sorter_state_q == SORTER_RUN) && (level_q != 4'd7) && merge_steps_done;
  assign tile_merged = (kind != KIND_MERGE) && (sorter_state_q == SORTER_RUN) && (level_q == 4'd7) && !merge_busy;

  // Choose the next sorter state
  always_comb begin
    sorter_next = sorter_state_q;
    case (sorter_state_q)
      SORTER_WAIT: begin
        if (tile_begin) begin
          sorter_next = SORTER_SETTLE;
        end
      end
      SORTER_SETTLE: begin
        sorter_next = SORTER_RUN;
      end
      SORTER_RUN: begin
        if (tile_merged) begin
          sorter_next = SORTER_READOUT;
        end
      end
      SORTER_READOUT: begin
        if (!readout_busy) begin
          sorter_next = (tiles_left_q == 12'd1) ? SORTER_FINISH : SORTER_WAIT;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      sorter_state_q <= SORTER_WAIT;
      sort_tile_q <= 1'b0;
      merge_start <= 1'b0;
      readout_start <= 1'b0;
      readout_bank <= 1'b0;
      load_permit_q <= pass_start && sort_pass;
      tiles_left_q <= pass_start ? tile_count : 12'd0;
    end else begin
      merge_start <= 1'b0;
      readout_start <= 1'b0;
      if (load_opening) begin
        load_permit_q <= 1'b0;
      end
      if (kind == KIND_MERGE) begin
        if (pass_state_q == PASS_RUN && !merge_started_q && !merge_start) begin
          merge_start <= 1'b1;
        end
      end else begin
        sorter_state_q <= sorter_next;
        case (sorter_state_q)
          SORTER_WAIT: begin
            if (tile_begin) begin
              merge_start <= 1'b1;
            end
          end
          SORTER_RUN: begin
            if ((level_q == 4'd7) && merge_reads_done && (tiles_left_q != 12'd1) && !load_permit_q
                && (loader_state_q == LOADER_IDLE) && !loaded_q) begin
              load_permit_q <= 1'b1;
            end

            // Start the next pass while the last chunks of this one are still being written
            if (level_begin) begin
              merge_start <= 1'b1;
            end
          end
          SORTER_READOUT: begin
            if (!readout_busy) begin
              readout_start <= 1'b1;
              readout_bank <= sort_tile_q;
              sort_tile_q <= ~sort_tile_q;
              tiles_left_q <= tiles_left_q - 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Step the in-tile merge passes
  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      level_q <= '0;
      merge_running <= 1'b0;
      merge_source <= 1'b0;
    end else begin
      if (tile_begin || level_begin) begin
        level_q <= tile_begin ? 4'd0 : level_q + 1'b1;
        merge_source <= tile_begin ? sort_tile_q : sort_tile_q ^ ~level_q[0];
      end
      if (tile_begin || tile_merged) begin
        merge_running <= tile_begin;
      end
    end
  end

  // Gate the SORT counts, which change only in a SORT pass and as a pass starts
  assign sort_count_enable = rst || pass_opening || pass_start || sort_pass;

  lkp_clock_gate u_gate_sort_count (
    .clk         (clk),
    .enable      (sort_count_enable),
    .test_enable (test_enable),
    .gclk        (sort_count_clk)
  );

  // Count bank writes and the cycles that each load and in-tile pass spans
  always_ff @(posedge sort_count_clk) begin
    if (rst || pass_start) begin
      load_counting_q <= 1'b0;
      load_writes_q <= '0;
      merge_counting_q <= 1'b0;
      merge_writes_q <= '0;
    end else if (sort_pass) begin
      if (load_write) begin
        load_writes_q <= load_writes_q + 1'b1;
        load_counting_q <= (load_writes_q != 8'd255);
      end
      if (merge_write) begin
        merge_writes_q <= merge_writes_q + 1'b1;
        merge_counting_q <= (merge_writes_q != 8'd255);
      end
    end
  end

  assign cycle_add = {1'b0, sort_pass && (load_write || load_counting_q)}
                   + {1'b0, sort_pass && (merge_write || merge_counting_q)};
  assign write_add = {1'b0, sort_pass && load_write} + {1'b0, sort_pass && merge_write};

  // Gate the error counts, which change only on their events and as a pass opens
  assign nomatch_count_enable = rst || pass_opening || nomatch_inc;
  assign noncanon_count_enable = rst || pass_opening || (noncanon_add != 4'd0);

  lkp_clock_gate u_gate_nomatch_count (
    .clk         (clk),
    .enable      (nomatch_count_enable),
    .test_enable (test_enable),
    .gclk        (nomatch_count_clk)
  );

  lkp_clock_gate u_gate_noncanon_count (
    .clk         (clk),
    .enable      (noncanon_count_enable),
    .test_enable (test_enable),
    .gclk        (noncanon_count_clk)
  );

  // Keep the flags and saturating counts of the pass
  always_ff @(posedge nomatch_count_clk) begin
    if (rst || pass_opening) begin
      nomatch <= 1'b0;
      nomatch_count <= '0;
    end else begin
      nomatch <= 1'b1;
      nomatch_count <= (nomatch_count == '1) ? nomatch_count : nomatch_count + 1'b1;
    end
  end

  always_ff @(posedge noncanon_count_clk) begin
    if (rst || pass_opening) begin
      noncanon <= 1'b0;
      noncanon_count <= '0;
    end else begin
      noncanon <= 1'b1;
      noncanon_count <= ({1'b0, noncanon_count} + {29'd0, noncanon_add} > 33'hFFFF_FFFF)
                      ? '1 : noncanon_count + {28'd0, noncanon_add};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_opening) begin
      framing_seen <= 1'b0;
      underflow_seen <= 1'b0;
    end else begin
      if (framing) begin
        framing_seen <= 1'b1;
      end
      if (underflow) begin
        underflow_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge sort_count_clk) begin
    if (rst || pass_opening) begin
      sort_values <= '0;
      sort_cycles <= '0;
    end else begin
      sort_values <= sort_values + {27'd0, write_add, 3'd0};
      sort_cycles <= sort_cycles + {30'd0, cycle_add};
    end
  end

endmodule
