// Bundle crossing with request and acknowledge
module lkp_handshake #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_update
);

  logic             req_q;
  logic             req_src;
  logic             ack_q;
  logic             ack_dst;
  logic             ack_seen_q;
  logic [WIDTH-1:0] hold_q;
  logic             answered;

  // Source side

  lkp_sync u_req_sync (
    .clk (src_clk),
    .d   (req_q),
    .q   (req_src)
  );

  // Capture the bundle and answer each request
  always_ff @(posedge src_clk) begin
    ack_q <= req_src;
    if (req_src != ack_q) begin
      hold_q <= src_data;
    end
  end

  // Destination side

  lkp_sync u_ack_sync (
    .clk (dst_clk),
    .d   (ack_q),
    .q   (ack_dst)
  );

  always_ff @(posedge dst_clk) begin
    ack_seen_q <= ack_dst;
  end

  assign answered = ack_dst != ack_seen_q;

  // Request again as soon as an answer arrives. The request is the inverted answer, so the loop keeps
  // running from any state and needs no reset on the source side.
  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      req_q <= 1'b0;
      dst_update <= 1'b0;
    end else begin
      req_q <= ~ack_dst;
      dst_update <= answered;
    end
  end

  // Copy the holding register
  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      dst_data <= '0;
    end else if (answered) begin
      dst_data <= hold_q;
    end
  end

endmodule
