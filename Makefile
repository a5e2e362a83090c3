# doha_lkp build

SHELL := /bin/bash
DESIGN := doha_lkp
BUILD := build/$(DESIGN)
STAMPS := $(BUILD)/stamps
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NETLIST ?= $(BUILD)/synth/$(DESIGN).v
SDC ?= constraints/$(DESIGN)_func.sdc
CPUS ?= 0-7

export DESIGN PLATFORM_DIR NETLIST SDC
export BUILD_DIR := $(BUILD)
export FLOW_DIR := flow

# The signed-off layout: the term pins' ECO on the final layout
FINAL_STAGE := 7_pin_eco
export FINAL_STAGE

# Release 1.4, whose pins the floorplan moves to this outline, and whose abstract the pin check reads
# The commit is named by its full hash, which doc/releases.rst records with the tag release-1.4: a clone need not hold
# the tags, only main's history.
RELEASE_1_4_COMMIT := 3a575eef784646c455cfb167c543dea71ec53dcd

# Release 2.0, whose footprint and pins release 2.1 keeps, named by its commit's full hash (doc/releases.rst gives it
# with the tag release-2.0)
RELEASE_2_0_COMMIT := b533f3734a71f9699feb053b0afc46f292f1cacd

# Release 2.3, with whose outputs the release comparison compares this RTL, named by its commit's full hash (tag
# release-2.3)
RELEASE_2_3_COMMIT := 2314663de77ed2ac4f0d23f469882d80d23bc7c7

# Leave scan_en and test_mode free in layout, so that repair also sees the shift paths
export SCAN_PINS_FREE := 1

.PHONY: all synth floorplan place check-floorplan check-floorplan-selftest picture doc-picture doc-spares-picture notch-pictures FORCE

all: place check-floorplan picture

floorplan: $(BUILD)/2_floorplan.odb

place: $(BUILD)/3_place.odb $(BUILD)/flow_checks.ok

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage behind it follows content, not dates.
.SECONDEXPANSION:
$(STAMPS)/%.sha: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(INPUTS_$*)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $* inputs changed"; fi

FORCE:

# Layout picture
INPUTS_picture = flow/picture.tcl $(STAMPS)/3_place.sha

picture: $(BUILD)/place.png

$(BUILD)/place.png: $(STAMPS)/picture.sha | $(BUILD)/3_place.odb
	@mkdir -p $(BUILD)/logs
	DEF=$(BUILD)/3_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1 || { tail -20 $(BUILD)/logs/picture.log; exit 1; }
	@echo "picture: $@"

# Draw the routed layout for the README
# The picture is committed, so it is redrawn only on request.
doc-picture: $(BUILD)/$(FINAL_STAGE).odb
	DEF=$(BUILD)/$(FINAL_STAGE).def PICTURE=doc/layout.png ROUTING=1 RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > $(BUILD)/logs/doc_picture.log 2>&1 || { tail -20 $(BUILD)/logs/doc_picture.log; exit 1; }
	@echo "picture: doc/layout.png"

# Draw the placement with the free spare cells in red and the used ones in blue
doc-spares-picture: $(BUILD)/$(FINAL_STAGE).odb
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def_file=$(BUILD)/$(FINAL_STAGE).def -rd picture=doc/spares.png \
	  -rd platform=$(PLATFORM_DIR) -r scripts/spare_picture.py

# Floorplan and scan check
# The check reads the files as they are, so that a planted fault in one is not rebuilt first. It counts the starting
# utilization from the floorplan's DEF.
PLACE_DEF ?= $(BUILD)/3_place.def
export FLOORPLAN_DEF ?= $(BUILD)/2_1_floorplan.def

check-floorplan:
	@mkdir -p $(BUILD)/logs
	set -o pipefail; DEF=$(PLACE_DEF) openroad -exit scripts/check_floorplan.tcl 2>&1 | \
	  tee $(BUILD)/logs/check_floorplan.log | grep '^check'

# Show the check failing on a rotated macro, on a moved pin and on a floorplan netlist with one cell in 20 left out,
# whose derived outline differs and whose starting utilization leaves the window
SELFTEST := $(BUILD)/selftest

