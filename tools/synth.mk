# Synthesis and equivalence

SYNTH_DIR ?= build/doha_lkp/synth
SYNTH_NETLIST := $(SYNTH_DIR)/doha_lkp.v
SYNTH_THREADS ?= 4
SYNTH_CPUS ?= 8-11
ifndef SYNTH_RTL
SYNTH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
SYNTH_SDC ?= constraints/doha_lkp_synth.sdc

# Slow-corner Liberty
# LVT comes first, so that it gives the units and the flip-flops. RVT and SLVT add only logic, and the macros come last.
SYNTH_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS := \
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib.gz)) \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(foreach flavor,RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib.gz))) \
  $(SYNTH_LIB_DIR)/fakeram_256x64.lib \
  $(SYNTH_LIB_DIR)/fakeram7_64x256.lib

# Stamp of a stage's inputs
# Rewrite the stamp only when the hashes of its files or its settings change, so that make redoes a stage by content and not by date.
define synth_stamp
	@mkdir -p $(@D)
	@{ echo "$(1)"; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

synth_comma := ,
synth_empty :=
synth_space := $(synth_empty) $(synth_empty)

.PHONY: synth equiv synth_always
synth_always:

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: synth_always
	@test -n "$(strip $(SYNTH_RTL))" || { echo "synth: design.json lists no RTL"; exit 1; }
	$(call synth_stamp,$(shell gatesyn --version) threads $(SYNTH_THREADS) $(SYNTH_LIBS),$(SYNTH_RTL) $(SYNTH_SDC) tools/synth.tcl tools/synth.mk)

$(SYNTH_NETLIST): SHELL := /bin/bash
$(SYNTH_NETLIST): .SHELLFLAGS := -o pipefail -c

# Synthesize with the test pins held by case analysis, as sign-off holds them, also where the layout exports SCAN_PINS_FREE.
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synth: $(words $(SYNTH_RTL)) sources, $(SYNTH_THREADS) threads on CPUs $(SYNTH_CPUS)"
	@rm -rf $(SYNTH_NETLIST) $(SYNTH_DIR)/stages
	@SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(SYNTH_THREADS) SCAN_PINS_FREE=0 \
	  taskset -c $(SYNTH_CPUS) gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_RTL) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/units.rpt $(SYNTH_DIR)/flavors.rpt

# Equivalence
# The scan outputs are taken off both sides, and scan_en is held at 0, because the chains are stitched after synthesis. With two clocks control_rule is off, so glitches and crossings are left to sign-off.
# The layout may point EQUIV_NETLIST at its own netlist, in a file read later, and list its tap and fill cells in EQUIV_IGNORED_CELLS.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_IGNORED_CELLS ?=
EQUIV_DIR ?= build/doha_lkp/equiv
EQUIV_WALL_S ?= 3600

equiv: $(EQUIV_DIR)/passed

.SECONDEXPANSION:
$(EQUIV_DIR)/inputs.sha256: synth_always $$(EQUIV_NETLIST)
	$(call synth_stamp,$(shell eqcheck --version) threads $(SYNTH_THREADS) wall $(EQUIV_WALL_S) ignored $(EQUIV_IGNORED_CELLS) $(SYNTH_LIBS),$(EQUIV_NETLIST) $(SYNTH_DIR)/stages/hints.lec $(SYNTH_RTL) tools/strip_ports.tcl tools/synth.mk)

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256
	@echo "equiv: $(EQUIV_NETLIST) against the RTL"
	@rm -rf $(EQUIV_DIR)/ref $(EQUIV_DIR)/net $(EQUIV_DIR)/hints $(EQUIV_DIR)/passed $(EQUIV_DIR)/eqcheck.work.*
	@mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/net
	@echo "equiv: reference of the RTL without scan_out"
	@gatesyn ref --top doha_lkp $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/ref/findings.txt -o $(EQUIV_DIR)/ref/doha_lkp.v $(SYNTH_RTL)
	@tclsh tools/strip_ports.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/net/doha_lkp.v scan_out
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/hints
	@# Refuse a reference with open values, because the check holds every value of the RTL under golden_x: free.
	@test -f $(EQUIV_DIR)/ref/findings.txt || { echo "equiv: FAIL, the reference of the RTL came with no findings"; exit 1; }
	@if grep -E '^(x|z|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/ref/findings.txt; then \
	  echo "equiv: FAIL, the RTL leaves the values above open. Give each one a defined value in the RTL."; exit 1; \
	fi
	@{ echo "input_paths:"; \
	  echo "  - ['ref/doha_lkp.v', 'ref/doha_lkp.v.boxes']"; \
	  echo "  - ['net/doha_lkp.v', 'ref/doha_lkp.v.boxes']"; \
	  echo "verilog_design1_top: doha_lkp"; \
	  echo "verilog_design2_top: doha_lkp"; \
	  echo "liberty_files: [$(subst $(synth_space),$(synth_comma) ,$(strip $(SYNTH_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, pclk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  $(if $(strip $(EQUIV_IGNORED_CELLS)),echo "ignored_cells: [$(subst $(synth_space),$(synth_comma) ,$(strip $(EQUIV_IGNORED_CELLS)))]";) \
	  echo "hints: ['hints']"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && taskset -c $(SYNTH_CPUS) eqcheck --config job.yaml
	@touch $(EQUIV_DIR)/passed
