// ============================================================================
// ilb_tick.v: tick prescaler and flowlet time counter
// ============================================================================

module ilb_tick (
  input             clk,
  input             reset_n,
  input      [3:0]  tick_shift,
  output reg [13:0] tick_now,
  output reg        tick_pulse
);

  reg [14:0] prescaler;
  reg [14:0] terminal_count;

  wire tick_due = (prescaler == terminal_count);

  // prescaler
  always @(posedge clk) begin
    if (!reset_n) begin
      prescaler <= 15'd0;
    end else if (tick_due) begin
      prescaler <= 15'd0;
    end else begin
      prescaler <= prescaler + 15'd1;
    end
  end

  // tick length, taken at each tick
  always @(posedge clk) begin
    if (!reset_n) begin
      terminal_count <= 15'h00FF;
    end else if (tick_due) begin
      terminal_count <= ~(15'h7FFF << tick_shift);
    end
  end

  // tick count and pulse
  always @(posedge clk) begin
    if (!reset_n) begin
      tick_now <= 14'd0;
      tick_pulse <= 1'b0;
    end else begin
      tick_pulse <= tick_due;
      if (tick_due) begin
        tick_now <= tick_now + 14'd1;
      end
    end
  end

endmodule
