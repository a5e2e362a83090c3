// Lookup pass reference model

package lkp_model_pkg;

  typedef bit [31:0] value_t;
  typedef value_t value_queue_t[$];
  typedef bit [255:0] beat_data_t;
  typedef beat_data_t beat_queue_t[$];

  localparam value_t FIELD_PRIME = 32'h7800_0001;
  localparam value_t HOLE = 32'hFFFF_FFFF;
  localparam int LANES = 8;
  localparam int TILE_VALUES = 2048;

  // Field arithmetic

  function automatic bit is_canonical(value_t value);
    return value < FIELD_PRIME;
  endfunction

  // Use 0 for an operand at or above p
  function automatic value_t operand(value_t value);
    return is_canonical(value) ? value : 32'd0;
  endfunction

  function automatic value_t add_mod(value_t left, value_t right);
    bit [32:0] sum;
    sum = {1'b0, left} + {1'b0, right};
    if (sum >= {1'b0, FIELD_PRIME}) sum = sum - {1'b0, FIELD_PRIME};
    return sum[31:0];
  endfunction

  function automatic value_t mul_mod(value_t left, value_t right);
    bit [63:0] product;
    product = {32'd0, left} * {32'd0, right};
    return value_t'(product % {32'd0, FIELD_PRIME});
  endfunction

  // Form (x + beta) * (y + gamma) mod p
  function automatic value_t quotient_term(value_t x, value_t y, value_t beta, value_t gamma);
    return mul_mod(add_mod(operand(x), beta), add_mod(operand(y), gamma));
  endfunction

  // Beat packing

  function automatic beat_data_t pack_beat(value_queue_t values, int first);
    beat_data_t beat;
    beat = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (first + lane < values.size()) beat[32*lane +: 32] = values[first + lane];
    end
    return beat;
  endfunction

  function automatic value_t lane_value(beat_data_t beat, int lane);
    return beat[32*lane +: 32];
  endfunction

  // Pack values eight a beat, zero-padding the last beat
  function automatic beat_queue_t pack_values(value_queue_t values);
    beat_queue_t beats;
    beat_data_t beat;
    for (int first = 0; first < values.size(); first += LANES) begin
      beat = '0;
      for (int lane = 0; lane < LANES && first + lane < values.size(); lane++) beat[32*lane +: 32] = values[first + lane];
      beats.push_back(beat);
    end
    return beats;
  endfunction

  function automatic value_queue_t unpack_beats(beat_queue_t beats);
    value_queue_t values;
    foreach (beats[index]) begin
      for (int lane = 0; lane < LANES; lane++) values.push_back(lane_value(beats[index], lane));
    end
    return values;
  endfunction

  function automatic int count_noncanonical(value_queue_t values);
    int count;
    count = 0;
    foreach (values[index]) begin
      if (!is_canonical(values[index])) count++;
    end
    return count;
  endfunction

  // SORT

  function automatic value_queue_t sort_values(value_queue_t values);
    value_queue_t sorted;
    sorted = values;
    sorted.sort();
    return sorted;
  endfunction

  // Sort each tile of 2,048 values on its own
  function automatic value_queue_t sort_tiles(value_queue_t column);
    value_queue_t sorted;
    value_queue_t tile;
    for (int first = 0; first < column.size(); first += TILE_VALUES) begin
      tile = column[first : first + TILE_VALUES - 1];
      tile.sort();
      sorted = {sorted, tile};
    end
    return sorted;
  endfunction

  // MERGE

  // Merge two ascending runs, taking run 0 first on a tie
  function automatic value_queue_t merge_runs(value_queue_t run0, value_queue_t run1);
    value_queue_t merged;
    int index0;
    int index1;
    index0 = 0;
    index1 = 0;
    while (index0 < run0.size() || index1 < run1.size()) begin
      if (index1 >= run1.size() || (index0 < run0.size() && run0[index0] <= run1[index1])) begin
        merged.push_back(run0[index0]);
        index0++;
      end else begin
        merged.push_back(run1[index1]);
        index1++;
      end
    end
    return merged;
  endfunction

  // Merge two runs a chunk at a time, as the merger steps: take the chunk whose first value is smaller (run 0 on a
  // tie), send the lower eight of it and the held chunk, and hold the upper eight. Each chunk must be ascending, but
  // the runs need not be, and for ascending runs the result equals merge_runs.
  function automatic value_queue_t merge_chunks(value_queue_t run0, value_queue_t run1);
    value_queue_t merged;
    value_queue_t held;
    value_queue_t both;
    int next0;
    int next1;
    bit take1;
    next0 = 0;
    next1 = 0;
    while (next0 < run0.size() || next1 < run1.size()) begin
      take1 = (next0 >= run0.size()) || (next1 < run1.size() && run1[next1] < run0[next0]);

      // Take the next chunk into the held values
      if (take1) begin
        both = {held, run1[next1 : next1 + LANES - 1]};
        next1 += LANES;
      end else begin
        both = {held, run0[next0 : next0 + LANES - 1]};
        next0 += LANES;
      end
      both.sort();

      // Send the lower eight once a chunk is held
      if (held.size() == 0) begin
        held = both;
      end else begin
        merged = {merged, both[0 : LANES - 1]};
        held = both[LANES : 2 * LANES - 1];
      end
    end
    merged = {merged, held};
    return merged;
  endfunction

  // BUILD

  // Walk A' against the sorted table. A repeat of a value that the table
  // lacks counts as a no-match row again, so the count is the number of
  // rows whose value the table lacks.
  function automatic void build_walk(input value_queue_t a_sorted, input value_queue_t t_sorted,
                                     output value_queue_t s_holes, output value_queue_t unused,
                                     output int nomatch_count);
    int rows;
    int table_index;
    bit value_matched;
    value_t current;
    s_holes = {};
    unused = {};
    nomatch_count = 0;
    rows = a_sorted.size();
    table_index = 0;
    value_matched = 1'b0;
    for (int row = 0; row < rows; row++) begin
      current = a_sorted[row];

      // Mark a repeat as a hole
      if (row > 0 && current == a_sorted[row - 1]) begin
        s_holes.push_back(HOLE);
        if (!value_matched) nomatch_count++;
        continue;
      end

      // Pass unused table values below the row
      while (table_index < t_sorted.size() && t_sorted[table_index] < current) begin
        unused.push_back(t_sorted[table_index]);
        table_index++;
      end

      // Match or count a miss
      if (table_index < t_sorted.size() && t_sorted[table_index] == current) begin
        s_holes.push_back(current);
        table_index++;
        value_matched = 1'b1;
      end else begin
        s_holes.push_back(HOLE);
        nomatch_count++;
        value_matched = 1'b0;
      end
    end

    // Emit the table tail
    while (table_index < t_sorted.size()) begin
      unused.push_back(t_sorted[table_index]);
      table_index++;
    end
  endfunction

  // Form output tag 1 of BUILD: one zero beat when nothing is unused
  function automatic beat_queue_t unused_beats(value_queue_t unused);
    beat_queue_t beats;
    beats = pack_values(unused);
    if (beats.size() == 0) beats.push_back('0);
    return beats;
  endfunction

  // FILL

  // Give the k-th hole the k-th value of tag 1, then form both terms per row
  function automatic void fill_rows(input value_queue_t a_column, input value_queue_t s_column,
                                    input value_queue_t a_sorted, input value_queue_t s_holes,
                                    input value_queue_t fill_values, input value_t beta,
                                    input value_t gamma, output value_queue_t s_filled,
                                    output value_queue_t numerators, output value_queue_t denominators,
                                    output bit underflow);
    int fill_index;
    value_t taken;
    s_filled = {};
    numerators = {};
    denominators = {};
    underflow = 1'b0;
    fill_index = 0;
    foreach (s_holes[row]) begin
      taken = s_holes[row];
      if (taken == HOLE) begin
        if (fill_index < fill_values.size()) begin
          taken = fill_values[fill_index];
          fill_index++;
        end else begin
          taken = 32'd0;
          underflow = 1'b1;
        end
      end
      s_filled.push_back(taken);
      numerators.push_back(quotient_term(a_column[row], s_column[row], beta, gamma));
      denominators.push_back(quotient_term(a_sorted[row], taken, beta, gamma));
    end
  endfunction

  // Pack FILL rows two a beat, the earlier row in the lower half
  function automatic beat_queue_t fill_row_beats(value_queue_t a_column, value_queue_t s_column,
                                                 value_queue_t a_sorted, value_queue_t s_holes);
    beat_queue_t beats;
    beat_data_t beat;
    for (int row = 0; row < a_column.size(); row += 2) begin
      beat = '0;
      for (int half = 0; half < 2; half++) begin
        beat[128*half +: 32] = a_column[row + half];
        beat[128*half + 32 +: 32] = s_column[row + half];
        beat[128*half + 64 +: 32] = a_sorted[row + half];
        beat[128*half + 96 +: 32] = s_holes[row + half];
      end
      beats.push_back(beat);
    end
    return beats;
  endfunction

  // Count non-canonical values of FILL rows, where the hole code in the S' lane is expected
  function automatic int count_noncanonical_rows(beat_queue_t beats);
    int count;
    value_t value;
    count = 0;
    foreach (beats[index]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        value = lane_value(beats[index], lane);
        if (lane % 4 == 3 && value == HOLE) continue;
        if (!is_canonical(value)) count++;
      end
    end
    return count;
  endfunction

  // Registers

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_PASS = 12'h008;
  localparam bit [11:0] REG_BETA = 12'h00C;
  localparam bit [11:0] REG_GAMMA = 12'h010;
  localparam bit [11:0] REG_STATUS = 12'h014;
  localparam bit [11:0] REG_NOMATCH_COUNT = 12'h018;
  localparam bit [11:0] REG_NONCANON_COUNT = 12'h01C;
  localparam bit [11:0] REG_SORT_VALUES = 12'h020;
  localparam bit [11:0] REG_SORT_CYCLES = 12'h024;

  localparam bit [31:0] ID_RELEASE_1_3 = 32'h4C4B_5001;
  localparam bit [31:0] ID_RELEASE_1_4 = 32'h4C4B_5002;
  localparam bit [31:0] ID_RELEASE_2_3 = 32'h4C4B_5003;

  // Status bits
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_NOMATCH = 2;
  localparam int STATUS_NONCANON = 3;
  localparam int STATUS_FRAMING = 4;
  localparam int STATUS_UNDERFLOW = 5;
  localparam int STATUS_CORE_RESET = 8;
  localparam int STATUS_REJECTED = 9;

  // APB side of the registers
  // Release 1.3 has no REJECTED bit and reads bit 9 of STATUS as 0, so the model holds it at 0 there.
  class register_model;
    bit has_rejected = 1'b1;
    bit version_3 = 1'b1;
    bit rejected = 1'b0;

    function bit [31:0] id_value();
      if (!has_rejected) return ID_RELEASE_1_3;
      return version_3 ? ID_RELEASE_2_3 : ID_RELEASE_1_4;
    endfunction

    // Set REJECTED on PSLVERR and clear it on an accepted START
    function void access_end(bit write, bit [11:0] address, bit [31:0] write_data, bit slave_error);
      if (slave_error) rejected = has_rejected;
      else if (write && address[11:2] == REG_CTRL[11:2] && write_data[0]) rejected = 1'b0;
    endfunction

    function void apb_reset();
      rejected = 1'b0;
    endfunction
  endclass

  // Pass windows

  // The bench sets these at each core clock edge from the pins alone, and the clock gate rules read them
  typedef struct packed {
    bit       after_power_on;
    bit       core_reset;
    bit       core_reset_held;
    bit       opening;
    bit [3:0] open_kinds;
    bit [3:0] held_kinds;
  } pass_windows_t;

  pass_windows_t pass_windows = '0;
  bit core_reset_pin = 1'b1;
  int gate_rule_errors = 0;

endpackage
