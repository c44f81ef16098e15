# Release 1.2: the patched sources of the SRAM clock gating, and its ECO on the routed database of
# release 1.1

POWER_DIR := $(BUILD)/power
POWER_SRC := $(POWER_DIR)/src
POWER_DESIGN := eco/design-1.2.json
POWER_PATCHES := $(sort $(wildcard eco/release-1.1-*.patch)) $(sort $(wildcard eco/release-1.2-*.patch)) \
  $(sort $(wildcard eco/release-1.2.1-*.patch))
POWER_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(POWER_DESIGN)'))['files']))")
POWER_SDC := $(POWER_SRC)/constraints/propus_bme.implementation.sdc
POWER_DONE := $(POWER_DIR)/src.done
POWER_SYNTH_DIR := $(POWER_DIR)/synth
POWER_SYNTH_NETLIST := $(POWER_SYNTH_DIR)/$(TOP).v
POWER_CONFIG := signoff/propus_bme_power.toml

.PHONY: power-src

power-src: $(POWER_DONE)

$(POWER_DIR)/src.stamp: FORCE
	@$(STAMP) $@ $(POWER_PATCHES) $(ECO_BASE)

# The 1.1 patches, the 1.2 patches and then the 1.2.1 bench patch apply to a fresh copy of the 1.0 sources and the reset
# test, in a folder of its own, so that the copy of release 1.1 stays as it is.
$(POWER_DONE): $(POWER_DIR)/src.stamp
	rm -rf $(POWER_SRC) $@
	mkdir -p $(POWER_SRC)/flow
	mkdir -p $(POWER_SRC)/tests
	cp -R rtl tb model constraints $(POWER_SRC)/
	cp -R tests/reset $(POWER_SRC)/tests/
	ln -s $(CURDIR)/flow/tech $(POWER_SRC)/flow/tech
	for patch in $(POWER_PATCHES); do patch -s -p1 -d $(POWER_SRC) < $$patch || exit 1; done
	touch $@

$(POWER_RTL) $(POWER_SDC): $(POWER_DONE)

# The trial on scratch copies of the routed 1.1 database: a reference that goes through the same
# steps with no gate, the gates on the SRAMs' leaf nets, and the gates in place of the leaf buffers,
# with the smaller gate at the two inner SRAMs or without it, each with delay cells where hold at
# FF is short of the margin, then timed one corner and mode a session.
TRIAL_DIR := $(POWER_DIR)/trial
TRIAL_START := $(ECO_LAYOUT_DIR)/final.odb
TRIAL_HOLD_MARGIN := 5
TRIAL_CENTRE := 0.4=%/ICGx5_ASAP7_75t_L 1.4=%/ICGx5_ASAP7_75t_L
TRIAL_PLAN_none := *=none/-
TRIAL_PLAN_leaf := *=leaf/ICGx8DC_ASAP7_75t_L $(subst %,leaf,$(TRIAL_CENTRE))
TRIAL_PLAN_parent := *=parent/ICGx8DC_ASAP7_75t_L $(subst %,parent,$(TRIAL_CENTRE))
TRIAL_PLAN_parent_x8dc := *=parent/ICGx8DC_ASAP7_75t_L
TRIAL_ARRANGEMENTS := none leaf parent parent_x8dc
TRIAL_TIMINGS := func.ss func.tt func.ff shift.ff
TRIAL_INPUTS = $(ECO_SETUP) $(TRIAL_START) flow/power/settings.tcl flow/power/lib.tcl flow/power/trial.tcl
TRIAL_ENV = LAYOUT_SDC=$(ECO_SDC) LAYOUT_NETLIST=$(ECO_SYNTH_NETLIST) POWER_START=$(TRIAL_START)

.PHONY: power-trial

power-trial: $(TRIAL_DIR)/trial.txt

define trial_rules
$(TRIAL_DIR)/$(1)/trial.stamp: $(TRIAL_START) layout-force
	@mkdir -p $(TRIAL_DIR)/$(1)
	@$(STAMP) $$@ $(TRIAL_INPUTS) plan='$(TRIAL_PLAN_$(1))' margin=$(TRIAL_HOLD_MARGIN) tool=$(LAYOUT_TOOL)

