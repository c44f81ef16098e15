# Scan shift and four-state reset simulations in Poppy, on the RTL and on the layout's netlist.
# `make scan-sim`, `make reset-sim` and `make reset-sim-netlist` must pass. The two -fault
# targets rerun a check on a broken copy and pass only when the check fails as it should.

TESTS_DIR := $(or $(BUILD),build)/tests
TESTS_LAYOUT_DIR := $(or $(LAYOUT_DIR),build/layout)
TESTS_SIMULATOR ?= poppy
TESTS_CELLS := $(TESTS_DIR)/cells.v
TESTS_KIT_VERILOG = $$FLOW_HOME/platforms/asap7/verilog/stdcell
TESTS_SRAM_MODEL := model/fakeram7_64x256.sv

# The routed netlist once it exists, else the placed one. The top Makefile writes both from
# their databases.
TESTS_NETLIST ?= $(if $(wildcard $(TESTS_LAYOUT_DIR)/final.v),$(TESTS_LAYOUT_DIR)/final.v,$(TESTS_LAYOUT_DIR)/place.v)
SCAN_REPORT := $(TESTS_LAYOUT_DIR)/reports/scan_chains.rpt

TESTS_FLOW_CHECK := test -d "$$FLOW_HOME/platforms/asap7/verilog/stdcell" || { echo "FLOW_HOME must hold the ASAP7 platform"; exit 1; }

# A run passes when the simulator exits 0 and the last line is the verdict. The simulator's
# own closing lines start with "poppy: " and are skipped.
define tests_verdict
grep -v '^poppy: ' $(1) | tail -n 1 | grep -qx '$(2)' || { echo "$(notdir $(1)): $$(grep -v '^poppy: ' $(1) | tail -n 1)"; exit 1; }
endef

.PHONY: scan-sim scan-sim-fault reset-sim reset-sim-netlist reset-sim-fault

$(TESTS_CELLS): tests/scan/cell_models.tcl
	@mkdir -p $(dir $@)
	@$(TESTS_FLOW_CHECK)
	tclsh tests/scan/cell_models.tcl $(TESTS_KIT_VERILOG) $@

# Scan shift. The chain lengths are checked against the netlist's scan flop count and
# against the stitching report of the place stage.
SCAN_SOURCES := $(TESTS_CELLS) $(TESTS_SRAM_MODEL) tests/scan/propus_bme_scan_tb.sv

define scan_run
flops=$$(grep -cE '^ +SDFH' $(1)); \
$(TESTS_SIMULATOR) sim $(TESTS_CELLS) $(TESTS_SRAM_MODEL) $(1) tests/scan/propus_bme_scan_tb.sv \
  --top propus_bme_scan_tb --timescale 1ns/1ps -nospecify --threads 4 \
  +scan_flops=$$flops +shift_limit=$$flops $$(awk 'NR > 1 {printf "+chain_%s=%s ", $$1, $$2}' $(SCAN_REPORT)) \
  > $(2) 2>&1
endef

scan-sim: $(TESTS_DIR)/scan/scan.pass

$(TESTS_DIR)/scan/scan.pass: $(TESTS_NETLIST) $(SCAN_REPORT) $(SCAN_SOURCES)
	@mkdir -p $(dir $@)
	@rm -f $@
	$(call scan_run,$(TESTS_NETLIST),$(TESTS_DIR)/scan/scan.log) || { tail -20 $(TESTS_DIR)/scan/scan.log; exit 1; }
	@grep '^chain\|^all' $(TESTS_DIR)/scan/scan.log
	@$(call tests_verdict,$(TESTS_DIR)/scan/scan.log,SCAN PASS)
	@touch $@

# Failure case: chain 3 loses its first flop
scan-sim-fault: $(TESTS_NETLIST) $(SCAN_REPORT) $(SCAN_SOURCES) tests/scan/skip_flop.tcl
	@mkdir -p $(TESTS_DIR)/scan
	tclsh tests/scan/skip_flop.tcl $(TESTS_NETLIST) 3 $(TESTS_DIR)/scan/skip_flop.v
	$(call scan_run,$(TESTS_DIR)/scan/skip_flop.v,$(TESTS_DIR)/scan/fault.log) \
	  && { echo "scan-sim-fault: the broken chain passed"; exit 1; } || true
	@grep 'ERROR\|FAIL' $(TESTS_DIR)/scan/fault.log
	@grep -q 'chain 3: .* the stitching report gives' $(TESTS_DIR)/scan/fault.log

# Four-state reset runs
RESET_RTL_SOURCES := $(RTL) $(TESTS_SRAM_MODEL) $(TESTS_KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_BENCH := tests/reset/propus_bme_reset_tb.sv
RESET_RUN := --top propus_bme_reset_tb --timescale 1ns/1ps --threads 4

reset-sim: $(TESTS_DIR)/reset/rtl.pass

$(TESTS_DIR)/reset/rtl.pass: $(RTL) $(RESET_BENCH)
	@mkdir -p $(dir $@)
	@rm -f $@
	@$(TESTS_FLOW_CHECK)
	$(TESTS_SIMULATOR) sim $(RESET_RTL_SOURCES) $(RESET_BENCH) $(RESET_RUN) > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; exit 1; }
	@$(call tests_verdict,$(basename $@).log,RESET PASS)
	@touch $@

reset-sim-netlist: $(TESTS_DIR)/reset/netlist.pass

$(TESTS_DIR)/reset/netlist.pass: $(TESTS_NETLIST) $(TESTS_CELLS) $(TESTS_SRAM_MODEL) $(RESET_BENCH)
	@mkdir -p $(dir $@)
	@rm -f $@
	$(TESTS_SIMULATOR) sim $(TESTS_CELLS) $(TESTS_SRAM_MODEL) $(TESTS_NETLIST) $(RESET_BENCH) $(RESET_RUN) -nospecify \
	  > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	@$(call tests_verdict,$(basename $@).log,RESET PASS)
	@touch $@

# Failure case: the sequencer's output queue loses the reset of its second entry
RESET_FAULT_DIR := $(TESTS_DIR)/reset/fault

reset-sim-fault: $(RTL) $(RESET_BENCH) tests/reset/sequencer_no_tail_reset.patch
	@$(TESTS_FLOW_CHECK)
	rm -rf $(RESET_FAULT_DIR)
	mkdir -p $(RESET_FAULT_DIR)
	cp -R rtl $(RESET_FAULT_DIR)/rtl
	patch -s -d $(RESET_FAULT_DIR) -p1 < tests/reset/sequencer_no_tail_reset.patch
	$(TESTS_SIMULATOR) sim $(addprefix $(RESET_FAULT_DIR)/,$(RTL)) $(filter-out $(RTL),$(RESET_RTL_SOURCES)) $(RESET_BENCH) \
	  $(RESET_RUN) > $(RESET_FAULT_DIR)/reset.log 2>&1 && { echo "reset-sim-fault: the broken RTL passed"; exit 1; } || true
	@grep -m 3 'ERROR' $(RESET_FAULT_DIR)/reset.log
	@grep -q 'refined_valid x' $(RESET_FAULT_DIR)/reset.log

clean::
	rm -rf $(TESTS_DIR)
