# Measurements of propus_bme that the sign-off command does not make. Each reads the saved stage
# databases as they are and never builds them, so a missing database fails the target.

MEASURE_DIR ?= $(BUILD)/measure
MEASURE_VT_STAGE ?= final
MEASURE_ROUTED_STAGE ?= route
RC_TABLE ?= flow/tech/fitted/layer_rc.tcl
# The synthesis script keeps its own setup margin, so it is read from there.
SYNTHESIS_SETUP_MARGIN ?= $(shell sed -n 's/^set setup_margin \([0-9.]*\)$$/\1/p' tools/synth.tcl)
CORRELATION_DIR := $(MEASURE_DIR)/correlation
CORRELATION_RUN ?=
export MEASURE_DIR MEASURE_ROUTED_STAGE SYNTHESIS_SETUP_MARGIN CORRELATION_RUN

MEASURE_STAGES := $(foreach stage,floorplan place cts route final,$(if $(wildcard $(LAYOUT_DIR)/$(stage).odb),$(stage)))
MEASURE_LOGS := $(MEASURE_DIR)/logs

# $(call measure_session,SETTINGS,SCRIPT,LOG): one session of the layout tool on a measurement script
measure_session = { $(1) $(LAYOUT_RUN) flow/measure/$(2).tcl > $(MEASURE_LOGS)/$(3).log 2>&1 \
  || { tail -5 $(MEASURE_LOGS)/$(3).log; false; }; }

.PHONY: measure measure-utilization measure-vt measure-clocks measure-rc measure-rc-fit measure-margins measure-faults \
  correlation correlation-commit

measure: measure-utilization measure-vt measure-clocks correlation

# Utilization of every saved stage. The floorplan gives the starting figure and is needed.
measure-utilization:
	@mkdir -p $(MEASURE_LOGS)
	@test -f $(LAYOUT_DIR)/floorplan.odb || { echo "no $(LAYOUT_DIR)/floorplan.odb"; exit 1; }
	@rm -f $(MEASURE_DIR)/utilization.*
	@status=0; for stage in $(MEASURE_STAGES); do \
	  MEASURE_STAGE=$$stage $(LAYOUT_RUN) flow/measure/utilization.tcl > $(MEASURE_LOGS)/utilization.$$stage.log 2>&1 \
	    || { tail -3 $(MEASURE_LOGS)/utilization.$$stage.log; status=1; }; \
	done; \
	awk 'FNR > 1 || NR == 1' $(foreach stage,$(MEASURE_STAGES),$(MEASURE_DIR)/utilization.$(stage).csv) \
	  > $(MEASURE_DIR)/utilization.csv && cat $(MEASURE_DIR)/utilization.start.txt $(MEASURE_DIR)/utilization.csv; \
	exit $$status

# Threshold classes of the final database (make measure-vt MEASURE_VT_STAGE=cts for an earlier one)
measure-vt:
	@mkdir -p $(MEASURE_LOGS)
	@rm -f $(MEASURE_DIR)/vt_share.$(MEASURE_VT_STAGE).txt
	@$(call measure_session,MEASURE_STAGE=$(MEASURE_VT_STAGE),vt_share,vt_share.$(MEASURE_VT_STAGE))
	@cat $(MEASURE_DIR)/vt_share.$(MEASURE_VT_STAGE).txt

# Clock arrival after the tree (estimated) and after routing (extracted), one corner a session
measure-clocks:
	@mkdir -p $(MEASURE_LOGS)
	@rm -f $(MEASURE_DIR)/clocks.*
	@$(foreach stage,cts $(MEASURE_ROUTED_STAGE),$(foreach corner,ss ff,\
	  $(call measure_session,MEASURE_STAGE=$(stage) MEASURE_CORNER=$(corner),clocks,clocks.$(stage).$(corner)) && )) true
	@cat $(MEASURE_DIR)/clocks.cts.ss.txt $(MEASURE_DIR)/clocks.$(MEASURE_ROUTED_STAGE).ss.txt

