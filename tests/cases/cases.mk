# Simulator regression cases

CASES_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
CASES_BUILD ?= build/cases

# Build and run each case with the options of the gate-level sign-off runs
CASE_VERILATOR_FLAGS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench -o bench \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000
CASE_MAKE_FLAGS := -j 3 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=
CASE_RUN_FLAGS := +verilator+seed+1 +verilator+rand+reset+1

# Cases with their top module and sources
CASES := class_write
case_top_class_write := class_write_tb
case_sources_class_write := $(CASES_DIR)/class_write/reset_bypass.sv $(CASES_DIR)/class_write/class_write_tb.sv

.PHONY: cases $(addprefix case-,$(CASES))

cases: $(addprefix case-,$(CASES))

# Fail when the simulator shows the fault, and also when the case gives no verdict
$(addprefix case-,$(CASES)): case-%:
	@rm -rf $(CASES_BUILD)/$*
	@mkdir -p $(CASES_BUILD)/$*
	@echo "case $*: building with $$(verilator --version)"
	@verilator $(CASE_VERILATOR_FLAGS) --Mdir $(abspath $(CASES_BUILD)/$*/obj) --top-module $(case_top_$*) \
	  $(abspath $(case_sources_$*)) > $(CASES_BUILD)/$*/build.log 2>&1 || \
	  { tail -n 20 $(CASES_BUILD)/$*/build.log; echo "case $*: build failed"; exit 1; }
	@$(MAKE) -s -C $(CASES_BUILD)/$*/obj -f Vbench.mk $(CASE_MAKE_FLAGS) > $(CASES_BUILD)/$*/compile.log 2>&1 || \
	  { tail -n 20 $(CASES_BUILD)/$*/compile.log; echo "case $*: compile failed"; exit 1; }
	@echo "case $*: running"
	@$(CASES_BUILD)/$*/obj/bench $(CASE_RUN_FLAGS) > $(CASES_BUILD)/$*/run.log 2>&1 || true
	@grep '^case $*:' $(CASES_BUILD)/$*/run.log || true
	@if grep -q '^case $*: stale value seen at [0-9]* of' $(CASES_BUILD)/$*/run.log; then \
	  echo "case $*: FAIL, the simulator shows the fault"; exit 1; \
	elif grep -q '^case $*: not reproduced' $(CASES_BUILD)/$*/run.log; then \
	  echo "case $*: PASS"; \
	else \
	  tail -n 20 $(CASES_BUILD)/$*/run.log; echo "case $*: FAIL, no verdict"; exit 1; \
	fi
