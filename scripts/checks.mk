# Project checks of the placed or routed layout

CHECKS_DIR ?= $(BUILD)/checks
CHECKS_DEF ?= $(BUILD)/$(FINAL_STAGE).def
CHECKS_ODB ?=
CHECKS_SDC ?= constraints/$(DESIGN)_func.sdc
CHECKS_SPEF ?= $(BUILD)/$(FINAL_STAGE).spef
CHECKS_JOBS ?= 4
NETWORK_UNITS ?= u_sort* u_merge*
SLVT_LIMIT ?= 28

CHECKS_ENV = PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(CHECKS_DEF) ODB=$(CHECKS_ODB) JOBS=$(CHECKS_JOBS)
MISSING = DEF=$(CHECKS_DIR)/selftest/missing.def ODB=

.PHONY: checks term-timing checks-selftest scan-shift scan-shift-selftest network-report network-report-selftest \
  slvt-share slvt-share-selftest check-spares endpoint-slack closure-report closure-report-selftest clock-spread \
  scan-links scan-links-selftest

checks: scan-shift network-report slvt-share check-spares closure-report scan-links

checks-selftest: scan-shift-selftest network-report-selftest slvt-share-selftest closure-report-selftest scan-links-selftest

# Show that a check fails, and for the reason given
# $(1) is the case name, $(2) the command, $(3) the line that the failure must print.
define must_fail
	@mkdir -p $(CHECKS_DIR)/selftest
	@echo "selftest: $(1)"
	@if $(2) > $(CHECKS_DIR)/selftest/$(1).log 2>&1; then \
	  echo "selftest: $(1) passed, but must fail"; exit 1; \
	fi
	@grep -E '$(3)' $(CHECKS_DIR)/selftest/$(1).log || { \
	  tail -n 20 $(CHECKS_DIR)/selftest/$(1).log; echo "selftest: $(1) failed for another reason"; exit 1; }
	@echo "selftest: $(1) fails as it must"
endef

# Scan shift through every chain
scan-shift:
	$(CHECKS_ENV) OUT_DIR=$(CHECKS_DIR)/scan_shift scripts/scan_shift.sh

# Break one link of chain 3 after the trace, so that only the simulation can see it
SCAN_BROKEN = $(CHECKS_ENV) OUT_DIR=$(CHECKS_DIR)/selftest/scan_shift BREAK_CHAIN=3 scripts/scan_shift.sh
SCAN_NO_LAYOUT = $(CHECKS_ENV) $(MISSING) OUT_DIR=$(CHECKS_DIR)/selftest/scan_shift scripts/scan_shift.sh

scan-shift-selftest:
	$(call must_fail,scan_broken_link,$(SCAN_BROKEN),^scan-shift: FAIL chain 3:)
	@! grep -E '^scan-shift: FAIL chain ([0-24-9]|1[0-5]):' $(CHECKS_DIR)/selftest/scan_broken_link.log || \
	  { echo "selftest: scan_broken_link failed on a chain that was not broken"; exit 1; }
	$(call must_fail,scan_no_layout,$(SCAN_NO_LAYOUT),^scan-shift: FAIL no layout)

# Wire share of delay on the worst sort network and merger paths
# Scan and test mode are held off here, whatever the layout flow sets.
NETWORK_ENV = $(CHECKS_ENV) SDC=$(CHECKS_SDC) SPEF=$(CHECKS_SPEF) SCAN_PINS_FREE=0 OUT_DIR=$(CHECKS_DIR)
NETWORK_REPORT = openroad -exit scripts/network_report.tcl

network-report:
	@mkdir -p $(CHECKS_DIR)
	$(NETWORK_ENV) NETWORK_UNITS="$(NETWORK_UNITS)" $(NETWORK_REPORT) 2>&1 | \
	  tee $(CHECKS_DIR)/network_report.log | grep -E '^(network-report:| *[0-9]+ |rank)'; exit $${PIPESTATUS[0]}

# Name a unit that the netlist lacks
NETWORK_NO_UNIT = NETWORK_UNITS="$(NETWORK_UNITS) u_no_such_unit*" OUT_DIR=$(CHECKS_DIR)/selftest
NETWORK_NO_UNIT_FAIL = ^network-report: FAIL .u_no_such_unit.. matches no register

# Name a SPEF that is not there
NETWORK_NO_SPEF = SPEF=$(CHECKS_DIR)/selftest/missing.spef OUT_DIR=$(CHECKS_DIR)/selftest

# Give a SPEF that holds one net the layout lacks, so that every wire would count as free
NETWORK_EMPTY_SPEF = $(CHECKS_DIR)/selftest/no_nets.spef
NETWORK_NO_NETS = SPEF=$(NETWORK_EMPTY_SPEF) OUT_DIR=$(CHECKS_DIR)/selftest
NETWORK_NO_NETS_FAIL = ^network-report: FAIL the path to .* can.t be retimed: net .* lacks parasitics from

network-report-selftest:
	$(call must_fail,network_no_unit,$(NETWORK_ENV) $(NETWORK_NO_UNIT) $(NETWORK_REPORT),$(NETWORK_NO_UNIT_FAIL))
	$(call must_fail,network_no_layout,$(NETWORK_ENV) $(MISSING) $(NETWORK_REPORT),^network-report: FAIL no layout)
	$(call must_fail,network_no_spef,$(NETWORK_ENV) $(NETWORK_NO_SPEF) $(NETWORK_REPORT),^network-report: FAIL no parasitics at)
	@printf '%s\n' '*SPEF "ieee 1481-1999"' '*DESIGN "$(DESIGN)"' '*DATE ""' '*VENDOR ""' '*PROGRAM ""' '*VERSION ""' \
	  '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"' '*DIVIDER /' '*DELIMITER :' '*BUS_DELIMITER []' '*T_UNIT 1 NS' \
	  '*C_UNIT 1 PF' '*R_UNIT 1 OHM' '*L_UNIT 1 HENRY' '*D_NET no_such_net 0.001' '*END' > $(NETWORK_EMPTY_SPEF)
	$(call must_fail,network_no_nets,$(NETWORK_ENV) $(NETWORK_NO_NETS) $(NETWORK_REPORT),$(NETWORK_NO_NETS_FAIL))

# SLVT share of standard cells
SLVT_SHARE = openroad -exit scripts/slvt_share.tcl

slvt-share:
	@mkdir -p $(CHECKS_DIR)
	$(CHECKS_ENV) SLVT_LIMIT=$(SLVT_LIMIT) $(SLVT_SHARE) 2>&1 | tee $(CHECKS_DIR)/slvt_share.log | grep '^slvt-share:'; \
	  exit $${PIPESTATUS[0]}

# Set the limit below any real share
slvt-share-selftest:
	$(call must_fail,slvt_low_limit,$(CHECKS_ENV) SLVT_LIMIT=1 $(SLVT_SHARE),^slvt-share: FAIL SLVT share .* above 1.0 %)
	$(call must_fail,slvt_no_layout,$(CHECKS_ENV) $(MISSING) $(SLVT_SHARE),^slvt-share: FAIL no layout)

# Timing of the term port before and after the pin ECO
# One session for each layout, mode and corner; four run at a time.
TERM_STAGES ?= 6_final $(FINAL_STAGE)
TERM_DIR = $(CHECKS_DIR)/term_timing

