rtl/esu_clock_gate.sv
tb/esu_tables_pkg.sv
rtl/esu_exp2_rom.sv
rtl/esu_sram_256x128.sv
rtl/esu_sram_256x64.sv
models/fakeram_256x128.v
models/fakeram_256x64.v
rtl/esu_lane_input.sv
rtl/esu_lane_queue.sv
rtl/esu_lane_scale.sv
rtl/esu_lane_accum.sv
rtl/esu_lane.sv
tests/unit/esu_lane_tb.sv
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
