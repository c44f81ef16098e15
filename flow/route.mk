# Layout stages of propus_bme from the clock tree to the hand-off views

VIEWS_DIR ?= build/views
ROUTE_SETUP_FLOOR ?=
ECO_HOLD_FLOOR ?=
export VIEWS_DIR ROUTE_SETUP_FLOOR ECO_HOLD_FLOOR

ROUTE_INPUTS := $(LAYOUT_SETUP) $(LAYOUT_DIR)/cts.odb flow/scripts/route.tcl flow/propus_bme/route.tcl
ECO_INPUTS := $(LAYOUT_SETUP) $(LAYOUT_DIR)/route.odb $(LAYOUT_DIR)/route.spef flow/scripts/eco.tcl \
  flow/propus_bme/eco.tcl flow/propus_bme/route.tcl
FINISH_INPUTS := $(LAYOUT_SETUP) $(LAYOUT_DIR)/eco.odb flow/scripts/finish.tcl
VIEWS_INPUTS := $(LAYOUT_SETUP) $(LAYOUT_DIR)/final.odb flow/scripts/views.tcl flow/views/corner_libraries.tcl

# Views by the session that writes them, one for each mode and corner. The functional session of
# a corner extracts its SPEF, and the slow one also writes what no corner changes.
VIEWS_FUNC_SS := $(addprefix $(VIEWS_DIR)/$(TOP),_func_ss.lib _ss.spef .func.sdc .lef .v)
VIEWS_FUNC_TT := $(addprefix $(VIEWS_DIR)/$(TOP),_func_tt.lib _tt.spef)
VIEWS_FUNC_FF := $(addprefix $(VIEWS_DIR)/$(TOP),_func_ff.lib _ff.spef)
VIEWS_CAPTURE_SS := $(addprefix $(VIEWS_DIR)/$(TOP),_capture_ss.lib .capture.sdc)
VIEWS_CAPTURE_TT := $(VIEWS_DIR)/$(TOP)_capture_tt.lib
VIEWS_CAPTURE_FF := $(VIEWS_DIR)/$(TOP)_capture_ff.lib
VIEWS_SHIFT_SS := $(VIEWS_DIR)/$(TOP).shift.sdc
VIEWS := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_FUNC_SS) $(VIEWS_FUNC_TT) $(VIEWS_FUNC_FF) \
  $(VIEWS_CAPTURE_SS) $(VIEWS_CAPTURE_TT) $(VIEWS_CAPTURE_FF) $(VIEWS_SHIFT_SS)

# GDS merge in KLayout, with the platform's layer map and every cell's own layout
KLAYOUT ?= klayout
GDS_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
GDS_LEFS := $(TECH_LEF) $(CELL_LEF_LVT) $(CELL_LEF_RVT) $(CELL_LEF_SLVT) $(SRAM_LEF)
GDS_CELLS := $(CELL_GDS_LVT) $(CELL_GDS_RVT) $(CELL_GDS_SLVT)
GDS_EMPTY := fakeram7_64x256
GDS_INPUTS := $(LAYOUT_DIR)/final.def flow/scripts/stream_gds.py $(GDS_TECH) $(GDS_LEFS) $(GDS_CELLS)

.PHONY: route route-report eco eco-report finish gds final-picture

views: $(VIEWS)
route: $(LAYOUT_DIR)/route.odb
route-report: $(LAYOUT_DIR)/reports/route.ss.timing.rpt $(LAYOUT_DIR)/reports/route.ff.timing.rpt
eco: $(LAYOUT_DIR)/eco.odb
eco-report: $(LAYOUT_DIR)/reports/eco.ss.timing.rpt $(LAYOUT_DIR)/reports/eco.ff.timing.rpt
finish: $(LAYOUT_DIR)/final.odb
gds: $(LAYOUT_DIR)/final.gds
final-picture: $(LAYOUT_DIR)/final.png

$(LAYOUT_DIR)/route.stamp: $(LAYOUT_DIR)/cts.odb layout-force
	@flow/content_stamp.sh $@ $(ROUTE_INPUTS) tool=$(LAYOUT_TOOL) setup_floor=$(ROUTE_SETUP_FLOOR)

$(LAYOUT_DIR)/eco.stamp: $(LAYOUT_DIR)/route.odb layout-force
	@flow/content_stamp.sh $@ $(ECO_INPUTS) tool=$(LAYOUT_TOOL) hold_floor=$(ECO_HOLD_FLOOR)

$(LAYOUT_DIR)/finish.stamp: $(LAYOUT_DIR)/eco.odb layout-force
	@flow/content_stamp.sh $@ $(FINISH_INPUTS) tool=$(LAYOUT_TOOL)