check-floorplan-selftest:
	@mkdir -p $(SELFTEST)
	awk '!done && / fakeram_256x64 \+ FIXED/ { sub(/\) F?N ;/, ") W ;"); done = 1 } { print }' \
	  $(PLACE_DEF) > $(SELFTEST)/rotated_macro.def
	awk '/^ *- s_axis_tdata\[0\] / { hit = 1 } hit && /PLACED|FIXED/ { sub(/\( [0-9]+ [0-9]+ \)/, "( 60000 42 )"); hit = 0 } { print }' \
	  $(PLACE_DEF) > $(SELFTEST)/moved_pin.def
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } inside && /^ *- / && !/TAPCELL/ && ++cells % 20 == 0 { next } \
	  { print }' $(FLOORPLAN_DEF) > $(SELFTEST)/thin_netlist_floorplan.def
	cp $(PLACE_DEF) $(SELFTEST)/thin_netlist.def
	@for case in rotated_macro:'is N or FN' moved_pin:'on their sides' thin_netlist:'is the fixed outline'; do \
	  name=$${case%%:*}; message=$${case#*:}; floorplan=$(FLOORPLAN_DEF); \
	  test -f $(SELFTEST)/$${name}_floorplan.def && floorplan=$(SELFTEST)/$${name}_floorplan.def; \
	  if DEF=$(SELFTEST)/$$name.def FLOORPLAN_DEF=$$floorplan openroad -exit scripts/check_floorplan.tcl > $(SELFTEST)/$$name.log 2>&1; then \
	    echo "selftest: $$name passed the check, but must fail"; exit 1; \
	  fi; \
	  grep "check: FAIL.*$$message" $(SELFTEST)/$$name.log || { echo "selftest: $$name failed for another reason"; exit 1; }; \
	  echo "selftest: $$name fails as it must"; \
	done

# Map the congestion of a global route for the spare stage
# flow/congested.csv is committed. It comes from the clock-tree layout (4_cts.def) of release 2.2's first build (chains
# ordered by clock gate, 909 ps), and a new map replaces it only on request. The heat map needs a session with the GUI, drawn off screen.
CONGESTION_DEF ?= $(BUILD)/4_cts.def

.PHONY: congestion-map congestion-picture
congestion-map:
	@mkdir -p $(BUILD)/logs
	DEF=$(CONGESTION_DEF) MAP=$(BUILD)/congestion_map.csv QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit scripts/congestion_map.tcl > $(BUILD)/logs/congestion_map.log 2>&1 || { tail -20 $(BUILD)/logs/congestion_map.log; exit 1; }
	python3 scripts/congestion_map.py $(BUILD)/congestion_map.csv $(CONGESTION_DEF) flow/congested.csv

# Draw the congestion of a global route, and compare the demand in the sort and merge network with release 1.3's
# CONGESTION_REF_DEF names release 1.3's clock-tree layout; the comparison reads both maps.
CONGESTION_REF_DEF ?=
CONGESTION_DIR := $(BUILD)/congestion

congestion-picture:
	@mkdir -p $(CONGESTION_DIR)
	DEF=$(CONGESTION_DEF) MAP=$(CONGESTION_DIR)/map.csv QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit scripts/congestion_map.tcl > $(CONGESTION_DIR)/map.log 2>&1 || { tail -20 $(CONGESTION_DIR)/map.log; exit 1; }
	@grep -A 12 'Final congestion report' $(CONGESTION_DIR)/map.log
	python3 scripts/congestion_png.py $(CONGESTION_DIR)/map.csv $(CONGESTION_DEF) $(CONGESTION_DIR)/congestion.png
	@if [ -n "$(CONGESTION_REF_DEF)" ]; then \
	  DEF=$(CONGESTION_REF_DEF) MAP=$(CONGESTION_DIR)/map_ref.csv QT_QPA_PLATFORM=offscreen \
	    openroad -gui -exit scripts/congestion_map.tcl > $(CONGESTION_DIR)/map_ref.log 2>&1 || { tail -20 $(CONGESTION_DIR)/map_ref.log; exit 1; }; \
	  grep -A 12 'Final congestion report' $(CONGESTION_DIR)/map_ref.log; \
	  python3 scripts/network_demand.py $(CONGESTION_DIR)/map.csv $(CONGESTION_DEF) $(CONGESTION_DIR)/map_ref.csv $(CONGESTION_REF_DEF) \
	    | tee $(CONGESTION_DIR)/network_demand.txt; \
	fi

# Copy the hand-off text views into the repository
# The layout, netlist and parasitics stay in the build folder, where the manifest records their sizes and hashes.
HANDOFF_VIEWS := $(DESIGN).lef $(foreach mode,func shift,$(foreach corner,slow fast,$(DESIGN)_$(mode)_$(corner).lib)) \
  $(DESIGN)_func.sdc $(DESIGN)_shift.sdc $(DESIGN)_chains.csv $(DESIGN)_spares.csv

.PHONY: handoff-commit doc-pins check-notch-pins check-pin-positions

handoff-commit: $(BUILD)/handoff/manifest.txt
	@mkdir -p handoff
	cp $(addprefix $(BUILD)/handoff/,$(HANDOFF_VIEWS)) handoff/
	@echo "handoff-commit: $(words $(HANDOFF_VIEWS)) views copied to handoff/"

# Check the pins on the notch's edges in the built abstract
# The check reads the file as it is, so that a planted abstract is not rebuilt first.
check-notch-pins:
	python3 scripts/notch_pins.py $(BUILD)/handoff/$(DESIGN).lef

# Check the built abstract's pins (or PIN_LEF's) against release 2.0's table and abstract, and against release 1.4's
# abstract
# The table is written from release 2.0's abstract by make pin-table. Release 2.0's abstract, read from its commit, must
# equal the built one in its macro lines (size, class, origin, symmetry) and in every pin, power pins included.
# Release 1.4's signal pins, moved to this outline by the floorplan's rule, must equal the built ones, with the same
# names and directions.
RELEASE_1_4_LEF := build/release-1.4/$(DESIGN).lef
RELEASE_2_0_LEF := build/release-2.0/$(DESIGN).lef
RELEASE_1_4_OUTLINE := 270.108 180.090 175.554 108.000
OUTLINE := $(shell sed -n 's/^set fixed {\(.*\)}$$/\1/p' flow/floorplan.tcl)

$(RELEASE_1_4_LEF): FORCE
	@mkdir -p $(@D)
	@git cat-file -e $(RELEASE_1_4_COMMIT)^{commit} 2>/dev/null || { echo "release 1.4's commit $(RELEASE_1_4_COMMIT)" \
	  "is not in this clone's history (shallow: $$(git rev-parse --is-shallow-repository)); fetch it first" >&2; exit 1; }
	@git show $(RELEASE_1_4_COMMIT):handoff/$(DESIGN).lef > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RELEASE_2_0_LEF): FORCE
	@mkdir -p $(@D)
	@git cat-file -e $(RELEASE_2_0_COMMIT)^{commit} 2>/dev/null || { echo "release 2.0's commit $(RELEASE_2_0_COMMIT)" \
	  "is not in this clone's history (shallow: $$(git rev-parse --is-shallow-repository)); fetch it first" >&2; exit 1; }
	@git show $(RELEASE_2_0_COMMIT):handoff/$(DESIGN).lef > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

