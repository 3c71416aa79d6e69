// ============================================================================
// ilb_cfg_port_gating.sv: gating checker of the register port gates
// ============================================================================

module ilb_cfg_port_gating (
  input        clk_cfg,
  input        cfg_reset_n,
  input        cfg_write,
  input [11:0] cfg_address,
  input [31:0] cfg_write_data,
  input        request_in,
  input        request_held,
  input        ack_out,
  input        ack_synced,
  input        held_write,
  input [11:0] held_address,
  input [31:0] held_write_data,
  input [31:0] read_data_out,
  input        clk_core,
  input        core_reset_n,
  input        handshake_reset_n,
  input        reply_valid,
  input [31:0] reply_read_data,
  input        accept,
  input        issue,
  input        finish,
  input        core_ready,
  input        issued,
  input        command_write,
  input [11:0] command_address,
  input [31:0] command_write_data,
  input        issue_write,
  input [11:0] issue_address,
  input [31:0] issue_write_data,
  input [31:0] core_read_data,
  input [7:0]  wait_count
);

  wire core_armed;
  wire cfg_armed;
  wire command_enable = u_command_gate.enable;
  wire held_enable = u_held_gate.enable;

  ilb_gating_armed u_core_armed (.clk(clk_core), .reset_n(core_reset_n && handshake_reset_n), .armed(core_armed));
  ilb_gating_armed #(.RESET_CYCLES(4)) u_cfg_armed (.clk(clk_cfg), .reset_n(cfg_reset_n), .armed(cfg_armed));

  // command gate
  wire [44:0] command_next = accept ? {held_write, held_address, held_write_data} : {command_write, command_address, command_write_data};
  wire [44:0] issue_next = issue ? {command_write, command_address, command_write_data} : {issue_write, issue_address, issue_write_data};
  wire [31:0] read_next = !handshake_reset_n ? 32'd0 : finish ? reply_read_data : core_read_data;
  wire [7:0]  wait_next = !core_reset_n ? 8'd0 : !core_ready ? wait_count + 8'd1 : wait_count;
  wire        issued_next = !handshake_reset_n ? 1'b0 : issue ? 1'b1 : (finish || !core_ready) ? 1'b0 : issued;

  ilb_gating_compare #(.WIDTH(90), .NAME("u_command_gate command_*, issue_*")) u_command (
    .clk(clk_core), .armed(core_armed), .enable(command_enable),
    .next_value({command_next, issue_next}),
    .value({command_write, command_address, command_write_data, issue_write, issue_address, issue_write_data}));

  ilb_gating_compare #(.WIDTH(41), .NAME("u_command_gate core_read_data, wait_count, issued")) u_state (
    .clk(clk_core), .armed(core_armed), .enable(command_enable),
    .next_value({read_next, wait_next, issued_next}), .value({core_read_data, wait_count, issued}));

  // held gate
  wire        take = !request_held && !ack_out && request_in && !ack_synced;
  wire [44:0] held_next = take ? {cfg_write, cfg_address, cfg_write_data} : {held_write, held_address, held_write_data};
  wire [31:0] data_out_next = !cfg_reset_n ? 32'd0 : (request_held && ack_synced) ? core_read_data : read_data_out;

  ilb_gating_compare #(.WIDTH(77), .NAME("u_held_gate held_*, read_data_out")) u_held (
    .clk(clk_cfg), .armed(cfg_armed), .enable(held_enable),
    .next_value({held_next, data_out_next}),
    .value({held_write, held_address, held_write_data, read_data_out}));

  // closed cycles checked
  int command_closed = 0;
  int held_closed = 0;

  always @(posedge clk_core) begin
    command_closed <= command_closed + int'(core_armed && !command_enable);
  end

  always @(posedge clk_cfg) begin
    held_closed <= held_closed + int'(cfg_armed && !held_enable);
  end

  final $display("GATING CHECK %m: u_command_gate closed in %0d cycles, u_held_gate in %0d clk_cfg cycles",
                 command_closed, held_closed);

endmodule

bind ilb_cfg_port ilb_cfg_port_gating u_gating_check (.*);
