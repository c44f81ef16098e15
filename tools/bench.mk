# Testbench runs: `make bench` in Poppy, `make bench-verilator` in Verilator, and the same for
# the patched copies of release 1.2 (`make power-bench`, `make power-bench-verilator`) and of
# release 1.3 (`make handshake-bench`, `make handshake-bench-verilator`).
# Every run gets the functional core_clk period last, as sign-off appends it.

BENCH_DIR := $(or $(BUILD),build)/bench
BENCH_TOP := propus_bme_tb
BENCH_FILES := tb/bench.f
BENCH_SOURCES := $(wildcard rtl/*.sv model/*.sv tb/*.sv) $(BENCH_FILES)
BENCH_PERIOD_NS := 0.909

BENCH_RUNS := workload backpressure frame_order core_reset reg_reset weights fill_ahead \
              alignments registers fill_hold random_1 random_2

BENCH_ARGS_workload := +test=workload
BENCH_ARGS_backpressure := +test=backpressure
BENCH_ARGS_frame_order := +test=frame_order
BENCH_ARGS_core_reset := +test=core_reset
BENCH_ARGS_reg_reset := +test=reg_reset
BENCH_ARGS_weights := +test=weights
BENCH_ARGS_fill_ahead := +test=fill_ahead
BENCH_ARGS_alignments := +test=alignments
BENCH_ARGS_registers := +test=registers
BENCH_ARGS_fill_hold := +test=fill_hold
BENCH_ARGS_random_1 := +test=random +seed=1
BENCH_ARGS_random_2 := +test=random +seed=2 +reg_period_ns=0.613

# Tests that the testbench of release 1.1 adds
BENCH_ARGS_reg_ratios := +test=reg_ratios
BENCH_ARGS_clock_stops := +test=clock_stops
BENCH_ARGS_test_mode := +test=test_mode

# Tests that the testbench of release 1.3 adds
BENCH_ARGS_reg_reset_short := +test=reg_reset_short
BENCH_ARGS_reg_reset_short_slow := +test=reg_reset_short +reg_period_ns=97

# The file list names the kit's cell models through $FLOW_HOME.
BENCH_FLOW_CHECK := test -d "$$FLOW_HOME/platforms/asap7" || { echo "FLOW_HOME must hold the ASAP7 platform"; exit 1; }

# A run passes when its last line is BENCH PASS. The simulators' own closing lines start
# with "- " (Verilator) or "poppy: " and are skipped. The log stays for every run, and a
# stamp marks a pass.
define bench_verdict
grep -v '^- \|^poppy: ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' || { echo "$(notdir $(basename $(1))): $$(grep -v '^- \|^poppy: ' $(1) | tail -n 1)"; exit 1; }
endef

.PHONY: bench bench-verilator

# Poppy compiles and runs each run in one call.
bench: $(foreach run,$(BENCH_RUNS),$(BENCH_DIR)/poppy/$(run).pass)
	@echo "bench: all $(words $(BENCH_RUNS)) runs passed in Poppy"

$(BENCH_DIR)/poppy/%.pass: $(BENCH_SOURCES)
	@mkdir -p $(dir $@)
	@rm -f $@
	@$(BENCH_FLOW_CHECK)
	poppy sim -f $(BENCH_FILES) --top $(BENCH_TOP) --timescale 1ns/1ps $(BENCH_ARGS_$*) +period_ns=$(BENCH_PERIOD_NS) \
	  > $(basename $@).log 2>&1 || true
	@$(call bench_verdict,$(basename $@).log)
	@touch $@

# Verilator builds once and runs the binary for each run.
BENCH_BINARY := $(BENCH_DIR)/verilator/$(BENCH_TOP)

bench-verilator: $(foreach run,$(BENCH_RUNS),$(BENCH_DIR)/verilator/$(run).pass)
	@echo "bench-verilator: all $(words $(BENCH_RUNS)) runs passed in Verilator"

$(BENCH_BINARY): $(BENCH_SOURCES)
	@mkdir -p $(dir $@)
	@$(BENCH_FLOW_CHECK)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --Mdir $(BENCH_DIR)/verilator/obj -f $(BENCH_FILES) --top-module $(BENCH_TOP) -o ../$(BENCH_TOP) \
	  > $(BENCH_DIR)/verilator/build.log 2>&1

$(BENCH_DIR)/verilator/%.pass: $(BENCH_BINARY)
	@rm -f $@
	$(BENCH_BINARY) $(BENCH_ARGS_$*) +period_ns=$(BENCH_PERIOD_NS) > $(basename $@).log 2>&1 || true
	@$(call bench_verdict,$(basename $@).log)
	@touch $@

# Release 1.2's testbench in its patched copy, each test of eco/design-1.2.json in a run of its
# own
ifneq ($(POWER_SRC),)
POWER_BENCH_RUNS := $(BENCH_RUNS) reg_ratios clock_stops test_mode
POWER_BENCH_MAKE = $(MAKE) --no-print-directory -C $(POWER_SRC) -f $(CURDIR)/tools/bench.mk BUILD=$(CURDIR)/$(POWER_DIR) \
  BENCH_RUNS='$(POWER_BENCH_RUNS)'

.PHONY: power-bench power-bench-verilator

power-bench: $(POWER_DONE)
	$(POWER_BENCH_MAKE) bench

power-bench-verilator: $(POWER_DONE)
	$(POWER_BENCH_MAKE) bench-verilator
endif

# Release 1.3's testbench in its patched copy, with the short register reset runs
ifneq ($(HANDSHAKE_SRC),)
HANDSHAKE_BENCH_RUNS := $(BENCH_RUNS) reg_ratios clock_stops test_mode reg_reset_short reg_reset_short_slow
HANDSHAKE_BENCH_MAKE = $(MAKE) --no-print-directory -C $(HANDSHAKE_SRC) -f $(CURDIR)/tools/bench.mk \
  BUILD=$(CURDIR)/$(HANDSHAKE_DIR) BENCH_RUNS='$(HANDSHAKE_BENCH_RUNS)'

.PHONY: handshake-bench handshake-bench-verilator

handshake-bench: $(HANDSHAKE_DONE)
	$(HANDSHAKE_BENCH_MAKE) bench

handshake-bench-verilator: $(HANDSHAKE_DONE)
	$(HANDSHAKE_BENCH_MAKE) bench-verilator
endif
