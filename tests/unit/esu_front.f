rtl/esu_ingress.sv
rtl/esu_lane_choice.sv
rtl/esu_desc_queue.sv
rtl/esu_balancer.sv
rtl/esu_router.sv
rtl/esu_sram_256x64.sv
models/fakeram_256x64.v
tests/unit/esu_front_tb.sv
