// ==========================================================================
// workload_dump.sv  value dump of the sustained workload run
// ==========================================================================

module workload_dump;
  string path;
  initial begin
    if (!$value$plusargs("vcd=%s", path)) path = "workload.vcd";
    $dumpfile(path);
    $dumpvars(0, esu_tb);
  end
endmodule

bind esu_tb workload_dump u_workload_dump ();
