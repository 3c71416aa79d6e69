// ============================================================================
// ilb_gating_compare.sv: held register against its ungated next value
// ============================================================================

module ilb_gating_compare #(
  parameter int    WIDTH = 1,
  parameter string NAME  = "register",
  parameter int    INDEX = -1
) (
  input             clk,
  input             armed,
  input             enable,
  input [WIDTH-1:0] next_value,
  input [WIDTH-1:0] value
);

  // next_value is what the register would load on the ungated clock, so a
  // closed gate must find it equal to the value held.
  always @(posedge clk) begin
    if (armed && !enable && next_value !== value) begin
      if (INDEX < 0) begin
        $error("GATING FAIL %s: held 0x%0h, ungated next 0x%0h", NAME, value, next_value);
      end else begin
        $error("GATING FAIL %s [%0d]: held 0x%0h, ungated next 0x%0h", NAME, INDEX, value, next_value);
      end
    end
  end

endmodule

// armed by the first complete reset
module ilb_gating_armed #(
  parameter int RESET_CYCLES = 8
) (
  input      clk,
  input      reset_n,
  output reg armed
);

  // The reset pipelines start from random values, and a short low spell
  // among them is no reset. Arming waits for the datasheet's minimum length.
  int low_cycles = 0;

  initial armed = 1'b0;

  always @(posedge clk) begin
    low_cycles <= reset_n ? 0 : low_cycles + 1;
    if (!reset_n && low_cycles + 1 >= RESET_CYCLES) begin
      armed <= 1'b1;
    end
  end

endmodule
