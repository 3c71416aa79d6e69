// ============================================================================
// ilb_scheduler_gating.sv: gating checker of the queue and pop gates
// ============================================================================

module ilb_scheduler_gating (
  input        clk,
  input        reset_n,
  input [3:0]  queue_clock_enable,
  input [63:0] push_match,
  input [63:0] pop_match,
  input [15:0] pop_valid,
  input [31:0] pop_pipe,
  input [15:0] first_take,
  input [31:0] pop_rank,
  input [7:0]  first_count,
  input [31:0] pop_slot,
  input [15:0] pop_valid_reg,
  input [31:0] pop_pipe_reg,
  input [15:0] pop_first_reg,
  input [31:0] pop_rank_reg,
  input [7:0]  first_count_reg,
  input [15:0] slot_valid_delay [1:3],
  input [31:0] slot_pipe_delay [1:3],
  input [31:0] slot_number_delay [1:3]
);

  wire armed;
  wire pop_enable = u_pop_gate.enable;

  ilb_gating_armed u_armed (.clk(clk), .reset_n(reset_n), .armed(armed));

  // queue counts
  genvar queue;
  generate
    for (queue = 0; queue < 64; queue = queue + 1) begin : queue_check
      wire enable = queue_group[queue / 16].u_queue_gate.enable;

      ilb_gating_compare #(.WIDTH(7), .NAME("u_queue_gate count_before"), .INDEX(queue)) u_count (
        .clk(clk), .armed(armed), .enable(enable),
        .next_value(reset_n ? count[queue].u_queue.count_now : 7'd0), .value(count[queue].u_queue.count_before));

      ilb_gating_compare #(.WIDTH(2), .NAME("u_queue_gate push_before, pop_before"), .INDEX(queue)) u_flags (
        .clk(clk), .armed(armed), .enable(enable),
        .next_value(reset_n ? {push_match[queue], pop_match[queue]} : 2'b00),
        .value({count[queue].u_queue.push_before, count[queue].u_queue.pop_before}));
    end
  endgenerate

  // pop registers
  ilb_gating_compare #(.WIDTH(16), .NAME("u_pop_gate pop_valid_reg")) u_pop_valid (
    .clk(clk), .armed(armed), .enable(pop_enable),
    .next_value(reset_n ? pop_valid : 16'd0), .value(pop_valid_reg));

  ilb_gating_compare #(.WIDTH(88), .NAME("u_pop_gate pop_pipe_reg, pop_first_reg, pop_rank_reg, first_count_reg")) u_pop (
    .clk(clk), .armed(armed), .enable(pop_enable),
    .next_value({pop_pipe, first_take, pop_rank, first_count}),
    .value({pop_pipe_reg, pop_first_reg, pop_rank_reg, first_count_reg}));

  // slot delay
  ilb_gating_compare #(.WIDTH(48), .NAME("u_pop_gate slot_valid_delay")) u_slot_valid (
    .clk(clk), .armed(armed), .enable(pop_enable),
    .next_value(reset_n ? {slot_valid_delay[2], slot_valid_delay[1], pop_valid_reg} : 48'd0),
    .value({slot_valid_delay[3], slot_valid_delay[2], slot_valid_delay[1]}));

  ilb_gating_compare #(.WIDTH(192), .NAME("u_pop_gate slot_pipe_delay, slot_number_delay")) u_slot (
    .clk(clk), .armed(armed), .enable(pop_enable),
    .next_value({slot_pipe_delay[2], slot_pipe_delay[1], pop_pipe_reg, slot_number_delay[2], slot_number_delay[1], pop_slot}),
    .value({slot_pipe_delay[3], slot_pipe_delay[2], slot_pipe_delay[1], slot_number_delay[3], slot_number_delay[2], slot_number_delay[1]}));

  // closed cycles checked
  int queue_closed [4] = '{0, 0, 0, 0};
  int pop_closed = 0;

  always @(posedge clk) begin
    for (int group = 0; group < 4; group++) begin
      queue_closed[group] <= queue_closed[group] + int'(armed && !queue_clock_enable[group]);
    end
    pop_closed <= pop_closed + int'(armed && !pop_enable);
  end

  final $display("GATING CHECK %m: u_queue_gate closed in %0d/%0d/%0d/%0d cycles, u_pop_gate in %0d",
                 queue_closed[0], queue_closed[1], queue_closed[2], queue_closed[3], pop_closed);

endmodule

bind ilb_scheduler ilb_scheduler_gating u_gating_check (.*);
