# Release comparison and clock gate duty

SHELL := /bin/bash

# Take the runs and their flags from the bench when this file is used alone
ifeq ($(origin BENCH_RUNS),undefined)
include tb/bench.mk
endif

COMPARE_DIR ?= build/compare
COMPARE_JOBS ?= 4

# Compare with release 2.3 (commit 2314663, tag release-2.3). Both sides leave out the cases that the bench added for
# release 2.4 (+cases=2.3), and the registers are equal. Every run must then be equal cycle by cycle, the read data
# included, except the runs named in COMPARE_TIMING_FREE: their BUILD passes no longer wait for the output port where
# release 2.3 did, so there each output tag's beats, the terms, the grants and the APB transfers must be equal in
# order, with timing free. Release 2.2 (commit 7ed95a3e6ed137b23ad6da404c8540e721aa114a) is compared with
# COMPARE_REF_ARGS="+release=2.2 +cases=2.2", COMPARE_WORKING_ARGS=+cases=2.2 and COMPARE_ALLOW="--id 4C4B5002:4C4B5003".
COMPARE_REF ?= 2314663de77ed2ac4f0d23f469882d80d23bc7c7
COMPARE_REF_ARGS ?= +cases=2.3
COMPARE_WORKING_ARGS ?= +cases=2.3
COMPARE_ALLOW ?=
COMPARE_TIMING_FREE ?= workload stalls-1 stalls-2 errors build_edge long_passes apb test_mode

COMPARE_TRACE_SOURCES := tb/port_trace.sv
COMPARE_DUTY_SOURCES := tb/gate_duty.sv tb/sram_duty.sv
COMPARE_RELEASE := $(COMPARE_DIR)/release/$(COMPARE_REF)
COMPARE_WORKING := $(COMPARE_DIR)/working
COMPARE_RELEASE_BIN := $(COMPARE_RELEASE)/doha_lkp_tb/Vdoha_lkp_tb
COMPARE_WORKING_BIN := $(COMPARE_WORKING)/doha_lkp_tb/Vdoha_lkp_tb
COMPARE_TRACES := $(foreach run,$(BENCH_RUNS),$(COMPARE_RELEASE)/runs/$(run).trace $(COMPARE_WORKING)/runs/$(run).trace)

.PHONY: compare-release compare-traces gate-duty gate-duty-commit

# Compare every output of every bench run with the release
compare-release:
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -f tb/compare.mk -k -j $(COMPARE_JOBS) COMPARE_DIR=$(COMPARE_DIR) COMPARE_REF=$(COMPARE_REF) \
	  compare-traces || status=1; \
	python3 scripts/compare_ports.py $(COMPARE_ALLOW) $(addprefix --timing-free ,$(COMPARE_TIMING_FREE)) \
	  $(COMPARE_RELEASE)/runs $(COMPARE_WORKING)/runs $(BENCH_RUNS) \
	  || status=1; \
	for log in $(foreach run,$(BENCH_RUNS),$(COMPARE_RELEASE)/runs/$(run).log $(COMPARE_WORKING)/runs/$(run).log); do \
	  grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1 | grep -qx 'BENCH PASS' \
	    || { echo "compare-release: FAIL, $$log does not end in BENCH PASS"; status=1; }; \
	done; \
	echo "compare-release: took $$(( $$(date +%s) - start )) s"; \
	exit $$status

compare-traces: $(COMPARE_TRACES)
	@true

# Export the release's RTL
# The export sits under the full hash, so the release is built once and no change in the working tree touches it.
$(COMPARE_RELEASE)/rtl.ok:
	@mkdir -p $(@D)
	git archive $(COMPARE_REF) rtl | tar -x -C $(@D)
	@touch $@