# Estimated against extracted parasitics of the routed design with the flow's layer RC table, and
# the best share that any per-layer table could reach on the same nets
measure-rc:
	@mkdir -p $(MEASURE_LOGS)
	@rm -rf $(MEASURE_DIR)/rc $(MEASURE_DIR)/rc.summary.txt $(MEASURE_DIR)/rc.bound.txt
	@$(call measure_session,MEASURE_STAGE=$(MEASURE_ROUTED_STAGE),rc_correlation,rc_correlation); \
	  status=$$?; cat $(MEASURE_DIR)/rc.summary.txt; \
	  tclsh flow/measure/layer_rc_bound.tcl $(MEASURE_DIR)/rc $(MEASURE_DIR)/rc.bound.txt && cat $(MEASURE_DIR)/rc.bound.txt \
	  || status=1; exit $$status

# Layer RC table fitted to the data of measure-rc, and the same comparison with it. The setup names
# this table, so a new fit rebuilds every layout stage.
measure-rc-fit:
	@mkdir -p $(MEASURE_LOGS)
	@test -f $(MEASURE_DIR)/rc/fit_data.csv || { echo "no $(MEASURE_DIR)/rc/fit_data.csv: make measure-rc first"; exit 1; }
	@rm -rf $(MEASURE_DIR)/rc_fitted $(MEASURE_DIR)/rc_fitted.summary.txt $(MEASURE_DIR)/rc_fit.txt
	tclsh flow/measure/fit_layer_rc.tcl $(MEASURE_DIR)/rc $(RC_TABLE) $(MEASURE_DIR)/rc_fit.txt
	@cat $(MEASURE_DIR)/rc_fit.txt
	@$(call measure_session,MEASURE_STAGE=$(MEASURE_ROUTED_STAGE) MEASURE_RC_TABLE=$(RC_TABLE) \
	  MEASURE_RC_NAME=rc_fitted,rc_correlation,rc_fitted); \
	  status=$$?; cat $(MEASURE_DIR)/rc_fitted.summary.txt; exit $$status

# Endpoint slack at every stage, joined, and the margin that each stage needs
measure-margins:
	@mkdir -p $(MEASURE_LOGS)
	@test -f $(LAYOUT_NETLIST) || { echo "no $(LAYOUT_NETLIST)"; exit 1; }
	@rm -rf $(MEASURE_DIR)/margins $(MEASURE_DIR)/margins.*
	@$(foreach stage,synthesis place cts $(MEASURE_ROUTED_STAGE),\
	  $(call measure_session,MEASURE_STAGE=$(stage),stage_slack,stage_slack.$(stage)) && ) true
	@tclsh flow/measure/margins.tcl $(MEASURE_DIR)/margins $(MEASURE_DIR); status=$$?; \
	  cat $(MEASURE_DIR)/margins.txt; exit $$status

# Correlation data of the layer RC and stage margin requirements, small enough to commit. They are
# written even where a requirement is missed, and the target then fails. Name the run for their
# headers (make correlation CORRELATION_RUN=030) and copy them with make correlation-commit.
# The refit goes to the measurement folder, never to the flow's own table.
correlation:
	@rm -rf $(CORRELATION_DIR) $(CORRELATION_DIR).partial $(MEASURE_DIR)/rc_refit $(MEASURE_DIR)/rc_refit.txt
	@status=0; \
	  $(MAKE) --no-print-directory measure-rc || status=1; \
	  $(MAKE) --no-print-directory measure-margins || status=1; \
	  if test -f $(MEASURE_DIR)/rc/fit_data.csv; then \
	    tclsh flow/measure/fit_layer_rc.tcl $(MEASURE_DIR)/rc $(MEASURE_DIR)/rc_refit/layer_rc.tcl $(MEASURE_DIR)/rc_refit.txt \
	      > /dev/null || status=1; \
	  fi; \
	  tclsh flow/measure/correlation.tcl $(MEASURE_DIR) $(CORRELATION_DIR) $(MEASURE_DIR)/rc_refit/layer_rc.tcl || status=1; \
	  exit $$status

