--timescale 1ps/1ps
tests/trace/esu_trace_tb.sv