$(TRIAL_DIR)/$(1)/trial.odb: $(TRIAL_DIR)/$(1)/trial.stamp
	$(TRIAL_ENV) LAYOUT_DIR=$(TRIAL_DIR)/$(1) TRIAL_PLAN='$(TRIAL_PLAN_$(1))' TRIAL_HOLD_MARGIN=$(TRIAL_HOLD_MARGIN) \
	  $(LAYOUT_RUN) flow/power/trial.tcl > $(TRIAL_DIR)/$(1)/trial.log 2>&1 \
	  || { rm -f $$@; tail -20 $(TRIAL_DIR)/$(1)/trial.log; exit 1; }

$(foreach timing,$(TRIAL_TIMINGS),$(TRIAL_DIR)/timing/$(1).$(timing).csv): $(TRIAL_DIR)/timing/$(1).%.csv: \
    $(TRIAL_DIR)/$(1)/trial.odb flow/power/trial_timing.tcl
	@mkdir -p $(TRIAL_DIR)/timing
	$(TRIAL_ENV) LAYOUT_DIR=$(TRIAL_DIR)/timing TRIAL_DATABASE=$(TRIAL_DIR)/$(1)/trial.odb \
	  TRIAL_PARASITICS=$(TRIAL_DIR)/$(1)/trial.spef TRIAL_MODE=$$(word 1,$$(subst ., ,$$*)) \
	  TRIAL_CORNER=$$(word 2,$$(subst ., ,$$*)) TRIAL_OUTPUT=$$@ \
	  $(LAYOUT_RUN) flow/power/trial_timing.tcl > $(TRIAL_DIR)/timing/$(1).$$*.log 2>&1 \
	  || { rm -f $$@; tail -20 $(TRIAL_DIR)/timing/$(1).$$*.log; exit 1; }
endef
$(foreach arrangement,$(TRIAL_ARRANGEMENTS),$(eval $(call trial_rules,$(arrangement))))

$(TRIAL_DIR)/trial.txt: flow/power/trial_report.py \
    $(foreach arrangement,$(TRIAL_ARRANGEMENTS),$(foreach timing,$(TRIAL_TIMINGS),$(TRIAL_DIR)/timing/$(arrangement).$(timing).csv))
	$(PYTHON) flow/power/trial_report.py $(TRIAL_DIR) none leaf parent parent_x8dc > $@.tmp && mv $@.tmp $@
	@cat $@

