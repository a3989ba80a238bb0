// Activity dump around the testbench

`timescale 1ns/1ps

module activity_harness;

  jhansi_ppe_tb bench ();

  string dump_file;
  real from_ns;
  real to_ns;

  // Dump the design's own nets over the window, then stop the run
  initial begin
    if (!$value$plusargs("dump_file=%s", dump_file) || !$value$plusargs("dump_from_ns=%f", from_ns) ||
        !$value$plusargs("dump_to_ns=%f", to_ns)) begin
      $display("ACTIVITY FAIL: give +dump_file, +dump_from_ns and +dump_to_ns");
      $finish;
    end
    if (to_ns <= from_ns) begin
      $display("ACTIVITY FAIL: empty window %0.3f to %0.3f ns", from_ns, to_ns);
      $finish;
    end
    $dumpfile(dump_file);
    #(from_ns);
    $display("ACTIVITY dump from %0.3f ns", $realtime);
    $dumpvars(1, bench.dut);
    #(to_ns - from_ns);
    $dumpflush;
    $display("ACTIVITY dump to %0.3f ns", $realtime);
    $finish;
  end

endmodule
