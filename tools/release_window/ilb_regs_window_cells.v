// ============================================================================
// ilb_regs_window_cells.v: the same window around the register block netlist
// ============================================================================

// The logic of ilb_regs_window.v in kit cells. Every flip-flop has QN
// alone: select_delay2 and reset_delay2 take QN of the stage before and so
// hold the value of two cycles before, and the others are read through an
// inverter or a NOR.
module ilb_regs_window (clk, reset_n, scan_en, access_offered, access_write, access_address, access_write_data, reply_valid, reply_read_data, sent_count, cfgbus_select, cfgbus_write, cfgbus_address, cfgbus_write_data, answer_allowed, cfgbus_read_data);
  input clk;
  input reset_n;
  input scan_en;
  input access_offered;
  input access_write;
  input [11:0] access_address;
  input [31:0] access_write_data;
  output reply_valid;
  output [31:0] reply_read_data;
  input [11:0] sent_count;
  output [7:0] cfgbus_select;
  output [7:0] cfgbus_write;
  output [39:0] cfgbus_address;
  output [255:0] cfgbus_write_data;
  input [7:0] answer_allowed;
  input [255:0] cfgbus_read_data;
  wire block_reset_q_n;
  wire block_reset_n;
  wire access_valid_d;
  wire access_valid_n;
  wire access_valid;
  wire reply_wait;
  wire reply_wait_n;
  wire reply_wait_set;
  wire reply_valid_n;
  wire reply_wait_d;
  wire reset_delay1_n;
  wire reset_delay1;
  wire reset_delay2;
  wire answer_reset;
  wire answer_reset_n;
  wire [7:0] delay1_n;
  wire [7:0] delay2;
  wire [7:0] chosen_n;
  wire [7:0] answer_open;
  wire [7:0] read_valid;

  DFFHQNx1_ASAP7_75t_R \block_reset_n_reg  (
    .QN(block_reset_q_n),
    .CLK(clk),
    .D(reset_n)
  );
  INVx1_ASAP7_75t_R \block_reset_inv  (
    .Y(block_reset_n),
    .A(block_reset_q_n)
  );
  AND4x1_ASAP7_75t_R \access_valid_d  (
    .Y(access_valid_d),
    .A(block_reset_n),
    .B(access_offered),
    .C(access_valid_n),
    .D(reply_wait_n)
  );
  DFFHQNx1_ASAP7_75t_R \access_valid_reg  (
    .QN(access_valid_n),
    .CLK(clk),
    .D(access_valid_d)
  );
  INVx1_ASAP7_75t_R \access_valid_inv  (
    .Y(access_valid),
    .A(access_valid_n)
  );
  INVx1_ASAP7_75t_R \reply_wait_inv  (
    .Y(reply_wait),
    .A(reply_wait_n)
  );
  OR2x2_ASAP7_75t_R \reply_wait_or  (
    .Y(reply_wait_set),
    .A(access_valid),
    .B(reply_wait)
  );
  INVx1_ASAP7_75t_R \reply_inv  (
    .Y(reply_valid_n),
    .A(reply_valid)
  );
  AND3x1_ASAP7_75t_R \reply_wait_d  (
    .Y(reply_wait_d),
    .A(block_reset_n),
    .B(reply_wait_set),
    .C(reply_valid_n)
  );
  DFFHQNx1_ASAP7_75t_R \reply_wait_reg  (
    .QN(reply_wait_n),
    .CLK(clk),
    .D(reply_wait_d)
  );
  DFFHQNx1_ASAP7_75t_R \reset_delay1_reg  (
    .QN(reset_delay1_n),
    .CLK(clk),
    .D(block_reset_n)
  );
  DFFHQNx1_ASAP7_75t_R \reset_delay2_reg  (
    .QN(reset_delay2),
    .CLK(clk),
    .D(reset_delay1_n)
  );
  INVx1_ASAP7_75t_R \reset_delay1_inv  (
    .Y(reset_delay1),
    .A(reset_delay1_n)
  );
  AND2x2_ASAP7_75t_R \answer_reset  (
    .Y(answer_reset),
    .A(reset_delay1),
    .B(reset_delay2)
  );
  DFFHQNx1_ASAP7_75t_R \select_delay1_reg[0]  (
    .QN(delay1_n[0]),
    .CLK(clk),
    .D(cfgbus_select[0])
  );
  DFFHQNx1_ASAP7_75t_R \select_delay2_reg[0]  (
    .QN(delay2[0]),
    .CLK(clk),
    .D(delay1_n[0])
  );
  DFFHQNx1_ASAP7_75t_R \answer_chosen_reg[0]  (
    .QN(chosen_n[0]),
    .CLK(clk),
    .D(answer_allowed[0])
  );
  NOR2xp33_ASAP7_75t_R \answer_blocked[0]  (
    .Y(answer_open[0]),
    .A(chosen_n[0]),
    .B(answer_reset_n)
  );
  AND2x2_ASAP7_75t_R \answer[0]  (
    .Y(read_valid[0]),
    .A(answer_open[0]),
    .B(delay2[0])
  );
  DFFHQNx1_ASAP7_75t_R \select_delay1_reg[1]  (
    .QN(delay1_n[1]),
    .CLK(clk),
    .D(cfgbus_select[1])
  );
  DFFHQNx1_ASAP7_75t_R \select_delay2_reg[1]  (
    .QN(delay2[1]),
    .CLK(clk),
    .D(delay1_n[1])
  );
  DFFHQNx1_ASAP7_75t_R \answer_chosen_reg[1]  (
    .QN(chosen_n[1]),
    .CLK(clk),
    .D(answer_allowed[1])
  );
  NOR2xp33_ASAP7_75t_R \answer_blocked[1]  (
    .Y(answer_open[1]),
    .A(chosen_n[1]),
    .B(answer_reset_n)
  );
  AND2x2_ASAP7_75t_R \answer[1]  (
    .Y(read_valid[1]),
    .A(answer_open[1]),
    .B(delay2[1])
  );
  DFFHQNx1_ASAP7_75t_R \select_delay1_reg[2]  (
    .QN(delay1_n[2]),
    .CLK(clk),
    .D(cfgbus_select[2])
  );
  DFFHQNx1_ASAP7_75t_R \select_delay2_reg[2]  (
    .QN(delay2[2]),
    .CLK(clk),
    .D(delay1_n[2])
  );
  DFFHQNx1_ASAP7_75t_R \answer_chosen_reg[2]  (
    .QN(chosen_n[2]),
    .CLK(clk),
    .D(answer_allowed[2])
  );
  NOR2xp33_ASAP7_75t_R \answer_blocked[2]  (
    .Y(answer_open[2]),
    .A(chosen_n[2]),
    .B(answer_reset_n)
  );
  AND2x2_ASAP7_75t_R \answer[2]  (
    .Y(read_valid[2]),
    .A(answer_open[2]),
    .B(delay2[2])
  );
  DFFHQNx1_ASAP7_75t_R \select_delay1_reg[3]  (
    .QN(delay1_n[3]),
    .CLK(clk),
    .D(cfgbus_select[3])
  );
  DFFHQNx1_ASAP7_75t_R \select_delay2_reg[3]  (
    .QN(delay2[3]),
    .CLK(clk),
    .D(delay1_n[3])
  );
  DFFHQNx1_ASAP7_75t_R \answer_chosen_reg[3]  (
    .QN(chosen_n[3]),
    .CLK(clk),
    .D(answer_allowed[3])
  );
  NOR2xp33_ASAP7_75t_R \answer_blocked[3]  (
    .Y(answer_open[3]),
    .A(chosen_n[3]),
    .B(answer_reset_n)
  );
  AND2x2_ASAP7_75t_R \answer[3]  (
    .Y(read_valid[3]),
    .A(answer_open[3]),
    .B(delay2[3])
  );
  DFFHQNx1_ASAP7_75t_R \select_delay1_reg[4]  (
    .QN(delay1_n[4]),
    .CLK(clk),
    .D(cfgbus_select[4])
  );
  DFFHQNx1_ASAP7_75t_R \select_delay2_reg[4]  (
    .QN(delay2[4]),
    .CLK(clk),
    .D(delay1_n[4])
  );
  DFFHQNx1_ASAP7_75t_R \answer_chosen_reg[4]  (
    .QN(chosen_n[4]),
    .CLK(clk),
    .D(answer_allowed[4])
  );
  NOR2xp33_ASAP7_75t_R \answer_blocked[4]  (
    .Y(answer_open[4]),
    .A(chosen_n[4]),
    .B(answer_reset_n)
  );
  AND2x2_ASAP7_75t_R \answer[4]  (
    .Y(read_valid[4]),
    .A(answer_open[4]),
    .B(delay2[4])
  );
  DFFHQNx1_ASAP7_75t_R \select_delay1_reg[5]  (
    .QN(delay1_n[5]),
    .CLK(clk),
    .D(cfgbus_select[5])
  );
  DFFHQNx1_ASAP7_75t_R \select_delay2_reg[5]  (
    .QN(delay2[5]),
    .CLK(clk),
    .D(delay1_n[5])
  );
  DFFHQNx1_ASAP7_75t_R \answer_chosen_reg[5]  (
    .QN(chosen_n[5]),
    .CLK(clk),
    .D(answer_allowed[5])
  );
  NOR2xp33_ASAP7_75t_R \answer_blocked[5]  (
    .Y(answer_open[5]),
    .A(chosen_n[5]),
    .B(answer_reset_n)
  );
  AND2x2_ASAP7_75t_R \answer[5]  (
    .Y(read_valid[5]),
    .A(answer_open[5]),
    .B(delay2[5])
  );
  DFFHQNx1_ASAP7_75t_R \select_delay1_reg[6]  (
    .QN(delay1_n[6]),
    .CLK(clk),
    .D(cfgbus_select[6])
  );
  DFFHQNx1_ASAP7_75t_R \select_delay2_reg[6]  (
    .QN(delay2[6]),
    .CLK(clk),
    .D(delay1_n[6])
  );
  DFFHQNx1_ASAP7_75t_R \answer_chosen_reg[6]  (
    .QN(chosen_n[6]),
    .CLK(clk),
    .D(answer_allowed[6])
  );
  NOR2xp33_ASAP7_75t_R \answer_blocked[6]  (
    .Y(answer_open[6]),
    .A(chosen_n[6]),
    .B(answer_reset_n)
  );
  AND2x2_ASAP7_75t_R \answer[6]  (
    .Y(read_valid[6]),
    .A(answer_open[6]),
    .B(delay2[6])
  );
  DFFHQNx1_ASAP7_75t_R \select_delay1_reg[7]  (
    .QN(delay1_n[7]),
    .CLK(clk),
    .D(cfgbus_select[7])
  );
  DFFHQNx1_ASAP7_75t_R \select_delay2_reg[7]  (
    .QN(delay2[7]),
    .CLK(clk),
    .D(delay1_n[7])
  );
  DFFHQNx1_ASAP7_75t_R \answer_chosen_reg[7]  (
    .QN(chosen_n[7]),
    .CLK(clk),
    .D(answer_allowed[7])
  );
  NOR2xp33_ASAP7_75t_R \answer_blocked[7]  (
    .Y(answer_open[7]),
    .A(chosen_n[7]),
    .B(answer_reset_n)
  );
  AND2x2_ASAP7_75t_R \answer[7]  (
    .Y(read_valid[7]),
    .A(answer_open[7]),
    .B(delay2[7])
  );
  INVx1_ASAP7_75t_R \answer_reset_inv  (
    .Y(answer_reset_n),
    .A(answer_reset)
  );

  ilb_regs u_regs (
    .clk(clk),
    .reset_n(block_reset_n),
    .scan_en(scan_en),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .reply_valid(reply_valid),
    .reply_read_data(reply_read_data),
    .sent_count(sent_count),
    .cfgbus_select(cfgbus_select),
    .cfgbus_write(cfgbus_write),
    .cfgbus_address(cfgbus_address),
    .cfgbus_write_data(cfgbus_write_data),
    .cfgbus_read_valid(read_valid),
    .cfgbus_read_data(cfgbus_read_data)
  );
endmodule
