# Layout stages of propus_bme through detailed placement

LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/propus_bme.v
LAYOUT_SDC ?= constraints/propus_bme.func.sdc
TECH_DIR ?= flow/tech/generated
CHECK_DEF ?= $(LAYOUT_DIR)/place.def
export LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC TECH_DIR CHECK_DEF

include tools/layout.mk

# The mode's SDC sources the files beside it, so all of them count.
LAYOUT_SETUP := $(wildcard flow/lib/*.tcl) flow/propus_bme/setup.tcl $(wildcard $(TECH_DIR)/*) \
  $(wildcard $(dir $(LAYOUT_SDC))*.sdc)
FLOORPLAN_INPUTS := $(LAYOUT_SETUP) $(LAYOUT_NETLIST) \
  flow/scripts/floorplan.tcl flow/propus_bme/floorplan.tcl flow/propus_bme/grid.tcl
PLACE_INPUTS := $(LAYOUT_SETUP) $(LAYOUT_DIR)/floorplan.odb \
  flow/scripts/place.tcl $(wildcard flow/scan/*.tcl)

.PHONY: floorplan place picture report check-floorplan layout-force

views: place
floorplan: $(LAYOUT_DIR)/floorplan.odb
place: $(LAYOUT_DIR)/place.odb
picture: $(LAYOUT_DIR)/place.png
report: $(LAYOUT_DIR)/reports/place.ss.timing.rpt $(LAYOUT_DIR)/reports/place.ff.timing.rpt

# A stamp changes only with the content of a stage's inputs, so a new date alone redoes nothing.
$(LAYOUT_DIR)/floorplan.stamp: $(LAYOUT_NETLIST) layout-force
	@flow/content_stamp.sh $@ $(FLOORPLAN_INPUTS) tool=$(LAYOUT_TOOL)

$(LAYOUT_DIR)/place.stamp: $(LAYOUT_DIR)/floorplan.odb layout-force
	@flow/content_stamp.sh $@ $(PLACE_INPUTS) tool=$(LAYOUT_TOOL)

$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_DIR)/floorplan.stamp
	@mkdir -p $(LAYOUT_DIR)/logs
	$(LAYOUT_RUN) flow/scripts/floorplan.tcl > $(LAYOUT_DIR)/logs/floorplan.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/floorplan.log; exit 1; }

$(LAYOUT_DIR)/place.odb: $(LAYOUT_DIR)/place.stamp
	@mkdir -p $(LAYOUT_DIR)/logs
	$(LAYOUT_RUN) flow/scripts/place.tcl > $(LAYOUT_DIR)/logs/place.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/place.log; exit 1; }

$(LAYOUT_DIR)/reports/place.%.timing.rpt: $(LAYOUT_DIR)/place.odb flow/scripts/report.tcl flow/scripts/congestion.tcl \
  $(wildcard $(dir $(LAYOUT_SDC))*.sdc)
	@mkdir -p $(LAYOUT_DIR)/logs
	LAYOUT_CORNER=$* $(LAYOUT_RUN) flow/scripts/report.tcl > $(LAYOUT_DIR)/logs/report.$*.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/report.$*.log; exit 1; }

# The viewer draws off screen, so it needs no display. It leaves out cells drawn
# under about a pixel, so the picture is drawn large and then scaled down.
$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/place.odb flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }
	convert $(LAYOUT_DIR)/place_full.png -resize 1200x -colors 64 $@

check-floorplan: $(LAYOUT_DIR)/place.odb
	$(LAYOUT_RUN) flow/check_floorplan.tcl

clean::
	rm -rf $(LAYOUT_DIR)
