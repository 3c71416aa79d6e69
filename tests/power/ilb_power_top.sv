// ============================================================================
// ilb_power_top.sv: testbench wrapper that dumps activity windows
// ============================================================================

`timescale 1ns / 1ps

module ilb_power_top;

  ilb_tb tb ();

  // ==========================================================================
  // Activity dump
  // ==========================================================================

  // The bench itself may not write files, so the window is dumped from here.
  // With +dump_file the run ends at +dump_to_ns, because a dump switched
  // off part way leaves x values that the power tool reads as toggles.
  // +dump_groups limits the dump to the eight partitions.
  string dump_file;
  real   dump_from_ns = 0.0;
  real   dump_to_ns = 0.0;
  int    dump_depth = 0;

  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      void'($value$plusargs("dump_from_ns=%f", dump_from_ns));
      void'($value$plusargs("dump_to_ns=%f", dump_to_ns));
      void'($value$plusargs("dump_depth=%d", dump_depth));
      #(dump_from_ns * 1ns);
      $dumpfile(dump_file);
      if ($test$plusargs("dump_groups")) begin
        $dumpvars(dump_depth, tb.dut.u_group0);
        $dumpvars(dump_depth, tb.dut.u_group1);
        $dumpvars(dump_depth, tb.dut.u_group2);
        $dumpvars(dump_depth, tb.dut.u_group3);
        $dumpvars(dump_depth, tb.dut.u_group4);
        $dumpvars(dump_depth, tb.dut.u_group5);
        $dumpvars(dump_depth, tb.dut.u_group6);
        $dumpvars(dump_depth, tb.dut.u_group7);
      end else begin
        $dumpvars(dump_depth, tb.dut);
      end
      #((dump_to_ns - dump_from_ns) * 1ns);
      $dumpflush;
      $display("POWER dump %s %0.1f %0.1f", dump_file, dump_from_ns, dump_to_ns);
      $finish;
    end
  end

endmodule
