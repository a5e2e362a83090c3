// Lookup builder testbench

`timescale 1ns / 1ps

module doha_lkp_tb;

  import lkp_model_pkg::*;

  // Pass kinds
  localparam int KIND_SORT = 0;
  localparam int KIND_MERGE = 1;
  localparam int KIND_BUILD = 2;
  localparam int KIND_FILL = 3;

  localparam int BEATS_PER_TILE = 256;
  localparam int BURST_BEATS = 8;
  localparam int GRANT_AHEAD_BEATS = 64;
  localparam int TILE_CYCLES = 9 * (256 + 9);
  localparam int ERROR_LIMIT = 40;
  localparam int OUTPUT_HOLD_CYCLES = 3000;

  // The APB clock runs 0.3% slow, so its phase drifts across the core clock.
  localparam real PCLK_HALF_NS = 5.015;
  localparam real RESET_LOW_NS = 50.0;

  typedef struct packed {
    bit [255:0] data;
    bit last;
    bit [1:0] dest;
    bit free;
    bit burst_end;
  } input_beat_t;

  typedef struct packed {
    bit [255:0] data;
    bit last;
  } output_beat_t;

  typedef struct packed {
    bit [31:0] num;
    bit [31:0] den;
    bit last;
  } term_t;

  // Stimulus and expected results of one pass
  class pass_plan;
    string name;
    int kind;
    int log2_length;
    int log2_run;
    value_t beta;
    value_t gamma;
    input_beat_t inputs[2][$];
    output_beat_t outputs[2][$];
    term_t terms[$];
    int nomatch_count;
    int noncanon_count;
    bit framing;
    bit underflow;

    function new(string name, int kind, int log2_length, int log2_run);
      this.name = name;
      this.kind = kind;
      this.log2_length = log2_length;
      this.log2_run = log2_run;
      beta = 0;
      gamma = 0;
      nomatch_count = 0;
      noncanon_count = 0;
      framing = 0;
      underflow = 0;
    endfunction

    function bit [31:0] pass_word();
      return 32'(kind) | (32'(log2_length) << 8) | (32'(log2_run) << 16);
    endfunction

    // Queue one stream of a tag, TLAST after every frame
    function void add_input(int tag, beat_queue_t beats, int frame_beats);
      input_beat_t beat;
      int position;
      foreach (beats[index]) begin
        position = index % frame_beats;
        beat.data = beats[index];
        beat.last = (position == frame_beats - 1) || (index == beats.size() - 1);
        beat.dest = 2'(tag);
        beat.free = 1'b0;
        beat.burst_end = beat.last || (position % BURST_BEATS == BURST_BEATS - 1);
        inputs[tag].push_back(beat);
      end
    endfunction

    function void add_output(int tag, beat_queue_t beats, int frame_beats);
      output_beat_t beat;
      foreach (beats[index]) begin
        beat.data = beats[index];
        beat.last = (index % frame_beats == frame_beats - 1) || (index == beats.size() - 1);
        outputs[tag].push_back(beat);
      end
    endfunction

    function void add_terms(value_queue_t numerators, value_queue_t denominators);
      term_t term;
      foreach (numerators[row]) begin
        term.num = numerators[row];
        term.den = denominators[row];
        term.last = (row == numerators.size() - 1);
        terms.push_back(term);
      end
    endfunction

    // Insert a beat that is sent without a grant and must be dropped
    function void insert_dropped(int queue_tag, int position, beat_data_t data, bit [1:0] dest);
      input_beat_t beat;
      beat.data = data;
      beat.last = 1'b0;
      beat.dest = dest;
      beat.free = 1'b1;
      beat.burst_end = 1'b0;
      inputs[queue_tag].insert(position, beat);
      framing = 1'b1;
    endfunction
  endclass

  // Random output ready pattern
  class ready_pattern;
    int remaining;
    int mode;
    int high_percent;

    function new();
      remaining = 0;
    endfunction

    function bit next();
      if (remaining == 0) begin
        mode = $urandom_range(3, 0);
        remaining = (mode == 1) ? $urandom_range(30, 1) : $urandom_range(120, 1);
        high_percent = $urandom_range(85, 15);
      end
      remaining--;
      case (mode)
        0: return 1'b1;
        1: return 1'b0;
        default: return $urandom_range(99, 0) < high_percent;
      endcase
    endfunction
  endclass

  // Pins
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic [255:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic [1:0] s_axis_tdest = 2'b00;
  logic [1:0] s_axis_fetch;
  logic [255:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic m_axis_tlast;
  logic [1:0] m_axis_tdest;
  logic term_valid;
  logic term_ready = 1'b1;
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

  // Bench state
  real clk_period_ns = 1.0;
  longint cycle = 0;
  int error_count = 0;
  string test_name = "workload";
  string release_name = "2.3";
  string cases_name = "2.4";

  // Release 2.2's outputs at a reset, the cases added in release 2.3, which release 2.2 fails, and those added in
  // release 2.4, which release 2.3 fails
  bit reset_outputs_2_2 = 1'b0;
  bit cases_2_3 = 1'b1;
  bit cases_2_4 = 1'b1;
  register_model registers = new();

  // Output port waits, counted by a probe inside the design where the build includes one
  bit output_wait_probe = 1'b0;
  int output_waits_checked = 0;
  int output_waits_outside = 0;
  int output_waits_short = 0;
  int output_wait_smallest = -1;
  int output_waits_early = 0;
  int output_wait_early_smallest = -1;

  // Report a failed check
  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0t (cycle %0d): %s", $realtime, cycle, message);
  endfunction

  // Count the bench's errors and those of the clock gate rules
  function automatic int all_errors();
    return error_count + gate_rule_errors;
  endfunction

  // Clocks
  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 1.0;
    clk = 1'b0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin : apb_clock
    pclk = 1'b0;
    #3.31;
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Input stream sender
  input_beat_t send_queue[2][$];
  longint grant_ready[2][$];
  int burst_left[2] = '{0, 0};
  bit sending = 1'b0;
  int sending_tag = 0;
  int round_trip_min = 64;
  int round_trip_max = 64;
  int gap_percent = 0;
  bit flush_request = 1'b0;
  bit ignore_grants = 1'b0;
  int offer_wait = 0;
  int longest_wait = 0;
  int tile_position = 0;
  longint tile_first_cycle[$];

  // Grant accounting, in beats of the pass that the sender serves
  int grant_kind = KIND_SORT;
  int stream_beats[2] = '{0, 0};
  bit length_known[2] = '{1'b1, 1'b1};
  int granted_beats[2] = '{0, 0};
  int taken_beats[2] = '{0, 0};
  bit grant_excess_seen[2] = '{1'b0, 1'b0};

  function automatic bit grant_available(int tag);
    for (int index = 0; index < grant_ready[tag].size(); index++) begin
      if (grant_ready[tag][index] <= cycle) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void take_grant(int tag);
    for (int index = 0; index < grant_ready[tag].size(); index++) begin
      if (grant_ready[tag][index] <= cycle) begin
        grant_ready[tag].delete(index);
        return;
      end
    end
  endfunction

  always @(posedge clk) begin : sender
    int candidates[$];
    input_beat_t head;

    // Record grants once the power-on reset has acted, since the grant flops start at random
    for (int tag = 0; tag < 2; tag++) begin
      if (power_on_done && s_axis_fetch[tag] === 1'b1) begin
        grant_ready[tag].push_back(cycle + longint'($urandom_range(round_trip_max, round_trip_min)) - 1);
        granted_beats[tag] += BURST_BEATS;
        check_grant(tag);
      end
    end

    // Retire the accepted beat
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1 && sending) begin
      head = send_queue[sending_tag].pop_front();
      if (offer_wait > longest_wait) longest_wait = offer_wait;
      offer_wait = 0;
      if (!head.free) begin
        taken_beats[sending_tag]++;
        burst_left[sending_tag] = (head.burst_end || burst_left[sending_tag] <= 1) ? 0 : burst_left[sending_tag] - 1;
        if (sending_tag == 0) begin
          if (tile_position == 0) tile_first_cycle.push_back(cycle);
          tile_position = (tile_position + 1) % BEATS_PER_TILE;
        end
      end
      sending = 1'b0;
    end

    // Count the cycles that the offered beat waits at TREADY
    if (sending && s_axis_tready !== 1'b1) offer_wait++;

    // Drop every queued beat and grant on request
    if (flush_request) begin
      for (int tag = 0; tag < 2; tag++) begin
        send_queue[tag].delete();
        grant_ready[tag].delete();
        burst_left[tag] = 0;
        granted_beats[tag] = 0;
        taken_beats[tag] = 0;
        grant_excess_seen[tag] = 1'b0;
      end
      sending = 1'b0;
      offer_wait = 0;
      flush_request = 1'b0;
    end

    // Offer the next beat
    if (!sending) begin
      candidates = {};
      for (int tag = 0; tag < 2; tag++) begin
        if (send_queue[tag].size() > 0) begin
          head = send_queue[tag][0];
          if (head.free || ignore_grants || burst_left[tag] > 0 || grant_available(tag)) candidates.push_back(tag);
        end
      end
      if (candidates.size() > 0 && $urandom_range(99, 0) >= gap_percent) begin
        sending_tag = candidates[$urandom_range(candidates.size() - 1, 0)];
        head = send_queue[sending_tag][0];
        if (!head.free && !ignore_grants && burst_left[sending_tag] == 0) begin
          take_grant(sending_tag);
          burst_left[sending_tag] = BURST_BEATS;
        end
        sending = 1'b1;
      end
    end

    // Drive the stream
    s_axis_tvalid <= sending;
    if (sending) begin
      head = send_queue[sending_tag][0];
      s_axis_tdata <= head.data;
      s_axis_tlast <= head.last;
      s_axis_tdest <= head.dest;
    end
  end

  // Clear the sender at its next clock edge
  task automatic sender_flush();
    flush_request = 1'b1;
    wait (!flush_request);
  endtask

  // Output ready drivers
  bit stall_outputs = 1'b0;
  ready_pattern stream_ready_pattern;
  ready_pattern term_ready_pattern;

  // Output hold, which drops m_axis_tready for hold_cycles once hold_after_beats beats of the pass are taken
  int hold_after_beats = -1;
  int hold_cycles = 0;
  int hold_left = 0;
  int beats_taken = 0;

  always @(posedge clk) begin : ready_drivers
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      beats_taken++;
      if (beats_taken == hold_after_beats) hold_left = hold_cycles + 1;
    end
    if (hold_left > 0) hold_left--;

    if (stall_outputs) begin
      m_axis_tready <= stream_ready_pattern.next();
      term_ready <= term_ready_pattern.next();
    end else begin
      m_axis_tready <= (hold_left == 0);
      term_ready <= 1'b1;
    end
  end

  // Scoreboard and port checks
  output_beat_t expected_outputs[2][$];
  int received_outputs[2] = '{0, 0};
  term_t expected_terms[$];
  int received_terms = 0;
  bit scoreboard_armed = 1'b0;
  longint first_output_cycle[2] = '{-1, -1};
  longint last_output_cycle[2] = '{-1, -1};
  longint first_term_cycle = -1;
  longint last_term_cycle = -1;

  longint output_beat_cycle[$];
  longint tag1_beat_cycle[$];

  // Edges at which a reset acts; test mode bypasses the reset synchronizers
  int reset_lag_edges = 3;
  int release_lag_edges = 3;

  int core_reset_edges = 0;
  int core_release_edges = 0;
  bit core_quiet = 1'b0;
  bit power_on_done = 1'b0;
  bit expect_idle = 1'b0;
  bit stream_stalled = 1'b0;
  output_beat_t stalled_beat;
  bit [1:0] stalled_dest;
  bit term_stalled = 1'b0;
  term_t stalled_term;

  // Check that a new grant keeps within the room that the pass may hold
  function automatic void check_grant(int tag);
    int ahead;
    int limit;
    if (core_quiet || expect_idle) return;
    if (grant_kind == KIND_SORT) begin
      // The block reads one tile at a time and grants up to eight bursts of the next, so grants reach at most one
      // tile and eight bursts past the tiles taken in full.
      ahead = granted_beats[tag] - (taken_beats[tag] / BEATS_PER_TILE) * BEATS_PER_TILE;
      limit = BEATS_PER_TILE + GRANT_AHEAD_BEATS;
    end else begin
      ahead = granted_beats[tag] - taken_beats[tag];
      limit = GRANT_AHEAD_BEATS;
    end
    if (ahead > limit && !grant_excess_seen[tag]) begin
      grant_excess_seen[tag] = 1'b1;
      fail($sformatf("grant of tag %0d leaves %0d granted beats ahead, more than %0d", tag, ahead, limit));
    end

    // Grant no burst past a stream whose length the pass setup gives. Only tag 1 of FILL ends by TLAST alone, so
    // only it may be granted past its end.
    if (length_known[tag] && granted_beats[tag] > stream_beats[tag] && !grant_excess_seen[tag]) begin
      grant_excess_seen[tag] = 1'b1;
      fail($sformatf("grants of tag %0d reach %0d beats, past the %0d beats of the stream", tag, granted_beats[tag],
                     stream_beats[tag]));
    end
  endfunction

  function automatic string lane_difference(bit [255:0] got, bit [255:0] expected);
    for (int lane = 0; lane < LANES; lane++) begin
      if (got[32*lane +: 32] != expected[32*lane +: 32]) begin
        return $sformatf("lane %0d got %08h expected %08h", lane, got[32*lane +: 32], expected[32*lane +: 32]);
      end
    end
    return "lanes equal";
  endfunction

  always @(posedge clk) begin : port_monitor
    bit stream_transfer;
    bit term_transfer;
    bit input_transfer;
    bit in_reset;
    int tag;
    output_beat_t beat;
    term_t term;

    // Track the core reset window
    if (rst_n !== 1'b1) begin
      core_reset_edges++;
      core_release_edges = 0;
    end else begin
      core_reset_edges = 0;
      if (core_release_edges < 1000) core_release_edges++;
    end
    in_reset = (core_reset_edges >= reset_lag_edges);
    if (in_reset) begin
      core_quiet = 1'b1;
      power_on_done = 1'b1;
    end

    // Judge no output before the power-on reset has acted
    stream_transfer = power_on_done && (m_axis_tvalid === 1'b1) && (m_axis_tready === 1'b1);
    term_transfer = power_on_done && (term_valid === 1'b1) && (term_ready === 1'b1);
    input_transfer = power_on_done && (s_axis_tvalid === 1'b1) && (s_axis_tready === 1'b1);

    // Check the handshake outputs held low in core reset
    if (in_reset) begin
      if (s_axis_tready !== 1'b0) fail("s_axis_tready is not low in core reset");
      if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid is not low in core reset");
      if (term_valid !== 1'b0) fail("term_valid is not low in core reset");
    end

    // Check term_last low whenever no term is offered, since the receiver may sample it as a control bit
    if (power_on_done && !reset_outputs_2_2 && term_valid !== 1'b1 && term_last !== 1'b0)
      fail($sformatf("term_last is %b while term_valid is %b", term_last, term_valid));

    // Check that nothing moves without a pass
    if (core_quiet || expect_idle) begin
      if (input_transfer) fail("input beat taken with no pass started");
      if (stream_transfer) fail("output beat sent with no pass started");
      if (term_transfer) fail("term sent with no pass started");
    end

    // Allow a grant flop to show its last pulse at the third edge, since grants are void after the reset
    if ((core_quiet && core_reset_edges != reset_lag_edges) || expect_idle) begin
      if (s_axis_fetch !== 2'b00) fail("grant given with no pass started or in core reset");
    end

    // Check that a stalled offer is held
    if (power_on_done && rst_n === 1'b1 && core_release_edges > 4) begin
      if (stream_stalled) begin
        if (m_axis_tvalid !== 1'b1) fail("m_axis_tvalid fell before its beat was taken");
        else if (m_axis_tdata !== stalled_beat.data || m_axis_tlast !== stalled_beat.last || m_axis_tdest !== stalled_dest)
          fail("m_axis beat changed before it was taken");
      end
      if (term_stalled) begin
        if (term_valid !== 1'b1) fail("term_valid fell before its term was taken");
        else if (term_num !== stalled_term.num || term_den !== stalled_term.den || term_last !== stalled_term.last)
          fail("term changed before it was taken");
      end
    end
    stream_stalled = (m_axis_tvalid === 1'b1) && (m_axis_tready !== 1'b1);
    stalled_beat.data = m_axis_tdata;
    stalled_beat.last = m_axis_tlast;
    stalled_dest = m_axis_tdest;
    term_stalled = (term_valid === 1'b1) && (term_ready !== 1'b1);
    stalled_term.num = term_num;
    stalled_term.den = term_den;
    stalled_term.last = term_last;

    // Score an output beat
    if (stream_transfer && !core_quiet && !expect_idle) begin
      tag = int'(m_axis_tdest[0]);
      beat.data = m_axis_tdata;
      beat.last = m_axis_tlast;
      if (m_axis_tdest[1] !== 1'b0) fail("m_axis_tdest[1] is set");
      if (!scoreboard_armed) begin
        fail("output beat with no pass running");
      end else if (received_outputs[tag] >= expected_outputs[tag].size()) begin
        fail($sformatf("extra output beat on tag %0d after %0d beats", tag, received_outputs[tag]));
      end else begin
        if (beat.data !== expected_outputs[tag][received_outputs[tag]].data)
          fail($sformatf("tag %0d beat %0d: %s", tag, received_outputs[tag],
                         lane_difference(beat.data, expected_outputs[tag][received_outputs[tag]].data)));
        if (beat.last !== expected_outputs[tag][received_outputs[tag]].last)
          fail($sformatf("tag %0d beat %0d: TLAST %0b, expected %0b", tag, received_outputs[tag], beat.last,
                         expected_outputs[tag][received_outputs[tag]].last));
        if (received_outputs[tag] == 0) first_output_cycle[tag] = cycle;
        last_output_cycle[tag] = cycle;
        if (tag == 0) output_beat_cycle.push_back(cycle);
        else tag1_beat_cycle.push_back(cycle);
        received_outputs[tag]++;
      end
    end

    // Score a term
    if (term_transfer && !core_quiet && !expect_idle) begin
      term.num = term_num;
      term.den = term_den;
      term.last = term_last;
      if (!scoreboard_armed) begin
        fail("term with no pass running");
      end else if (received_terms >= expected_terms.size()) begin
        fail($sformatf("extra term after %0d terms", received_terms));
      end else begin
        if (term !== expected_terms[received_terms])
          fail($sformatf("term %0d: num %08h den %08h last %0b, expected num %08h den %08h last %0b", received_terms,
                         term.num, term.den, term.last, expected_terms[received_terms].num,
                         expected_terms[received_terms].den, expected_terms[received_terms].last));
        if (received_terms == 0) first_term_cycle = cycle;
        last_term_cycle = cycle;
        received_terms++;
      end
    end
  end

  // APB reset checks
  // The APB reset acts at the third pclk edge after presetn falls, or at the first in test mode.
  int apb_reset_edges = 0;
  int apb_release_edges = 0;
  int apb_acting_edge = 3;
  bit apb_end_in_reset = 1'b0;

  always @(posedge pclk) begin : apb_monitor
    if (presetn !== 1'b1) begin
      apb_reset_edges++;
      apb_release_edges = 0;
      registers.apb_reset();
    end else begin
      apb_reset_edges = 0;
      if (apb_release_edges < 1000) apb_release_edges++;
    end

    // PREADY stays low from the edge at which the reset acts until the second cycle after the APB side leaves reset
    if (apb_reset_edges >= reset_lag_edges + reset_outputs_2_2 || (presetn === 1'b1 && apb_release_edges <= release_lag_edges + 1)) begin
      if (apb_pready !== 1'b0) fail("apb_pready is not low in APB reset");
      if (apb_pslverr !== 1'b0) fail("apb_pslverr is not low in APB reset");
    end

    // End no transfer at an edge at which the APB reset acts
    if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
      apb_end_in_reset = (presetn !== 1'b1);
      if (!reset_outputs_2_2 && apb_reset_edges >= apb_acting_edge)
        fail($sformatf("APB transfer to %03h ended at pclk edge %0d of the APB reset, which acts from edge %0d",
                       apb_paddr, apb_reset_edges, apb_acting_edge));
    end
  end

  // Pass windows for the clock gate rules
  // A window opens as a START write begins and closes once STATUS.BUSY reads 0 or the core is reset. The edges
  // at which each window ends are kept, and a margin covers the crossings between the pins and the core.
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam longint CROSSING_CYCLES = 64;
  localparam longint CLOSING_CYCLES = 16;
  localparam int RELEASE_EDGES = 8;

  longint open_until[4] = '{0, 0, 0, 0};
  longint held_until[4] = '{NEVER, 0, 0, 0};
  longint opening_until = 0;
  longint saved_open_until[4];
  longint saved_held_until[4];
  longint saved_opening_until;
  bit [1:0] setup_kind = 2'd0;
  bit [1:0] start_kind = 2'd0;
  int window_reset_edges = 0;
  int window_release_edges = 0;

  always @(posedge pclk) begin : window_apb
    bit transfer_end;

    // Forget the setup in APB reset
    if (presetn !== 1'b1) setup_kind = 2'd0;

    // Open the windows of the kind in PASS as a START write begins
    if (apb_psel === 1'b1 && apb_penable === 1'b0 && apb_pwrite === 1'b1 && apb_paddr[11:2] == REG_CTRL[11:2]
        && apb_pwdata[0] === 1'b1) begin
      saved_open_until = open_until;
      saved_held_until = held_until;
      saved_opening_until = opening_until;
      start_kind = setup_kind;
      open_until[start_kind] = NEVER;
      held_until[start_kind] = NEVER;
      opening_until = NEVER;
    end

    // Follow the setup, the START answer and the BUSY flag
    transfer_end = (apb_psel === 1'b1) && (apb_penable === 1'b1) && (apb_pready === 1'b1);
    if (transfer_end && apb_pwrite === 1'b1 && apb_pslverr === 1'b0 && apb_paddr[11:2] == REG_PASS[11:2]) begin
      setup_kind = apb_pwdata[1:0];
    end
    if (transfer_end && apb_pwrite === 1'b1 && apb_paddr[11:2] == REG_CTRL[11:2] && apb_pwdata[0] === 1'b1) begin
      if (apb_pslverr !== 1'b0) begin
        open_until = saved_open_until;
        held_until = saved_held_until;
        opening_until = saved_opening_until;
      end else begin
        opening_until = cycle + CROSSING_CYCLES;
        for (int kind = 0; kind < 4; kind++) begin
          if (kind != int'(start_kind) && held_until[kind] > cycle + CROSSING_CYCLES) begin
            held_until[kind] = cycle + CROSSING_CYCLES;
          end
        end
      end
    end
    if (transfer_end && apb_pwrite === 1'b0 && apb_pslverr === 1'b0 && apb_paddr[11:2] == REG_STATUS[11:2]
        && apb_prdata[STATUS_BUSY] === 1'b0) begin
      for (int kind = 0; kind < 4; kind++) begin
        if (open_until[kind] > cycle + CLOSING_CYCLES) open_until[kind] = cycle + CLOSING_CYCLES;
      end
    end
  end

  // Follow the core reset pin at once, since test mode passes it straight to every gate
  always @(rst_n) core_reset_pin = (rst_n !== 1'b1);

  always @(posedge clk) begin : window_clk
    // Close every window in core reset, where the controller falls back to SORT
    if (rst_n !== 1'b1) begin
      window_reset_edges++;
      window_release_edges = 0;
      open_until = '{cycle, cycle, cycle, cycle};
      held_until = '{NEVER, cycle, cycle, cycle};
      opening_until = cycle;
    end else begin
      window_reset_edges = 0;
      if (window_release_edges < RELEASE_EDGES) window_release_edges++;
    end

    // Publish the windows for the next edge
    if (window_reset_edges >= reset_lag_edges) pass_windows.after_power_on <= 1'b1;
    pass_windows.core_reset <= (rst_n !== 1'b1) || (window_release_edges < RELEASE_EDGES);
    pass_windows.core_reset_held <= (window_reset_edges > reset_lag_edges);
    pass_windows.opening <= (cycle < opening_until);
    for (int kind = 0; kind < 4; kind++) begin
      pass_windows.open_kinds[kind] <= (cycle < open_until[kind]);
      pass_windows.held_kinds[kind] <= (cycle < held_until[kind]);
    end
  end

  bit apb_strict = 1'b1;
  int start_count = 0;

  // Test sequences, kept in a class so that the simulator compiles each task once
  class bench_sequence;

    // APB master
    task apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                      output bit [31:0] read_data, output bit slave_error, input bit aligned = 1'b0);
      int waits;
      if (!aligned) @(posedge pclk);
      apb_paddr <= address;
      apb_pwrite <= write;
      apb_pwdata <= write_data;
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      @(posedge pclk);
      apb_penable <= 1'b1;
      waits = 0;
      do begin
        @(posedge pclk);
        waits++;
      end while (apb_pready !== 1'b1 && waits < 200);
      read_data = apb_prdata;
      slave_error = apb_pslverr;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      if (apb_pready !== 1'b1) begin
        fail($sformatf("APB access to %03h got no PREADY", address));
        slave_error = 1'b1;
        return;
      end
      if (apb_strict && waits != 2) fail($sformatf("APB access to %03h ended after %0d access cycles, not 2", address, waits));
      if ($isunknown(apb_prdata) || $isunknown(apb_pslverr)) fail($sformatf("APB access to %03h returned X", address));
      if (write && read_data !== 32'd0) fail($sformatf("PRDATA is %08h on a write", read_data));
      registers.access_end(write, address, write_data, slave_error);
    endtask

    task reg_write(bit [11:0] address, bit [31:0] value, bit expect_error = 1'b0, bit aligned = 1'b0);
      bit [31:0] read_data;
      bit slave_error;
      apb_transfer(1'b1, address, value, read_data, slave_error, aligned);
      if (slave_error !== expect_error)
        fail($sformatf("write of %08h to %03h: PSLVERR %0b, expected %0b", value, address, slave_error, expect_error));
    endtask

    task reg_read(input bit [11:0] address, output bit [31:0] value, input bit expect_error = 1'b0,
                  input bit aligned = 1'b0);
      bit slave_error;
      apb_transfer(1'b0, address, 32'd0, value, slave_error, aligned);
      if (slave_error !== expect_error)
        fail($sformatf("read of %03h: PSLVERR %0b, expected %0b", address, slave_error, expect_error));
    endtask

    task reg_expect(bit [11:0] address, bit [31:0] expected, string what);
      bit [31:0] value;
      reg_read(address, value);
      if (value !== expected) fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, expected));
    endtask

    // Read STATUS and check REJECTED against the model, with no idle cycle after the last access when aligned
    task status_read(output bit [31:0] status, input string what, input bit aligned = 1'b0);
      reg_read(REG_STATUS, status, 1'b0, aligned);
      if (status[STATUS_REJECTED] !== registers.rejected)
        fail($sformatf("%s: STATUS.REJECTED reads %0b, expected %0b", what, status[STATUS_REJECTED],
                       registers.rejected));
    endtask

    // Drop REJECTED, which status_read has checked, to compare the core's fields
    function bit [31:0] core_fields(bit [31:0] status);
      status[STATUS_REJECTED] = 1'b0;
      return status;
    endfunction

    task status_expect(bit [31:0] expected, string what);
      bit [31:0] status;
      status_read(status, what);
      if (core_fields(status) !== expected)
        fail($sformatf("%s: STATUS reads %08h, expected %08h with REJECTED %0b", what, status, expected,
                       registers.rejected));
    endtask

    // Write START, where expect_error 2 takes either answer
    task start_pass(int expect_error, bit aligned, output bit accepted);
      bit [31:0] read_data;
      bit slave_error;
      bit was_quiet;

      // End the quiet window as the write begins, because the block may act on START before PREADY
      was_quiet = core_quiet;
      core_quiet = 1'b0;
      apb_transfer(1'b1, REG_CTRL, 32'd1, read_data, slave_error, aligned);
      accepted = !slave_error;
      if (accepted) start_count++;
      else core_quiet = was_quiet;
      if (expect_error < 2 && slave_error !== 1'(expect_error))
        fail($sformatf("START: PSLVERR %0b, expected %0d", slave_error, expect_error));
    endtask

    task wait_pclk(int count);
      repeat (count) @(posedge pclk);
    endtask

    // Wait for STATUS.CORE_RESET to clear after a core reset
    task wait_core_ready();
      bit [31:0] status;
      for (int poll = 0; poll < 40; poll++) begin
        status_read(status, "waiting for the core to leave reset");
        if (!status[STATUS_CORE_RESET]) return;
      end
      fail("STATUS.CORE_RESET stays set after the core reset ended");
    endtask

    // Pass driving

    bit [31:0] last_sort_values;
    bit [31:0] last_sort_cycles;

    task load_pass(pass_plan plan);
      sender_flush();
      for (int tag = 0; tag < 2; tag++) begin
        send_queue[tag] = plan.inputs[tag];
        expected_outputs[tag] = plan.outputs[tag];
        received_outputs[tag] = 0;
        first_output_cycle[tag] = -1;
        last_output_cycle[tag] = -1;
      end
      expected_terms = plan.terms;
      received_terms = 0;
      first_term_cycle = -1;
      last_term_cycle = -1;
      output_beat_cycle.delete();
      tag1_beat_cycle.delete();
      beats_taken = 0;
      hold_left = 0;
      tile_position = 0;
      tile_first_cycle.delete();

      // Size each stream by the pass setup, in whole bursts
      grant_kind = plan.kind;
      for (int tag = 0; tag < 2; tag++) begin
        stream_beats[tag] = 0;
        foreach (plan.inputs[tag][index]) begin
          if (!plan.inputs[tag][index].free) stream_beats[tag]++;
        end
        stream_beats[tag] = (stream_beats[tag] + BURST_BEATS - 1) / BURST_BEATS * BURST_BEATS;
        length_known[tag] = !(plan.kind == KIND_FILL && tag == 1);
      end
      longest_wait = 0;
      scoreboard_armed = 1'b1;
    endtask

    task configure_pass(pass_plan plan);
      reg_write(REG_PASS, plan.pass_word());
      reg_write(REG_BETA, plan.beta);
      reg_write(REG_GAMMA, plan.gamma);
    endtask

    task begin_pass(pass_plan plan, bit check_busy = 1'b1);
      bit [31:0] status;
      bit accepted;
      $display("[%0t] %s: %s, %0d and %0d input beats", $realtime, test_name, plan.name, plan.inputs[0].size(),
               plan.inputs[1].size());
      load_pass(plan);
      configure_pass(plan);
      start_pass(0, 1'b0, accepted);
      if (check_busy) begin
        status_read(status, {plan.name, " right after START"});
        if (!status[STATUS_BUSY]) fail($sformatf("%s: STATUS.BUSY is 0 right after START", plan.name));
      end
    endtask

    // Poll STATUS until BUSY falls
    task wait_pass_end(pass_plan plan, output bit ended);
      bit [31:0] status;
      longint limit;
      limit = cycle + 6 * longint'(plan.inputs[0].size() + plan.inputs[1].size() + plan.terms.size()) + 20000;

      // Add ten cycles a beat for SORT, above its rated 2,400 cycles a tile
      if (plan.kind == KIND_SORT) limit += 10 * longint'(plan.inputs[0].size());
      ended = 1'b0;
      while (cycle < limit) begin
        status_read(status, {plan.name, " while waiting for BUSY to fall"});
        if (!status[STATUS_BUSY]) begin
          ended = 1'b1;
          return;
        end
      end
      fail($sformatf("%s: pass did not end; outputs %0d/%0d and %0d/%0d, terms %0d/%0d, inputs left %0d and %0d",
                     plan.name, received_outputs[0], expected_outputs[0].size(), received_outputs[1],
                     expected_outputs[1].size(), received_terms, expected_terms.size(), send_queue[0].size(),
                     send_queue[1].size()));
    endtask

    // Compare the ended pass with its plan
    task check_pass(pass_plan plan);
      bit [31:0] status;
      bit [31:0] expected_status;
      bit [31:0] value;
      int values;
      longint interval;
      for (int tag = 0; tag < 2; tag++) begin
        if (received_outputs[tag] != expected_outputs[tag].size())
          fail($sformatf("%s: %0d of %0d output beats on tag %0d when BUSY fell", plan.name, received_outputs[tag],
                         expected_outputs[tag].size(), tag));
        if (send_queue[tag].size() != 0)
          fail($sformatf("%s: %0d input beats of tag %0d never taken", plan.name, send_queue[tag].size(), tag));
      end
      if (received_terms != expected_terms.size())
        fail($sformatf("%s: %0d of %0d terms when BUSY fell", plan.name, received_terms, expected_terms.size()));

      // Check status and counts
      expected_status = 32'd0;
      expected_status[STATUS_DONE] = 1'b1;
      expected_status[STATUS_NOMATCH] = (plan.nomatch_count > 0);
      expected_status[STATUS_NONCANON] = (plan.noncanon_count > 0);
      expected_status[STATUS_FRAMING] = plan.framing;
      expected_status[STATUS_UNDERFLOW] = plan.underflow;
      status_read(status, {plan.name, " after the pass"});
      if (core_fields(status) !== expected_status)
        fail($sformatf("%s: STATUS %08h, expected %08h with REJECTED %0b", plan.name, status, expected_status,
                       registers.rejected));
      reg_expect(REG_NOMATCH_COUNT, 32'(plan.nomatch_count), {plan.name, ": NOMATCH_COUNT"});
      reg_expect(REG_NONCANON_COUNT, 32'(plan.noncanon_count), {plan.name, ": NONCANON_COUNT"});
      reg_read(REG_SORT_VALUES, last_sort_values);
      reg_read(REG_SORT_CYCLES, last_sort_cycles);
      if (plan.kind == KIND_SORT) begin
        values = 1 << plan.log2_length;
        if (last_sort_values != 32'(9 * values) && last_sort_values != 32'(10 * values))
          fail($sformatf("%s: SORT_VALUES %0d, expected %0d (8 lanes) or %0d (4 lanes)", plan.name, last_sort_values,
                         9 * values, 10 * values));
        if (last_sort_cycles == 0) fail($sformatf("%s: SORT_CYCLES is 0", plan.name));

        // Check the rate against the eight values that one bank write can hold
        if (longint'(last_sort_values) > 8 * longint'(last_sort_cycles))
          fail($sformatf("%s: SORT_VALUES %0d over SORT_CYCLES %0d is more than 8 values a cycle", plan.name,
                         last_sort_values, last_sort_cycles));

        // Check that no tile loads before the last pass of the tile ahead has read its bank. A tile's first beat
        // enters as the tile ahead finishes loading, so the first interval is tile 0's load alone and the check
        // starts at tile 2.
        for (int tile = 2; tile < tile_first_cycle.size(); tile++) begin
          interval = tile_first_cycle[tile] - tile_first_cycle[tile - 1];
          if (interval < longint'(TILE_CYCLES)) begin
            fail($sformatf("%s: tile %0d started %0d cycles after tile %0d, sooner than the %0d cycles of a tile",
                           plan.name, tile, interval, tile - 1, TILE_CYCLES));
            break;
          end
        end
      end else begin
        if (last_sort_values != 0 || last_sort_cycles != 0)
          fail($sformatf("%s: SORT_VALUES %0d and SORT_CYCLES %0d after a pass that is not SORT", plan.name,
                         last_sort_values, last_sort_cycles));
      end
      scoreboard_armed = 1'b0;
      $display("[%0t] %s: %s checked, %0d output beats and %0d terms, longest TREADY wait %0d cycles", $realtime,
               test_name, plan.name, received_outputs[0] + received_outputs[1], received_terms, longest_wait);
    endtask

    task run_pass(pass_plan plan);
      bit ended;
      begin_pass(plan);
      wait_pass_end(plan, ended);
      if (ended) check_pass(plan);
      else scoreboard_armed = 1'b0;
    endtask

    // Watch for a pass that nobody started
    task observe_idle(int pclk_cycles, string what);
      bit [31:0] status;
      expect_idle = 1'b1;
      wait_pclk(pclk_cycles);
      status_read(status, what);
      if (status[STATUS_BUSY]) fail($sformatf("%s: STATUS.BUSY is set with no pass started", what));
      @(negedge clk);
      expect_idle = 1'b0;
    endtask

    // Stimulus

    function value_queue_t random_values(int count, value_t limit = FIELD_PRIME);
      value_queue_t values;
      repeat (count) values.push_back($urandom_range(limit - 1, 0));
      return values;
    endfunction

    function value_queue_t distinct_values(int count);
      value_queue_t values;
      bit drawn[value_t];
      value_t value;
      while (values.size() < count) begin
        value = $urandom_range(FIELD_PRIME - 1, 0);
        if (!drawn.exists(value)) begin
          drawn[value] = 1'b1;
          values.push_back(value);
        end
      end
      return values;
    endfunction

    // Draw a table in which about one value in sixteen repeats an earlier one
    function value_queue_t random_table(int count);
      value_queue_t values;
      for (int index = 0; index < count; index++) begin
        if (index > 0 && $urandom_range(15, 0) == 0) values.push_back(values[$urandom_range(index - 1, 0)]);
        else values.push_back($urandom_range(FIELD_PRIME - 1, 0));
      end
      return values;
    endfunction

    function value_queue_t draw_from(value_queue_t source, int count);
      value_queue_t values;
      repeat (count) values.push_back(source[$urandom_range(source.size() - 1, 0)]);
      return values;
    endfunction

    // Make a column of sorted runs of 2^log2_run values
    function value_queue_t sorted_runs(int count, int log2_run, value_t limit = FIELD_PRIME);
      value_queue_t column;
      value_queue_t run;
      for (int first = 0; first < count; first += (1 << log2_run)) begin
        run = sort_values(random_values(1 << log2_run, limit));
        column = {column, run};
      end
      return column;
    endfunction

    // Draw values from a window of 512 above a random base, so that many differ only in their low byte
    function value_queue_t window_values(int count);
      value_queue_t values;
      value_t base;
      base = $urandom_range(FIELD_PRIME - 513, 0);
      repeat (count) values.push_back(base + $urandom_range(511, 0));
      return values;
    endfunction

    // Sort each chunk of a narrow window on its own, so that a run is ascending only within its chunks
    function value_queue_t chunk_sorted_values(int count);
      value_queue_t values;
      value_queue_t chunk;
      values = window_values(count);
      for (int first = 0; first < count; first += LANES) begin
        chunk = sort_values(values[first : first + LANES - 1]);
        foreach (chunk[lane]) values[first + lane] = chunk[lane];
      end
      return values;
    endfunction

    function value_t random_canonical();
      return $urandom_range(FIELD_PRIME - 1, 0);
    endfunction

    // Plans

    function pass_plan plan_sort(string name, value_queue_t column);
      pass_plan plan;
      plan = new(name, KIND_SORT, $clog2(column.size()), 0);
      plan.add_input(0, pack_values(column), BEATS_PER_TILE);
      plan.add_output(0, pack_values(sort_tiles(column)), BEATS_PER_TILE);
      plan.noncanon_count = count_noncanonical(column);
      return plan;
    endfunction

    // Merge pairs of runs that lie one after another in the column, chunk by chunk where the runs are not ascending
    function pass_plan plan_merge(string name, value_queue_t column, int log2_run, bit chunk_order = 1'b0);
      pass_plan plan;
      value_queue_t run0;
      value_queue_t run1;
      value_queue_t tag0;
      value_queue_t tag1;
      value_queue_t merged;
      int run_values;
      run_values = 1 << log2_run;
      plan = new(name, KIND_MERGE, $clog2(column.size()), log2_run);
      for (int first = 0; first < column.size(); first += 2 * run_values) begin
        run0 = column[first : first + run_values - 1];
        run1 = column[first + run_values : first + 2 * run_values - 1];
        tag0 = {tag0, run0};
        tag1 = {tag1, run1};
        merged = {merged, chunk_order ? merge_chunks(run0, run1) : merge_runs(run0, run1)};
      end
      plan.add_input(0, pack_values(tag0), run_values / LANES);
      plan.add_input(1, pack_values(tag1), run_values / LANES);
      plan.add_output(0, pack_values(merged), 2 * run_values / LANES);
      plan.noncanon_count = count_noncanonical(column);
      return plan;
    endfunction

    function pass_plan plan_build(string name, value_queue_t a_sorted, value_queue_t t_sorted);
      pass_plan plan;
      value_queue_t s_holes;
      value_queue_t unused;
      int nomatch_count;
      int beats;
      build_walk(a_sorted, t_sorted, s_holes, unused, nomatch_count);
      beats = a_sorted.size() / LANES;
      plan = new(name, KIND_BUILD, $clog2(a_sorted.size()), 0);
      plan.add_input(0, pack_values(a_sorted), beats);
      plan.add_input(1, pack_values(t_sorted), beats);
      plan.add_output(0, pack_values(s_holes), beats);
      plan.add_output(1, unused_beats(unused), unused_beats(unused).size());
      plan.nomatch_count = nomatch_count;
      plan.noncanon_count = count_noncanonical(a_sorted) + count_noncanonical(t_sorted);
      return plan;
    endfunction

    function pass_plan plan_fill(string name, value_queue_t a_column, value_queue_t s_column,
                                          value_queue_t a_sorted, value_queue_t s_holes, beat_queue_t fill_beats,
                                          value_t beta, value_t gamma);
      pass_plan plan;
      beat_queue_t rows;
      value_queue_t s_filled;
      value_queue_t numerators;
      value_queue_t denominators;
      bit underflow;
      rows = fill_row_beats(a_column, s_column, a_sorted, s_holes);
      plan = new(name, KIND_FILL, $clog2(a_column.size()), 0);
      plan.beta = beta;
      plan.gamma = gamma;
      plan.add_input(0, rows, rows.size());
      plan.add_input(1, fill_beats, fill_beats.size());
      fill_rows(a_column, s_column, a_sorted, s_holes, unpack_beats(fill_beats), beta, gamma, s_filled, numerators,
                denominators, underflow);
      plan.add_output(0, pack_values(s_filled), s_filled.size() / LANES);
      plan.add_terms(numerators, denominators);
      plan.noncanon_count = count_noncanonical_rows(rows) + count_noncanonical(unpack_beats(fill_beats));
      plan.underflow = underflow;
      return plan;
    endfunction

    // Column set for BUILD and FILL
    value_queue_t table_column;
    value_queue_t input_column;
    value_queue_t input_sorted;
    value_queue_t table_sorted;
    value_queue_t holes_column;
    value_queue_t unused_values;

    // Draw A from a random table of the same length and walk it with the model
    task make_lookup(int rows);
      int nomatch_count;
      table_column = random_table(rows);
      input_column = draw_from(table_column, rows);
      input_sorted = sort_values(input_column);
      table_sorted = sort_values(table_column);
      build_walk(input_sorted, table_sorted, holes_column, unused_values, nomatch_count);
    endtask

    function pass_plan plan_lookup_build(string name);
      return plan_build(name, input_sorted, table_sorted);
    endfunction

    function pass_plan plan_lookup_fill(string name, value_t beta, value_t gamma);
      return plan_fill(name, input_column, table_column, input_sorted, holes_column, unused_beats(unused_values), beta,
                       gamma);
    endfunction

    function real rate(longint amount, longint first, longint last);
      if (first < 0 || last < first) return 0.0;
      return real'(amount) / real'(last - first + 1);
    endfunction

    function real sort_rate();
      if (last_sort_cycles == 0) return 0.0;
      return real'(last_sort_values) / real'(last_sort_cycles);
    endfunction

    // Mean cycles between tile starts, skipping tile 0, whose successor can load while tile 0 is still in its merge passes
    function real tile_interval();
      int tiles;
      tiles = tile_first_cycle.size();
      if (tiles < 5) return 0.0;
      return real'(tile_first_cycle[tiles - 1] - tile_first_cycle[1]) / real'(tiles - 2);
    endfunction

    // Check a rate that the block gives with ready high and a 64-cycle round trip
    function void check_rate(string figure, real value, real bound, bit at_least);
      if (at_least && value < bound) fail($sformatf("%s %0.4f, below %0.2f", figure, value, bound));
      if (!at_least && value > bound) fail($sformatf("%s %0.4f, above %0.2f", figure, value, bound));
    endfunction

    // Tests

    task test_workload();
      value_queue_t column;
      pass_plan plan;
      real tile_cycles;
      int tiles;

      // Sort eight tiles
      column = random_values(1 << 14);
      plan = plan_sort("SORT of eight tiles", column);
      run_pass(plan);
      tiles = tile_first_cycle.size();
      foreach (tile_first_cycle[tile])
        $display("[%0t] %s: tile %0d first accepted at cycle %0d", $realtime, test_name, tile, tile_first_cycle[tile]);

      tile_cycles = tile_interval();
      if (tiles != 8) fail($sformatf("%0d tile starts seen in a SORT of eight tiles", tiles));

      // Hold each tile after the first to nine phases of 256 cycles (the load and eight passes) and their drains
      for (int tile = 2; tile < tiles; tile++) begin
        if (tile_first_cycle[tile] - tile_first_cycle[tile - 1] > longint'(TILE_CYCLES))
          fail($sformatf("tile %0d started %0d cycles after tile %0d, more than %0d", tile,
                         tile_first_cycle[tile] - tile_first_cycle[tile - 1], tile - 1, TILE_CYCLES));
      end
      $display("FIGURE sort_values_per_cycle %0.4f", sort_rate());
      $display("FIGURE tile_sort_cycles %0.1f", tile_cycles);
      check_rate("sort_values_per_cycle", sort_rate(), 8.0, 1'b1);
      check_rate("tile_sort_cycles", tile_cycles, 2400.0, 1'b0);

      // Merge the sorted tiles in pairs
      column = column[0 : (1 << 13) - 1];
      plan = plan_merge("MERGE of two pairs of 2048-value runs", sort_tiles(column), 11);
      run_pass(plan);
      $display("FIGURE merge_values_per_cycle %0.4f",
               rate(LANES * received_outputs[0], first_output_cycle[0], last_output_cycle[0]));

      // Build and fill one lookup
      make_lookup(1 << 13);
      plan = plan_lookup_build("BUILD of 8192 rows");
      run_pass(plan);
      $display("FIGURE build_rows_per_cycle %0.4f",
               rate(LANES * received_outputs[0], first_output_cycle[0], last_output_cycle[0]));
      check_rate("build_rows_per_cycle", rate(LANES * received_outputs[0], first_output_cycle[0], last_output_cycle[0]),
                 0.99, 1'b1);
      plan = plan_lookup_fill("FILL of 8192 rows", random_canonical(), random_canonical());
      run_pass(plan);
      $display("FIGURE fill_rows_per_cycle %0.4f", rate(received_terms, first_term_cycle, last_term_cycle));
      check_rate("fill_rows_per_cycle", rate(received_terms, first_term_cycle, last_term_cycle), 0.99, 1'b1);
    endtask

    // Draw every pass before the first runs, so that the passes stay the same whatever cycles the ones before take
    task test_stalls();
      pass_plan sort_plan;
      pass_plan merge_plan;
      pass_plan build_plan;
      pass_plan fill_plan;
      pass_plan free_plan;
      sort_plan = plan_sort("SORT of two tiles with stalls", random_values(1 << 12));
      merge_plan = plan_merge("MERGE of one pair with stalls", sorted_runs(1 << 12, 11), 11);
      make_lookup(1 << 11);
      build_plan = plan_lookup_build("BUILD of 2048 rows with stalls");
      fill_plan = plan_lookup_fill("FILL of 2048 rows with stalls", random_canonical(), random_canonical());
      free_plan = plan_sort("SORT of two tiles sent without grants", random_values(1 << 12));

      stall_outputs = 1'b1;
      gap_percent = 30;
      round_trip_min = 1;
      round_trip_max = 160;
      run_pass(sort_plan);
      run_pass(merge_plan);
      run_pass(build_plan);
      run_pass(fill_plan);

      // Send a SORT column without waiting for grants
      ignore_grants = 1'b1;
      run_pass(free_plan);
      ignore_grants = 1'b0;
    endtask

    task test_errors();
      value_queue_t column;
      value_queue_t s_holes;
      value_queue_t unused;
      value_queue_t extra;
      beat_queue_t fill_beats;
      pass_plan plan;
      int nomatch_count;
      int index;

      // Count non-canonical values in SORT
      column = random_values(1 << 11);
      column[5] = FIELD_PRIME;
      column[77] = HOLE;
      column[300] = 32'h8000_0000;
      column[1999] = FIELD_PRIME + 1;
      for (int count = 0; count < 20; count++) column[$urandom_range(2047, 0)] = $urandom_range(32'hFFFF_FFFF, FIELD_PRIME);
      plan = plan_sort("SORT with non-canonical values", column);
      run_pass(plan);

      // Flag a misplaced and a missing TLAST
      plan = plan_sort("SORT with a wrong TLAST", random_values(1 << 11));
      plan.inputs[0][100].last = 1'b1;
      plan.inputs[0][255].last = 1'b0;
      plan.framing = 1'b1;
      run_pass(plan);

      // Drop a beat of an unused tag
      plan = plan_sort("SORT with a beat of tag 1", random_values(1 << 11));
      plan.insert_dropped(1, 0, pack_beat(random_values(LANES), 0), 2'b01);
      run_pass(plan);

      // Drop a beat with tdest[1] set
      plan = plan_merge("MERGE with tdest[1] set on one beat", sorted_runs(1 << 12, 11), 11);
      plan.insert_dropped(1, 40, pack_beat(random_values(LANES), 0), 2'b11);
      plan.insert_dropped(0, 17, pack_beat(random_values(LANES), 0), 2'b10);
      run_pass(plan);

      // Count rows that the table lacks
      make_lookup(1 << 11);
      for (int count = 0; count < 60; count++) input_column[$urandom_range(2047, 0)] = random_canonical();
      input_sorted = sort_values(input_column);
      build_walk(input_sorted, table_sorted, holes_column, unused_values, nomatch_count);
      $display("[%0t] %s: %0d rows without a match", $realtime, test_name, nomatch_count);
      plan = plan_lookup_build("BUILD with missing table values");
      if (plan.nomatch_count == 0) fail("the no-match case drew no missing value");
      run_pass(plan);

      // Accept the hole code in the S' lane but count 0x78000001 there
      make_lookup(1 << 11);
      s_holes = holes_column;
      index = 0;
      for (int row = 0; row < s_holes.size() && index < 3; row++) begin
        if (s_holes[row] != HOLE && row % 5 == 0) begin
          s_holes[row] = FIELD_PRIME;
          index++;
        end
      end
      plan = plan_fill("FILL with 0x78000001 in the S' lane", input_column, table_column, input_sorted, s_holes,
                       unused_beats(unused_values), random_canonical(), random_canonical());
      if (plan.noncanon_count != 3) fail($sformatf("model counts %0d non-canonical FILL values, not 3", plan.noncanon_count));
      run_pass(plan);

      // Fill the last holes with 0 when tag 1 runs short
      fill_beats = unused_beats(unused_values);
      fill_beats = fill_beats[0 : fill_beats.size() / 2 - 1];
      plan = plan_fill("FILL with tag 1 short", input_column, table_column, input_sorted, holes_column, fill_beats,
                       random_canonical(), random_canonical());
      if (!plan.underflow) fail("the underflow case has enough fill values");
      run_pass(plan);

      // Drop fill values that no hole takes
      unused = unused_values;
      extra = random_values(21);
      unused = {unused, extra};
      plan = plan_fill("FILL with surplus tag 1 values", input_column, table_column, input_sorted, holes_column,
                       unused_beats(unused), random_canonical(), random_canonical());
      run_pass(plan);
    endtask

    task test_build_edge();
      value_queue_t table_values;
      int nomatch_count;
      pass_plan plan;
      real rows_per_cycle;
      int rows;
      int step;
      rows = 1 << 12;

      // Draw all of A from the top quarter of T
      table_column.delete();
      for (int value = 0; value < rows; value++) table_column.push_back(value);
      table_column.shuffle();
      input_column.delete();
      repeat (rows) input_column.push_back($urandom_range(rows - 1, 3 * rows / 4));
      input_sorted = sort_values(input_column);
      table_sorted = sort_values(table_column);
      plan = plan_lookup_build("BUILD with A in the top quarter of T");
      run_pass(plan);
      rows_per_cycle = rate(LANES * received_outputs[0], first_output_cycle[0], last_output_cycle[0]);
      $display("[%0t] %s: %0.4f rows per cycle", $realtime, test_name, rows_per_cycle);
      if (rows_per_cycle < 0.99) fail($sformatf("BUILD with A in the top quarter: %0.4f rows per cycle, below 0.99", rows_per_cycle));

      // Build with every row of A' equal
      table_column = random_table(rows);
      table_sorted = sort_values(table_column);
      input_sorted.delete();
      repeat (rows) input_sorted.push_back(table_sorted[rows / 3]);
      plan = plan_lookup_build("BUILD with A' all equal");
      run_pass(plan);
      rows_per_cycle = rate(LANES * received_outputs[0], first_output_cycle[0], last_output_cycle[0]);
      $display("[%0t] %s: %0.4f rows per cycle", $realtime, test_name, rows_per_cycle);
      if (rows_per_cycle < 0.99) fail($sformatf("BUILD with A' all equal: %0.4f rows per cycle, below 0.99", rows_per_cycle));

      // Reach past both ends of T, with repeats, so that rows remain after the table is used up
      rows = 1 << 11;
      table_column = random_table(rows);
      foreach (table_column[index]) table_column[index] = table_column[index] % 32'h7000_0000 + 32'h0400_0000;
      input_column = draw_from(table_column, rows);
      for (int row = 0; row < 96; row++) input_column[row] = $urandom_range(32'h03FF_FFFF, 0);
      for (int row = 96; row < 200; row++) input_column[row] = $urandom_range(FIELD_PRIME - 1, 32'h7400_0000);
      for (int row = 200; row < 260; row++) input_column[row] = input_column[row - 104];
      input_sorted = sort_values(input_column);
      table_sorted = sort_values(table_column);
      build_walk(input_sorted, table_sorted, holes_column, unused_values, nomatch_count);
      plan = plan_lookup_build("BUILD with A' past both ends of T");
      run_pass(plan);
      plan = plan_lookup_fill("FILL with A' past both ends of T", random_canonical(), random_canonical());
      run_pass(plan);

      // Build and fill with A a permutation of T
      rows = 1 << 11;
      table_values = random_values(rows);
      table_values = sort_values(table_values);
      table_values = table_values.unique();
      while (table_values.size() < rows) begin
        table_values.push_back(random_canonical());
        table_values = sort_values(table_values);
        table_values = table_values.unique();
      end
      table_column = table_values;
      table_column.shuffle();
      input_column = table_column;
      input_column.shuffle();
      input_sorted = sort_values(input_column);
      table_sorted = sort_values(table_column);
      build_walk(input_sorted, table_sorted, holes_column, unused_values, nomatch_count);
      if (unused_values.size() != 0) fail("the permutation case left unused values in the model");
      plan = plan_lookup_build("BUILD with A a permutation of T");
      run_pass(plan);
      plan = plan_lookup_fill("FILL with no hole", random_canonical(), random_canonical());
      run_pass(plan);

      // Keep one row a cycle with two unused values between the values of A', each taken three times
      if (!cases_2_3) return;
      rows = 1 << 11;
      table_sorted.delete();
      for (int index = 0; index < rows; index++) table_sorted.push_back(10 * index + 5);
      input_sorted.delete();
      for (int row = 0; row < rows; row++) begin
        step = (row / 3 < 681) ? row / 3 + 1 : 682;
        input_sorted.push_back(table_sorted[3 * step]);
      end
      build_span("BUILD with two unused values between values taken three times", "two_unused");

      // Keep one row a cycle with one unused value after each value, every value once and the upper half above T
      input_sorted.delete();
      for (int row = 0; row < rows; row++) input_sorted.push_back(20 * row + 5);
      build_span("BUILD with one unused value after each value", "one_unused");

      // Keep one row a cycle where four unused values follow each value over a stretch in mid-pass
      build_stretch(4, 1'b1);

      // Report the rows' waits where five unused values follow each value over that stretch, where the walk outruns T
      build_stretch(5, 1'b0);

      // Report the rows' waits where eight unused values follow each value from the start, then repeat the last
      // value. A' and T then need ten input beats and S' and the unused values nine output beats per eight rows.
      input_sorted.delete();
      for (int row = 0; row < rows; row++) begin
        step = (row < 226) ? row : 226;
        input_sorted.push_back(table_sorted[9 * step]);
      end
      build_span("BUILD with eight unused values after each value", "eight_unused", 1'b0);

      // Keep one row a cycle with exactly eight unused values between values taken nine times
      if (!cases_2_4) return;
      for (int start = 0; start < 4; start++) build_nine_times(start);

      // Report the rows' waits where four unused values follow each value from the first row
      input_sorted.delete();
      for (int row = 0; row < rows; row++) begin
        step = (row < 410) ? row : 409;
        input_sorted.push_back(table_sorted[5 * step]);
      end
      build_span("BUILD with four unused values after each value from the first row", "four_unused_first_row", 1'b0);

      // Report the spans with random gaps of up to eight unused values over a longer table
      // A draw may also wait at the start of the pass for table beats still to arrive, which the interface does not
      // bound, so its span is only reported.
      rows = 1 << 12;
      table_sorted.delete();
      for (int index = 0; index < rows; index++) table_sorted.push_back(10 * index + 5);
      for (int draw = 1; draw <= 4; draw++) build_random_gaps(draw);
    endtask

    // Take T[start], T[start + 9], T[start + 18] and so on nine rows each, the last value five rows
    task build_nine_times(int start);
      input_sorted.delete();
      for (int row = 0; row < table_sorted.size(); row++) input_sorted.push_back(table_sorted[start + 9 * (row / 9)]);
      build_span($sformatf("BUILD with eight unused values between values taken nine times, from T[%0d]", start),
                 $sformatf("nine_times_from_%0d", start));
    endtask

    // Take each value one to three times with zero to eight unused values after it, then repeat the last value once T
    // runs out. A run of eight that would begin in lane 7 is drawn again, because the walk may wait there.
    task build_random_gaps(int draw);
      int table_index;
      int copies;
      int gap;
      input_sorted.delete();
      table_index = 0;
      while (input_sorted.size() < table_sorted.size()) begin
        copies = $urandom_range(3, 1);
        repeat (copies) begin
          if (input_sorted.size() < table_sorted.size()) input_sorted.push_back(table_sorted[table_index]);
        end
        gap = $urandom_range(LANES, 0);
        if (gap == LANES && (table_index + 1) % LANES == LANES - 1) gap = $urandom_range(LANES - 1, 0);
        if (table_index + gap + 1 < table_sorted.size()) begin
          table_index += gap + 1;
        end else begin
          while (input_sorted.size() < table_sorted.size()) input_sorted.push_back(table_sorted[table_index]);
        end
      end
      build_span($sformatf("BUILD with random gaps of up to eight unused values, draw %0d", draw),
                 $sformatf("random_gaps_%0d", draw), 1'b0);
    endtask

    // Match the first 1,000 rows one to one, then skip the given number of unused values after each row to the end
    // of T, then repeat the last value
    task build_stretch(int gap, bit checked);
      int table_index;
      input_sorted.delete();
      table_index = 0;
      for (int row = 0; row < table_sorted.size(); row++) begin
        if (row < 1000) table_index = row;
        else if (table_index + gap + 1 < table_sorted.size()) table_index += gap + 1;
        input_sorted.push_back(table_sorted[table_index]);
      end
      build_span($sformatf("BUILD with %0d unused values after each value from row 1,000", gap),
                 $sformatf("stretch_%0d_unused", gap), checked);
    endtask

    // Run a BUILD of input_sorted against table_sorted and hold the span of output tag 0 to its bound, or report it
    task build_span(string name, string figure, bit checked = 1'b1);
      pass_plan plan;
      int port_beats;
      longint span;
      longint bound;
      longint input_bound;
      bound = build_span_bound(input_sorted, table_sorted, input_bound);
      plan = plan_build(name, input_sorted, table_sorted);
      run_pass(plan);
      if (first_output_cycle[0] < 0 || last_output_cycle[0] < first_output_cycle[0]) begin
        fail($sformatf("%s: no span of output tag 0 to measure", name));
        return;
      end
      span = last_output_cycle[0] - first_output_cycle[0] + 1;

      // Count the beats of both tags that the port sent within the span
      port_beats = output_beat_cycle.size();
      foreach (tag1_beat_cycle[index]) begin
        if (tag1_beat_cycle[index] > first_output_cycle[0] && tag1_beat_cycle[index] < last_output_cycle[0])
          port_beats++;
      end
      $display("FIGURE build_tag0_span_%s %0d", figure, span);
      $display("FIGURE build_tag0_bound_%s %0d", figure, bound);
      $display("[%0t] %s: %s, output tag 0 spans %0d cycles (bound %0d) with %0d beats of both tags in them", $realtime,
               test_name, name, span, bound, port_beats);
      $display("[%0t] %s: %s, %0d beats of tag 0 and %0d of tag 1 in the pass, %0d cycles with the input beats counted",
               $realtime, test_name, name, plan.outputs[0].size(), plan.outputs[1].size(), input_bound);
      if (checked && span > bound) fail($sformatf("%s: output tag 0 spans %0d cycles, more than %0d", name, span, bound));
      if (!checked) $display("[%0t] %s: %s, span reported, not checked", $realtime, test_name, name);
    endtask

    // Bound the cycles from the first output tag 0 beat of a BUILD to its last, both counted
    // Each group of eight rows after the first may take eight cycles plus the walk's allowed waits, or one cycle for
    // each beat that the output port sends for it (its tag 0 beat and the tag 1 beats that its unused values
    // complete), whichever is more. The walk may wait only where exactly eight unused values begin in lane 7 of a
    // table beat, because the bound is not drawn up for more than eight. The input port's beats (the group's A' beat
    // and the table beats that it uses up) give a second figure, which is reported but not held to.
    function longint build_span_bound(input value_queue_t a_sorted, input value_queue_t t_sorted,
                                      output longint input_bound);
      longint bound;
      int table_index;
      int run_start;
      int unused_count;
      int group_waits;
      int beats_before;
      int table_beats_before;
      int group_beats;
      int group_cycles;
      int input_beats;
      bound = 1;
      input_bound = 1;
      table_index = 0;
      unused_count = 0;
      group_waits = 0;
      beats_before = 0;
      table_beats_before = 0;
      foreach (a_sorted[row]) begin
        if (row == 0 || a_sorted[row] != a_sorted[row - 1]) begin
          run_start = table_index;
          while (table_index < t_sorted.size() && t_sorted[table_index] < a_sorted[row]) table_index++;
          if (table_index - run_start > LANES)
            fail($sformatf("the span bound covers at most eight unused values before a row, not %0d",
                           table_index - run_start));
          if (table_index - run_start == LANES && run_start % LANES == LANES - 1) group_waits++;
          unused_count += table_index - run_start;
          if (table_index < t_sorted.size() && t_sorted[table_index] == a_sorted[row]) table_index++;
        end

        // Close a group of eight rows
        if (row % LANES == LANES - 1) begin
          group_beats = 1 + unused_count / LANES - beats_before;
          group_cycles = LANES + group_waits;
          if (group_beats > group_cycles) group_cycles = group_beats;
          input_beats = 1 + table_index / LANES - table_beats_before;
          if (row >= LANES) begin
            bound += longint'(group_cycles);
            if (input_beats > group_cycles) group_cycles = input_beats;
            input_bound += longint'(group_cycles);
          end
          beats_before = unused_count / LANES;
          table_beats_before = table_index / LANES;
          group_waits = 0;
        end
      end
      return bound;
    endfunction

    task test_merge_disjoint();
      value_queue_t low;
      value_queue_t high;
      value_queue_t column;
      value_queue_t equal;
      pass_plan plan;

      // Put every value of run 0 below every value of run 1
      for (int pair = 0; pair < 2; pair++) begin
        low = sort_values(random_values(1 << 11, 32'h3000_0000));
        high = random_values(1 << 11, 32'h3000_0000);
        foreach (high[index]) high[index] = high[index] + 32'h3000_0000;
        high = sort_values(high);
        column = {column, low, high};
      end
      plan = plan_merge("MERGE with run 0 below run 1", column, 11);
      run_pass(plan);
      $display("FIGURE merge_values_per_cycle %0.4f",
               rate(LANES * received_outputs[0], first_output_cycle[0], last_output_cycle[0]));

      // Put every value of run 1 below every value of run 0
      column = {high, low};
      plan = plan_merge("MERGE with run 1 below run 0", column, 11);
      run_pass(plan);

      // Merge runs of one value with ties across the pair
      equal.delete();
      repeat (1 << 12) equal.push_back(32'h0123_4567);
      plan = plan_merge("MERGE of equal values", equal, 11);
      run_pass(plan);

      // Merge one pair of 4096-value runs
      plan = plan_merge("MERGE of one pair of 4096-value runs", sorted_runs(1 << 13, 12), 12);
      run_pass(plan);

      // Merge runs drawn from one narrow window
      column = window_values(1 << 12);
      column = {sort_values(column[0 : 2047]), sort_values(column[2048 : 4095])};
      plan = plan_merge("MERGE of runs from one narrow window", column, 11);
      run_pass(plan);

      // Merge runs that are ascending only within each chunk. Such runs are outside the contract of MERGE, but they let
      // a new chunk's first value fall below the held values, the one case in which the lower half's last
      // compare-exchange puts a value of the new chunk ahead of a held one.
      plan = plan_merge("MERGE of runs ascending only within each chunk", chunk_sorted_values(1 << 12), 11, 1'b1);
      run_pass(plan);
    endtask

    // Report a MERGE pass pair by pair, then its rate over the pass and from the second pair on
    function void report_merge_level(string figure, pass_plan plan);
      int pairs;
      int pair_beats;
      int first_beat;
      int last_beat;
      longint longest_gap;
      longint idle_cycles;
      string report;
      pairs = 1 << (plan.log2_length - plan.log2_run - 1);
      pair_beats = 2 * (1 << plan.log2_run) / LANES;
      if (output_beat_cycle.size() != pairs * pair_beats) begin
        fail($sformatf("%s: %0d output beats to measure, expected %0d", plan.name, output_beat_cycle.size(),
                       pairs * pair_beats));
        return;
      end

      // Show where the cycles go
      if (tile_first_cycle.size() > 0)
        $display("[%0t] %s: first run 0 beat taken at cycle %0d, first output beat %0d cycles later", $realtime,
                 test_name, tile_first_cycle[0], output_beat_cycle[0] - tile_first_cycle[0]);
      for (int pair = 0; pair < pairs; pair++) begin
        first_beat = pair * pair_beats;
        last_beat = first_beat + pair_beats - 1;
        longest_gap = 0;
        for (int beat = first_beat + 1; beat <= last_beat; beat++) begin
          if (output_beat_cycle[beat] - output_beat_cycle[beat - 1] > longest_gap)
            longest_gap = output_beat_cycle[beat] - output_beat_cycle[beat - 1];
        end
        report = $sformatf("pair %0d output from cycle %0d to %0d, %0d cycles, %0.4f values a cycle", pair,
                           output_beat_cycle[first_beat], output_beat_cycle[last_beat],
                           output_beat_cycle[last_beat] - output_beat_cycle[first_beat] + 1,
                           rate(LANES * pair_beats, output_beat_cycle[first_beat], output_beat_cycle[last_beat]));
        report = {report, $sformatf(", longest wait between beats %0d cycles", longest_gap)};
        if (pair + 1 < pairs) begin
          idle_cycles = output_beat_cycle[last_beat + 1] - output_beat_cycle[last_beat] - 1;
          report = {report, $sformatf(", %0d idle cycles before the next pair", idle_cycles)};
        end
        $display("[%0t] %s: %s", $realtime, test_name, report);
      end

      $display("FIGURE %s_values_per_cycle %0.4f", figure,
               rate(LANES * output_beat_cycle.size(), output_beat_cycle[0], output_beat_cycle[$]));
      $display("FIGURE %s_sustained_values_per_cycle %0.4f", figure,
               rate(LANES * (output_beat_cycle.size() - pair_beats), output_beat_cycle[pair_beats],
                    output_beat_cycle[$]));
    endfunction

    // Merge one level of sixteen 2048-value runs, a pass of 32,768 values
    task test_merge_level();
      value_queue_t column;
      value_queue_t low;
      value_queue_t high;
      pass_plan plan;

      // Merge sorted random runs
      column = sorted_runs(1 << 15, 11);
      plan = plan_merge("MERGE level of eight pairs of 2048-value runs", column, 11);
      run_pass(plan);
      report_merge_level("merge_level", plan);

      // Put run 0 of every pair below its run 1
      column.delete();
      for (int pair = 0; pair < 8; pair++) begin
        low = sort_values(random_values(1 << 11, 32'h3000_0000));
        high = random_values(1 << 11, 32'h3000_0000);
        foreach (high[index]) high[index] = high[index] + 32'h3000_0000;
        high = sort_values(high);
        column = {column, low, high};
      end
      plan = plan_merge("MERGE level with run 0 below run 1", column, 11);
      run_pass(plan);
      report_merge_level("merge_level_disjoint", plan);
    endtask

    task test_long_passes();
      value_queue_t column;
      pass_plan plan;
      int tiles;
      tiles = 64;

      // Sort a column of 64 tiles, every other one drawn from a narrow window
      for (int tile = 0; tile < tiles; tile++) begin
        if (tile % 2 == 0) column = {column, random_values(TILE_VALUES)};
        else column = {column, window_values(TILE_VALUES)};
      end
      plan = plan_sort("SORT of 64 tiles", column);
      run_pass(plan);
      if (tile_first_cycle.size() != tiles)
        fail($sformatf("%0d tile starts seen in a SORT of %0d tiles", tile_first_cycle.size(), tiles));
      check_rate("sort_values_per_cycle", sort_rate(), 8.0, 1'b1);
      check_rate("tile_sort_cycles", tile_interval(), 2400.0, 1'b0);

      // Build a lookup of 2^16 rows
      make_lookup(1 << 16);
      plan = plan_lookup_build("BUILD of 65536 rows");
      run_pass(plan);
      check_rate("build_rows_per_cycle", rate(LANES * received_outputs[0], first_output_cycle[0], last_output_cycle[0]),
                 0.99, 1'b1);

      // Hold the output with a few beats of a tile left
      if (!cases_2_3) return;
      sort_with_output_hold(0, 4);
      sort_with_output_hold(1, 4);
      sort_with_output_hold(0, 3);
      sort_with_output_hold(0, 5);
    endtask

    // Sort four tiles of distinct values with m_axis_tready held low for 3,000 cycles once all but beats_left beats
    // of a tile have been taken
    task sort_with_output_hold(int tile, int beats_left);
      pass_plan plan;
      int held_beat;
      int errors_before;
      longint gap;
      held_beat = (tile + 1) * BEATS_PER_TILE - beats_left;
      plan = plan_sort($sformatf("SORT of four tiles held with %0d beats of tile %0d left", beats_left, tile),
                       distinct_values(4 * TILE_VALUES));
      errors_before = all_errors();
      hold_after_beats = held_beat;
      hold_cycles = OUTPUT_HOLD_CYCLES;
      run_pass(plan);
      hold_after_beats = -1;

      // Check that the hold fell where it was meant to
      if (output_beat_cycle.size() <= held_beat) begin
        fail($sformatf("%s: %0d output beats, too few to see the hold", plan.name, output_beat_cycle.size()));
      end else begin
        gap = output_beat_cycle[held_beat] - output_beat_cycle[held_beat - 1];
        $display("[%0t] %s: %s, beat %0d taken %0d cycles after beat %0d, %0d errors", $realtime, test_name,
                 plan.name, held_beat, gap, held_beat - 1, all_errors() - errors_before);
        if (gap <= longint'(OUTPUT_HOLD_CYCLES))
          fail($sformatf("%s: beat %0d taken %0d cycles after the one before, within the hold", plan.name, held_beat,
                         gap));
      end
    endtask

    task test_apb();
      bit [31:0] value;
      bit accepted;
      pass_plan plan;
      bit [31:0] pass_word;
      value_t beta;
      value_t gamma;
      bit [11:0] unlisted[5];
      bit [11:0] read_only[6];
      bit [31:0] bad_setups[8];
      unlisted = '{12'h028, 12'h02C, 12'h100, 12'h800, 12'hFFC};
      read_only = '{REG_ID, REG_STATUS, REG_NOMATCH_COUNT, REG_NONCANON_COUNT, REG_SORT_VALUES, REG_SORT_CYCLES};

      // Lengths 10, 23 and 0, length 31, and MERGE runs 12 of 12, 10 of 12, 31 of 22 and 11 of 11
      bad_setups = '{32'h0000_0A00, 32'h0000_1700, 32'h0000_0000, 32'h0000_1F02, 32'h000C_0C01, 32'h000A_0C01,
                     32'h001F_1601, 32'h000B_0B01};

      // Check reset values
      $display("[%0t] %s: reset values", $realtime, test_name);
      reg_expect(REG_ID, registers.id_value(), "ID");
      reg_expect(REG_CTRL, 32'd0, "CTRL");
      reg_expect(REG_PASS, 32'd0, "PASS");
      reg_expect(REG_BETA, 32'd0, "BETA");
      reg_expect(REG_GAMMA, 32'd0, "GAMMA");
      status_expect(32'd0, "STATUS");
      reg_expect(REG_NOMATCH_COUNT, 32'd0, "NOMATCH_COUNT");
      reg_expect(REG_NONCANON_COUNT, 32'd0, "NONCANON_COUNT");
      reg_expect(REG_SORT_VALUES, 32'd0, "SORT_VALUES");
      reg_expect(REG_SORT_CYCLES, 32'd0, "SORT_CYCLES");

      // Ignore the low address bits
      for (int offset = 1; offset < 4; offset++)
        reg_expect(REG_ID | 12'(offset), registers.id_value(), "ID at an unaligned address");

      // Refuse unlisted offsets
      $display("[%0t] %s: unlisted offsets and read-only registers", $realtime, test_name);
      foreach (unlisted[index]) begin
        bit [11:0] address;
        address = unlisted[index];
        reg_read(address, value, 1'b1);
        if (value !== 32'd0) fail($sformatf("unlisted offset %03h reads %08h", address, value));
        reg_write(address, 32'hFFFF_FFFF, 1'b1);
      end

      // Refuse writes to read-only registers
      foreach (read_only[index]) reg_write(read_only[index], 32'h0000_00FF, 1'b1);
      reg_expect(REG_ID, registers.id_value(), "ID after a refused write");
      status_expect(32'd0, "STATUS after a refused write");

      // Keep only the PASS fields
      $display("[%0t] %s: setup registers", $realtime, test_name);
      reg_write(REG_PASS, 32'hFFFF_FFFF);
      reg_expect(REG_PASS, 32'h001F_1F03, "PASS fields");

      // Refuse beta and gamma at or above p
      reg_write(REG_BETA, FIELD_PRIME - 1);
      reg_expect(REG_BETA, FIELD_PRIME - 1, "BETA at p - 1");
      reg_write(REG_BETA, FIELD_PRIME, 1'b1);
      reg_write(REG_BETA, 32'hFFFF_FFFF, 1'b1);
      reg_expect(REG_BETA, FIELD_PRIME - 1, "BETA after refused writes");
      reg_write(REG_GAMMA | 12'h2, 32'h1234_5678);
      reg_expect(REG_GAMMA, 32'h1234_5678, "GAMMA written at an unaligned address");
      reg_write(REG_GAMMA, FIELD_PRIME, 1'b1);
      reg_write(REG_GAMMA, 32'h8000_0000, 1'b1);
      reg_expect(REG_GAMMA, 32'h1234_5678, "GAMMA after refused writes");

      // Accept a write of 0 to CTRL without starting
      reg_write(REG_CTRL, 32'd0);
      observe_idle(20, "write of 0 to CTRL");

      // Refuse START with a bad setup
      $display("[%0t] %s: START with bad setups", $realtime, test_name);
      foreach (bad_setups[index]) begin
        pass_word = bad_setups[index];
        reg_write(REG_PASS, pass_word);
        start_pass(1, 1'b0, accepted);
        observe_idle(10, $sformatf("START refused with PASS %08h", pass_word));
      end

      // Refuse setup writes and START while a pass runs
      $display("[%0t] %s: accesses during a pass", $realtime, test_name);
      make_lookup(1 << 11);
      beta = random_canonical();
      gamma = random_canonical();
      plan = plan_lookup_fill("FILL with accesses while busy", beta, gamma);
      begin_pass(plan);
      reg_write(REG_PASS, 32'h0000_0B00, 1'b1);
      reg_write(REG_BETA, 32'd5, 1'b1);
      reg_write(REG_GAMMA, 32'd7, 1'b1);
      reg_write(REG_CTRL, 32'd1, 1'b1);
      reg_write(REG_CTRL, 32'd0, 1'b1);
      reg_expect(REG_PASS, plan.pass_word(), "PASS during the pass");
      reg_expect(REG_BETA, beta, "BETA during the pass");
      reg_expect(REG_GAMMA, gamma, "GAMMA during the pass");
      reg_expect(REG_ID, registers.id_value(), "ID during the pass");
      wait_pclk(20);
      status_read(value, "STATUS during the pass");
      if (received_terms < expected_terms.size() && core_fields(value) !== 32'h0000_0001)
        fail($sformatf("STATUS %08h during the pass, expected BUSY alone with REJECTED %0b", value,
                       registers.rejected));
      reg_expect(REG_NONCANON_COUNT, 32'd0, "NONCANON_COUNT during the pass");
      begin
        bit ended;
        wait_pass_end(plan, ended);
        if (ended) check_pass(plan);
      end

      // Count sort activity, then clear it with the next START
      plan = plan_sort("SORT of one tile", random_values(1 << 11));
      run_pass(plan);
      plan = plan_merge("MERGE after SORT", sorted_runs(1 << 12, 11), 11);
      begin_pass(plan);
      wait_pclk(20);
      status_read(value, "STATUS after the MERGE START");
      if (received_outputs[0] < expected_outputs[0].size() && value[STATUS_DONE])
        fail("STATUS.DONE still set 20 pclk cycles after START");
      reg_expect(REG_SORT_VALUES, 32'd0, "SORT_VALUES during MERGE");
      begin
        bit ended;
        wait_pass_end(plan, ended);
        if (ended) check_pass(plan);
      end
    endtask

    // Assert both or one reset now, each low for its minimum time
    task pulse_resets(bit core, bit apb, real apb_skew_ns = 0.0, bit settle = 1'b1);
      real core_release;
      real apb_release;
      core_release = RESET_LOW_NS;
      apb_release = RESET_LOW_NS + apb_skew_ns;
      if (apb_skew_ns < 0.0) begin
        core_release = RESET_LOW_NS - apb_skew_ns;
        apb_release = RESET_LOW_NS;
      end
      if (core) rst_n = 1'b0;
      if (apb) presetn = 1'b0;
      if (!apb || core_release <= apb_release) begin
        #(core_release);
        if (core) rst_n = 1'b1;
        if (apb) begin
          #(apb_release - core_release);
          presetn = 1'b1;
        end
      end else begin
        #(apb_release);
        presetn = 1'b1;
        if (core) begin
          #(core_release - apb_release);
          rst_n = 1'b1;
        end
      end

      // Let the APB side leave reset before the next access
      if (apb && settle) begin
        while (presetn !== 1'b1 || apb_release_edges < release_lag_edges + 1) @(posedge pclk);
      end
    endtask

    // Write with presetn falling after edge fall_edge of the transfer, where edge 1 samples the setup phase, and
    // check when the write ends and what it leaves
    // Without the reset the write ends at edge 3. Where the reset acts by then, the write must wait for the release
    // and then take effect, and otherwise it ends first and the reset clears the register.
    task write_over_apb_reset(bit [11:0] address, bit [31:0] value, int fall_edge, bit expect_error);
      bit [31:0] read_data;
      bit slave_error;
      bit held;
      bit ended_in_reset;
      realtime first_edge;
      int end_edge;
      string what;
      held = (fall_edge + apb_acting_edge <= 3);
      what = $sformatf("write of %08h to %03h with presetn falling after edge %0d", value, address, fall_edge);
      apb_strict = 1'b0;
      @(posedge pclk);
      fork
        begin
          repeat (fall_edge + 1) @(posedge pclk);
          #1.3;
          pulse_resets(1'b0, 1'b1, 0.0, 1'b0);
        end
        begin
          @(posedge pclk);
          first_edge = $realtime;
          apb_transfer(1'b1, address, value, read_data, slave_error, 1'b1);
          end_edge = int'(($realtime - first_edge) / (2.0 * PCLK_HALF_NS));
        end
      join

      // Read the monitor's record of the end once its edge has passed
      @(negedge pclk);
      ended_in_reset = apb_end_in_reset;
      while (presetn !== 1'b1 || apb_release_edges < release_lag_edges + 1) @(posedge pclk);
      apb_strict = 1'b1;
      $display("[%0t] %s: %s ended at edge %0d %0s, PSLVERR %0b", $realtime, test_name, what, end_edge,
               ended_in_reset ? "in the APB reset" : "after the release", slave_error);

      // Check the end and the effect
      if (held) begin
        if (ended_in_reset)
          fail($sformatf("%s: ended at edge %0d in the APB reset, which acts at edge %0d, not after the release",
                         what, end_edge, fall_edge + apb_acting_edge));
        if (slave_error !== expect_error)
          fail($sformatf("%s: PSLVERR %0b after the release, expected %0b", what, slave_error, expect_error));
      end else begin
        if (!ended_in_reset || end_edge != 3)
          fail($sformatf("%s: ended at edge %0d, expected edge 3 ahead of the reset", what, end_edge));
        if (slave_error !== 1'b0) fail($sformatf("%s: PSLVERR ahead of the reset", what));
      end
      if (address[11:2] != REG_CTRL[11:2])
        reg_expect(address, held ? value : 32'd0, {what, ", read back"});
    endtask

    // Check the block idle and its status clear after a core reset
    task expect_core_cleared(string what, bit registers_reset, bit [31:0] pass_word, value_t beta, value_t gamma);
      bit [31:0] status;
      wait_core_ready();
      wait_pclk(16);
      status_read(status, {what, " after the core reset"});
      if (core_fields(status) !== 32'd0)
        fail($sformatf("%s: STATUS %08h after the core reset, expected 0 with REJECTED %0b", what, status,
                       registers.rejected));
      reg_expect(REG_NOMATCH_COUNT, 32'd0, {what, ": NOMATCH_COUNT"});
      reg_expect(REG_NONCANON_COUNT, 32'd0, {what, ": NONCANON_COUNT"});
      reg_expect(REG_PASS, registers_reset ? 32'd0 : pass_word, {what, ": PASS"});
      reg_expect(REG_BETA, registers_reset ? 32'd0 : beta, {what, ": BETA"});
      reg_expect(REG_GAMMA, registers_reset ? 32'd0 : gamma, {what, ": GAMMA"});
      wait_pclk(10);
      status_read(status, {what, " once the core reset has settled"});
      if (status[STATUS_BUSY]) fail($sformatf("%s: a pass runs that nobody started", what));
      scoreboard_armed = 1'b0;
      sender_flush();
    endtask

    // Wait until the running pass has sent its last output beat
    task wait_last_output();
      longint limit;
      limit = cycle + 100000;
      while (received_outputs[0] < expected_outputs[0].size() && cycle < limit) @(posedge clk);
      if (cycle >= limit) fail("the pass sent no last output beat to reset after");
    endtask

    // Wait until the running pass has sent some of its results
    task wait_traffic(int terms, int beats);
      longint limit;
      limit = cycle + 100000;
      while ((received_terms < terms || received_outputs[0] < beats) && cycle < limit) @(posedge clk);
      if (cycle >= limit) fail("no traffic to reset in");
    endtask

    task test_reset_core();
      real reset_time;
      pass_plan plan;
      bit [31:0] status;
      bit [31:0] value;
      bit accepted;
      bit ended;
      real offset;
      int points;

      // Sweep a core reset across the start crossing
      points = 36;
      for (int point = 0; point < points; point++) begin
        offset = 0.29 + 1.37 * point;
        plan = plan_sort($sformatf("SORT cut by a core reset %0.2f ns after START", offset), random_values(1 << 11));
        begin_pass(plan, 1'b0);
        #(offset);
        pulse_resets(1'b1, 1'b0);
        expect_core_cleared(plan.name, 1'b0, plan.pass_word(), 0, 0);
      end

      // Sweep both resets across the start crossing
      for (int point = 0; point < points; point++) begin
        offset = 0.61 + 1.37 * point;
        plan = plan_sort($sformatf("SORT cut by both resets %0.2f ns after START", offset), random_values(1 << 11));
        begin_pass(plan, 1'b0);
        #(offset);
        pulse_resets(1'b1, 1'b1, (point % 3 == 0) ? 0.0 : ((point % 3 == 1) ? 17.3 : -17.3));
        expect_core_cleared(plan.name, 1'b1, 0, 0, 0);
      end

      // Sweep a core reset across the end of a pass
      for (int point = 0; point < 16; point++) begin
        offset = 0.37 + 2.93 * point;
        plan = plan_merge($sformatf("MERGE ended by a core reset %0.2f ns after its last beat", offset),
                          sorted_runs(1 << 12, 11, 32'hFFFF_FFFF), 11);
        begin_pass(plan);
        wait_last_output();
        #(offset);
        pulse_resets(1'b1, 1'b0);
        expect_core_cleared(plan.name, 1'b0, plan.pass_word(), 0, 0);
      end

      // Refuse START during a long core reset
      $display("[%0t] %s: START during a core reset", $realtime, test_name);
      plan = plan_merge("MERGE cut by a long core reset", sorted_runs(1 << 12, 11), 11);
      begin_pass(plan);
      wait_traffic(0, 20);
      rst_n = 1'b0;
      #60.0;
      status_read(status, "STATUS during a core reset");
      if (core_fields(status) !== 32'h0000_0100)
        fail($sformatf("STATUS %08h during a core reset, expected CORE_RESET alone with REJECTED %0b", status,
                       registers.rejected));
      start_pass(1, 1'b0, accepted);
      #(200.0 - 60.0);
      rst_n = 1'b1;

      // Read STATUS in the first APB cycle after the reset
      @(posedge pclk);
      status_read(value, "STATUS in the first APB cycle after the core reset", 1'b1);
      expect_core_cleared("long core reset", 1'b0, plan.pass_word(), 0, 0);

      // Reset the core alone in mid-traffic
      $display("[%0t] %s: core reset in mid-traffic", $realtime, test_name);
      make_lookup(1 << 11);
      plan = plan_lookup_fill("FILL cut by a core reset", random_canonical(), random_canonical());
      begin_pass(plan);
      wait_traffic($urandom_range(1200, 200), 0);
      #(real'($urandom_range(999, 0)) / 1000.0);
      reset_time = $realtime;
      rst_n = 1'b0;

      // Reload the same pass once the reset has taken effect
      #10.0;
      load_pass(plan);
      #(reset_time + RESET_LOW_NS - $realtime);
      rst_n = 1'b1;

      // Write START in the first APB cycle after the reset
      @(posedge pclk);
      start_pass(2, 1'b1, accepted);
      if (accepted) begin
        $display("[%0t] %s: START right after the core reset was taken", $realtime, test_name);
        wait_pass_end(plan, ended);
        if (ended) check_pass(plan);
      end else begin
        $display("[%0t] %s: START right after the core reset was refused", $realtime, test_name);
        expect_core_cleared("core reset in mid-traffic", 1'b0, plan.pass_word(), plan.beta, plan.gamma);
        run_pass(plan);
      end

      // Reset both sides in mid-traffic
      $display("[%0t] %s: both resets in mid-traffic", $realtime, test_name);
      plan = plan_lookup_fill("FILL cut by both resets", random_canonical(), random_canonical());
      begin_pass(plan);
      wait_traffic($urandom_range(1200, 200), 0);
      #(real'($urandom_range(999, 0)) / 1000.0);
      pulse_resets(1'b1, 1'b1, 11.9);
      expect_core_cleared("both resets in mid-traffic", 1'b1, 0, 0, 0);

      // Reset the core with the last terms of a FILL still to be taken
      if (cases_2_3) begin
        $display("[%0t] %s: core reset at the last terms", $realtime, test_name);
        make_lookup(1 << 11);
        for (int terms_left = 4; terms_left >= 1; terms_left--) begin
          plan = plan_lookup_fill($sformatf("FILL cut by a core reset with %0d terms left", terms_left),
                                  random_canonical(), random_canonical());
          begin_pass(plan);
          reset_before_terms(terms_left);
          expect_core_cleared(plan.name, 1'b0, plan.pass_word(), plan.beta, plan.gamma);
        end
      end

      // Run a pass after the resets
      make_lookup(1 << 11);
      plan = plan_lookup_fill("FILL after the reset sweep", random_canonical(), random_canonical());
      run_pass(plan);
    endtask

    // Drop rst_n between clock edges once all but terms_left terms have been taken
    task reset_before_terms(int terms_left);
      longint limit;
      limit = cycle + 100000;
      while (received_terms < expected_terms.size() - terms_left && cycle < limit) @(negedge clk);
      if (received_terms != expected_terms.size() - terms_left) begin
        fail($sformatf("%0d of %0d terms taken where the reset was due at %0d", received_terms, expected_terms.size(),
                       expected_terms.size() - terms_left));
      end
      $display("[%0t] %s: core reset with %0d of %0d terms taken", $realtime, test_name, received_terms,
               expected_terms.size());
      pulse_resets(1'b1, 1'b0);
    endtask

    task test_reset_apb();
      pass_plan plan;
      bit [31:0] value;
      bit [31:0] read_data;
      bit slave_error;
      bit accepted;
      bit ended;
      real offset;
      int points;

      // Sweep an APB reset across the start crossing
      points = 30;
      for (int point = 0; point < points; point++) begin
        offset = 0.43 + 1.71 * point;
        plan = plan_merge($sformatf("MERGE across an APB reset %0.2f ns after START", offset), sorted_runs(1 << 12, 11), 11);
        begin_pass(plan, 1'b0);
        #(offset);
        pulse_resets(1'b0, 1'b1);
        wait_pass_end(plan, ended);
        if (ended) check_pass(plan);
        observe_idle(20, plan.name);
      end

      // Sweep an APB reset across the end of a pass, where the counts cross to the APB side
      for (int point = 0; point < 16; point++) begin
        offset = 0.37 + 2.93 * point;
        plan = plan_merge($sformatf("MERGE ending across an APB reset %0.2f ns after its last beat", offset),
                          sorted_runs(1 << 12, 11, 32'hFFFF_FFFF), 11);
        begin_pass(plan);
        wait_last_output();
        #(offset);
        pulse_resets(1'b0, 1'b1);
        wait_pass_end(plan, ended);
        if (ended) check_pass(plan);
        observe_idle(20, plan.name);
      end

      // Write START in the first APB cycle after a reset
      $display("[%0t] %s: START right after an APB reset", $realtime, test_name);
      pulse_resets(1'b0, 1'b1, 0.0, 1'b0);
      apb_strict = 1'b0;
      @(posedge pclk);
      start_pass(1, 1'b1, accepted);
      apb_strict = 1'b1;
      observe_idle(20, "START with the setup cleared by an APB reset");
      pulse_resets(1'b0, 1'b1, 0.0, 1'b0);
      apb_strict = 1'b0;
      @(posedge pclk);
      reg_read(REG_ID, value, 1'b0, 1'b1);
      apb_strict = 1'b1;
      if (value !== registers.id_value())
        fail($sformatf("ID reads %08h in the first cycle after an APB reset, expected %08h", value,
                       registers.id_value()));

      // Reset the APB side alone in mid-pass
      $display("[%0t] %s: APB reset in mid-pass", $realtime, test_name);
      make_lookup(1 << 11);
      plan = plan_lookup_fill("FILL across an APB reset", random_canonical(), random_canonical());
      begin_pass(plan);
      wait_traffic($urandom_range(1200, 200), 0);
      #(real'($urandom_range(9999, 0)) / 1000.0);
      apb_strict = 1'b0;
      fork
        pulse_resets(1'b0, 1'b1, 0.0, 1'b0);
        begin
          // Hold an access in its access phase across the release
          #20.0;
          apb_transfer(1'b0, REG_ID, 32'd0, read_data, slave_error);
        end
      join
      apb_strict = 1'b1;
      if (read_data !== registers.id_value() || slave_error)
        fail($sformatf("ID read across the APB reset gave %08h, expected %08h", read_data, registers.id_value()));

      // Check the setup registers cleared
      reg_expect(REG_BETA, 32'd0, "BETA after the APB reset");
      reg_expect(REG_GAMMA, 32'd0, "GAMMA after the APB reset");
      reg_expect(REG_PASS, 32'd0, "PASS after the APB reset");
      wait_pass_end(plan, ended);
      if (ended) check_pass(plan);
      observe_idle(30, "after the APB reset");

      // Hold writes in their access phase while the APB reset acts
      if (!cases_2_3) return;
      $display("[%0t] %s: writes over an APB reset", $realtime, test_name);
      for (int fall_edge = -1; fall_edge <= 1; fall_edge++)
        write_over_apb_reset(REG_PASS, 32'h0000_0C02, fall_edge, 1'b0);
      write_over_apb_reset(REG_BETA, random_canonical(), 0, 1'b0);
      write_over_apb_reset(REG_GAMMA, random_canonical(), 0, 1'b0);

      // Refuse a START that waits out the reset, since the reset clears PASS
      reg_write(REG_PASS, 32'h0000_0C00);
      write_over_apb_reset(REG_CTRL, 32'd1, 0, 1'b1);
      observe_idle(20, "START over an APB reset");

      // Run a pass from a setup written over the reset
      plan = plan_sort("SORT set up over an APB reset", random_values(1 << 12));
      write_over_apb_reset(REG_PASS, plan.pass_word(), 0, 1'b0);
      load_pass(plan);
      start_pass(0, 1'b0, accepted);
      if (accepted) begin
        wait_pass_end(plan, ended);
        if (ended) check_pass(plan);
      end else begin
        scoreboard_armed = 1'b0;
        sender_flush();
      end
    endtask

    // Run a pass, whose START clears REJECTED, and check the bit clear once the pass has ended
    task clear_with_pass(string what);
      pass_plan plan;
      bit [31:0] status;
      plan = plan_lookup_build({"BUILD ahead of ", what});
      run_pass(plan);
      status_read(status, {what, ", before it"});
    endtask

    // Read STATUS in the cycle after a refused access ends
    task read_after_refusal(string what, output bit [31:0] status);
      status_read(status, what, 1'b1);
      $display("[%0t] %s: %s, STATUS %08h", $realtime, test_name, what, status);
    endtask

    task test_rejected();
      pass_plan plan;
      bit [31:0] status;
      bit [31:0] value;
      bit accepted;
      bit ended;
      real reset_time;
      string what;
      bit [11:0] busy_registers[5];
      bit [31:0] busy_values[5];
      bit [11:0] field_registers[4];
      bit [31:0] field_values[4];
      bit [31:0] bad_setups[4];
      bit [11:0] read_only[6];
      bit [11:0] unlisted[2];
      busy_registers = '{REG_PASS, REG_BETA, REG_GAMMA, REG_CTRL, REG_CTRL};
      busy_values = '{32'h0000_0B00, 32'd5, 32'd7, 32'd1, 32'd0};
      field_registers = '{REG_BETA, REG_BETA, REG_GAMMA, REG_GAMMA};
      field_values = '{FIELD_PRIME, 32'hFFFF_FFFF, FIELD_PRIME, 32'h8000_0000};
      read_only = '{REG_ID, REG_STATUS, REG_NOMATCH_COUNT, REG_NONCANON_COUNT, REG_SORT_VALUES, REG_SORT_CYCLES};
      unlisted = '{12'h028, 12'hFFC};

      // SORT of length 10 and BUILD of length 23, MERGE of length 12 with runs of 10 and of 12
      bad_setups = '{32'h0000_0A00, 32'h0000_1702, 32'h000A_0C01, 32'h000C_0C01};

      if (!registers.has_rejected)
        $display("[%0t] %s: release %s has no REJECTED bit, so bit 9 of STATUS must stay 0", $realtime, test_name,
                 release_name);
      reg_expect(REG_ID, registers.id_value(), "ID");
      make_lookup(1 << 11);

      // Refuse setup and CTRL writes while a pass runs
      // Each pass's START clears what the write in the pass before set, and begin_pass reads STATUS right after it.
      $display("[%0t] %s: writes while busy", $realtime, test_name);
      foreach (busy_registers[index]) begin
        what = $sformatf("write of %08h to %03h while busy", busy_values[index], busy_registers[index]);
        plan = plan_lookup_build({"BUILD with a ", what});
        begin_pass(plan);
        reg_write(busy_registers[index], busy_values[index], 1'b1);
        read_after_refusal(what, status);
        if (!status[STATUS_BUSY]) fail($sformatf("%s: the pass ended before the write", what));
        wait_pass_end(plan, ended);
        if (ended) check_pass(plan);
      end

      // Refuse BETA and GAMMA at or above p
      $display("[%0t] %s: field values at or above p", $realtime, test_name);
      foreach (field_registers[index]) begin
        what = $sformatf("write of %08h to %03h", field_values[index], field_registers[index]);
        clear_with_pass(what);
        reg_write(field_registers[index], field_values[index], 1'b1);
        read_after_refusal(what, status);
      end

      // Refuse START with a bad setup
      $display("[%0t] %s: START with bad setups", $realtime, test_name);
      foreach (bad_setups[index]) begin
        what = $sformatf("START with PASS %08h", bad_setups[index]);
        clear_with_pass(what);
        reg_write(REG_PASS, bad_setups[index]);
        start_pass(1, 1'b0, accepted);
        read_after_refusal(what, status);
      end

      // Refuse writes to read-only registers
      $display("[%0t] %s: writes to read-only registers", $realtime, test_name);
      foreach (read_only[index]) begin
        what = $sformatf("write to read-only %03h", read_only[index]);
        clear_with_pass(what);
        reg_write(read_only[index], 32'h0000_02FF, 1'b1);
        read_after_refusal(what, status);
      end

      // Refuse reads and writes of unlisted offsets
      $display("[%0t] %s: unlisted offsets", $realtime, test_name);
      foreach (unlisted[index]) begin
        what = $sformatf("read of unlisted %03h", unlisted[index]);
        clear_with_pass(what);
        reg_read(unlisted[index], value, 1'b1);
        if (value !== 32'd0) fail($sformatf("%s: reads %08h", what, value));
        read_after_refusal(what, status);
        what = $sformatf("write to unlisted %03h", unlisted[index]);
        clear_with_pass(what);
        reg_write(unlisted[index], 32'hFFFF_FFFF, 1'b1);
        read_after_refusal(what, status);
      end

      // Keep REJECTED over a write of 0 to CTRL and over a core reset
      $display("[%0t] %s: write of 0 to CTRL and core reset", $realtime, test_name);
      plan = plan_lookup_build("BUILD setup left in PASS");
      reg_write(REG_CTRL, 32'd0);
      status_read(status, "write of 0 to CTRL", 1'b1);
      observe_idle(10, "write of 0 to CTRL");
      pulse_resets(1'b1, 1'b0);
      expect_core_cleared("core reset with REJECTED set", 1'b0, plan.pass_word(), 0, 0);
      status_read(status, "after a core reset");

      // Refuse START while CORE_RESET reads 1, and show the refusal once the core has left reset
      what = "START while CORE_RESET reads 1";
      $display("[%0t] %s: %s", $realtime, test_name, what);
      clear_with_pass(what);
      reset_time = $realtime;
      rst_n = 1'b0;
      for (int poll = 0; poll < 10; poll++) begin
        status_read(status, "waiting for CORE_RESET");
        if (status[STATUS_CORE_RESET]) break;
      end
      if (!status[STATUS_CORE_RESET]) fail("STATUS.CORE_RESET stays 0 in a core reset");
      start_pass(1, 1'b0, accepted);
      read_after_refusal(what, status);
      if (!status[STATUS_CORE_RESET]) fail($sformatf("%s: CORE_RESET reads 0 after the refused START", what));
      if ($realtime < reset_time + RESET_LOW_NS) #(reset_time + RESET_LOW_NS - $realtime);
      rst_n = 1'b1;
      expect_core_cleared(what, 1'b0, plan.pass_word(), 0, 0);

      // Clear REJECTED with an accepted START
      $display("[%0t] %s: START clears REJECTED", $realtime, test_name);
      plan = plan_lookup_build("BUILD whose START clears REJECTED");
      run_pass(plan);

      // Clear REJECTED with an APB reset
      $display("[%0t] %s: APB reset clears REJECTED", $realtime, test_name);
      what = "write to read-only 020 ahead of an APB reset";
      reg_write(REG_SORT_VALUES, 32'd1, 1'b1);
      read_after_refusal(what, status);
      pulse_resets(1'b0, 1'b1);
      status_read(status, "after an APB reset");
      reg_expect(REG_PASS, 32'd0, "PASS after an APB reset");
      reg_expect(REG_ID, registers.id_value(), "ID after an APB reset");
    endtask

    // Run every pass kind and each reset with the reset synchronizers bypassed and the clock gates open
    task test_test_mode();
      pass_plan plan;
      bit ended;
      plan = plan_sort("SORT of one tile in test mode", random_values(1 << 11));
      run_pass(plan);
      plan = plan_merge("MERGE in test mode", sorted_runs(1 << 12, 11), 11);
      run_pass(plan);
      make_lookup(1 << 11);
      plan = plan_lookup_build("BUILD in test mode");
      run_pass(plan);
      plan = plan_lookup_fill("FILL in test mode", random_canonical(), random_canonical());
      run_pass(plan);

      // Reset the core alone in mid-traffic
      plan = plan_lookup_fill("FILL cut by a core reset in test mode", random_canonical(), random_canonical());
      begin_pass(plan);
      wait_traffic($urandom_range(1200, 200), 0);
      #(real'($urandom_range(999, 0)) / 1000.0);
      pulse_resets(1'b1, 1'b0);
      expect_core_cleared(plan.name, 1'b0, plan.pass_word(), plan.beta, plan.gamma);

      // Reset the APB side alone in mid-pass
      plan = plan_merge("MERGE across an APB reset in test mode", sorted_runs(1 << 12, 11, 32'hFFFF_FFFF), 11);
      begin_pass(plan);
      wait_traffic(0, 100);
      #(real'($urandom_range(9999, 0)) / 1000.0);
      pulse_resets(1'b0, 1'b1);
      wait_pass_end(plan, ended);
      if (ended) check_pass(plan);
      observe_idle(20, plan.name);

      // Reset both sides in mid-pass
      plan = plan_sort("SORT cut by both resets in test mode", random_values(1 << 11));
      begin_pass(plan);
      wait_traffic(0, 10);
      pulse_resets(1'b1, 1'b1, -7.7);
      expect_core_cleared(plan.name, 1'b1, 0, 0, 0);

      plan = plan_lookup_fill("FILL after the resets in test mode", random_canonical(), random_canonical());
      run_pass(plan);

      // Hold writes over an APB reset that acts at once
      if (!cases_2_3) return;
      $display("[%0t] %s: writes over an APB reset in test mode", $realtime, test_name);
      for (int fall_edge = 0; fall_edge <= 2; fall_edge++)
        write_over_apb_reset(REG_PASS, 32'h0000_0D03, fall_edge, 1'b0);
      write_over_apb_reset(REG_BETA, random_canonical(), 2, 1'b0);
    endtask

    // Run one test
    task run();
      @(posedge pclk);
      apb_strict = 1'b0;
      wait_pclk(4);
      apb_strict = 1'b1;
      wait_core_ready();

      case (test_name)
        "workload": test_workload();
        "stalls": test_stalls();
        "test_mode": test_test_mode();
        "errors": test_errors();
        "build_edge": test_build_edge();
        "merge_disjoint": test_merge_disjoint();
        "merge_level": test_merge_level();
        "long_passes": test_long_passes();
        "apb": begin
          test_apb();
          test_rejected();
        end
        "reset_core": test_reset_core();
        "reset_apb": test_reset_apb();
        "rejected": test_rejected();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass

  // Start up

  int watchdog_cycles = 0;

  initial begin : watchdog
    wait (watchdog_cycles > 0);
    while (cycle < watchdog_cycles) @(posedge clk);
    fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL: %0d errors", all_errors());
    $finish;
  end

  bench_sequence sequence_runner;

  initial begin : main
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 12);

    // Expect release 2.3's registers and reset outputs unless an earlier release is named. Releases 1.4 to 2.2 share
    // their registers, and every release before 2.3 its outputs at a reset.
    void'($value$plusargs("release=%s", release_name));
    case (release_name)
      "2.3": registers.has_rejected = 1'b1;
      "2.2": begin
        registers.has_rejected = 1'b1;
        registers.version_3 = 1'b0;
        reset_outputs_2_2 = 1'b1;
      end
      "1.3": begin
        registers.has_rejected = 1'b0;
        registers.version_3 = 1'b0;
        reset_outputs_2_2 = 1'b1;
      end
      default: fail($sformatf("unknown release %s, expected 1.3, 2.2 or 2.3", release_name));
    endcase

    // Leave out the cases added after the release that +cases names, so that the run keeps that release's stimulus
    void'($value$plusargs("cases=%s", cases_name));
    case (cases_name)
      "2.4": begin
        cases_2_3 = 1'b1;
        cases_2_4 = 1'b1;
      end
      "2.3": begin
        cases_2_3 = 1'b1;
        cases_2_4 = 1'b0;
      end
      "2.2": begin
        cases_2_3 = 1'b0;
        cases_2_4 = 1'b0;
      end
      default: fail($sformatf("unknown cases %s, expected 2.2, 2.3 or 2.4", cases_name));
    endcase
    $display("[%0t] %s: seed %0d, registers of release %s, cases of release %s", $realtime, test_name, seed,
             release_name, cases_name);

    // Idle inputs
    rst_n = 1'b0;
    presetn = 1'b0;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    test_mode = (test_name == "test_mode");
    if (test_mode) begin
      reset_lag_edges = 2;
      release_lag_edges = 0;
      apb_acting_edge = 1;
    end
    scan_en = 1'b0;
    scan_in = '0;
    stream_ready_pattern = new();
    term_ready_pattern = new();

    // Set the watchdog
    case (test_name)
      "workload": watchdog_cycles = 120000;
      "reset_core": watchdog_cycles = 300000;
      "reset_apb": watchdog_cycles = 300000;
      "long_passes": watchdog_cycles = 400000;
      default: watchdog_cycles = 150000;
    endcase

    // Release the power-on resets here, so that this process holds delays of its own. Verilator updates logic on
    // a pin written from class tasks only at the timing controls of the calling process, and with pclk edges alone
    // the test-mode reset bypass stayed stale for up to ten cycles.
    #(RESET_LOW_NS + 13.7);
    rst_n = 1'b1;
    #7.9;
    presetn = 1'b1;

    sequence_runner = new();
    sequence_runner.run();

    // Let late traffic show
    repeat (10) @(posedge pclk);
    $display("[%0t] %s: done after %0d cycles, %0d starts", $realtime, test_name, cycle, start_count);

    // Report BUILD's waits for the output port
    if (cases_2_4 && !output_wait_probe) begin
      $display("[%0t] %s: output port waits not checked, this build has no probe inside the design", $realtime,
               test_name);
    end else if (cases_2_4) begin
      $display("[%0t] %s: output port waits: %0d checked, %0d outside a clean window, %0d below the rule",
               $realtime, test_name, output_waits_checked, output_waits_outside, output_waits_short);
      if (output_waits_checked > 0) begin
        $display("[%0t] %s: output port waits: smallest count %0d words", $realtime, test_name,
                 output_wait_smallest);
        $display("FIGURE output_wait_smallest_words %0d", output_wait_smallest);
      end
      $display("[%0t] %s: output port waits: %0d within three cycles of an idle port", $realtime, test_name,
               output_waits_early);
      if (output_waits_early > 0) begin
        $display("[%0t] %s: output port waits: smallest count %0d words within three cycles of an idle port",
                 $realtime, test_name, output_wait_early_smallest);
        $display("FIGURE output_wait_early_smallest_words %0d", output_wait_early_smallest);
      end
      $display("FIGURE output_waits_checked %0d", output_waits_checked);
      $display("FIGURE output_waits_early %0d", output_waits_early);
    end
    if (all_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", all_errors());
    $finish;
  end

  // Stop early on many errors
  always @(posedge clk) begin : error_stop
    if (all_errors() >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors", all_errors());
      $finish;
    end
  end

endmodule
