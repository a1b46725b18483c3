// ============================================================================
// workload_dump.sv : value dump of a window of the workload
// ============================================================================

module workload_dump;

  timeunit 1ns;
  timeprecision 1ps;

  real start_ns  = 150000.0;
  real length_ns = 150000.0;
  string file    = "workload.vcd";

  initial begin
    void'($value$plusargs("dump_start_ns=%f", start_ns));
    void'($value$plusargs("dump_length_ns=%f", length_ns));
    void'($value$plusargs("dump_file=%s", file));

    // The dump opens at the window, since the power tool averages over the
    // whole time span of the file.
    #(start_ns * 1ns);
    $dumpfile(file);
`ifdef WORKLOAD_DUMP_TOP
    $dumpvars(0, diveq_tb.dut);
`else
    $dumpvars(0, diveq_tb.dut.u_slice0);
`endif
    $display("DUMP START %0.3f", $realtime);

    // The run stops with the window. Left running, the dump would close at
    // the end of the bench and stretch the span that the rates are taken on.
    #(length_ns * 1ns);
    $dumpflush;
    $display("DUMP END %0.3f", $realtime);
    $finish;
  end

endmodule

bind diveq_tb workload_dump u_workload_dump ();
