# Clock tree, routing, final views and sign-off with laypnr

ROUTE_TOOL := taskset -c $(CPUS) laypnr -exit

# Tree limits
# The tree builder keeps about 43 ps of its skew limit back for legalizing and routing. Below that it stops
# balancing the gated branches against the free ones (release 1.2: 40 ps gave a 50 ps spread at SS), so the
# limit leaves it about 12 ps of its own. Its slew aim at the slow corner leaves room under the 60 ps that
# sign-off allows at the typical one.
CTS_ARGS ?= -max_skew 55 -max_slew 50
export CTS_ARGS

# Even out the tree once it stands, with laypnr's own repair
CLOCK_TREE_HOOK ?= tools/clock_tree.tcl
export CLOCK_TREE_HOOK

# Sign-off's extraction, which the ECO stage reads when it matches the routed layout
ECO_SPEF_DIR ?= build/signoff/$(DESIGN)/parasitics
export ECO_SPEF_DIR

.PHONY: cts route finish gds eco pin-eco pin-eco-check handoff signoff equiv-final

cts: $(BUILD)/4_cts.odb

route: $(BUILD)/5_route.odb

finish: $(BUILD)/6_final.odb $(BUILD)/final.png

gds: $(BUILD)/6_final.gds

pin-eco: $(BUILD)/7_pin_eco.gds

handoff: $(BUILD)/handoff/manifest.txt

# Run one routing-side script, keeping its log
# $(1) is the script, $(2) settings for it, $(3) a suffix of the log's name.
define route_stage
	@mkdir -p $(BUILD)/logs
	@echo "layout: flow/$(1).tcl -> $@"
	@set -o pipefail; $(2) $(ROUTE_TOOL) flow/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(1)$(3).log | \
	  awk '/^(Clock (tree|clk|pclk|slew)|ECO|Handoff|Limits|Cells|Design area|Spares|worst|wns|tns|Error)|ERROR|GRT-0116|DRT-0199|GRT-9011/'
endef

# Stage inputs
ROUTE_COMMON = flow/setup.tcl flow/corners.tcl tools/route.mk $(SDC) $(wildcard constraints/*.sdc)
INPUTS_4_cts = $(ROUTE_COMMON) flow/cts.tcl $(CLOCK_TREE_HOOK) $(STAMPS)/3_place.sha
INPUTS_5_route = $(ROUTE_COMMON) flow/route.tcl $(STAMPS)/4_cts.sha
INPUTS_5_eco = $(ROUTE_COMMON) flow/eco.tcl $(STAMPS)/5_route.sha
INPUTS_6_final = $(ROUTE_COMMON) flow/finish.tcl $(STAMPS)/5_eco.sha
INPUTS_6_gds = flow/gds.py $(STAMPS)/6_final.sha
INPUTS_7_pin_eco = $(ROUTE_COMMON) flow/pin_eco.tcl $(STAMPS)/6_final.sha
INPUTS_7_gds = flow/gds.py $(STAMPS)/7_pin_eco.sha
INPUTS_final_picture = flow/picture.tcl $(STAMPS)/6_final.sha
INPUTS_handoff = $(ROUTE_COMMON) flow/handoff.tcl flow/chain_table.tcl scripts/pin_table.py scripts/liberty_arcs.py scripts/spare_table.py \
  scripts/notch_pins.py scripts/pin_positions.py flow/pins.csv $(STAMPS)/7_gds.sha

# Stages
$(BUILD)/4_cts.odb: $(STAMPS)/4_cts.sha | $(BUILD)/3_place.odb
	$(call route_stage,cts)

$(BUILD)/5_route.odb: $(STAMPS)/5_route.sha | $(BUILD)/4_cts.odb
	$(call route_stage,route)

$(BUILD)/5_eco.odb: $(STAMPS)/5_eco.sha | $(BUILD)/5_route.odb
	$(call route_stage,eco)

$(BUILD)/6_final.odb: $(STAMPS)/6_final.sha | $(BUILD)/5_eco.odb
	$(call route_stage,finish)

# Stream a layout with the kit's layer map and cells
# $(1) is the layout's stage.
define stream_gds
	@mkdir -p $(BUILD)/logs
	@set -o pipefail; taskset -c $(CPUS) klayout -zz -rd design=$(DESIGN) -rd def_file=$(BUILD)/$(1).def \
	  -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) -r flow/gds.py 2>&1 | tee $(BUILD)/logs/gds_$(1).log | grep '^gds:'
endef

$(BUILD)/6_final.gds: $(STAMPS)/6_gds.sha | $(BUILD)/6_final.odb
	$(call stream_gds,6_final)

# Extend the term pins to the notch's edges on the final layout
# A metal-only ECO: the stage fails unless its netlist equals the final layout's, byte for byte.
$(BUILD)/7_pin_eco.odb: $(STAMPS)/7_pin_eco.sha | $(BUILD)/6_final.odb
	$(call route_stage,pin_eco,ECO_START=6_final ECO_STAGE=7_pin_eco)
	@cmp $(BUILD)/6_final.v $(BUILD)/7_pin_eco.v && echo "pin ECO: the netlist equals the final layout's"

$(BUILD)/7_pin_eco.gds: $(STAMPS)/7_gds.sha | $(BUILD)/7_pin_eco.odb
	$(call stream_gds,7_pin_eco)

# Run the pin ECO again into a scratch stage, past no stamp, so that a planted fault in it shows
pin-eco-check:
	$(call route_stage,pin_eco,ECO_START=6_final ECO_STAGE=check_pin_eco,_check)
	@rm -f $(BUILD)/check_pin_eco.*

# Draw the final layout
$(BUILD)/final.png: $(STAMPS)/final_picture.sha | $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/logs
	DEF=$(BUILD)/6_final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > $(BUILD)/logs/final_picture.log 2>&1 || { tail -20 $(BUILD)/logs/final_picture.log; exit 1; }
	@echo "picture: $@"

# Redo the ECO stage
# Sign-off's extraction is no input of the stage's stamp, since each sign-off run rewrites it, so the stage is
# redone on request.
eco:
	@rm -f $(STAMPS)/5_eco.sha
	$(MAKE) finish gds

# Write the hand-off views, one session for each corner and mode
# The functional views hold the test pins off, as in functional use. The first session also extracts the wires and
# writes the LEF, and the views start from an empty folder, so that none is left from an earlier run.
HANDOFF_DIR := $(BUILD)/handoff

$(HANDOFF_DIR)/manifest.txt: $(STAMPS)/handoff.sha | $(BUILD)/$(FINAL_STAGE).gds
	rm -rf $(HANDOFF_DIR)
	$(call route_stage,handoff,HANDOFF_MODE=func HANDOFF_CORNER=slow SCAN_PINS_FREE=0,_func_slow)
	$(call route_stage,handoff,HANDOFF_MODE=func HANDOFF_CORNER=fast SCAN_PINS_FREE=0,_func_fast)
	$(call route_stage,handoff,HANDOFF_MODE=shift HANDOFF_CORNER=slow SCAN_PINS_FREE=0,_shift_slow)
	$(call route_stage,handoff,HANDOFF_MODE=shift HANDOFF_CORNER=fast SCAN_PINS_FREE=0,_shift_fast)
	$(call route_stage,chain_table)
	python3 scripts/spare_table.py $(BUILD)/$(FINAL_STAGE).def $(HANDOFF_DIR)/$(DESIGN)_spares.csv --platform $(PLATFORM_DIR) --table-only
	python3 scripts/pin_table.py --check $(HANDOFF_DIR)/$(DESIGN).lef
	python3 scripts/notch_pins.py $(HANDOFF_DIR)/$(DESIGN).lef
	python3 scripts/pin_positions.py check $(HANDOFF_DIR)/$(DESIGN).lef flow/pins.csv
	for mode in func shift; do \
	  python3 scripts/liberty_arcs.py $(HANDOFF_DIR)/$(DESIGN)_$${mode}_slow.lib $(HANDOFF_DIR)/$(DESIGN)_$${mode}_fast.lib || exit 1; \
	done
	cp $(BUILD)/$(FINAL_STAGE).gds $(HANDOFF_DIR)/$(DESIGN).gds
	@cd $(HANDOFF_DIR) && { \
	  echo "# written by make handoff: file, bytes, SHA-256"; \
	  for view in $(DESIGN).gds $(DESIGN).v $(DESIGN)_slow_max.spef $(DESIGN)_fast_min.spef; do \
	    echo "$$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -d ' ' -f 1)"; \
	  done; } > manifest.txt.new && mv manifest.txt.new manifest.txt
	@cat $(HANDOFF_DIR)/manifest.txt

# Prove the final, routed netlist equal to the RTL
# Taps have no logic, so the check leaves them out.
equiv-final: $(BUILD)/$(FINAL_STAGE).odb
	$(MAKE) equiv EQUIV_NETLIST=$(BUILD)/$(FINAL_STAGE).v EQUIV_IGNORED_CELLS=TAPCELL_ASAP7_75t_L EQUIV_DIR=$(BUILD)/equiv_final

# Run the project's own checks on the final layout, then sign it off
# The own checks run first, because sign-off's planted faults copy the build and rerun them there. Both parts run,
# so that one failing still shows the other's findings. Sign-off runs without the flow's SCAN_PINS_FREE, so that it
# reads the functional constraints as committed, with the test pins held off.
signoff: $(BUILD)/$(FINAL_STAGE).gds $(BUILD)/handoff/manifest.txt
	@status=0; \
	  $(MAKE) checks CHECKS_DEF=$(BUILD)/$(FINAL_STAGE).def CHECKS_SPEF=$(BUILD)/$(FINAL_STAGE).spef || status=1; \
	  $(MAKE) check-notch-pins check-pin-positions term-timing || status=1; \
	  $(MAKE) check-floorplan sim-xcheck sim-gates || status=1; \
	  $(MAKE) compare-release gate-duty output-waits || status=1; \
	  $(MAKE) equiv equiv-place equiv-final || status=1; \
	  env -u SCAN_PINS_FREE signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) || status=1; \
	  exit $$status
