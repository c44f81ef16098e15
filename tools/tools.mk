# Synthesis and equivalence tool command lines, included by the top Makefile

SYNTHESIS_TOOL ?= gatesyn
EQUIVALENCE_TOOL ?= eqcheck
EQCHECK_BUDGET_S ?= 3600
EQUIVALENCE_TOOL_FILES := $(wildcard tools/eqcheck/*)

# Synthesis at SS with the functional constraints
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.stamp
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIS_TOOL) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(THREADS) $(RTL) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/vt_mix.txt

# Equivalence: the reference and a copy of the netlist both lose the scan outputs, and scan_en is held low.
# The checker refuses links and inputs in its working folder, so it runs in the physical path of run/.
EQCHECK_RUN := $(EQUIVALENCE_DIR)/run
EQCHECK_LIBERTY := $(LIBERTY_SS) $(SRAM_LIBERTY)
comma := ,
empty :=
space := $(empty) $(empty)

$(EQUIVALENCE_DIR)/passed: $(EQUIVALENCE_DIR)/inputs.stamp $(NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQCHECK_RUN) $@
	mkdir -p $(EQCHECK_RUN)/in
	$(SYNTHESIS_TOOL) ref --top $(TOP) $(addprefix --lib ,$(EQCHECK_LIBERTY)) --remove-port scan_out \
	  --findings $(EQCHECK_RUN)/in/findings.txt -o $(EQCHECK_RUN)/in/reference.v $(RTL) \
	  > $(EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	tclsh tools/eqcheck/drop_outputs.tcl $(NETLIST) $(TOP) $(EQCHECK_RUN)/in/netlist.v scan_out
	cp -R $(SYNTH_DIR)/stages $(EQCHECK_RUN)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQCHECK_BUDGET_S)|' \
	  -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(EQCHECK_LIBERTY)))|" \
	  tools/eqcheck/job.yaml.in > $(EQCHECK_RUN)/job.yaml
	cd -P $(EQCHECK_RUN) && $(EQUIVALENCE_TOOL) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h "Verdict" eqcheck.out; exit $$status
	touch $@