# The ECO: gates in place of the SRAMs' leaf buffers and the delay cells that the trial counted,
# on the routed 1.1 database with every 1.1 cell where it is
POWER_LAYOUT_DIR := $(POWER_DIR)/layout
POWER_START := $(ECO_LAYOUT_DIR)/final.odb
POWER_ENV = LAYOUT_DIR=$(POWER_LAYOUT_DIR) LAYOUT_SDC=$(POWER_SDC) LAYOUT_NETLIST=$(POWER_SYNTH_NETLIST) POWER_START=$(POWER_START)
POWER_ECO_INPUTS = $(ECO_SETUP) $(wildcard $(POWER_SRC)/constraints/*.sdc) $(POWER_START) \
  flow/power/settings.tcl flow/power/lib.tcl flow/power/eco.tcl flow/power/clock_wires.py

.PHONY: power-eco

power-eco: $(POWER_LAYOUT_DIR)/eco.odb

$(POWER_LAYOUT_DIR)/eco.stamp: $(POWER_START) $(POWER_DONE) layout-force
	@mkdir -p $(POWER_LAYOUT_DIR)
	@$(STAMP) $@ $(POWER_ECO_INPUTS) tool=$(LAYOUT_TOOL)

$(POWER_LAYOUT_DIR)/eco.odb: $(POWER_LAYOUT_DIR)/eco.stamp
	@mkdir -p $(POWER_LAYOUT_DIR)/logs
	$(POWER_ENV) $(LAYOUT_RUN) flow/power/eco.tcl > $(POWER_LAYOUT_DIR)/logs/eco.log 2>&1 \
	  || { rm -f $@; tail -20 $(POWER_LAYOUT_DIR)/logs/eco.log; exit 1; }
	$(PYTHON) flow/power/clock_wires.py $(ECO_LAYOUT_DIR)/final.def $(POWER_LAYOUT_DIR)/eco.def \
	  > $(POWER_LAYOUT_DIR)/reports/clock_wires.txt || { rm -f $@; exit 1; }
	@cat $(POWER_LAYOUT_DIR)/reports/eco.summary.txt
	@grep -v "^removed\|^added" $(POWER_LAYOUT_DIR)/reports/clock_wires.txt

# The final database, GDS, views, measurements and netlist checks of release 1.2 come from the
# rules of release 1.0, run on its folder with its patched RTL and constraints, as for 1.1. Its
# views go beside the hand-off views of release 1.3.
POWER_VIEWS_DIR := $(BUILD)/views-1.2
POWER_MAKE = $(MAKE) --no-print-directory ECO_FOLDER=1 LAYOUT_DIR=$(POWER_LAYOUT_DIR) LAYOUT_SDC=$(POWER_SDC) \
  VIEWS_DIR=$(POWER_VIEWS_DIR) LAYOUT_NETLIST=$(POWER_SYNTH_NETLIST) SYNTH_DIR=$(POWER_SYNTH_DIR) RTL='$(POWER_RTL)' \
  MEASURE_DIR=$(POWER_DIR)/measure MEASURE_ROUTED_STAGE=eco TESTS_DIR=$(POWER_DIR)/tests \
  RESET_BENCH=$(POWER_SRC)/tests/reset/propus_bme_reset_tb.sv VIEWS_UNMODELLED_CAPTURE= \
  -o $(POWER_LAYOUT_DIR)/eco.odb -o $(POWER_SYNTH_NETLIST)

.PHONY: power-final power-views power-links power-check-views power-measure power-scan-sim power-reset-sim power-picture

# Sign-off proves the final netlist equal to the synthesized patched RTL, so the final layout
# comes with it
power-links: $(POWER_LAYOUT_DIR)/eco.odb $(POWER_SYNTH_NETLIST)
	@$(foreach stage,$(ECO_LINKED_STAGES),ln -sfn $(CURDIR)/$(ECO_BASE_DIR)/$(stage).odb $(POWER_LAYOUT_DIR)/$(stage).odb && ) true

power-final: power-links
	$(POWER_MAKE) $(POWER_LAYOUT_DIR)/final.gds

power-views: power-final
	$(POWER_MAKE) $(patsubst $(VIEWS_DIR)/%,$(POWER_VIEWS_DIR)/%,$(VIEWS))

power-check-views:
	$(POWER_MAKE) check-views

power-measure:
	$(POWER_MAKE) measure

power-scan-sim:
	$(POWER_MAKE) scan-sim

power-reset-sim:
	$(POWER_MAKE) reset-sim reset-sim-netlist

power-picture: power-final
	$(POWER_MAKE) $(POWER_LAYOUT_DIR)/final.png

# Power breakdown of the sign-off runs by cell group and kind, with each SRAM's chip-enable duty
# and the saving of gating its clock. Release 1.2's run is broken down too once it exists.
BREAKDOWN_DIR := $(POWER_DIR)/breakdown
BREAKDOWN := $(PYTHON) flow/power/breakdown.py --liberty $(SRAM_LIBERTY) --enable-pin ce_in

.PHONY: power-breakdown

power-breakdown:
	$(BREAKDOWN) $(BUILD)/signoff/propus_bme_eco --config $(ECO_CONFIG) --output $(BREAKDOWN_DIR)/propus_bme_eco
	if [ -d $(BUILD)/signoff/propus_bme_power ]; then \
	  $(BREAKDOWN) $(BUILD)/signoff/propus_bme_power --config $(POWER_CONFIG) --output $(BREAKDOWN_DIR)/propus_bme_power; \
	fi