term-timing:
	@mkdir -p $(TERM_DIR)
	@rm -f $(TERM_DIR)/*.txt $(TERM_DIR)/*.log
	@status=0; running=0; \
	for stage in $(TERM_STAGES); do for mode in func shift; do for corner in slow typical fast; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(BUILD)/$$stage.def SPEF=$(BUILD)/$$stage.spef MODE=$$mode CORNER=$$corner JOBS=2 \
	    OUT=$(TERM_DIR)/$${stage}_$${mode}_$${corner}.txt openroad -exit scripts/term_timing.tcl \
	    > $(TERM_DIR)/$${stage}_$${mode}_$${corner}.log 2>&1 & \
	  running=$$((running + 1)); if [ $$running -ge 4 ]; then wait -n || status=1; running=$$((running - 1)); fi; \
	done; done; done; \
	while [ $$running -gt 0 ]; do wait -n || status=1; running=$$((running - 1)); done; \
	for stage in $(TERM_STAGES); do echo "term-timing: layout $$stage"; \
	  for mode in func shift; do for corner in slow typical fast; do \
	    log=$(TERM_DIR)/$${stage}_$${mode}_$${corner}.log; \
	    grep '^term-timing:' $$log || { echo "term-timing: FAIL $$log holds no result"; status=1; }; \
	    [ $$(grep -c '^term-timing: .* the port: \(worst\|no timed path\)' $$log) -eq 4 ] || { echo "term-timing: FAIL $$log holds no four results"; status=1; }; \
	  done; done; done; \
	exit $$status

# Spare cells and their reach from every functional register
# Sign-off's power table, where present, gives the spares' leakage.
SPARE_POWER ?= build/signoff/$(DESIGN)/power/instances.tsv

check-spares:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/spare_table.py $(CHECKS_DEF) $(CHECKS_DIR)/spares.csv --platform $(PLATFORM_DIR) \
	  $(if $(wildcard $(SPARE_POWER)),--power $(SPARE_POWER))

# Share of register data pins with 100 ps of setup slack, which a metal-only fix can spend
# The functional constraints are read with the test pins held off, whatever the layout flow sets.
endpoint-slack:
	@mkdir -p $(CHECKS_DIR)
	SCAN_PINS_FREE=0 $(LAYOUT) scripts/endpoint_slack.tcl 2>&1 | tee $(CHECKS_DIR)/endpoint_slack.log | grep '^endpoint-slack'

# Setup slack by unit and band, the worst path of each unit taken apart, and the hold buffers by class and on the
# worst 200 setup paths, at SS with the functional constraints
# Sign-off's extraction is read where a sign-off run has left it, the flow's otherwise; the log names the one read.
CLOSURE_SPEF ?= $(firstword $(wildcard build/signoff/$(DESIGN)/parasitics/SS.spef) $(CHECKS_SPEF))
CLOSURE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(CHECKS_DEF) SDC=$(CHECKS_SDC) SPEF=$(CLOSURE_SPEF) SCAN_PINS_FREE=0 \
  JOBS=$(CHECKS_JOBS) OUT_DIR=$(CHECKS_DIR)/closure
CLOSURE_REPORT = openroad -exit scripts/closure_report.tcl

closure-report:
	@mkdir -p $(CHECKS_DIR)/closure
	$(CLOSURE_ENV) $(CLOSURE_REPORT) 2>&1 | tee $(CHECKS_DIR)/closure/closure_report.log | grep '^closure-report'; \
	  exit $${PIPESTATUS[0]}

closure-report-selftest:
	$(call must_fail,closure_no_layout,$(CLOSURE_ENV) $(MISSING) $(CLOSURE_REPORT),^closure-report: FAIL no layout)
	$(call must_fail,closure_no_spef,$(CLOSURE_ENV) SPEF=$(CHECKS_DIR)/selftest/missing.spef $(CLOSURE_REPORT),^closure-report: FAIL no parasitics)

# The registers' clock arrivals at SS grouped by the clock gate above them, on the final layout with the flow's
# extraction
clock-spread:
	@mkdir -p $(CHECKS_DIR)
	SCAN_PINS_FREE=0 $(LAYOUT) scripts/clock_spread.tcl 2>&1 | tee $(CHECKS_DIR)/clock_spread.log | grep '^clock-spread'; \
	  exit $${PIPESTATUS[0]}

# The scan links by whether their two flops share a clock gate, with hold cells, clock arrivals and hold slack at FF,
# on the final layout with the flow's extraction
# Release 2.2 holds the hold cells on scan links to half of release 2.1's 8,361.
SCAN_LINK_CELLS ?= 4180
SCAN_LINKS = SCAN_PINS_FREE=0 SCAN_LINK_CELLS=$(SCAN_LINK_CELLS) OUT_DIR=$(CHECKS_DIR) $(LAYOUT) scripts/scan_links.tcl

scan-links:
	@mkdir -p $(CHECKS_DIR)
	$(SCAN_LINKS) 2>&1 | tee $(CHECKS_DIR)/scan_links.log | grep '^scan-links'; \
	  exit $${PIPESTATUS[0]}

scan-links-selftest:
	$(call must_fail,scan_links_no_layout,STAGE=missing $(SCAN_LINKS),^scan-links: FAIL no layout)
	$(call must_fail,scan_links_no_spef,SPEF=$(CHECKS_DIR)/selftest/missing.spef $(SCAN_LINKS),^scan-links: FAIL no parasitics)
	$(call must_fail,scan_links_over_bar,SCAN_PINS_FREE=0 SCAN_LINK_CELLS=0 OUT_DIR=$(CHECKS_DIR)/selftest $(LAYOUT) scripts/scan_links.tcl,^scan-links: FAIL [0-9]+ hold cells on scan links, more than 0)
