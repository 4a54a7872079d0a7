module workload_dump;
  string file;

  initial begin
    if (!$value$plusargs("saif=%s", file)) file = "workload.saif";
    $dumpfile(file);
    $dumpvars(0, ldpc_decoder_tb.dut);
  end
endmodule

bind ldpc_decoder_tb workload_dump u_workload_dump ();
