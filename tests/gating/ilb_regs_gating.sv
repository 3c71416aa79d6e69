// ============================================================================
// ilb_regs_gating.sv: gating checker of the register block gates
// ============================================================================

module ilb_regs_gating (
  input         clk,
  input         reset_n,
  input         access_valid,
  input         access_write,
  input [11:0]  access_address,
  input [31:0]  access_write_data,
  input         top_space,
  input         address_sent,
  input [1:0]   sent_pipe,
  input         sent_high,
  input         write_gap,
  input         write_tick,
  input         bus_start,
  input         bus_waiting,
  input         bus_done,
  input         local_reply,
  input [4:0]   group_offset,
  input [7:0]   start_select,
  input [31:0]  local_read_data,
  input [11:0]  sent_count_in,
  input [255:0] sent_total,
  input [12:0]  gap,
  input [3:0]   tick_shift,
  input [31:0]  scratch,
  input [31:0]  snapshot,
  input [7:0]   select_stage0,
  input         write_stage0,
  input [4:0]   address_stage0,
  input [31:0]  data_stage0,
  input [7:0]   select_stage1,
  input         write_stage1,
  input [4:0]   address_stage1,
  input [31:0]  data_stage1,
  input [7:0]   cfgbus_read_valid,
  input [255:0] cfgbus_read_data,
  input [7:0]   answer_valid,
  input [255:0] answer_data,
  input [7:0]   return_valid2,
  input [31:0]  return_data2_west,
  input [31:0]  return_data2_east,
  input [7:0]   return_valid3,
  input [31:0]  return_data3,
  input [7:0]   expected,
  input [7:0]   answered,
  input [7:0]   answered_now,
  input [31:0]  reply_data_out
);

  wire armed;
  wire access_enable = u_access_gate.enable;
  wire count_enable = u_count_gate.enable;

  ilb_gating_armed u_armed (.clk(clk), .reset_n(reset_n), .armed(armed));

  // SENT totals
  genvar pipe;
  generate
    for (pipe = 0; pipe < 4; pipe = pipe + 1) begin : sent_check
      ilb_gating_compare #(.WIDTH(64), .NAME("u_count_gate sent_total"), .INDEX(pipe)) u_total (
        .clk(clk), .armed(armed), .enable(count_enable),
        .next_value(reset_n ? sent_total[64 * pipe +: 64] + {61'd0, sent_count_in[3 * pipe +: 3]} : 64'd0),
        .value(sent_total[64 * pipe +: 64]));
    end
  endgenerate

  // top registers
  wire        top_write = access_valid && access_write && top_space;
  wire [12:0] gap_next = !reset_n ? 13'h0100 : (top_write && access_address[7:0] == 8'h01) ? access_write_data[12:0] : gap;
  wire [3:0]  tick_next = !reset_n ? 4'h8 : (top_write && access_address[7:0] == 8'h02) ? access_write_data[3:0] : tick_shift;
  wire [31:0] scratch_next = !reset_n ? 32'd0 : (top_write && access_address[7:0] == 8'h03) ? access_write_data : scratch;
  wire [31:0] snapshot_next = !reset_n ? 32'd0 :
                              (access_valid && !access_write && address_sent && !sent_high) ? sent_total[64 * sent_pipe + 32 +: 32] : snapshot;

  ilb_gating_compare #(.WIDTH(81), .NAME("u_access_gate gap, tick_shift, scratch, snapshot")) u_top (
    .clk(clk), .armed(armed), .enable(access_enable),
    .next_value({gap_next, tick_next, scratch_next, snapshot_next}), .value({gap, tick_shift, scratch, snapshot}));

  // bus stages 0 and 1
  wire [4:0]  address_start = write_gap ? 5'h02 : write_tick ? 5'h03 : group_offset;
  wire [31:0] data_start = write_gap ? {19'd0, access_write_data[12:0]} : write_tick ? {28'd0, access_write_data[3:0]} : access_write_data;
  wire [37:0] command0_next = bus_start ? {access_write, address_start, data_start} : {write_stage0, address_stage0, data_stage0};
  wire [37:0] command1_next = (select_stage0 != 8'd0) ? {write_stage0, address_stage0, data_stage0} : {write_stage1, address_stage1, data_stage1};

  ilb_gating_compare #(.WIDTH(16), .NAME("u_access_gate select_stage0, select_stage1")) u_select (
    .clk(clk), .armed(armed), .enable(access_enable),
    .next_value(reset_n ? {bus_start ? start_select : 8'd0, select_stage0} : 16'd0), .value({select_stage0, select_stage1}));

  ilb_gating_compare #(.WIDTH(76), .NAME("u_access_gate bus stage 0 and 1 commands")) u_command (
    .clk(clk), .armed(armed), .enable(access_enable),
    .next_value({command0_next, command1_next}),
    .value({write_stage0, address_stage0, data_stage0, write_stage1, address_stage1, data_stage1}));

  // return stages 2 and 3
  wire [31:0] west_next = answer_data[31:0] | answer_data[63:32] | answer_data[95:64] | answer_data[127:96];
  wire [31:0] east_next = answer_data[159:128] | answer_data[191:160] | answer_data[223:192] | answer_data[255:224];

  ilb_gating_compare #(.WIDTH(16), .NAME("u_access_gate return_valid2, return_valid3")) u_return_valid (
    .clk(clk), .armed(armed), .enable(access_enable),
    .next_value(reset_n ? {answer_valid, return_valid2} : 16'd0), .value({return_valid2, return_valid3}));

  ilb_gating_compare #(.WIDTH(96), .NAME("u_access_gate return_data2_west, return_data2_east, return_data3")) u_return_data (
    .clk(clk), .armed(armed), .enable(access_enable),
    .next_value({west_next, east_next, return_data2_west | return_data2_east}),
    .value({return_data2_west, return_data2_east, return_data3}));

  // reply
  wire [7:0]  expected_next = !reset_n ? 8'd0 : bus_start ? start_select : expected;
  wire [7:0]  answered_next = (!reset_n || bus_start || bus_done) ? 8'd0 : bus_waiting ? answered_now : answered;
  wire [31:0] reply_next = !reset_n ? 32'd0 : local_reply ? local_read_data : bus_done ? return_data3 : reply_data_out;

  ilb_gating_compare #(.WIDTH(48), .NAME("u_access_gate expected, answered, reply_data_out")) u_reply (
    .clk(clk), .armed(armed), .enable(access_enable),
    .next_value({expected_next, answered_next, reply_next}), .value({expected, answered, reply_data_out}));

  // stage 2 and return stage 1 of each partition
  genvar group;
  generate
    for (group = 0; group < 8; group = group + 1) begin : stage_check
      wire enable = bus_out[group].u_stage_gate.enable;
      wire [38:0] held = {bus_out[group].select_stage2, bus_out[group].write_stage2, bus_out[group].address_stage2, bus_out[group].data_stage2};
      wire [37:0] command_next = select_stage1[group] ? {write_stage1, address_stage1, data_stage1} : held[37:0];
      wire [32:0] answer_next = {reset_n && cfgbus_read_valid[group], cfgbus_read_valid[group] ? cfgbus_read_data[32 * group +: 32] : 32'd0};

      ilb_gating_compare #(.WIDTH(39), .NAME("u_stage_gate *_stage2"), .INDEX(group)) u_stage2 (
        .clk(clk), .armed(armed), .enable(enable),
        .next_value({reset_n && select_stage1[group], command_next}), .value(held));

      ilb_gating_compare #(.WIDTH(33), .NAME("u_stage_gate return_*1"), .INDEX(group)) u_return1 (
        .clk(clk), .armed(armed), .enable(enable),
        .next_value(answer_next), .value({answer_valid[group], answer_data[32 * group +: 32]}));
    end
  endgenerate

  // closed cycles checked
  int access_closed = 0;
  int count_closed = 0;
  int stage_closed = 0;

  always @(posedge clk) begin
    access_closed <= access_closed + int'(armed && !access_enable);
    count_closed <= count_closed + int'(armed && !count_enable);
    stage_closed <= stage_closed + int'(armed && !bus_out[0].u_stage_gate.enable);
  end

  final $display("GATING CHECK %m: u_access_gate closed in %0d cycles, u_count_gate in %0d, u_stage_gate in %0d",
                 access_closed, count_closed, stage_closed);

endmodule

bind ilb_regs ilb_regs_gating u_gating_check (.*);
