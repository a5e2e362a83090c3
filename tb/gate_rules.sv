// Clock gate rules

package lkp_gate_rules_pkg;

  import lkp_model_pkg::*;

  localparam bit [3:0] SORT = 4'b0001;
  localparam bit [3:0] MERGE = 4'b0010;
  localparam bit [3:0] BUILD = 4'b0100;
  localparam bit [3:0] FILL = 4'b1000;
  localparam bit [3:0] EVERY = 4'b1111;

  typedef struct {
    string    unit;
    string    gate;
    bit [3:0] kinds;
    bit       held;
    bit       opening;
    bit       in_reset;
  } gate_rule_t;

  gate_rule_t gate_rules[$];
  string gate_names[$];

  // Pass kinds in which each unit's groups load
  // A row without a gate covers every gate of its unit, and the first row that matches counts. A held row judges the
  // kind that the controller holds from one START to the next. An opening row may also load as a pass opens.
  function automatic void rule_table(ref gate_rule_t rules[$]);
    rules = {};

    // Unit, gate, pass kinds, held kind, opening, open in core reset
    rules.push_back('{"u_ctrl", "u_gate_setup", 4'b0000, 1'b0, 1'b1, 1'b0});
    rules.push_back('{"u_ctrl", "u_gate_sort_count", SORT, 1'b1, 1'b1, 1'b1});
    rules.push_back('{"u_ctrl", "u_gate_nomatch_count", BUILD, 1'b0, 1'b1, 1'b1});
    rules.push_back('{"u_ctrl", "u_gate_noncanon_count", EVERY, 1'b0, 1'b1, 1'b1});
    rules.push_back('{"u_stream_in", "", EVERY, 1'b0, 1'b0, 1'b1});
    rules.push_back('{"u_stream_out", "", EVERY, 1'b0, 1'b0, 1'b1});
    rules.push_back('{"u_sort", "", SORT, 1'b0, 1'b0, 1'b1});
    rules.push_back('{"u_merge", "", SORT | MERGE, 1'b0, 1'b0, 1'b1});
    rules.push_back('{"u_run_banks", "u_gate_control", SORT | BUILD | FILL, 1'b0, 1'b1, 1'b1});
    rules.push_back('{"u_run_banks", "", SORT | BUILD | FILL, 1'b0, 1'b0, 1'b1});
    rules.push_back('{"u_prefetch", "", MERGE | BUILD | FILL, 1'b0, 1'b0, 1'b1});
    rules.push_back('{"u_build", "", BUILD, 1'b0, 1'b0, 1'b1});
    rules.push_back('{"u_fill", "", FILL, 1'b0, 1'b0, 1'b1});
    rules.push_back('{"u_quotient", "", FILL, 1'b0, 1'b0, 1'b1});
  endfunction

  // Cut a gate's path down to the part below the design, without the cell
  function automatic string gate_path(string path);
    string name;
    name = path;
    for (int index = 0; index + 2 < path.len(); index++) begin
      if (path.substr(index, index + 2) == ".u_") begin
        name = path.substr(index + 1, path.len() - 1);
        break;
      end
    end
    for (int index = 0; index + 5 < name.len(); index++) begin
      if (name.substr(index, index + 5) == ".u_icg") return name.substr(0, index - 1);
    end
    return name;
  endfunction

  // Enter a gate and find its row
  function automatic int add_gate(string path, output bit found);
    gate_rule_t rules[$];
    gate_rule_t rule;
    string name;
    string unit_name;
    string gate_name;
    name = gate_path(path);
    unit_name = name;
    gate_name = name;
    for (int index = 0; index < name.len(); index++) begin
      if (name[index] == ".") begin
        unit_name = name.substr(0, index - 1);
        break;
      end
    end
    for (int index = name.len() - 1; index > 0; index--) begin
      if (name[index] == ".") begin
        gate_name = name.substr(index + 1, name.len() - 1);
        break;
      end
    end

    rule_table(rules);
    found = 1'b0;
    rule = '{unit_name, gate_name, 4'b0000, 1'b0, 1'b0, 1'b0};
    foreach (rules[index]) begin
      if (rules[index].unit == unit_name && (rules[index].gate == "" || rules[index].gate == gate_name)) begin
        rule = rules[index];
        found = 1'b1;
        break;
      end
    end
    gate_names.push_back(name);
    gate_rules.push_back(rule);
    if (!found) begin
      gate_rule_errors++;
      $display("ERROR: clock gate %s has no row in the gate rules", name);
    end
    return gate_names.size() - 1;
  endfunction

  function automatic void report_open(int gate);
    string names[4] = '{"SORT", "MERGE", "BUILD", "FILL"};
    string kinds;
    string text;
    kinds = "";
    for (int kind = 0; kind < 4; kind++) begin
      if (gate_rules[gate].kinds[kind]) kinds = (kinds == "") ? names[kind] : {kinds, " or ", names[kind]};
    end
    if (kinds == "") text = "outside a pass opening";
    else text = {"with no ", kinds, gate_rules[gate].held ? " pass set up" : " pass open",
                 gate_rules[gate].opening ? " and no pass opening" : ""};
    gate_rule_errors++;
    $display("ERROR at %0t: clock gate %s enabled outside core reset %s", $realtime, gate_names[gate], text);
  endfunction

  function automatic void report_closed(int gate);
    gate_rule_errors++;
    $display("ERROR at %0t: clock gate %s closed in core reset", $realtime, gate_names[gate]);
  endfunction

endpackage

module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  import lkp_model_pkg::*;
  import lkp_gate_rules_pkg::*;

  logic enable_latch;
  logic load_latch;
  int gate;
  bit ruled = 1'b0;
  bit [3:0] kinds;
  bit held;
  bit opening;
  bit in_reset;
  bit reported_open = 1'b0;
  bit reported_closed = 1'b0;
  int closed_edges = 0;

  // Hold the enable while the clock is high
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
      load_latch = ENA;
    end
  end

  assign GCLK = CLK & enable_latch;

  // Find this gate's row
  initial begin
    gate = add_gate($sformatf("%m"), ruled);
    kinds = gate_rules[gate].kinds;
    held = gate_rules[gate].held;
    opening = gate_rules[gate].opening;
    in_reset = gate_rules[gate].in_reset;
  end

  // Judge the functional enable at each edge once the power-on reset has acted
  always @(posedge CLK) begin
    if (ruled && pass_windows.after_power_on) begin
      if (load_latch && !reported_open && !core_reset_pin && !pass_windows.core_reset
          && !(opening && pass_windows.opening)
          && (kinds & (held ? pass_windows.held_kinds : pass_windows.open_kinds)) == 4'b0000) begin
        reported_open = 1'b1;
        report_open(gate);
      end

      // Judge a closed gate from its second edge in core reset, since the windows lag the pins by an edge
      closed_edges = (!load_latch && in_reset && pass_windows.core_reset_held) ? closed_edges + 1 : 0;
      if (closed_edges == 2 && !reported_closed) begin
        reported_closed = 1'b1;
        report_closed(gate);
      end
    end
  end

endmodule
