rtl/esu_clock_gate.sv
rtl/esu_sram_64x256.sv
models/fakeram7_64x256.v
rtl/esu_recip_rom.sv
rtl/esu_merge.sv
rtl/esu_normalizer.sv
tests/unit/esu_back_ref_pkg.sv
tests/unit/esu_back_tb.sv
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
