--timescale 1ps/100fs
rtl/esu_sync.sv
rtl/esu_reset.sv
rtl/esu_ring_node.sv
rtl/esu_settings.sv
tests/unit/esu_ring_tb.sv
