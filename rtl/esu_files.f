models/fakeram_256x64.v
models/fakeram_256x128.v
models/fakeram7_64x256.v
rtl/esu_sync.sv
rtl/esu_clock_mux.sv
rtl/esu_clock_gate.sv
rtl/esu_reset.sv
rtl/esu_sram_256x64.sv
rtl/esu_sram_256x128.sv
rtl/esu_sram_64x256.sv
rtl/esu_exp2_rom.sv
rtl/esu_recip_rom.sv
rtl/esu_lane_input.sv
rtl/esu_lane_queue.sv
rtl/esu_lane_scale.sv
rtl/esu_lane_accum.sv
rtl/esu_lane.sv
rtl/esu_ingress.sv
rtl/esu_desc_queue.sv
rtl/esu_lane_choice.sv
rtl/esu_balancer.sv
rtl/esu_router.sv
rtl/esu_merge.sv
rtl/esu_normalizer.sv
rtl/esu_settings.sv
rtl/esu_ring_node.sv
rtl/esu.sv