CORRELATION_COMMIT_DIR := runs/correlation

correlation-commit:
	@test -f $(CORRELATION_DIR)/stage_endpoints.csv || { echo "no complete $(CORRELATION_DIR): make correlation first"; exit 1; }
	@if grep -l "^# Run: not named" $(CORRELATION_DIR)/*.csv; then \
	  echo "these files name no run: make correlation CORRELATION_RUN=NNN"; exit 1; fi
	rm -f $(CORRELATION_COMMIT_DIR)/*.csv
	cp $(CORRELATION_DIR)/*.csv $(CORRELATION_COMMIT_DIR)/

# Each check with a limit that no design meets must fail, and with its own message. The runs write
# under faults/ and leave the reports above alone. The margins take the endpoint slacks of measure-margins,
# and the correlation data the two runs before it, or no inputs at all.
MEASURE_FAULTS := $(MEASURE_DIR)/faults
# $(call expect_failure,NAME,COMMAND,MESSAGE)
expect_failure = if $(2) > $(MEASURE_FAULTS)/$(1).log 2>&1; then echo "$(1): passed with an impossible limit"; exit 1; \
  elif grep -q "$(3)" $(MEASURE_FAULTS)/$(1).log; then echo "$(1): failed as it should: $$(grep -m1 "$(3)" $(MEASURE_FAULTS)/$(1).log)"; \
  else echo "$(1): failed for another reason, see $(MEASURE_FAULTS)/$(1).log"; exit 1; fi

measure-faults:
	@rm -rf $(MEASURE_FAULTS)
	@mkdir -p $(MEASURE_FAULTS)
	@$(call expect_failure,utilization,MEASURE_DIR=$(MEASURE_FAULTS) MEASURE_STAGE=floorplan UTILIZATION_TARGET=40 \
	  $(LAYOUT_RUN) flow/measure/utilization.tcl,starting utilization .* is more than)
	@$(call expect_failure,vt_share,MEASURE_DIR=$(MEASURE_FAULTS) MEASURE_STAGE=$(MEASURE_VT_STAGE) SLVT_LIMIT=1 \
	  $(LAYOUT_RUN) flow/measure/vt_share.tcl,SLVT holds)
	@$(call expect_failure,rc_correlation,MEASURE_DIR=$(MEASURE_FAULTS) MEASURE_STAGE=$(MEASURE_ROUTED_STAGE) \
	  RC_CAPACITANCE_SHARE=100.1 RC_SLACK_WINDOW=0 \
	  $(LAYOUT_RUN) flow/measure/rc_correlation.tcl,capacitance within)
	@$(call expect_failure,margins,ROUTED_FAIL_LIMIT=-1000 \
	  tclsh flow/measure/margins.tcl $(MEASURE_DIR)/margins $(MEASURE_FAULTS),stage margins do not keep the rule)
	@$(call expect_failure,correlation_inputs,tclsh flow/measure/correlation.tcl $(MEASURE_FAULTS)/missing \
	  $(MEASURE_FAULTS)/correlation $(MEASURE_FAULTS)/missing/layer_rc.tcl,correlation data needs)
	@tclsh flow/measure/fit_layer_rc.tcl $(MEASURE_FAULTS)/rc $(MEASURE_FAULTS)/rc_refit/layer_rc.tcl \
	  $(MEASURE_FAULTS)/rc_refit.txt > /dev/null
	@$(call expect_failure,correlation_rc,tclsh flow/measure/correlation.tcl $(MEASURE_FAULTS) \
	  $(MEASURE_FAULTS)/correlation $(MEASURE_FAULTS)/rc_refit/layer_rc.tcl,requirement 7 missed)
	@$(call expect_failure,correlation_margins,tclsh flow/measure/correlation.tcl $(MEASURE_FAULTS) \
	  $(MEASURE_FAULTS)/correlation $(MEASURE_FAULTS)/rc_refit/layer_rc.tcl,requirement 8 missed)

clean::
	rm -rf $(MEASURE_DIR)
