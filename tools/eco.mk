# Synthesis and equivalence of the patched RTL of release 1.1, included by flow/eco.mk's users.
# Synthesis runs in the patched copy, so the script reads the patched constraints.

# ECO_SYNTH_DIR and ECO_SYNTH_NETLIST come from flow/eco.mk, whose stage rules need them first
ECO_SYNTH_INPUTS = $(ECO_RTL) $(wildcard $(ECO_SRC)/constraints/*.sdc) tools/synth.tcl $(TECH_DIR)/libraries.tcl $(TECH_DIR)/cells.tcl

.PHONY: eco-synth eco-equivalence

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/inputs.stamp: $(ECO_DONE) FORCE
	@$(STAMP) $@ $(ECO_SYNTH_INPUTS) threads=$(THREADS)

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.stamp
	@mkdir -p $(ECO_SYNTH_DIR)
	cd $(ECO_SRC) && $(SYNTHESIS_TOOL) --run-record $(CURDIR)/$(ECO_SYNTH_DIR)/run.json $(CURDIR)/tools/synth.tcl \
	  $(CURDIR)/$(ECO_SYNTH_DIR) $(THREADS) $(patsubst $(ECO_SRC)/%,%,$(ECO_RTL)) \
	  > $(CURDIR)/$(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(CURDIR)/$(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(ECO_SYNTH_DIR)/synth.log
	@cat $(ECO_SYNTH_DIR)/vt_mix.txt

# Equivalence of a netlist with the patched RTL (make eco-equivalence ECO_NETLIST=...), as for 1.0
ECO_NETLIST ?= $(ECO_SYNTH_NETLIST)
ECO_EQUIVALENCE_DIR := $(ECO_DIR)/equivalence
ECO_EQCHECK_RUN := $(ECO_EQUIVALENCE_DIR)/run

eco-equivalence: $(ECO_EQUIVALENCE_DIR)/passed

$(ECO_EQUIVALENCE_DIR)/inputs.stamp: $(ECO_DONE) FORCE
	@$(STAMP) $@ $(ECO_NETLIST) $(ECO_RTL) $(EQUIVALENCE_TOOL_FILES) netlist=$(ECO_NETLIST)

$(ECO_EQUIVALENCE_DIR)/passed: $(ECO_EQUIVALENCE_DIR)/inputs.stamp $(ECO_NETLIST) $(ECO_SYNTH_NETLIST)
	rm -rf $(ECO_EQCHECK_RUN) $@
	mkdir -p $(ECO_EQCHECK_RUN)/in
	$(SYNTHESIS_TOOL) ref --top $(TOP) $(addprefix --lib ,$(EQCHECK_LIBERTY)) --remove-port scan_out \
	  --findings $(ECO_EQCHECK_RUN)/in/findings.txt -o $(ECO_EQCHECK_RUN)/in/reference.v $(ECO_RTL) \
	  > $(ECO_EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -20 $(ECO_EQUIVALENCE_DIR)/reference.log; exit 1; }
	tclsh tools/eqcheck/drop_outputs.tcl $(ECO_NETLIST) $(TOP) $(ECO_EQCHECK_RUN)/in/netlist.v scan_out
	cp -R $(ECO_SYNTH_DIR)/stages $(ECO_EQCHECK_RUN)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQCHECK_BUDGET_S)|' \
	  -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(EQCHECK_LIBERTY)))|" \
	  tools/eqcheck/job.yaml.in > $(ECO_EQCHECK_RUN)/job.yaml
	cd -P $(ECO_EQCHECK_RUN) && $(EQUIVALENCE_TOOL) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h "Verdict" eqcheck.out; exit $$status
	touch $@
