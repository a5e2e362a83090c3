# Router case: term pins on the notch's edges
#
# Moves the term pins of the final layout onto the notch's edges, reroutes their nets with laypnr and shows where
# the router met each pin, before and after, and what its check keeps. The case documents why the floorplan sets the
# pins back and why the pin ECO extends them without rerouting. It fails only when it cannot run or gives no figures.

NOTCH_EDGE_DIR ?= build/cases/notch_edge

.PHONY: case-notch-edge

case-notch-edge: $(BUILD)/6_final.odb
	@rm -rf $(NOTCH_EDGE_DIR)
	@mkdir -p $(NOTCH_EDGE_DIR)
	@set -o pipefail; OUT_DIR=$(NOTCH_EDGE_DIR) taskset -c $(CPUS) laypnr -exit tests/cases/notch_edge/edge_route.tcl 2>&1 | \
	  tee $(NOTCH_EDGE_DIR)/route.log | grep -E '^case notch_edge:|^Violations left|^  [0-9]+ at'
	@python3 tests/cases/notch_edge/wire_ends.py $(BUILD)/6_final.def > $(NOTCH_EDGE_DIR)/wire_ends_final.txt
	@python3 tests/cases/notch_edge/wire_ends.py $(NOTCH_EDGE_DIR)/edge_pins.def > $(NOTCH_EDGE_DIR)/wire_ends_edge.txt
	@echo "case notch_edge: final layout, pins 0.1 um inside: $$(tail -n 1 $(NOTCH_EDGE_DIR)/wire_ends_final.txt)"
	@echo "case notch_edge: pins on the edges, nets rerouted: $$(tail -n 1 $(NOTCH_EDGE_DIR)/wire_ends_edge.txt)"
	@echo "case notch_edge: $$(python3 tests/cases/notch_edge/changed_nets.py $(BUILD)/6_final.def $(NOTCH_EDGE_DIR)/edge_pins.def)"
	@grep -h 'violation type' $(NOTCH_EDGE_DIR)/check_drc.rpt | sort | uniq -c | sed 's/^/case notch_edge: /'
	@grep -q '^case notch_edge: the router.s check finds [0-9]* violations' $(NOTCH_EDGE_DIR)/route.log || \
	  { echo "case notch_edge: FAIL, no verdict from the router's check"; exit 1; }
