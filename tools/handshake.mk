# Synthesis and equivalence of the patched RTL of release 1.3, included by flow/handshake.mk's users.
# Synthesis runs in the patched copy, so the script reads the patched constraints.

# HANDSHAKE_SYNTH_DIR and HANDSHAKE_SYNTH_NETLIST come from flow/handshake.mk
HANDSHAKE_SYNTH_INPUTS = $(HANDSHAKE_RTL) $(wildcard $(HANDSHAKE_SRC)/constraints/*.sdc) tools/synth.tcl $(TECH_DIR)/libraries.tcl $(TECH_DIR)/cells.tcl

.PHONY: handshake-synth handshake-equivalence

handshake-synth: $(HANDSHAKE_SYNTH_NETLIST)

$(HANDSHAKE_SYNTH_DIR)/inputs.stamp: $(HANDSHAKE_DONE) FORCE
	@$(STAMP) $@ $(HANDSHAKE_SYNTH_INPUTS) threads=$(THREADS)

$(HANDSHAKE_SYNTH_NETLIST): $(HANDSHAKE_SYNTH_DIR)/inputs.stamp
	@mkdir -p $(HANDSHAKE_SYNTH_DIR)
	cd $(HANDSHAKE_SRC) && $(SYNTHESIS_TOOL) --run-record $(CURDIR)/$(HANDSHAKE_SYNTH_DIR)/run.json $(CURDIR)/tools/synth.tcl \
	  $(CURDIR)/$(HANDSHAKE_SYNTH_DIR) $(THREADS) $(patsubst $(HANDSHAKE_SRC)/%,%,$(HANDSHAKE_RTL)) \
	  > $(CURDIR)/$(HANDSHAKE_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(CURDIR)/$(HANDSHAKE_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(HANDSHAKE_SYNTH_DIR)/synth.log
	@cat $(HANDSHAKE_SYNTH_DIR)/vt_mix.txt

# Equivalence of a netlist with the patched RTL (make handshake-equivalence HANDSHAKE_NETLIST=...), as for 1.0
HANDSHAKE_NETLIST ?= $(HANDSHAKE_SYNTH_NETLIST)
HANDSHAKE_EQUIVALENCE_DIR := $(HANDSHAKE_DIR)/equivalence
HANDSHAKE_EQCHECK_RUN := $(HANDSHAKE_EQUIVALENCE_DIR)/run

handshake-equivalence: $(HANDSHAKE_EQUIVALENCE_DIR)/passed

$(HANDSHAKE_EQUIVALENCE_DIR)/inputs.stamp: $(HANDSHAKE_DONE) FORCE
	@$(STAMP) $@ $(HANDSHAKE_NETLIST) $(HANDSHAKE_RTL) $(EQUIVALENCE_TOOL_FILES) netlist=$(HANDSHAKE_NETLIST)

$(HANDSHAKE_EQUIVALENCE_DIR)/passed: $(HANDSHAKE_EQUIVALENCE_DIR)/inputs.stamp $(HANDSHAKE_NETLIST) $(HANDSHAKE_SYNTH_NETLIST)
	rm -rf $(HANDSHAKE_EQCHECK_RUN) $@
	mkdir -p $(HANDSHAKE_EQCHECK_RUN)/in
	$(SYNTHESIS_TOOL) ref --top $(TOP) $(addprefix --lib ,$(EQCHECK_LIBERTY)) --remove-port scan_out \
	  --findings $(HANDSHAKE_EQCHECK_RUN)/in/findings.txt -o $(HANDSHAKE_EQCHECK_RUN)/in/reference.v $(HANDSHAKE_RTL) \
	  > $(HANDSHAKE_EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -20 $(HANDSHAKE_EQUIVALENCE_DIR)/reference.log; exit 1; }
	tclsh tools/eqcheck/drop_outputs.tcl $(HANDSHAKE_NETLIST) $(TOP) $(HANDSHAKE_EQCHECK_RUN)/in/netlist.v scan_out
	cp -R $(HANDSHAKE_SYNTH_DIR)/stages $(HANDSHAKE_EQCHECK_RUN)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQCHECK_BUDGET_S)|' \
	  -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(EQCHECK_LIBERTY)))|" \
	  tools/eqcheck/job.yaml.in > $(HANDSHAKE_EQCHECK_RUN)/job.yaml
	cd -P $(HANDSHAKE_EQCHECK_RUN) && $(EQUIVALENCE_TOOL) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h "Verdict" eqcheck.out; exit $$status
	touch $@
