# Release 1.3: the patched sources of the register-reset mend in the configuration handshake, and
# its ECO on the routed database of release 1.2

HANDSHAKE_DIR := $(BUILD)/handshake
HANDSHAKE_SRC := $(HANDSHAKE_DIR)/src
HANDSHAKE_DESIGN := eco/design-1.3.json
HANDSHAKE_PATCHES := $(POWER_PATCHES) $(sort $(wildcard eco/release-1.3-*.patch))
HANDSHAKE_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(HANDSHAKE_DESIGN)'))['files']))")
HANDSHAKE_SDC := $(HANDSHAKE_SRC)/constraints/propus_bme.implementation.sdc
HANDSHAKE_DONE := $(HANDSHAKE_DIR)/src.done
HANDSHAKE_SYNTH_DIR := $(HANDSHAKE_DIR)/synth
HANDSHAKE_SYNTH_NETLIST := $(HANDSHAKE_SYNTH_DIR)/$(TOP).v
HANDSHAKE_CONFIG := signoff/propus_bme_handshake.toml

.PHONY: handshake-src

handshake-src: $(HANDSHAKE_DONE)

$(HANDSHAKE_DIR)/src.stamp: FORCE
	@$(STAMP) $@ $(HANDSHAKE_PATCHES) $(ECO_BASE)

# The patches of 1.1, 1.2, 1.2.1 and then 1.3 apply to a fresh copy of the 1.0 sources and the
# reset test, in a folder of its own
$(HANDSHAKE_DONE): $(HANDSHAKE_DIR)/src.stamp
	rm -rf $(HANDSHAKE_SRC) $@
	mkdir -p $(HANDSHAKE_SRC)/flow
	mkdir -p $(HANDSHAKE_SRC)/tests
	cp -R rtl tb model constraints $(HANDSHAKE_SRC)/
	cp -R tests/reset $(HANDSHAKE_SRC)/tests/
	ln -s $(CURDIR)/flow/tech $(HANDSHAKE_SRC)/flow/tech
	for patch in $(HANDSHAKE_PATCHES); do patch -s -p1 -d $(HANDSHAKE_SRC) < $$patch || exit 1; done
	touch $@

$(HANDSHAKE_RTL) $(HANDSHAKE_SDC): $(HANDSHAKE_DONE)

# The ECO: the request gate ahead of the request synchronizer, on the routed 1.2 database with
# every 1.2 cell where it is
HANDSHAKE_LAYOUT_DIR := $(HANDSHAKE_DIR)/layout
HANDSHAKE_START := $(POWER_LAYOUT_DIR)/final.odb
HANDSHAKE_ENV = LAYOUT_DIR=$(HANDSHAKE_LAYOUT_DIR) LAYOUT_SDC=$(HANDSHAKE_SDC) \
  LAYOUT_NETLIST=$(HANDSHAKE_SYNTH_NETLIST) HANDSHAKE_START=$(HANDSHAKE_START)
HANDSHAKE_ECO_INPUTS = $(ECO_SETUP) $(wildcard $(HANDSHAKE_SRC)/constraints/*.sdc) $(HANDSHAKE_START) \
  flow/power/lib.tcl flow/handshake/settings.tcl flow/handshake/eco.tcl

.PHONY: handshake-eco

handshake-eco: $(HANDSHAKE_LAYOUT_DIR)/eco.odb

$(HANDSHAKE_LAYOUT_DIR)/eco.stamp: $(HANDSHAKE_START) $(HANDSHAKE_DONE) layout-force
	@mkdir -p $(HANDSHAKE_LAYOUT_DIR)
	@$(STAMP) $@ $(HANDSHAKE_ECO_INPUTS) tool=$(LAYOUT_TOOL)

$(HANDSHAKE_LAYOUT_DIR)/eco.odb: $(HANDSHAKE_LAYOUT_DIR)/eco.stamp
	@mkdir -p $(HANDSHAKE_LAYOUT_DIR)/logs
	$(HANDSHAKE_ENV) $(LAYOUT_RUN) flow/handshake/eco.tcl > $(HANDSHAKE_LAYOUT_DIR)/logs/eco.log 2>&1 \
	  || { rm -f $@; tail -20 $(HANDSHAKE_LAYOUT_DIR)/logs/eco.log; exit 1; }
	@cat $(HANDSHAKE_LAYOUT_DIR)/reports/eco.summary.txt

# The final database, GDS, views, measurements and netlist checks of release 1.3 come from the
# rules of release 1.0, run on its folder with its patched RTL and constraints, as for 1.1 and
# 1.2. The hand-off views are release 1.3's, and those of 1.2 go beside them.
HANDSHAKE_VIEWS_DIR := $(BUILD)/views
HANDSHAKE_MAKE = $(MAKE) --no-print-directory ECO_FOLDER=1 LAYOUT_DIR=$(HANDSHAKE_LAYOUT_DIR) \
  LAYOUT_SDC=$(HANDSHAKE_SDC) VIEWS_DIR=$(HANDSHAKE_VIEWS_DIR) LAYOUT_NETLIST=$(HANDSHAKE_SYNTH_NETLIST) \
  SYNTH_DIR=$(HANDSHAKE_SYNTH_DIR) RTL='$(HANDSHAKE_RTL)' MEASURE_DIR=$(HANDSHAKE_DIR)/measure \
  MEASURE_ROUTED_STAGE=eco TESTS_DIR=$(HANDSHAKE_DIR)/tests \
  RESET_BENCH=$(HANDSHAKE_SRC)/tests/reset/propus_bme_reset_tb.sv VIEWS_UNMODELLED_CAPTURE= \
  -o $(HANDSHAKE_LAYOUT_DIR)/eco.odb -o $(HANDSHAKE_SYNTH_NETLIST)

.PHONY: handshake-final handshake-views handshake-links handshake-check-views handshake-measure \
  handshake-scan-sim handshake-reset-sim handshake-picture

handshake-links: $(HANDSHAKE_LAYOUT_DIR)/eco.odb $(HANDSHAKE_SYNTH_NETLIST)
	@$(foreach stage,$(ECO_LINKED_STAGES),ln -sfn $(CURDIR)/$(ECO_BASE_DIR)/$(stage).odb $(HANDSHAKE_LAYOUT_DIR)/$(stage).odb && ) true

handshake-final: handshake-links
	$(HANDSHAKE_MAKE) $(HANDSHAKE_LAYOUT_DIR)/final.gds

handshake-views: handshake-final
	$(HANDSHAKE_MAKE) $(patsubst $(VIEWS_DIR)/%,$(HANDSHAKE_VIEWS_DIR)/%,$(VIEWS))

handshake-check-views:
	$(HANDSHAKE_MAKE) check-views

handshake-measure:
	$(HANDSHAKE_MAKE) measure

handshake-scan-sim:
	$(HANDSHAKE_MAKE) scan-sim

handshake-reset-sim:
	$(HANDSHAKE_MAKE) reset-sim reset-sim-netlist

handshake-picture: handshake-final
	$(HANDSHAKE_MAKE) $(HANDSHAKE_LAYOUT_DIR)/final.png
