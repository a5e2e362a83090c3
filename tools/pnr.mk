# Layout with laypnr

LAYOUT := taskset -c $(CPUS) laypnr -exit

# Run one layout script, keeping its log
define layout
	@mkdir -p $(BUILD)/logs
	@echo "layout: flow/$(1).tcl -> $@"
	@set -o pipefail; $(LAYOUT) flow/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(1).log | \
	  awk '/^(Outline|Pins|Macro|Network|Guide|Scan|Spares|Clock gate|Flow check|Warning|  [a-z_]*[./]|Utilization|SLVT|Worst|  [a-z]|wns|tns|worst|Design area|Error|Total )|ERROR|GRT-9011/'
endef

# Stage inputs
INPUTS_2_1_floorplan = flow/setup.tcl flow/floorplan.tcl flow/pins_1_4.csv scripts/pin_derive.py flow/scan_swap.tcl $(NETLIST) $(SDC) $(wildcard constraints/*.sdc)
INPUTS_2_floorplan = flow/setup.tcl flow/pdn.tcl $(STAMPS)/2_1_floorplan.sha
INPUTS_3_1_stitch = flow/setup.tcl flow/global_place.tcl flow/scan_stitch.tcl $(STAMPS)/2_floorplan.sha
INPUTS_3_2_global = flow/setup.tcl flow/place_global.tcl $(STAMPS)/3_1_stitch.sha
INPUTS_3_3_spares = flow/setup.tcl flow/spares.tcl flow/congested.csv $(STAMPS)/3_2_global.sha
INPUTS_3_place = flow/setup.tcl flow/place.tcl $(STAMPS)/3_3_spares.sha

# Stages
$(BUILD)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan.sha
	$(call layout,floorplan)

$(BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan.sha | $(BUILD)/2_1_floorplan.odb
	$(call layout,pdn)

$(BUILD)/3_1_stitch.odb: $(STAMPS)/3_1_stitch.sha | $(BUILD)/2_floorplan.odb
	$(call layout,global_place)

$(BUILD)/3_2_global.odb: $(STAMPS)/3_2_global.sha | $(BUILD)/3_1_stitch.odb
	$(call layout,place_global)

$(BUILD)/3_3_spares.odb: $(STAMPS)/3_3_spares.sha | $(BUILD)/3_2_global.odb
	$(call layout,spares)

$(BUILD)/3_place.odb: $(STAMPS)/3_place.sha | $(BUILD)/3_3_spares.odb
	$(call layout,place)

# Checks of the placed design
INPUTS_flow_checks = flow/setup.tcl flow/checks.tcl $(STAMPS)/3_place.sha

$(BUILD)/flow_checks.ok: $(STAMPS)/flow_checks.sha | $(BUILD)/3_place.odb
	@rm -f $@
	$(call layout,checks)

# Prove the placed, scan-stitched netlist equal to the RTL
# Taps have no logic, so the check leaves them out.
equiv-place: $(BUILD)/3_place.odb
	$(MAKE) equiv EQUIV_NETLIST=$(BUILD)/3_place.v EQUIV_IGNORED_CELLS=TAPCELL_ASAP7_75t_L EQUIV_DIR=$(BUILD)/equiv_place

# Check that the team's tools are installed
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "tools-check: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools-check: gatesyn, laypnr, poppy and eqcheck found"