PIN_LEF ?= $(BUILD)/handoff/$(DESIGN).lef

.PHONY: check-pin-table check-pin-relation check-pin-release check-pin-release-selftest

check-pin-positions: check-pin-table check-pin-release check-pin-relation

check-pin-release: $(RELEASE_2_0_LEF)
	python3 scripts/abstract_equal.py $(RELEASE_2_0_LEF) $(PIN_LEF)

# Show the release check failing on a pin moved by one track and on a changed size
check-pin-release-selftest: $(RELEASE_2_0_LEF)
	@mkdir -p $(SELFTEST)
	awk '/^  PIN s_axis_tdata\[0\]$$/ { hit = 1 } hit && /^ *RECT / { $$2 = sprintf("%.3f", $$2 + 0.048); $$4 = sprintf("%.3f", $$4 + 0.048); hit = 0 } { print }' \
	  $(PIN_LEF) > $(SELFTEST)/moved_pin.lef
	sed 's/^  SIZE .*/  SIZE 266.004 BY 177.12 ;/' $(PIN_LEF) > $(SELFTEST)/wider.lef
	@for case in moved_pin:'pin s_axis_tdata.0. differs' wider:'macro line .SIZE 266.004'; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if python3 scripts/abstract_equal.py $(RELEASE_2_0_LEF) $(SELFTEST)/$$name.lef > $(SELFTEST)/$$name.log 2>&1; then \
	    echo "selftest: $$name passed the release check, but must fail"; exit 1; \
	  fi; \
	  grep "$$message" $(SELFTEST)/$$name.log || { echo "selftest: $$name failed for another reason"; cat $(SELFTEST)/$$name.log; exit 1; }; \
	  echo "selftest: $$name fails as it must"; \
	done

check-pin-table:
	python3 scripts/pin_positions.py check $(PIN_LEF) flow/pins.csv

check-pin-relation: $(RELEASE_1_4_LEF)
	python3 scripts/pin_derive.py relate $(RELEASE_1_4_LEF) $(PIN_LEF) --old $(RELEASE_1_4_OUTLINE) --new $(OUTLINE)

# Write the pin table from the built abstract (release 2.0's table came so from its abstract; release 2.1 keeps it)
.PHONY: pin-table
pin-table:
	python3 scripts/pin_positions.py write $(BUILD)/handoff/$(DESIGN).lef flow/pins.csv

# Tabulate the pins of the committed abstract
doc-pins: handoff/$(DESIGN).lef
	python3 scripts/pin_table.py handoff/$(DESIGN).lef doc/pins.rst

-include tools/synth.mk
-include tools/pnr.mk
-include tools/route.mk
-include tools/cases.mk
-include tb/bench.mk
-include tb/compare.mk
-include scripts/checks.mk
-include tools/sim.mk
