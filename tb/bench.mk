# Testbench build and runs

BENCH_DIR ?= build/bench
BENCH_JOBS ?= 2
BENCH_PERIOD_NS ?= 1

BENCH_RTL := $(sort $(wildcard rtl/*.sv))
BENCH_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv tb/models/icg_cell.sv
BENCH_SOURCES := tb/lkp_model_pkg.sv tb/doha_lkp_tb.sv
XCHECK_SOURCES := tb/doha_lkp_xcheck_tb.sv

# The clock gate model with the gate rules stands in for the plain one wherever the bench may look inside the RTL, and
# the output wait check looks at BUILD's waits for the output port there
BENCH_RULES := tb/gate_rules.sv tb/output_wait_check.sv
BENCH_RULE_MODELS := $(filter-out tb/models/icg_cell.sv,$(BENCH_MODELS)) $(BENCH_RULES)

# Runs of the bench, each with its plusargs
# Sign-off takes twelve runs at most, so the run apb also makes the directed run of rejected accesses (+test=rejected
# alone).
BENCH_RUNS := workload stalls-1 stalls-2 errors build_edge merge_disjoint merge_level long_passes apb reset_core reset_apb test_mode
bench_args_workload := +test=workload
bench_args_stalls-1 := +test=stalls +seed=1
bench_args_stalls-2 := +test=stalls +seed=2
bench_args_errors := +test=errors
bench_args_build_edge := +test=build_edge
bench_args_merge_disjoint := +test=merge_disjoint
bench_args_merge_level := +test=merge_level
bench_args_long_passes := +test=long_passes
bench_args_apb := +test=apb
bench_args_reset_core := +test=reset_core +seed=3
bench_args_reset_apb := +test=reset_apb +seed=4
bench_args_test_mode := +test=test_mode +seed=5

# Expect an earlier release's registers, for example BENCH_RELEASE=1.3 on release 1.3's RTL
BENCH_RELEASE ?=
BENCH_RELEASE_ARGS := $(if $(BENCH_RELEASE),+release=$(BENCH_RELEASE))

# Start registers and memories at random values, as the gate-level runs do
BENCH_BUILD_FLAGS := --binary --timing -Wno-fatal --timescale 1ns/1ps --x-assign unique --x-initial unique -j $(BENCH_JOBS)
BENCH_RUN_FLAGS := +verilator+rand+reset+2 +verilator+seed+7

BENCH_BIN := $(BENCH_DIR)/doha_lkp_tb/Vdoha_lkp_tb
XCHECK_BIN := $(BENCH_DIR)/doha_lkp_xcheck_tb/Vdoha_lkp_xcheck_tb

.PHONY: bench bench-build $(addprefix bench-,$(BENCH_RUNS)) bench-xcheck output-waits

bench: $(addprefix bench-,$(BENCH_RUNS)) bench-xcheck

bench-build: $(BENCH_BIN) $(XCHECK_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_RULE_MODELS) $(BENCH_SOURCES)
	@mkdir -p $(dir $@)
	verilator $(BENCH_BUILD_FLAGS) --Mdir $(dir $@) --top doha_lkp_tb $(BENCH_SOURCES) $(BENCH_RULE_MODELS) $(BENCH_RTL)

$(XCHECK_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(XCHECK_SOURCES)
	@mkdir -p $(dir $@)
	verilator $(BENCH_BUILD_FLAGS) --Mdir $(dir $@) --top doha_lkp_xcheck_tb $(XCHECK_SOURCES) $(BENCH_MODELS) $(BENCH_RTL)

# Pass only when the last bench line is BENCH PASS
define bench_verdict
	@grep -E '^BENCH (PASS|FAIL)' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1) || { echo "$(1): failed"; exit 1; }
endef

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BIN)
	@echo "bench run $*: $(bench_args_$*) $(BENCH_RELEASE_ARGS)"
	@/usr/bin/time -o $(BENCH_DIR)/$*.time -f '%e' $(BENCH_BIN) $(BENCH_RUN_FLAGS) $(bench_args_$*) $(BENCH_RELEASE_ARGS) +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BENCH_DIR)/$*.log 2>&1 || true
	@echo "bench run $* took $$(tail -n 1 $(BENCH_DIR)/$*.time) s"
	@grep -E '^(FIGURE|BENCH|ERROR)' $(BENCH_DIR)/$*.log | head -n 20
	$(call bench_verdict,$(BENCH_DIR)/$*.log)

# Hold BUILD's waits for the output port to the interface's rule in the run that meets them
# The sign-off bench can't look inside the design, so this build's run of build_edge is the check. The run's own
# verdict is the bench's. This target fails where the run wrote no count, saw no wait to check, or saw a wait below
# the rule (four words, five within three cycles of an idle port).
output-waits: $(BENCH_BIN)
	@echo "output-waits: run build_edge: $(bench_args_build_edge)"
	@$(BENCH_BIN) $(BENCH_RUN_FLAGS) $(bench_args_build_edge) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/output_waits.log 2>&1 || true
	@line=$$(grep -E 'output port waits: [0-9]+ checked' $(BENCH_DIR)/output_waits.log | tail -n 1); \
	  test -n "$$line" || { echo "output-waits: FAIL, the run wrote no count of waits"; exit 1; }; \
	  echo "output-waits: $${line##*waits: }"; \
	  grep -m 1 'BUILD waits for the output port' $(BENCH_DIR)/output_waits.log || true; \
	  grep -E 'output port waits: (smallest count|[0-9]+ within three)' $(BENCH_DIR)/output_waits.log \
	    | sed 's/.*output port waits: /output-waits: /'; \
	  echo "$$line" | grep -qE ': [1-9][0-9]* checked, [0-9]+ outside a clean window, 0 below the rule$$' \
	    || { echo "output-waits: FAIL, no wait checked or a wait below the rule"; exit 1; }; \
	  echo "output-waits: PASS"

bench-xcheck: $(XCHECK_BIN)
	@$(XCHECK_BIN) $(BENCH_RUN_FLAGS) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/xcheck.log 2>&1 || true
	@grep -E '^(BENCH|ERROR)' $(BENCH_DIR)/xcheck.log | head -n 20
	$(call bench_verdict,$(BENCH_DIR)/xcheck.log)