# Build the bench on each RTL
$(COMPARE_RELEASE_BIN): $(COMPARE_RELEASE)/rtl.ok $(BENCH_MODELS) $(BENCH_SOURCES) $(COMPARE_TRACE_SOURCES)
	@mkdir -p $(@D)
	@echo "compare: building the bench on the release RTL"
	@verilator $(BENCH_BUILD_FLAGS) --Mdir $(@D) --top doha_lkp_tb $(BENCH_SOURCES) $(BENCH_MODELS) \
	  $$(LC_ALL=C ls $(COMPARE_RELEASE)/rtl/*.sv) $(COMPARE_TRACE_SOURCES) > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }

# List the working tree's RTL files, so that a file taken away also starts a build
$(COMPARE_WORKING)/rtl.list: compare-force
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

compare-force:

# Only the working tree's side takes the gate rules, since the release has other clock gates
$(COMPARE_WORKING_BIN): $(COMPARE_WORKING)/rtl.list $(BENCH_RTL) $(BENCH_RULE_MODELS) $(BENCH_SOURCES) $(COMPARE_TRACE_SOURCES) \
  $(COMPARE_DUTY_SOURCES)
	@mkdir -p $(@D)
	@echo "compare: building the bench on the working tree's RTL"
	@verilator $(BENCH_BUILD_FLAGS) --Mdir $(@D) --top doha_lkp_tb $(BENCH_SOURCES) $(BENCH_RULE_MODELS) $(BENCH_RTL) \
	  $(COMPARE_TRACE_SOURCES) $(COMPARE_DUTY_SOURCES) > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }

# Run one bench run with its trace
define compare_run
	@mkdir -p $(@D)
	@echo "compare-release: $(1) run $*: $(bench_args_$*) $(3)"
	@rm -f $@ $@.part
	@$(2) $(BENCH_RUN_FLAGS) $(bench_args_$*) $(3) +period_ns=$(BENCH_PERIOD_NS) +port_trace=$@.part \
	  > $(@:.trace=.log) 2>&1 || true
	@mv $@.part $@
endef

# Run the release, with the plusarg that an earlier release's registers need
$(COMPARE_RELEASE)/runs/%.trace: $(COMPARE_RELEASE_BIN) tb/bench.mk tb/compare.mk
	$(call compare_run,release,$(COMPARE_RELEASE_BIN),$(COMPARE_REF_ARGS))

$(COMPARE_WORKING)/runs/%.trace: $(COMPARE_WORKING_BIN) tb/bench.mk tb/compare.mk
	$(call compare_run,working tree,$(COMPARE_WORKING_BIN),$(COMPARE_WORKING_ARGS))

# Report how often each clock gate is open in the workload run
gate-duty: $(COMPARE_WORKING_BIN)
	@mkdir -p $(COMPARE_DIR)/duty
	@echo "gate-duty: workload run: $(bench_args_workload)"
	@$(COMPARE_WORKING_BIN) $(BENCH_RUN_FLAGS) $(bench_args_workload) +period_ns=$(BENCH_PERIOD_NS) \
	  > $(COMPARE_DIR)/duty/workload.log 2>&1 || true
	@grep '^GATE ' $(COMPARE_DIR)/duty/workload.log | LC_ALL=C sort > $(COMPARE_DIR)/duty/gate_duty.txt || true
	@grep '^SRAM ' $(COMPARE_DIR)/duty/workload.log | LC_ALL=C sort > $(COMPARE_DIR)/duty/sram_duty.txt || true
	@cat $(COMPARE_DIR)/duty/sram_duty.txt
	@test $$(wc -l < $(COMPARE_DIR)/duty/sram_duty.txt) -eq 10 || { echo "gate-duty: FAIL, ten SRAMs expected"; exit 1; }
	@cat $(COMPARE_DIR)/duty/gate_duty.txt
	@test -s $(COMPARE_DIR)/duty/gate_duty.txt \
	  || { echo "gate-duty: FAIL, no clock gate was found in the design"; exit 1; }
	@echo "gate-duty: $$(wc -l < $(COMPARE_DIR)/duty/gate_duty.txt) gates written to $(COMPARE_DIR)/duty/gate_duty.txt"

# Compare the table before judging the run, because a gate held open also fails the gate rules in the run
	@status=0; \
	grep -v '^#' tb/gate_duty.txt | cmp -s - $(COMPARE_DIR)/duty/gate_duty.txt \
	  || { grep -v '^#' tb/gate_duty.txt | diff - $(COMPARE_DIR)/duty/gate_duty.txt | head -n 10; \
	       echo "gate-duty: FAIL, the gates' enabled edges differ from tb/gate_duty.txt"; status=1; }; \
	grep -E '^BENCH (PASS|FAIL)' $(COMPARE_DIR)/duty/workload.log | tail -n 1 | grep -qx 'BENCH PASS' \
	  || { echo "gate-duty: FAIL, the workload run did not pass (see $(COMPARE_DIR)/duty/workload.log)"; status=1; }; \
	test $$status -eq 0 && echo "gate-duty: every gate's enabled edges equal tb/gate_duty.txt"; \
	exit $$status

# Write the committed table of enabled edges
# A gate whose enable is held open clocks its registers in vain without changing any output, so only this table shows it.
gate-duty-commit:
	-@$(MAKE) --no-print-directory -f tb/compare.mk COMPARE_DIR=$(COMPARE_DIR) gate-duty > /dev/null
	@test -s $(COMPARE_DIR)/duty/gate_duty.txt
	@{ echo "# Enabled edges of each clock gate in the bench's workload run, written by make gate-duty-commit"; \
	   cat $(COMPARE_DIR)/duty/gate_duty.txt; } > tb/gate_duty.txt
	@echo "gate-duty-commit: $$(grep -c '^GATE' tb/gate_duty.txt) gates written to tb/gate_duty.txt"
