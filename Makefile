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

# The signed-off layout: release 1.4's metal-only ECO on release 1.3's layout
FINAL_STAGE := 8_func_eco
export FINAL_STAGE

# Release 1.3, rebuilt from its commit in a folder of its own
# The commit is named by its full hash, which doc/releases.rst records with the tag release-1.3: a clone need not
# hold the tags, only main's history. Its make runs with none of this build's settings, so that it repeats release
# 1.3's run. CPUS and SYNTH_CPUS give the same thread counts, and the rebuilt views must equal the SHA-256 that
# doc/releases.rst records for it.
BASE_RELEASE := 1.3
BASE_COMMIT := 0eb2f584a0e7a2d070fbaa84a94b42b3fdffeef7
BASE_SRC := build/release-$(BASE_RELEASE)
BASE := $(BASE_SRC)/build/$(DESIGN)
SYNTH_CPUS ?= 8-11
BASE_ENV := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u NETLIST -u SDC -u DESIGN -u PLATFORM_DIR -u BUILD_DIR -u FLOW_DIR \
  -u FINAL_STAGE -u SCAN_PINS_FREE -u CTS_ARGS -u ECO_SPEF_DIR

# Leave scan_en and test_mode free in layout, so that repair also sees the shift paths
export SCAN_PINS_FREE := 1

.PHONY: all synth floorplan place check-floorplan check-floorplan-selftest picture doc-picture doc-spares-picture notch-pictures FORCE

all: place check-floorplan picture

floorplan: $(BUILD)/2_floorplan.odb

place: $(BUILD)/3_place.odb $(BUILD)/flow_checks.ok

# Export the release's files when the commit's tree changes
# A clone without that commit (a shallow one) stops here with the reason, never with an empty export.
.PHONY: base base-build

$(BASE_SRC)/tree.txt: FORCE
	@mkdir -p $(@D)
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null || { echo "base: release $(BASE_RELEASE)'s commit $(BASE_COMMIT)" \
	  "is not in this clone's history (shallow: $$(git rev-parse --is-shallow-repository)); fetch it first" >&2; exit 1; }
	@git rev-parse $(BASE_COMMIT)^{tree} > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  git archive $(BASE_COMMIT) | tar -x -C $(@D) && mv $@.new $@ && echo "base: release $(BASE_RELEASE) ($(BASE_COMMIT)) exported to $(@D)"; fi

# Build the release's layout and views with its own make
base-build: $(BASE_SRC)/tree.txt
	$(BASE_ENV) make --no-print-directory -C $(BASE_SRC) handoff CPUS=$(CPUS) SYNTH_CPUS=$(SYNTH_CPUS)

# Stop unless the rebuilt GDS, netlist and SPEF equal the release's
# The result is rewritten only when it changes, so that the ECO stage behind it follows its content.
base: $(BUILD)/base_check.txt

$(BUILD)/base_check.txt: base-build
	@mkdir -p $(@D)
	@python3 scripts/check_base.py doc/releases.rst $(BASE_RELEASE) $(BASE)/handoff/manifest.txt > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@cat $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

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

# Draw the notch's inner corner and one term_den pin before and after release 1.1's pin ECO
# M4 carries term_den and M5 the other term pins. The pictures are committed with the run's record.
NOTCH_CORNER := 173.6 106.2 180.2 112.8
NOTCH_PIN := 173.9 117.5 176.1 119.5

notch-pictures:
	@mkdir -p $(BUILD)/logs $(BUILD)/pictures
	@for stage in 6_final 7_pin_eco; do \
	  for view in corner:"$(NOTCH_CORNER)" pin:"$(NOTCH_PIN)"; do \
	    name=$${view%%:*}; area=$${view#*:}; \
	    DEF=$(BASE)/$$stage.def PICTURE=$(BUILD)/pictures/notch_$${name}_$$stage.png LAYERS="M4 M5" AREA="$$area" \
	      RESOLUTION=0.004 QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl \
	      > $(BUILD)/logs/notch_$${name}_$$stage.log 2>&1 || { tail -20 $(BUILD)/logs/notch_$${name}_$$stage.log; exit 1; }; \
	    echo "picture: $(BUILD)/pictures/notch_$${name}_$$stage.png"; \
	  done; \
	done

# Floorplan and scan check
# A metal-only release keeps release 1.3's placement, so the check reads that. It reads the file as it is, so that a
# planted fault in it is not rebuilt first.
PLACE_DEF ?= $(BASE)/3_place.def

check-floorplan:
	@mkdir -p $(BUILD)/logs
	set -o pipefail; DEF=$(PLACE_DEF) openroad -exit scripts/check_floorplan.tcl 2>&1 | \
	  tee $(BUILD)/logs/check_floorplan.log | grep '^check'

# Show the check failing on a rotated macro and on a moved pin
SELFTEST := $(BUILD)/selftest

check-floorplan-selftest:
	@mkdir -p $(SELFTEST)
	awk '!done && / fakeram_256x64 \+ FIXED/ { sub(/\) F?N ;/, ") W ;"); done = 1 } { print }' \
	  $(PLACE_DEF) > $(SELFTEST)/rotated_macro.def
	awk '/^ *- s_axis_tdata\[0\] / { hit = 1 } hit && /PLACED|FIXED/ { sub(/\( [0-9]+ [0-9]+ \)/, "( 60000 42 )"); hit = 0 } { print }' \
	  $(PLACE_DEF) > $(SELFTEST)/moved_pin.def
	@for case in rotated_macro:'is N or FN' moved_pin:'on their sides'; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if DEF=$(SELFTEST)/$$name.def openroad -exit scripts/check_floorplan.tcl > $(SELFTEST)/$$name.log 2>&1; then \
	    echo "selftest: $$name passed the check, but must fail"; exit 1; \
	  fi; \
	  grep "check: FAIL.*$$message" $(SELFTEST)/$$name.log || { echo "selftest: $$name failed for another reason"; exit 1; }; \
	  echo "selftest: $$name fails as it must"; \
	done

# Map the congestion of a global route for the spare stage
# flow/congested.csv is committed. It comes from release 1.2's clock-tree layout (4_cts.def of run r07), and a
# new map replaces it only on request.
CONGESTION_DEF ?= $(BUILD)/4_cts.def

.PHONY: congestion-map
congestion-map:
	@mkdir -p $(BUILD)/logs
	DEF=$(CONGESTION_DEF) MAP=$(BUILD)/congestion_map.csv QT_QPA_PLATFORM=offscreen \
	  openroad -exit scripts/congestion_map.tcl > $(BUILD)/logs/congestion_map.log 2>&1 || { tail -20 $(BUILD)/logs/congestion_map.log; exit 1; }
	python3 scripts/congestion_map.py $(BUILD)/congestion_map.csv $(CONGESTION_DEF) flow/congested.csv

# Report what the ECO changed against release 1.3's layout
# Every net that the ECO made, rewired or rerouted with its length by layer, and the GDS layers that differ, which
# are the masks that the metal-only revision needs.
.PHONY: eco-report
PYTHON_EXE ?= python3

eco-report:
	@mkdir -p $(BUILD)/reports
	python3 scripts/eco_nets.py $(BASE)/7_pin_eco.def $(BUILD)/$(FINAL_STAGE).def --table $(BUILD)/reports/eco_nets.csv \
	  | tee $(BUILD)/reports/eco_nets.txt
	$(PYTHON_EXE) scripts/mask_diff.py $(BASE)/7_pin_eco.gds $(BUILD)/$(FINAL_STAGE).gds --top $(DESIGN) \
	  --out $(BUILD)/reports/mask_diff.txt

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

# Check the built abstract's pins against release 1.1's
check-pin-positions:
	python3 scripts/pin_positions.py check $(BUILD)/handoff/$(DESIGN).lef flow/pins.csv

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
