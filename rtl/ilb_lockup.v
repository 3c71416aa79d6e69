// ============================================================================
// ilb_lockup.v: scan lockup latch wrapper
// ============================================================================

module ilb_lockup (
  input  clk,
  input  d,
  output q
);

  DLLx1_ASAP7_75t_R u_cell (
    .CLK (clk),
    .D   (d),
    .Q   (q)
  );

endmodule
