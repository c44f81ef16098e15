# Propus-BME from RTL to the hand-off views. tools/README.rst names the tool behind each step.

TOP := propus_bme
THREADS := 4
BUILD := build
PYTHON ?= python3
STAMP := flow/content_stamp.sh

.DEFAULT_GOAL := all
.PHONY: all views tech tech-check synth equivalence early ci ci-signoff signoff clean FORCE

# Sources
RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
ifeq ($(strip $(RTL)),)
$(error design.json lists no RTL files)
endif
SDC := $(wildcard constraints/*.sdc)
LIMITS := signoff/propus_bme.limits.toml
CONFIG := signoff/propus_bme.toml

# Technology set-up
TECH_DIR := flow/tech/generated
TECH_CHECK_DIR := $(BUILD)/tech
include $(TECH_DIR)/libraries.mk

tech:
	tclsh flow/tech/make_layers.tcl $(LIMITS) $(TECH_DIR)
	tclsh flow/tech/make_libraries.tcl $(TECH_DIR)
	tclsh flow/tech/make_cells.tcl $(TECH_DIR)

# The committed lists must equal what the kit gives today
tech-check:
	@rm -rf $(TECH_CHECK_DIR)
	@mkdir -p $(TECH_CHECK_DIR)
	tclsh flow/tech/make_layers.tcl $(LIMITS) $(TECH_CHECK_DIR)
	tclsh flow/tech/make_libraries.tcl $(TECH_CHECK_DIR)
	tclsh flow/tech/make_cells.tcl $(TECH_CHECK_DIR)
	diff -r $(TECH_DIR) $(TECH_CHECK_DIR)

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_INPUTS := $(RTL) $(SDC) tools/synth.tcl $(TECH_DIR)/libraries.tcl $(TECH_DIR)/cells.tcl

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.stamp: FORCE
	@$(STAMP) $@ $(SYNTH_INPUTS) threads=$(THREADS)

# Equivalence of a netlist with the RTL (make equivalence NETLIST=...)
NETLIST ?= $(SYNTH_NETLIST)
EQUIVALENCE_DIR := $(BUILD)/equivalence
EQUIVALENCE_INPUTS = $(NETLIST) $(RTL) $(EQUIVALENCE_TOOL_FILES)

equivalence: $(EQUIVALENCE_DIR)/passed

$(EQUIVALENCE_DIR)/inputs.stamp: FORCE
	@$(STAMP) $@ $(EQUIVALENCE_INPUTS) netlist=$(NETLIST)

# Layout stages add themselves to the views
views: synth

include tools/tools.mk
include flow/layout.mk
# The hand-off views are release 1.3's, in build/views. Those of releases 1.0, 1.1 and 1.2 go beside them.
VIEWS_DIR ?= $(BUILD)/views-1.0

# A run of the 1.0 rules on an ECO's folder leaves the ECOs' own rules out
ifeq ($(ECO_FOLDER),)
include flow/eco.mk
include tools/eco.mk
include flow/power.mk
include tools/power.mk
include flow/handshake.mk
include tools/handshake.mk
endif
-include flow/route.mk
-include flow/measure.mk
-include tools/bench.mk
-include tools/tests.mk

# The hand-off views come from the ECO database of release 1.3. The 1.0 layout and the 1.1 and
# 1.2 ECO databases that it starts from stay buildable for their own sign-off.
all: $(LAYOUT_DIR)/final.gds eco-views power-views handshake-views

# Constraints and taps before routing, on the latest placed or synthesized design
EARLY_INPUT ?= $(SYNTH_NETLIST)

early: $(EARLY_INPUT)
	signoff run $(CONFIG) --early $(EARLY_INPUT)

# Netlist of a saved layout stage
$(LAYOUT_DIR)/%.v: $(LAYOUT_DIR)/%.odb flow/scripts/netlist.tcl
	LAYOUT_STAGE=$* $(LAYOUT_RUN) flow/scripts/netlist.tcl > $(LAYOUT_DIR)/logs/netlist.$*.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/netlist.$*.log; exit 1; }

# Landing checks: the function checks of 1.0 and of the patched designs of 1.1, 1.2.1 and 1.3, the flow
# through placement, equivalence of the placed netlist and of the patched netlists, the early
# sign-off run on the placed layout and the floorplan targets.
CI_OUT := $(BUILD)/signoff
ci:
	sh tests/ci.sh \
	  "tools=sh tools/present.sh" \
	  "tech=$(MAKE) --no-print-directory tech-check" \
	  "function=signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/function" \
	  "eco-function=$(MAKE) --no-print-directory eco-src && signoff run $(ECO_CONFIG) --only design,bench,mutants,coverage --out $(CI_OUT)/eco-function" \
	  "eco-equivalence=$(MAKE) --no-print-directory eco-equivalence" \
	  "power-function=$(MAKE) --no-print-directory power-src && signoff run $(POWER_CONFIG) --only design,bench,mutants,coverage --out $(CI_OUT)/power-function" \
	  "power-equivalence=$(MAKE) --no-print-directory power-equivalence" \
	  "handshake-function=$(MAKE) --no-print-directory handshake-src && signoff run $(HANDSHAKE_CONFIG) --only design,bench,mutants,coverage --out $(CI_OUT)/handshake-function" \
	  "handshake-equivalence=$(MAKE) --no-print-directory handshake-equivalence" \
	  "placement=$(MAKE) --no-print-directory place" \
	  "floorplan=$(MAKE) --no-print-directory check-floorplan" \
	  "equivalence=$(MAKE) --no-print-directory equivalence NETLIST=$(LAYOUT_DIR)/place.v" \
	  "scan=$(MAKE) --no-print-directory scan-sim" \
	  "reset=$(MAKE) --no-print-directory reset-sim reset-sim-netlist" \
	  "early=signoff run $(CONFIG) --early $(LAYOUT_DIR)/place.def --out $(CI_OUT)/early"

ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench

# Sign-off: whole runs of the sign-off command on releases 1.0, 1.1, 1.2.1 and 1.3, the final DEFs
# of 1.0 to 1.3 against those released, equivalence of the 1.3 ECO's netlist with its RTL,
# then the project's own scripts on the final netlist and database of 1.3, which the hand-off
# views come from.
signoff: all
	CHECK_LOG_DIR=$(BUILD)/signoff-checks sh tests/ci.sh \
	  "signoff-1.0=signoff run $(CONFIG)" \
	  "signoff-1.1=signoff run $(ECO_CONFIG)" \
	  "signoff-1.2.1=signoff run $(POWER_CONFIG)" \
	  "signoff-1.3=signoff run $(HANDSHAKE_CONFIG)" \
	  "released-defs=md5sum -c runs/released-defs.md5" \
	  "eco-equivalence-1.3=$(MAKE) --no-print-directory handshake-equivalence HANDSHAKE_NETLIST=$(HANDSHAKE_LAYOUT_DIR)/final.v" \
	  "scan=$(MAKE) --no-print-directory handshake-scan-sim" \
	  "reset=$(MAKE) --no-print-directory handshake-reset-sim" \
	  "measurements=$(MAKE) --no-print-directory handshake-measure" \
	  "views=$(MAKE) --no-print-directory handshake-check-views"

clean::
	rm -rf $(TECH_CHECK_DIR) $(SYNTH_DIR) $(EQUIVALENCE_DIR)

FORCE:
