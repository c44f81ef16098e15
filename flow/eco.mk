# Release 1.1: the patched sources and the functional ECO on the routed database of release 1.0

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := eco/design.json
ECO_PATCHES := $(sort $(wildcard eco/release-1.1-*.patch))
ECO_BASE := $(sort $(wildcard rtl/*.sv tb/* model/*.sv constraints/*.sdc tests/reset/*))
ECO_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")
ECO_SDC := $(ECO_SRC)/constraints/propus_bme.implementation.sdc
ECO_DONE := $(ECO_DIR)/src.done
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

.PHONY: eco-src

eco-src: $(ECO_DONE)

$(ECO_DIR)/src.stamp: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $(ECO_BASE)

# The patches apply to a fresh copy of the 1.0 sources and the reset test. Synthesis and the testbench run in the
# copy as they do in the project's root, so it also links the flow's technology set-up.
$(ECO_DONE): $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)/flow
	mkdir -p $(ECO_SRC)/tests
	cp -R rtl tb model constraints $(ECO_SRC)/
	cp -R tests/reset $(ECO_SRC)/tests/
	ln -s $(CURDIR)/flow/tech $(ECO_SRC)/flow/tech
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

$(ECO_RTL) $(ECO_SDC): $(ECO_DONE)

# The ECO stages: the netlist edit with the new cells placed, then repair, routing and fill of the
# touched nets. Every cell of release 1.0 keeps its place.
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_BASE_DIR := $(BUILD)/layout
ECO_START := $(ECO_BASE_DIR)/final.odb
ECO_ENV = LAYOUT_DIR=$(ECO_LAYOUT_DIR) LAYOUT_SDC=$(ECO_SDC) LAYOUT_NETLIST=$(ECO_SYNTH_NETLIST) ECO_START=$(ECO_START)
ECO_SETUP = $(wildcard flow/lib/*.tcl) flow/propus_bme/setup.tcl flow/propus_bme/route.tcl tools/layout_hooks.tcl \
  $(wildcard $(TECH_DIR)/*) flow/tech/fitted/layer_rc.tcl $(wildcard $(ECO_SRC)/constraints/*.sdc) \
  flow/eco/settings.tcl flow/eco/lib.tcl
ECO_EDIT_INPUTS = $(ECO_SETUP) $(ECO_START) $(ECO_SYNTH_NETLIST) flow/eco/edit.tcl flow/eco/cones.py
ECO_ROUTE_INPUTS = $(ECO_SETUP) $(ECO_LAYOUT_DIR)/edit.odb flow/eco/route.tcl
ECO_CLEARS_INPUTS = $(ECO_SETUP) $(ECO_LAYOUT_DIR)/routed.odb flow/eco/clears.tcl

.PHONY: eco-edit eco-route

eco-edit: $(ECO_LAYOUT_DIR)/edit.odb
eco-route: $(ECO_LAYOUT_DIR)/eco.odb

$(ECO_LAYOUT_DIR)/edit.stamp: $(ECO_START) $(ECO_SYNTH_NETLIST) layout-force
	@$(STAMP) $@ $(ECO_EDIT_INPUTS) tool=$(LAYOUT_TOOL)

$(ECO_LAYOUT_DIR)/route.stamp: $(ECO_LAYOUT_DIR)/edit.odb layout-force
	@$(STAMP) $@ $(ECO_ROUTE_INPUTS) tool=$(LAYOUT_TOOL)

$(ECO_LAYOUT_DIR)/clears.stamp: $(ECO_LAYOUT_DIR)/routed.odb layout-force
	@$(STAMP) $@ $(ECO_CLEARS_INPUTS) tool=$(LAYOUT_TOOL)

$(ECO_LAYOUT_DIR)/edit.odb: $(ECO_LAYOUT_DIR)/edit.stamp
	@mkdir -p $(ECO_LAYOUT_DIR)/logs
	$(ECO_ENV) $(LAYOUT_RUN) flow/eco/edit.tcl > $(ECO_LAYOUT_DIR)/logs/edit.log 2>&1 \
	  || { rm -f $@; tail -20 $(ECO_LAYOUT_DIR)/logs/edit.log; exit 1; }
	@cat $(ECO_LAYOUT_DIR)/reports/edit.summary.txt

$(ECO_LAYOUT_DIR)/routed.odb: $(ECO_LAYOUT_DIR)/route.stamp
	@mkdir -p $(ECO_LAYOUT_DIR)/logs
	$(ECO_ENV) $(LAYOUT_RUN) flow/eco/route.tcl > $(ECO_LAYOUT_DIR)/logs/route.log 2>&1 \
	  || { rm -f $@; tail -20 $(ECO_LAYOUT_DIR)/logs/route.log; exit 1; }
	@cat $(ECO_LAYOUT_DIR)/reports/route.summary.txt

# Delay cells ahead of the synchronizer clears where their removal in the test modes is short
$(ECO_LAYOUT_DIR)/eco.odb: $(ECO_LAYOUT_DIR)/clears.stamp
	@mkdir -p $(ECO_LAYOUT_DIR)/logs
	$(ECO_ENV) $(LAYOUT_RUN) flow/eco/clears.tcl > $(ECO_LAYOUT_DIR)/logs/clears.log 2>&1 \
	  || { rm -f $@; tail -20 $(ECO_LAYOUT_DIR)/logs/clears.log; exit 1; }
	@cat $(ECO_LAYOUT_DIR)/reports/clears.summary.txt

# The final database, GDS, views, measurements and netlist checks of the ECO come from the rules
# of release 1.0, run on the ECO's folder with the patched RTL and constraints. The ECO database
# and the patched netlist are taken as they are there. The ECO's folder links the 1.0 stages
# before routing, which the measurements of the stage margins compare with.
ECO_CONFIG := signoff/propus_bme_eco.toml
ECO_VIEWS_DIR := $(BUILD)/views-1.1
ECO_MAKE = $(MAKE) --no-print-directory ECO_FOLDER=1 LAYOUT_DIR=$(ECO_LAYOUT_DIR) LAYOUT_SDC=$(ECO_SDC) VIEWS_DIR=$(ECO_VIEWS_DIR) \
  LAYOUT_NETLIST=$(ECO_SYNTH_NETLIST) SYNTH_DIR=$(ECO_SYNTH_DIR) RTL='$(ECO_RTL)' \
  MEASURE_DIR=$(ECO_DIR)/measure MEASURE_ROUTED_STAGE=eco TESTS_DIR=$(ECO_DIR)/tests \
  RESET_BENCH=$(ECO_SRC)/tests/reset/propus_bme_reset_tb.sv VIEWS_UNMODELLED_CAPTURE= \
  -o $(ECO_LAYOUT_DIR)/eco.odb -o $(ECO_SYNTH_NETLIST)
ECO_LINKED_STAGES := floorplan place cts

.PHONY: eco-final eco-views eco-links eco-check-views eco-measure eco-scan-sim eco-reset-sim eco-picture

eco-links: $(ECO_LAYOUT_DIR)/eco.odb
	@$(foreach stage,$(ECO_LINKED_STAGES),ln -sfn $(CURDIR)/$(ECO_BASE_DIR)/$(stage).odb $(ECO_LAYOUT_DIR)/$(stage).odb && ) true

eco-final: eco-links
	$(ECO_MAKE) $(ECO_LAYOUT_DIR)/final.gds

eco-views: eco-final
	$(ECO_MAKE) $(patsubst $(VIEWS_DIR)/%,$(ECO_VIEWS_DIR)/%,$(VIEWS))

eco-check-views:
	$(ECO_MAKE) check-views

eco-measure:
	$(ECO_MAKE) measure

eco-scan-sim:
	$(ECO_MAKE) scan-sim

eco-reset-sim:
	$(ECO_MAKE) reset-sim reset-sim-netlist

eco-picture: eco-final
	$(ECO_MAKE) $(ECO_LAYOUT_DIR)/final.png
