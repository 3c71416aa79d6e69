// ============================================================================
// ilb_selector_gating.sv: gating checker of the settle gate
// ============================================================================

module ilb_selector_gating (
  input        clk,
  input        reset_n,
  input [15:0] report_used,
  input [15:0] charged_reg,
  input [15:0] offer_charged,
  input [15:0] delayed_charged [1:2],
  input [31:0] delayed_pipe [1:2],
  input [15:0] settle_charged_pipe [0:3],
  input [15:0] settle_uncharged,
  input [11:0] sent_new_arrival,
  input [11:0] sent_new_delay [2:2],
  input [12:0] pending [0:3],
  input [12:0] pending_next [0:3],
  input [4:0]  charged_count [0:3],
  input [4:0]  charged_count_delay [1:3][0:3],
  input [1:0]  residue_four [0:15],
  input [1:0]  residue_three [0:15],
  input [1:0]  residue_four_next [0:15],
  input [1:0]  residue_three_next [0:15]
);

  wire armed;
  wire enable = u_settle_gate.enable;

  ilb_gating_armed u_armed (.clk(clk), .reset_n(reset_n), .armed(armed));

  // offer record
  ilb_gating_compare #(.WIDTH(64), .NAME("u_settle_gate charged_reg, offer_charged, delayed_charged")) u_record (
    .clk(clk), .armed(armed), .enable(enable),
    .next_value(reset_n ? {report_used, charged_reg, offer_charged, delayed_charged[1]} : 64'd0),
    .value({charged_reg, offer_charged, delayed_charged[1], delayed_charged[2]}));

  ilb_gating_compare #(.WIDTH(16), .NAME("u_settle_gate settle_uncharged")) u_uncharged (
    .clk(clk), .armed(armed), .enable(enable),
    .next_value(reset_n ? ~delayed_charged[2] : 16'd0), .value(settle_uncharged));

  ilb_gating_compare #(.WIDTH(12), .NAME("u_settle_gate sent_new_delay[2]")) u_sent (
    .clk(clk), .armed(armed), .enable(enable),
    .next_value(reset_n ? sent_new_arrival : 12'd0), .value(sent_new_delay[2]));

  // per pipe
  genvar pipe;
  genvar lane;
  genvar stage;
  generate
    for (pipe = 0; pipe < 4; pipe = pipe + 1) begin : pipe_check
      wire [15:0] charged_next;

      for (lane = 0; lane < 16; lane = lane + 1) begin : lane_bit
        assign charged_next[lane] = delayed_charged[2][lane] & (delayed_pipe[2][2 * lane +: 2] == pipe);
      end

      ilb_gating_compare #(.WIDTH(16), .NAME("u_settle_gate settle_charged_pipe"), .INDEX(pipe)) u_charged (
        .clk(clk), .armed(armed), .enable(enable),
        .next_value(reset_n ? charged_next : 16'd0), .value(settle_charged_pipe[pipe]));

      ilb_gating_compare #(.WIDTH(13), .NAME("u_settle_gate pending"), .INDEX(pipe)) u_pending (
        .clk(clk), .armed(armed), .enable(enable),
        .next_value(reset_n ? pending_next[pipe] : 13'd0), .value(pending[pipe]));

      ilb_gating_compare #(.WIDTH(5), .NAME("u_settle_gate charged_count_delay[1]"), .INDEX(pipe)) u_delay_first (
        .clk(clk), .armed(armed), .enable(enable),
        .next_value(reset_n ? charged_count[pipe] : 5'd0), .value(charged_count_delay[1][pipe]));

      for (stage = 2; stage < 4; stage = stage + 1) begin : delay_stage
        ilb_gating_compare #(.WIDTH(5), .NAME("u_settle_gate charged_count_delay[2:3]"), .INDEX(pipe)) u_delay (
          .clk(clk), .armed(armed), .enable(enable),
          .next_value(reset_n ? charged_count_delay[stage - 1][pipe] : 5'd0), .value(charged_count_delay[stage][pipe]));
      end
    end

    // rotation residues
    for (lane = 0; lane < 16; lane = lane + 1) begin : lane_check
      ilb_gating_compare #(.WIDTH(4), .NAME("u_settle_gate residue_four, residue_three"), .INDEX(lane)) u_residue (
        .clk(clk), .armed(armed), .enable(enable),
        .next_value(reset_n ? {residue_four_next[lane], residue_three_next[lane]} : {2'(lane % 4), 2'(lane % 3)}),
        .value({residue_four[lane], residue_three[lane]}));
    end
  endgenerate

  // closed cycles checked
  int closed = 0;

  always @(posedge clk) begin
    closed <= closed + int'(armed && !enable);
  end

  final $display("GATING CHECK %m: u_settle_gate closed in %0d cycles", closed);

endmodule

bind ilb_selector ilb_selector_gating u_gating_check (.*);
