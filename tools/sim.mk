# Four-state simulation with Poppy

SIM_DIR ?= build/sim
SIM_SEED ?= 1
POPPY ?= poppy
SIM_THREADS ?= 1

SIM_RTL ?= $(sort $(wildcard rtl/*.sv))
SIM_MODELS ?= tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv tb/models/icg_cell.sv
SIM_BENCH_RUNS ?= $(BENCH_RUNS)

.PHONY: sim-xcheck sim-bench $(addprefix sim-,$(SIM_BENCH_RUNS))

# Write the file lists
$(SIM_DIR)/xcheck.f: $(SIM_RTL) $(SIM_MODELS) tb/doha_lkp_xcheck_tb.sv
	@mkdir -p $(SIM_DIR)
	printf '%s\n' --timescale 1ns/1ps $(SIM_MODELS) $(SIM_RTL) tb/doha_lkp_xcheck_tb.sv > $@

$(SIM_DIR)/bench.f: $(SIM_RTL) $(SIM_MODELS) tb/lkp_model_pkg.sv tb/doha_lkp_tb.sv
	@mkdir -p $(SIM_DIR)
	printf '%s\n' --timescale 1ns/1ps tb/lkp_model_pkg.sv $(SIM_MODELS) $(SIM_RTL) tb/doha_lkp_tb.sv > $@

# Check that no control output is unknown after both resets
sim-xcheck: $(SIM_DIR)/xcheck.f
	$(POPPY) sim -f $< --threads $(SIM_THREADS) --top doha_lkp_xcheck_tb --seed $(SIM_SEED) +period_ns=1 > $(SIM_DIR)/xcheck.log 2>&1; \
	  status=$$?; grep -E '^(BENCH|ERROR)' $(SIM_DIR)/xcheck.log | head -n 20; \
	  test $$status -eq 0 && grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/xcheck.log | tail -n 1 | grep -qx 'BENCH PASS'

# Run the testbench in four states
sim-bench: $(addprefix sim-,$(SIM_BENCH_RUNS))

$(addprefix sim-,$(SIM_BENCH_RUNS)): sim-%: $(SIM_DIR)/bench.f
	$(POPPY) sim -f $< --threads $(SIM_THREADS) --top doha_lkp_tb --seed $(SIM_SEED) $(bench_args_$*) +period_ns=1 > $(SIM_DIR)/$*.log 2>&1; \
	  status=$$?; grep -E '^(FIGURE|BENCH|ERROR)' $(SIM_DIR)/$*.log | head -n 20; \
	  test $$status -eq 0 && grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/$*.log | tail -n 1 | grep -qx 'BENCH PASS'

# Run the testbench on the final netlist in four states
# This stands in for sign-off's gate-level run of test=test_mode, whose Verilator build leaves a
# combinational gate on rst_n stale in test mode. The cell models come from the scan shift check.
GATES_DIR ?= $(SIM_DIR)/gates
GATES_CELLS ?= build/doha_lkp/checks/scan_shift/cells.v
GATES_NETLIST ?= build/doha_lkp/checks/scan_shift/netlist.v
GATES_RUNS ?= $(SIM_BENCH_RUNS)

.PHONY: sim-gates $(addprefix sim-gates-,$(GATES_RUNS))

$(GATES_DIR)/bench.f: $(GATES_CELLS) $(GATES_NETLIST) $(SIM_MODELS) tb/lkp_model_pkg.sv tb/doha_lkp_tb.sv
	@mkdir -p $(GATES_DIR)
	printf '%s\n' --timescale 1ns/1ps -nospecify tb/lkp_model_pkg.sv $(SIM_MODELS) $(GATES_CELLS) $(GATES_NETLIST) tb/doha_lkp_tb.sv > $@

sim-gates: $(addprefix sim-gates-,$(GATES_RUNS))

$(addprefix sim-gates-,$(GATES_RUNS)): sim-gates-%: $(GATES_DIR)/bench.f
	$(POPPY) sim -f $< --threads $(SIM_THREADS) --top doha_lkp_tb --seed $(SIM_SEED) $(bench_args_$*) +period_ns=1 > $(GATES_DIR)/$*.log 2>&1; \
	  status=$$?; grep -E '^(FIGURE|BENCH|ERROR)' $(GATES_DIR)/$*.log | head -n 20; \
	  test $$status -eq 0 && grep -E '^BENCH (PASS|FAIL)' $(GATES_DIR)/$*.log | tail -n 1 | grep -qx 'BENCH PASS'
