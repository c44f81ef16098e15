# Layout stages of propus_bme through the clock tree

LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/propus_bme.v
LAYOUT_SDC ?= constraints/propus_bme.implementation.sdc
TECH_DIR ?= flow/tech/generated
CHECK_DEF ?= $(LAYOUT_DIR)/place.def
export LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC TECH_DIR CHECK_DEF

include tools/layout.mk

# The mode's SDC sources the files beside it, so all of them count.
LAYOUT_SETUP := $(wildcard flow/lib/*.tcl) flow/propus_bme/setup.tcl tools/layout_hooks.tcl $(wildcard $(TECH_DIR)/*) \
  flow/tech/fitted/layer_rc.tcl \
  $(wildcard $(dir $(LAYOUT_SDC))*.sdc)
FLOORPLAN_INPUTS := $(LAYOUT_SETUP) $(LAYOUT_NETLIST) \
  flow/scripts/floorplan.tcl flow/propus_bme/floorplan.tcl flow/propus_bme/grid.tcl
PLACE_INPUTS := $(LAYOUT_SETUP) $(LAYOUT_DIR)/floorplan.odb \
  flow/scripts/place.tcl $(wildcard flow/scan/*.tcl)
CTS_INPUTS := $(LAYOUT_SETUP) $(LAYOUT_DIR)/place.odb flow/scripts/cts.tcl flow/propus_bme/clock.tcl
REPORT_INPUTS := flow/scripts/report.tcl flow/scripts/congestion.tcl $(wildcard $(dir $(LAYOUT_SDC))*.sdc)

.PHONY: floorplan place cts picture cts-picture report cts-report check-floorplan layout-force

views: cts
floorplan: $(LAYOUT_DIR)/floorplan.odb
place: $(LAYOUT_DIR)/place.odb
cts: $(LAYOUT_DIR)/cts.odb
picture: $(LAYOUT_DIR)/place.png
cts-picture: $(LAYOUT_DIR)/cts.png
report: $(LAYOUT_DIR)/reports/place.ss.timing.rpt $(LAYOUT_DIR)/reports/place.ff.timing.rpt
cts-report: $(LAYOUT_DIR)/reports/cts.ss.timing.rpt $(LAYOUT_DIR)/reports/cts.ff.timing.rpt

# A stamp changes only with the content of a stage's inputs, so a new date alone redoes nothing.
$(LAYOUT_DIR)/floorplan.stamp: $(LAYOUT_NETLIST) layout-force
	@flow/content_stamp.sh $@ $(FLOORPLAN_INPUTS) tool=$(LAYOUT_TOOL)

$(LAYOUT_DIR)/place.stamp: $(LAYOUT_DIR)/floorplan.odb layout-force
	@flow/content_stamp.sh $@ $(PLACE_INPUTS) tool=$(LAYOUT_TOOL)

$(LAYOUT_DIR)/cts.stamp: $(LAYOUT_DIR)/place.odb layout-force
	@flow/content_stamp.sh $@ $(CTS_INPUTS) tool=$(LAYOUT_TOOL)

$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_DIR)/floorplan.stamp
	@mkdir -p $(LAYOUT_DIR)/logs
	$(LAYOUT_RUN) flow/scripts/floorplan.tcl > $(LAYOUT_DIR)/logs/floorplan.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/floorplan.log; exit 1; }

$(LAYOUT_DIR)/place.odb: $(LAYOUT_DIR)/place.stamp
	@mkdir -p $(LAYOUT_DIR)/logs
	$(LAYOUT_RUN) flow/scripts/place.tcl > $(LAYOUT_DIR)/logs/place.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/place.log; exit 1; }

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/cts.stamp
	@mkdir -p $(LAYOUT_DIR)/logs
	$(LAYOUT_RUN) flow/scripts/cts.tcl > $(LAYOUT_DIR)/logs/cts.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/cts.log; exit 1; }
	@grep -h "^cts \|^hold repair" $(LAYOUT_DIR)/logs/cts.log

# Reports of one stage at one corner: make report, make cts-report
define stage_report
$(LAYOUT_DIR)/reports/$(1).%.timing.rpt: $(LAYOUT_DIR)/$(1).odb $(REPORT_INPUTS)
	@mkdir -p $(LAYOUT_DIR)/logs
	LAYOUT_STAGE=$(1) LAYOUT_CORNER=$$* $(LAYOUT_RUN) flow/scripts/report.tcl > $(LAYOUT_DIR)/logs/report.$(1).$$*.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/report.$(1).$$*.log; exit 1; }
endef
$(foreach stage,place cts,$(eval $(call stage_report,$(stage))))

# The viewer draws off screen, so it needs no display. It leaves out cells drawn
# under about a pixel, so the picture is drawn large and then scaled down.
$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/place.odb flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }
	convert $(LAYOUT_DIR)/place_full.png -resize 1200x -colors 64 $@

# The picture script draws the place.def of its folder, so the clock tree's DEF goes to it
# under that name in a folder of its own.
CTS_PICTURE_DIR := $(LAYOUT_DIR)/cts_picture

$(LAYOUT_DIR)/cts.png: $(LAYOUT_DIR)/cts.odb flow/scripts/picture.tcl
	@mkdir -p $(CTS_PICTURE_DIR)
	cp $(LAYOUT_DIR)/cts.def $(CTS_PICTURE_DIR)/place.def
	LAYOUT_DIR=$(CTS_PICTURE_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/picture.tcl \
	  > $(LAYOUT_DIR)/logs/picture.cts.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/picture.cts.log; exit 1; }
	convert $(CTS_PICTURE_DIR)/place_full.png -resize 1200x -colors 64 $@

check-floorplan: $(LAYOUT_DIR)/place.odb
	$(LAYOUT_RUN) flow/check_floorplan.tcl

clean::
	rm -rf $(LAYOUT_DIR)
