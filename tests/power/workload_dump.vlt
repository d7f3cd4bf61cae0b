`verilator_config
// ==========================================================================
// workload_dump.vlt  dump scope: the top and its first lane
// ==========================================================================
tracing_off -scope "esu_tb.*"
tracing_on -scope "esu_tb.dut.*"
tracing_off -scope "esu_tb.dut.u_lane1.*"
tracing_off -scope "esu_tb.dut.u_lane2.*"
tracing_off -scope "esu_tb.dut.u_lane3.*"
