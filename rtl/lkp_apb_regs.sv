// APB registers
module lkp_apb_regs (
  input  logic        pclk,
  input  logic        rst,
  input  logic        core_in_reset,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic [1:0]  cfg_kind,
  output logic [4:0]  cfg_log2_length,
  output logic [4:0]  cfg_log2_run,
  output logic [31:0] cfg_beta,
  output logic [31:0] cfg_gamma,
  output logic        start_toggle,
  input  logic        clk,
  input  logic        core_start_copy,
  input  logic        core_busy,
  input  logic        core_done,
  input  logic        core_nomatch,
  input  logic        core_noncanon,
  input  logic        core_framing,
  input  logic        core_underflow,
  input  logic [31:0] core_nomatch_count,
  input  logic [31:0] core_noncanon_count,
  input  logic [31:0] core_sort_values,
  input  logic [31:0] core_sort_cycles
);

  localparam logic [31:0] PRIME = 32'h7800_0001;
  localparam logic [31:0] ID_VALUE = 32'h4C4B_5003;
  localparam int STATUS_WIDTH = 135;

  localparam logic [9:0] OFFSET_ID = 10'd0;
  localparam logic [9:0] OFFSET_CTRL = 10'd1;
  localparam logic [9:0] OFFSET_PASS = 10'd2;
  localparam logic [9:0] OFFSET_BETA = 10'd3;
  localparam logic [9:0] OFFSET_GAMMA = 10'd4;
  localparam logic [9:0] OFFSET_STATUS = 10'd5;
  localparam logic [9:0] OFFSET_NOMATCH_COUNT = 10'd6;
  localparam logic [9:0] OFFSET_NONCANON_COUNT = 10'd7;
  localparam logic [9:0] OFFSET_SORT_VALUES = 10'd8;
  localparam logic [9:0] OFFSET_SORT_CYCLES = 10'd9;

  localparam logic [1:0] KIND_MERGE = 2'd1;

  // Port registers
  logic [9:0]  addr_q;
  logic        sel_q;
  logic        enable_q;
  logic        write_q;
  logic [31:0] wdata_q;

  // Response
  logic        ready_q;
  logic        error_q;
  logic [31:0] rdata_q;
  logic        complete_q;

  // Setup and start
  logic [1:0]  kind_q;
  logic [4:0]  log2_length_q;
  logic [4:0]  log2_run_q;
  logic [31:0] beta_q;
  logic [31:0] gamma_q;
  logic        toggle_q;
  logic        pending_q;
  logic        rejected_q;

  // Status from the core
  logic [STATUS_WIDTH-1:0] status_src;
  logic [STATUS_WIDTH-1:0] status_rx;
  logic                    status_update;
  logic                    status_rst;
  logic                    rx_copy;
  logic                    rx_busy;
  logic [4:0]              rx_flags;
  logic [31:0]             rx_nomatch_count;
  logic [31:0]             rx_noncanon_count;
  logic [31:0]             rx_sort_values;
  logic [31:0]             rx_sort_cycles;

  logic        access;
  logic        busy;
  logic        visible;
  logic        setup_valid;
  logic        start_request;
  logic        error;
  logic        accept;
  logic        start_accept;
  logic [31:0] read_value;
  logic [31:0] status_value;

  // Register the bus at the pins
  always_ff @(posedge pclk) begin
    addr_q <= apb_paddr[11:2];
    sel_q <= apb_psel;
    enable_q <= apb_penable;
    write_q <= apb_pwrite;
    wdata_q <= apb_pwdata;
  end

  // Answer a setup phase, or an access phase left waiting by a reset, in the next cycle
  assign access = sel_q && (!enable_q || (!ready_q && !complete_q));

  // Receive the status bundle
  assign status_src = {core_start_copy, core_busy, core_underflow, core_framing, core_noncanon, core_nomatch,
                       core_done, core_nomatch_count, core_noncanon_count, core_sort_values, core_sort_cycles};

  // The loop stops only while both sides are in reset, which clears every unknown in it. A reset of
  // the register side alone keeps the status current, so that a running pass is seen after it.
  assign status_rst = rst && core_in_reset;

  lkp_handshake #(
    .WIDTH (STATUS_WIDTH)
  ) u_status_sync (
    .src_clk    (clk),
    .src_data   (status_src),
    .dst_clk    (pclk),
    .dst_rst    (status_rst),
    .dst_data   (status_rx),
    .dst_update (status_update)
  );

  assign rx_copy = status_rx[134];
  assign rx_busy = status_rx[133];
  assign rx_flags = status_rx[132:128];
  assign rx_nomatch_count = status_rx[127:96];
  assign rx_noncanon_count = status_rx[95:64];
  assign rx_sort_values = status_rx[63:32];
  assign rx_sort_cycles = status_rx[31:0];

  // Derive busy and what the status registers show
  assign busy = !core_in_reset && (pending_q || rx_busy);
  assign visible = !pending_q;

  // Check the setup that a start would use
  assign setup_valid = (log2_length_q >= 5'd11) && (log2_length_q <= 5'd22)
                       && ((kind_q != KIND_MERGE) || ((log2_run_q >= 5'd11) && (log2_run_q < log2_length_q)));
  assign start_request = wdata_q[0];

  // Decode errors
  always_comb begin
    error = 1'b0;
    case (addr_q)
      OFFSET_ID: begin
        error = write_q;
      end
      OFFSET_CTRL: begin
        error = write_q && (busy || (start_request && (core_in_reset || !setup_valid)));
      end
      OFFSET_PASS: begin
        error = write_q && busy;
      end
      OFFSET_BETA, OFFSET_GAMMA: begin
        error = write_q && (busy || (wdata_q >= PRIME));
      end
      OFFSET_STATUS, OFFSET_NOMATCH_COUNT, OFFSET_NONCANON_COUNT, OFFSET_SORT_VALUES, OFFSET_SORT_CYCLES: begin
        error = write_q;
      end
      default: begin
        error = 1'b1;
      end
    endcase
  end

  assign accept = access && write_q && !error;
  assign start_accept = accept && (addr_q == OFFSET_CTRL) && start_request;

  // Select read data
  assign status_value = {22'd0, rejected_q, core_in_reset, 2'd0, rx_flags & {5{visible}}, busy};

  always_comb begin
    case (addr_q)
      OFFSET_ID: read_value = ID_VALUE;
      OFFSET_PASS: read_value = {11'd0, log2_run_q, 3'd0, log2_length_q, 6'd0, kind_q};
      OFFSET_BETA: read_value = beta_q;
      OFFSET_GAMMA: read_value = gamma_q;
      OFFSET_STATUS: read_value = status_value;
      OFFSET_NOMATCH_COUNT: read_value = rx_nomatch_count & {32{visible}};
      OFFSET_NONCANON_COUNT: read_value = rx_noncanon_count & {32{visible}};
      OFFSET_SORT_VALUES: read_value = rx_sort_values & {32{visible}};
      OFFSET_SORT_CYCLES: read_value = rx_sort_cycles & {32{visible}};
      default: read_value = 32'd0;
    endcase
  end

  // Respond
  always_ff @(posedge pclk) begin
    if (rst) begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
      complete_q <= 1'b0;
    end else begin
      ready_q <= access;
      error_q <= access && error;
      complete_q <= ready_q;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst && access && !write_q) begin
      rdata_q <= read_value;
    end else begin
      rdata_q <= 32'd0;
    end
  end

  // Write the setup
  always_ff @(posedge pclk) begin
    if (rst) begin
      kind_q <= 2'd0;
      log2_length_q <= 5'd0;
      log2_run_q <= 5'd0;
      beta_q <= 32'd0;
      gamma_q <= 32'd0;
    end else if (accept) begin
      case (addr_q)
        OFFSET_PASS: begin
          kind_q <= wdata_q[1:0];
          log2_length_q <= wdata_q[12:8];
          log2_run_q <= wdata_q[20:16];
        end
        OFFSET_BETA: begin
          beta_q <= wdata_q;
        end
        OFFSET_GAMMA: begin
          gamma_q <= wdata_q;
        end
        default: begin
        end
      endcase
    end
  end

  // Flip the start toggle. The reset clears it while the core follows it, so neither side starts a pass.
  always_ff @(posedge pclk) begin
    if (rst) begin
      toggle_q <= 1'b0;
    end else if (start_accept) begin
      toggle_q <= ~toggle_q;
    end
  end

  // Hold busy from the start until the core's copy of the toggle comes back
  always_ff @(posedge pclk) begin
    if (rst) begin
      pending_q <= 1'b0;
    end else if (start_accept) begin
      pending_q <= 1'b1;
    end else if (status_update && (rx_copy == toggle_q)) begin
      pending_q <= 1'b0;
    end
  end

  // Remember a rejected access until an accepted START. A core reset keeps it, so that a START it refused is seen.
  always_ff @(posedge pclk) begin
    if (rst) begin
      rejected_q <= 1'b0;
    end else begin
      rejected_q <= (access && error) || (rejected_q && !start_accept);
    end
  end

  // Drive the outputs. The response stays low while the reset is asserted, from the cycle before it acts, so that
  // no transfer completes at the edge where the reset clears the registers that it writes.
  assign apb_pready = ready_q && !rst;
  assign apb_pslverr = error_q && !rst;
  assign apb_prdata = rdata_q;
  assign cfg_kind = kind_q;
  assign cfg_log2_length = log2_length_q;
  assign cfg_log2_run = log2_run_q;
  assign cfg_beta = beta_q;
  assign cfg_gamma = gamma_q;
  assign start_toggle = toggle_q;

endmodule
