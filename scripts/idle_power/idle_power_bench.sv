// ---------------------------------------------------------------------------
// idle_power_bench.sv
// Workload testbench with a VCD window for power
// ---------------------------------------------------------------------------
`timescale 1ns/1ps
module idle_power_bench;

  paint_gen_tb bench ();

  real   dump_from_ns;
  real   dump_to_ns;
  string dump_file;

  // The dump runs on past its window by a few cycles so that the window's
  // end is covered, and then ends the run.
  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", dump_from_ns) ||
          !$value$plusargs("dump_to_ns=%f", dump_to_ns) || dump_to_ns <= dump_from_ns) begin
        $display("IDLE POWER FAIL dump window not given");
        $finish;
      end
      #(dump_from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(dump_to_ns - dump_from_ns + 30.0);
      $dumpflush;
      $display("IDLE POWER dump ended at %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
