rtl/bme_pkg.sv
rtl/bme_sync.sv
rtl/bme_reset_sync.sv
rtl/bme_clock_gate.sv
rtl/bme_sram.sv
rtl/bme_bank.sv
rtl/bme_fill.sv
rtl/bme_aligner.sv
rtl/bme_pe_array.sv
rtl/bme_adder_tree.sv
rtl/bme_compare.sv
rtl/bme_config.sv
rtl/bme_config_core.sv
rtl/bme_sequencer.sv
rtl/propus_bme.sv
model/bme_model.sv
model/fakeram7_64x256.sv
tb/bme_bench_pkg.sv
tb/propus_bme_tb.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
