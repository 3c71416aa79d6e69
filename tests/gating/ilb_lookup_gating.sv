// ============================================================================
// ilb_lookup_gating.sv: gating checker of the lane input registers
// ============================================================================

module ilb_lookup_gating (
  input         clk,
  input         reset_n,
  input         transfer,
  input [127:0] lane_key,
  input [127:0] lane_descriptor,
  input [127:0] input_key,
  input [127:0] input_descriptor
);

  wire armed;
  wire input_enable = u_input_gate.enable;

  ilb_gating_armed u_armed (.clk(clk), .reset_n(reset_n), .armed(armed));

  ilb_gating_compare #(.WIDTH(128), .NAME("u_input_gate input_key")) u_key (
    .clk(clk), .armed(armed), .enable(input_enable),
    .next_value(transfer ? lane_key : input_key), .value(input_key));

  ilb_gating_compare #(.WIDTH(128), .NAME("u_input_gate input_descriptor")) u_descriptor (
    .clk(clk), .armed(armed), .enable(input_enable),
    .next_value(transfer ? lane_descriptor : input_descriptor), .value(input_descriptor));

  // The registers have no load mux of their own, so they are also held to a
  // copy that loads on the ungated clock under the transfer condition.
  reg [127:0] reference_key;
  reg [127:0] reference_descriptor;
  reg         loaded = 1'b0;

  always @(posedge clk) begin
    if (transfer) begin
      reference_key <= lane_key;
      reference_descriptor <= lane_descriptor;
    end
    if (armed && transfer) begin
      loaded <= 1'b1;
    end
    if (loaded && (input_key !== reference_key || input_descriptor !== reference_descriptor)) begin
      $error("GATING FAIL u_input_gate: input registers 0x%0h / 0x%0h, loaded copy 0x%0h / 0x%0h",
             input_key, input_descriptor, reference_key, reference_descriptor);
    end
  end

  // closed cycles checked
  int closed = 0;

  always @(posedge clk) begin
    closed <= closed + int'(armed && !input_enable);
  end

  final $display("GATING CHECK %m: u_input_gate closed in %0d cycles", closed);

endmodule

bind ilb_lane_lookup ilb_lookup_gating u_gating_check (.*);