$(LAYOUT_DIR)/gds.stamp: $(LAYOUT_DIR)/final.def layout-force
	@flow/content_stamp.sh $@ $(GDS_INPUTS) empty=$(GDS_EMPTY)

$(VIEWS_DIR)/views.stamp: $(LAYOUT_DIR)/final.odb layout-force
	@flow/content_stamp.sh $@ $(VIEWS_INPUTS) tool=$(LAYOUT_TOOL)

# A route that misses timing, overflows or keeps violations stops with an error and saves
# no route.odb. ROUTE_SETUP_FLOOR=-100 (ps) lets a design that misses setup by more than the
# setting through, for the layout checks alone.
$(LAYOUT_DIR)/route.odb: $(LAYOUT_DIR)/route.stamp
	@mkdir -p $(LAYOUT_DIR)/logs
	$(LAYOUT_RUN) flow/scripts/route.tcl > $(LAYOUT_DIR)/logs/route.log 2>&1 \
	  || { rm -f $@; tail -20 $(LAYOUT_DIR)/logs/route.log; exit 1; }
	@cat $(LAYOUT_DIR)/reports/route.summary.txt

# Hold ends that routing left under the margin at FF get delay cells on the routed design. With
# none, the ECO database is the route's.
$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/eco.stamp
	@mkdir -p $(LAYOUT_DIR)/logs
	$(LAYOUT_RUN) flow/scripts/eco.tcl > $(LAYOUT_DIR)/logs/eco.log 2>&1 \
	  || { rm -f $@; tail -20 $(LAYOUT_DIR)/logs/eco.log; exit 1; }
	@cat $(LAYOUT_DIR)/reports/eco.summary.txt

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v &: $(LAYOUT_DIR)/finish.stamp
	@mkdir -p $(LAYOUT_DIR)/logs
	$(LAYOUT_RUN) flow/scripts/finish.tcl > $(LAYOUT_DIR)/logs/finish.log 2>&1 \
	  || { rm -f $(LAYOUT_DIR)/final.odb; tail -20 $(LAYOUT_DIR)/logs/finish.log; exit 1; }

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/gds.stamp
	@mkdir -p $(LAYOUT_DIR)/logs
	$(KLAYOUT) -zz -rd def_file=$(LAYOUT_DIR)/final.def -rd out=$@ -rd top=$(TOP) -rd tech=$(GDS_TECH) \
	  -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" -rd empty='$(GDS_EMPTY)' \
	  -r flow/scripts/stream_gds.py > $(LAYOUT_DIR)/logs/gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(LAYOUT_DIR)/logs/gds.log; exit 1; }

# Extracted timing of the route and the ECO, one corner a session as sign-off reads it
$(foreach stage,route eco,$(eval $(call stage_report,$(stage))))

# $(call view_session,MODE,CORNER,FILES): one session of the layout tool that writes FILES
define view_session
$(3) &: $$(VIEWS_DIR)/views.stamp $(if $(filter-out func,$(1)),$$(VIEWS_DIR)/$$(TOP)_$(2).spef)
	@mkdir -p $$(LAYOUT_DIR)/logs
	VIEW_MODE=$(1) VIEW_CORNER=$(2) $$(LAYOUT_RUN) flow/scripts/views.tcl > $$(LAYOUT_DIR)/logs/views.$(1).$(2).log 2>&1 \
	  || { rm -f $(3); tail -20 $$(LAYOUT_DIR)/logs/views.$(1).$(2).log; exit 1; }
endef
$(eval $(call view_session,func,ss,$(VIEWS_FUNC_SS)))
$(eval $(call view_session,func,tt,$(VIEWS_FUNC_TT)))
$(eval $(call view_session,func,ff,$(VIEWS_FUNC_FF)))
$(eval $(call view_session,capture,ss,$(VIEWS_CAPTURE_SS)))
$(eval $(call view_session,capture,tt,$(VIEWS_CAPTURE_TT)))
$(eval $(call view_session,capture,ff,$(VIEWS_CAPTURE_FF)))
$(eval $(call view_session,shift,ss,$(VIEWS_SHIFT_SS)))

# The merged GDS, linked where the file system allows
$(VIEWS_DIR)/$(TOP).gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	ln -f $< $@ 2>/dev/null || cp $< $@

include flow/views.mk

# Drawn large and scaled down, as the placement picture is
$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final.def flow/scripts/final_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/final_picture.tcl > $(LAYOUT_DIR)/logs/final_picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/final_picture.log; exit 1; }
	convert $(LAYOUT_DIR)/final_full.png -resize 1200x -colors 64 $@

clean::
	rm -rf $(VIEWS_DIR)
