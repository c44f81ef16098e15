# Synthesis and equivalence of the patched RTL of release 1.2, included by flow/power.mk's users.
# Synthesis runs in the patched copy, so the script reads the patched constraints.

# POWER_SYNTH_DIR and POWER_SYNTH_NETLIST come from flow/power.mk
POWER_SYNTH_INPUTS = $(POWER_RTL) $(wildcard $(POWER_SRC)/constraints/*.sdc) tools/synth.tcl $(TECH_DIR)/libraries.tcl $(TECH_DIR)/cells.tcl

.PHONY: power-synth power-equivalence

power-synth: $(POWER_SYNTH_NETLIST)

$(POWER_SYNTH_DIR)/inputs.stamp: $(POWER_DONE) FORCE
	@$(STAMP) $@ $(POWER_SYNTH_INPUTS) threads=$(THREADS)

$(POWER_SYNTH_NETLIST): $(POWER_SYNTH_DIR)/inputs.stamp
	@mkdir -p $(POWER_SYNTH_DIR)
	cd $(POWER_SRC) && $(SYNTHESIS_TOOL) --run-record $(CURDIR)/$(POWER_SYNTH_DIR)/run.json $(CURDIR)/tools/synth.tcl \
	  $(CURDIR)/$(POWER_SYNTH_DIR) $(THREADS) $(patsubst $(POWER_SRC)/%,%,$(POWER_RTL)) \
	  > $(CURDIR)/$(POWER_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(CURDIR)/$(POWER_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(POWER_SYNTH_DIR)/synth.log
	@cat $(POWER_SYNTH_DIR)/vt_mix.txt

# Equivalence of a netlist with the patched RTL (make power-equivalence POWER_NETLIST=...), as for 1.0
POWER_NETLIST ?= $(POWER_SYNTH_NETLIST)
POWER_EQUIVALENCE_DIR := $(POWER_DIR)/equivalence
POWER_EQCHECK_RUN := $(POWER_EQUIVALENCE_DIR)/run

power-equivalence: $(POWER_EQUIVALENCE_DIR)/passed

$(POWER_EQUIVALENCE_DIR)/inputs.stamp: $(POWER_DONE) FORCE
	@$(STAMP) $@ $(POWER_NETLIST) $(POWER_RTL) $(EQUIVALENCE_TOOL_FILES) netlist=$(POWER_NETLIST)

$(POWER_EQUIVALENCE_DIR)/passed: $(POWER_EQUIVALENCE_DIR)/inputs.stamp $(POWER_NETLIST) $(POWER_SYNTH_NETLIST)
	rm -rf $(POWER_EQCHECK_RUN) $@
	mkdir -p $(POWER_EQCHECK_RUN)/in
	$(SYNTHESIS_TOOL) ref --top $(TOP) $(addprefix --lib ,$(EQCHECK_LIBERTY)) --remove-port scan_out \
	  --findings $(POWER_EQCHECK_RUN)/in/findings.txt -o $(POWER_EQCHECK_RUN)/in/reference.v $(POWER_RTL) \
	  > $(POWER_EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -20 $(POWER_EQUIVALENCE_DIR)/reference.log; exit 1; }
	tclsh tools/eqcheck/drop_outputs.tcl $(POWER_NETLIST) $(TOP) $(POWER_EQCHECK_RUN)/in/netlist.v scan_out
	cp -R $(POWER_SYNTH_DIR)/stages $(POWER_EQCHECK_RUN)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQCHECK_BUDGET_S)|' \
	  -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(EQCHECK_LIBERTY)))|" \
	  tools/eqcheck/job.yaml.in > $(POWER_EQCHECK_RUN)/job.yaml
	cd -P $(POWER_EQCHECK_RUN) && $(EQUIVALENCE_TOOL) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h "Verdict" eqcheck.out; exit $$status
	touch $@
