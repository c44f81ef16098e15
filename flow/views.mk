# Read-back check of the hand-off views. For each mode and corner with a timing model, the final
# layout is timed with the views' SPEF and SDC, the views alone are read as a macro of a
# one-instance top, and the two are compared. It takes the views as they are and never builds
# them, so a missing view fails it.

VIEWS_CHECK_DIR ?= $(BUILD)/views_check
VIEWS_CHECKED ?= func.ss func.tt func.ff capture.ss capture.tt capture.ff
# Slack through a port may differ by this much (ps) between the macro and the layout. Both sides
# are read to 0.01 ps, and 1 ps is a tenth of the hold uncertainty.
VIEWS_TOLERANCE ?= 1
# The reset pins are not compared. In func their bound counts from the pin and ignores clock
# latency, which a timing model cannot carry, so the model times them as clocked inputs. In
# capture the model keeps the removal checks of the synchronizer clears, which the 1.0
# constraints leave untimed there. The integration notes give their constraints in place of the
# model's. Release 1.1 times those checks, so its run compares the reset pins in capture.
VIEWS_UNMODELLED ?= core_rst_n reg_rst_n
export VIEWS_CHECK_DIR VIEWS_UNMODELLED
# A mode's own list, which may be empty, replaces the common one for that mode
ifneq ($(origin VIEWS_UNMODELLED_CAPTURE),undefined)
export VIEWS_UNMODELLED_CAPTURE
endif

.PHONY: check-views check-views-faults

# $(call views_session,SIDE,MODE.CORNER): one session of the layout tool on the layout or the macro
views_session = VIEW_MODE=$(firstword $(subst ., ,$(2))) VIEW_CORNER=$(lastword $(subst ., ,$(2))) \
  $(LAYOUT_RUN) flow/views/$(1)_ports.tcl > $(VIEWS_CHECK_DIR)/logs/$(1).$(2).log 2>&1 \
  || { echo "mismatch: the $(1) session of $(2) stopped"; tail -5 $(VIEWS_CHECK_DIR)/logs/$(1).$(2).log; false; }

check-views:
	@rm -rf $(VIEWS_CHECK_DIR)
	@mkdir -p $(VIEWS_CHECK_DIR)/logs
	@status=0; \
	for view in $(VIEWS); do test -s $$view || { echo "mismatch: no $$view"; status=1; }; done; \
	cmp -s $(LAYOUT_DIR)/final.gds $(VIEWS_DIR)/$(TOP).gds || { echo "mismatch: $(VIEWS_DIR)/$(TOP).gds is not the final GDS"; status=1; }; \
	$(foreach session,$(VIEWS_CHECKED),$(call views_session,layout,$(session)) || status=1; \
	  $(call views_session,macro,$(session)) || status=1; ) \
	tclsh flow/views/compare.tcl $(VIEWS_CHECK_DIR) $(VIEWS_DIR)/$(TOP).v $(VIEWS_TOLERANCE) $(VIEWS_CHECKED) || status=1; \
	exit $$status

# Each damaged copy of a view must fail the check with its own message. The copies are read as a
# macro at SS in func and compared with the layout's figures that check-views left.
VIEWS_FAULTS := $(VIEWS_CHECK_DIR)/faults
VIEWS_FAULT_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.lef _func_ss.lib .func.sdc)

# $(call views_fault,NAME,DAMAGE,MESSAGE): DAMAGE edits the copy in $(VIEWS_FAULTS)/NAME/views
define views_fault
rm -rf $(VIEWS_FAULTS)/$(1); mkdir -p $(VIEWS_FAULTS)/$(1)/views $(VIEWS_FAULTS)/$(1)/logs; \
cp $(VIEWS_FAULT_FILES) $(VIEWS_FAULTS)/$(1)/views; \
cp $(VIEWS_CHECK_DIR)/layout.func.ss.* $(VIEWS_FAULTS)/$(1); \
$(2) && VIEWS_DIR=$(VIEWS_FAULTS)/$(1)/views VIEWS_CHECK_DIR=$(VIEWS_FAULTS)/$(1) VIEW_MODE=func VIEW_CORNER=ss \
  $(LAYOUT_RUN) flow/views/macro_ports.tcl > $(VIEWS_FAULTS)/$(1)/logs/macro.log 2>&1; \
if tclsh flow/views/compare.tcl $(VIEWS_FAULTS)/$(1) $(VIEWS_DIR)/$(TOP).v $(VIEWS_TOLERANCE) func.ss > $(VIEWS_FAULTS)/$(1)/compare.log 2>&1; \
  then echo "$(1): passed with a damaged view"; status=1; \
elif grep -q "$(3)" $(VIEWS_FAULTS)/$(1)/compare.log; \
  then echo "$(1): failed as it should: $$(grep -m1 "$(3)" $(VIEWS_FAULTS)/$(1)/compare.log)"; \
else echo "$(1): failed for another reason, see $(VIEWS_FAULTS)/$(1)/compare.log"; status=1; fi
endef

# Damages: an output pin of the abstract turned into an input, a cover over the supply pin
# layer, and the setup arc of an input pin of the timing model moved by 5 ps
VIEWS_OBSTRUCTION_FAULT = sed -i '/^  OBS$$/a\    LAYER M9 ;\n     RECT  0 0 1 1 ;' $(VIEWS_FAULTS)/obstruction/views/$(TOP).lef
VIEWS_DIRECTION_FAULT = sed -i '/^  PIN refined_valid$$/,/^  END refined_valid$$/ s/DIRECTION OUTPUT/DIRECTION INPUT/' \
  $(VIEWS_FAULTS)/direction/views/$(TOP).lef
VIEWS_ARC_FAULT = tclsh flow/views/shift_arc.tcl $(VIEWS_DIR)/$(TOP)_func_ss.lib \
  $(VIEWS_FAULTS)/arc/views/$(TOP)_func_ss.lib fill_valid setup_rising 5

check-views-faults:
	@test -f $(VIEWS_CHECK_DIR)/layout.func.ss.timing || { echo "no $(VIEWS_CHECK_DIR)/layout.func.ss.timing: make check-views first"; exit 1; }
	@status=0; \
	$(call views_fault,direction,$(VIEWS_DIRECTION_FAULT),LEF pin refined_valid direction input); \
	$(call views_fault,obstruction,$(VIEWS_OBSTRUCTION_FAULT),LEF has the obstruction M9); \
	$(call views_fault,arc,$(VIEWS_ARC_FAULT),fill_valid core_clk setup slack); \
	exit $$status

clean::
	rm -rf $(VIEWS_CHECK_DIR)
