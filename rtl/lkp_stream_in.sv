// Input stream port
module lkp_stream_in (
  input  logic         clk,
  input  logic         test_enable,
  input  logic    [3:0] pass_clock_enable,
  input  logic         rst,
  input  logic         rst_gate,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [1:0]   s_axis_tdest,
  output logic [1:0]   s_axis_fetch,
  input  logic         start,
  input  logic         active,
  input  logic [1:0]   kind,
  input  logic [4:0]   log2_length,
  input  logic [4:0]   log2_run,
  input  logic [21:0]  sort_allowed,
  input  logic [9:0]   room_0,
  input  logic [9:0]   room_1,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_last,
  output logic         out_tag,
  output logic         second_valid,
  input  logic         second_ready,
  output logic [255:0] second_data,
  output logic         second_tag,
  output logic [3:0]   noncanon_add,
  output logic         framing
);

  localparam logic [1:0] KIND_SORT = 2'd0;
  localparam logic [1:0] KIND_MERGE = 2'd1;
  localparam logic [1:0] KIND_BUILD = 2'd2;
  localparam logic [1:0] KIND_FILL = 2'd3;
  localparam logic [31:0] MODULUS = 32'h7800_0001;
  localparam logic [31:0] HOLE = 32'hFFFF_FFFF;
  localparam logic [9:0] IN_FLIGHT_LIMIT = 10'd64;

  // Port registers
  logic [255:0] port_data_q;
  logic         port_valid_q;
  logic         port_last_q;
  logic [1:0]   port_dest_q;
  logic         ready_seen_q;
  logic         tready_q;

  // Skid queue
  logic [255:0] entry_data_q [2];
  logic [1:0]   entry_last_q;
  logic [1:0]   entry_tag_q;
  logic         head_q;
  logic [1:0]   count_q;

  // Beat counts and grants per tag
  logic [21:0]  beat_count_q [2];
  logic [21:0]  granted [2];
  logic [9:0]   in_flight_q [2];
  logic [1:0]   fetch_q;
  logic         tag1_ended_q;

  logic         taken;
  logic         port_enable;
  logic [7:0]   port_clk;
  logic [7:0]   entry_clk [2];
  logic         drop;
  logic         port_beat;
  logic         port_tag;
  logic         pop;
  logic         pop_second;
  logic [1:0]   pops;
  logic [1:0]   queue_pops;
  logic         push;
  logic [1:0]   occupancy;
  logic [21:0]  segment_mask [2];
  logic [21:0]  total [2];
  logic [1:0]   grant;
  logic [1:0]   expected_last;
  logic [1:0]   checked_tag;
  logic [7:0]   noncanon_lane;

  // Register the pins with nothing in front. A beat crosses the pins only at an edge with TREADY high, and
  // nothing reads these registers unless ready_seen_q shows such an edge, so they load only then.
  assign port_enable = rst | tready_q;

  for (genvar lane = 0; lane < 8; lane++) begin : g_port_lane
    logic [31:0] data_q;

    lkp_clock_gate u_gate_port (
      .clk         (clk),
      .enable      (port_enable),
      .test_enable (test_enable),
      .gclk        (port_clk[lane])
    );

    always_ff @(posedge port_clk[lane]) begin
      data_q <= s_axis_tdata[32*lane +: 32];
    end

    assign port_data_q[32*lane +: 32] = data_q;
  end

  // Keep the handshake bits on the gate of lane 0
  always_ff @(posedge port_clk[0]) begin
    port_valid_q <= s_axis_tvalid;
    port_last_q <= s_axis_tlast;
    port_dest_q <= s_axis_tdest;
  end

  always_ff @(posedge clk) begin
    ready_seen_q <= tready_q & ~rst_gate;
  end

  // Take or drop the beat that crossed the port at the last edge
  assign taken = port_valid_q && ready_seen_q;
  assign port_tag = port_dest_q[0];
  assign drop = port_dest_q[1] || ((kind == KIND_SORT) && port_tag);
  assign port_beat = taken && !drop;

  // Offer the two oldest beats, from the queue or straight from the port
  assign out_valid = (count_q != 2'd0) || port_beat;
  assign out_data = (count_q != 2'd0) ? entry_data_q[head_q] : port_data_q;
  assign out_last = (count_q != 2'd0) ? entry_last_q[head_q] : port_last_q;
  assign out_tag = (count_q != 2'd0) ? entry_tag_q[head_q] : port_tag;
  assign second_valid = (count_q == 2'd2) || ((count_q == 2'd1) && port_beat);
  assign second_data = (count_q == 2'd2) ? entry_data_q[~head_q] : port_data_q;
  assign second_tag = (count_q == 2'd2) ? entry_tag_q[~head_q] : port_tag;
  assign pop = out_valid && out_ready;
  assign pop_second = pop && second_valid && second_ready;
  assign pops = {1'b0, pop} + {1'b0, pop_second};
  assign queue_pops = (pops > count_q) ? count_q : pops;
  assign push = port_beat && (pops <= count_q);

  // Gate each queue entry on a beat taken while that entry is the next to be written
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic next;
    logic write;
    logic last_q;
    logic tag_q;

    assign next = ((head_q ^ count_q[0]) == entry[0]);
    assign write = push && next;

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      logic [31:0] data_q;

      lkp_clock_gate u_gate_entry (
        .clk         (clk),
        .enable      (rst | (taken & next)),
        .test_enable (test_enable),
        .gclk        (entry_clk[entry][lane])
      );

      always_ff @(posedge entry_clk[entry][lane]) begin
        if (write) begin
          data_q <= port_data_q[32*lane +: 32];
        end
      end

      assign entry_data_q[entry][32*lane +: 32] = data_q;
    end

    // Keep the entry's TLAST and tag on the gate of lane 0
    always_ff @(posedge entry_clk[entry][0]) begin
      if (write) begin
        last_q <= port_last_q;
        tag_q <= port_tag;
      end
    end

    assign entry_last_q[entry] = last_q;
    assign entry_tag_q[entry] = tag_q;
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      head_q <= 1'b0;
      count_q <= 2'd0;
    end else begin
      head_q <= head_q ^ queue_pops[0];
      count_q <= count_q + {1'b0, push} - queue_pops;
    end
  end

  // Keep ready high only while a beat that arrives two edges on still finds an entry
  assign occupancy = count_q + {1'b0, port_beat};

  always_ff @(posedge clk) begin
    if (rst) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= active && ({1'b0, occupancy} + {2'b0, tready_q} <= 3'd1 + {1'b0, pops});
    end
  end

  assign s_axis_tready = tready_q & ~rst_gate;

  // Find the length of a segment ending in TLAST and the beats of each tag
  always_comb begin
    segment_mask[0] = 22'd255;
    segment_mask[1] = 22'd255;
    total[0] = 22'd1 << (log2_length - 5'd3);
    total[1] = '0;
    case (kind)
      KIND_MERGE: begin
        segment_mask[0] = (22'd1 << (log2_run - 5'd3)) - 1'b1;
        segment_mask[1] = segment_mask[0];
        total[0] = 22'd1 << (log2_length - 5'd4);
        total[1] = total[0];
      end
      KIND_BUILD: begin
        segment_mask[0] = (22'd1 << (log2_length - 5'd3)) - 1'b1;
        segment_mask[1] = segment_mask[0];
        total[1] = total[0];
      end
      KIND_FILL: begin
        segment_mask[0] = (22'd1 << (log2_length - 5'd1)) - 1'b1;
        segment_mask[1] = '1;
        total[0] = 22'd1 << (log2_length - 5'd1);
        total[1] = '1;
      end
      default: begin
      end
    endcase
  end

  // Check every value and the framing of every beat taken
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      noncanon_lane[lane] = (port_data_q[32*lane +: 32] >= MODULUS)
                         && !((kind == KIND_FILL) && !port_tag && ((lane & 3) == 3)
                              && (port_data_q[32*lane +: 32] == HOLE));
    end
    for (int tag = 0; tag < 2; tag++) begin
      expected_last[tag] = ((beat_count_q[tag] & segment_mask[tag]) == segment_mask[tag]);
    end
    checked_tag[0] = !port_tag;
    checked_tag[1] = port_tag && (kind != KIND_FILL);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      noncanon_add <= 4'd0;
      framing <= 1'b0;
    end else begin
      noncanon_add <= taken ? 4'($countones(noncanon_lane)) : 4'd0;
      framing <= taken && (drop || (checked_tag[port_tag] && (port_last_q != expected_last[port_tag])));
    end
  end

  // Count each grant a cycle late, from its pulse in fetch_q, so that the counter's gate is a register
  for (genvar tag = 0; tag < 2; tag++) begin : g_granted
    logic        granted_clk;
    logic [21:0] granted_q;

    lkp_clock_gate u_gate_granted (
      .clk         (clk),
      .enable      (rst | start | fetch_q[tag]),
      .test_enable (test_enable),
      .gclk        (granted_clk)
    );

    always_ff @(posedge granted_clk) begin
      if (rst || start) begin
        granted_q <= '0;
      end else begin
        granted_q <= granted_q + 22'd8;
      end
    end

    assign granted[tag] = granted_q + {18'd0, fetch_q[tag], 3'd0};
  end

  // Grant a burst of a tag while its buffer has room for every granted beat. Keep at most 64 beats of a tag in
  // flight, enough for the 64-cycle round trip, so that a long backlog of one tag never holds back the other.
  always_comb begin
    if (kind == KIND_SORT) begin
      grant[0] = active && (granted[0] + 22'd8 <= sort_allowed);
      grant[1] = 1'b0;
    end else begin
      grant[0] = active && (granted[0] != total[0]) && ({1'b0, room_0} >= {1'b0, in_flight_q[0]} + 11'd8)
              && (in_flight_q[0] <= IN_FLIGHT_LIMIT - 10'd8);
      grant[1] = active && (granted[1] != total[1]) && !tag1_ended_q
              && ({1'b0, room_1} >= {1'b0, in_flight_q[1]} + 11'd8)
              && (in_flight_q[1] <= IN_FLIGHT_LIMIT - 10'd8);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      fetch_q <= 2'b00;
      tag1_ended_q <= 1'b0;
      for (int tag = 0; tag < 2; tag++) begin
        in_flight_q[tag] <= '0;
      end
    end else begin
      fetch_q <= grant;
      for (int tag = 0; tag < 2; tag++) begin
        in_flight_q[tag] <= in_flight_q[tag] + (grant[tag] ? 10'd8 : 10'd0)
                         - {9'd0, pop && (out_tag == tag[0])} - {9'd0, pop_second && (second_tag == tag[0])};
      end
      if (port_beat && port_tag && port_last_q && (kind == KIND_FILL)) begin
        tag1_ended_q <= 1'b1;
      end
    end
  end

  // Count the beats of each tag on a gate that opens for a beat of that tag
  for (genvar tag = 0; tag < 2; tag++) begin : g_beat_count
    logic        beat_count_clk;
    logic [21:0] beats_q;

    lkp_clock_gate u_gate_beat_count (
      .clk         (clk),
      .enable      (rst | start | (taken & (port_tag == tag[0]))),
      .test_enable (test_enable),
      .gclk        (beat_count_clk)
    );

    always_ff @(posedge beat_count_clk) begin
      if (rst || start) begin
        beats_q <= '0;
      end else if (port_beat && (port_tag == tag[0])) begin
        beats_q <= beats_q + 1'b1;
      end
    end

    assign beat_count_q[tag] = beats_q;
  end

  assign s_axis_fetch = fetch_q & {2{~rst_gate}};

endmodule
