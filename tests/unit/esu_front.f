rtl/esu_clock_gate.sv
rtl/esu_ingress.sv
rtl/esu_lane_choice.sv
rtl/esu_desc_queue.sv
rtl/esu_balancer.sv
rtl/esu_router.sv
rtl/esu_sram_256x64.sv
models/fakeram_256x64.v
tests/unit/esu_front_tb.sv
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
