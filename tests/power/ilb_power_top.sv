// ============================================================================
// ilb_power_top.sv: testbench wrapper that dumps activity windows
// ============================================================================

`timescale 1ns / 1ps

module ilb_power_top;

  ilb_tb tb ();

  // ==========================================================================
  // Test mode
  // ==========================================================================

  // The final netlists hold scan flip-flops, so a run with scan_en high would
  // measure shifting. The bench ties it low, and this keeps it so.
  always @(posedge tb.clk_core) begin
    if (tb.scan_en !== 1'b0) begin
      $error("POWER scan_en is %b at %0t", tb.scan_en, $time);
    end
  end

  // ==========================================================================
  // Activity dump
  // ==========================================================================

  // The bench itself may not write files, so the window is dumped from here.
  // With +dump_file the run ends at +dump_to_ns, because a dump switched
  // off part way leaves x values that the power tool reads as toggles.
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
      $dumpvars(dump_depth, tb.dut);
      #((dump_to_ns - dump_from_ns) * 1ns);
      $dumpflush;
      $display("POWER dump %s %0.1f %0.1f", dump_file, dump_from_ns, dump_to_ns);
      $finish;
    end
  end

endmodule
