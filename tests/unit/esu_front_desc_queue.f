rtl/esu_desc_queue.sv
rtl/esu_sram_256x64.sv
models/fakeram_256x64.v
tests/unit/esu_front_desc_queue_tb.sv
