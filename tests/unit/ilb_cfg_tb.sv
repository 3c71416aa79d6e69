// ============================================================================
// ilb_cfg_tb.sv: register port, register file and reset testbench
// ============================================================================

`timescale 1ps/1ps

// CLUSTER runs the same tests on the whole cluster with its own partitions in
// place of the register bus models.
`ifdef CLUSTER
`define DESIGN ilb_cfg_tb.dut
`else
`define DESIGN ilb_cfg_tb
`endif

// ============================================================================
// Partition register bus model
// ============================================================================

// Answers every access two cycles after the select, as the partition does,
// and flags an access that reaches it in reset or while its tables clear.
module cfg_group_model #(
  parameter GROUP = 0
) (
  input             clk,
  input             rst_core_n,
  input             check_enable,
  input             select,
  input             write,
  input      [4:0]  address,
  input      [31:0] write_data,
  output reg        read_valid,
  output reg [31:0] read_data
);

  reg        reset_stage1;
  reg        reset_stage2;
  int        init_count;
  reg        initializing;
  reg [12:0] gap_copy;
  reg [3:0]  tick_copy;
  reg [1:0]  lane_enable;
  reg [31:0] bist_control;
  reg        answer_valid;
  reg [31:0] answer_data;
  longint    release_time;
  longint    assert_time;

  always @(posedge clk) begin
    reset_stage1 <= rst_core_n;
    reset_stage2 <= reset_stage1;
  end

  // release and assertion times of stage 2
  always @(posedge clk) begin
    if (reset_stage1 && !reset_stage2) begin
      release_time = $time;
    end
    if (!reset_stage1 && reset_stage2) begin
      assert_time = $time;
    end
  end

  // table initialization
  always @(posedge clk) begin
    if (!reset_stage2) begin
      init_count   <= 0;
      initializing <= 1'b1;
    end else if (initializing) begin
      init_count <= init_count + 1;
      if (init_count == 127) begin
        initializing <= 1'b0;
      end
    end
  end

  // registers
  always @(posedge clk) begin
    if (!reset_stage2) begin
      gap_copy     <= 13'h100;
      tick_copy    <= 4'h8;
      lane_enable  <= 2'b11;
      bist_control <= 32'd0;
    end else if (select && write) begin
      case (address)
        5'h00:   bist_control <= write_data & 32'h0000_0F11;
        5'h02:   gap_copy     <= write_data[12:0];
        5'h03:   tick_copy    <= write_data[3:0];
        5'h04:   lane_enable  <= write_data[1:0];
        default: ;
      endcase
    end
  end

  // answer two cycles after the select
  always @(posedge clk) begin
    if (!reset_stage2) begin
      answer_valid <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      answer_valid <= select;
      read_valid   <= answer_valid;
    end
    answer_data <= 32'd0;
    if (select && !write) begin
      case (address)
        5'h00:   answer_data <= bist_control;
        5'h02:   answer_data <= {19'd0, gap_copy};
        5'h03:   answer_data <= {28'd0, tick_copy};
        5'h04:   answer_data <= {30'd0, lane_enable};
        5'h08, 5'h09, 5'h0A, 5'h0B, 5'h0C, 5'h0D,
        5'h10, 5'h11, 5'h12, 5'h13, 5'h14, 5'h15:
                 answer_data <= 32'hC000_0000 | (GROUP << 8) | address;
        default: answer_data <= 32'd0;
      endcase
    end
    // data without a valid is not to be used
    read_data <= answer_valid ? answer_data : $urandom;
  end

  // The top's register bus leaves reset on the same edge as stage 2, so a
  // select may still be seen in the first cycle of the reset.
  reg reset_stage3;

  always @(posedge clk) begin
    reset_stage3 <= reset_stage2;
  end

  // access timing
  always @(posedge clk) begin
    if (check_enable && select && ((!reset_stage2 && !reset_stage3) || (reset_stage2 && initializing))) begin
      $error("group %0d: register access %s at %0t", GROUP,
             reset_stage2 ? "during table initialization" : "in reset", $time);
    end
  end

endmodule

// ============================================================================
// Testbench
// ============================================================================

module ilb_cfg_tb;

  localparam int CORE_HALF_LOW  = 416;
  localparam int CORE_HALF_HIGH = 417;
  localparam int CORE_PERIOD    = 833;
  localparam int CFG_PERIOD     = 4000;
  localparam int CORE_RESET_MIN = 8;
  localparam int CFG_RESET_MIN  = 4;
  localparam int HOST_DELAY     = 1000;
  localparam int ACK_LIMIT      = 16;
  localparam int USABLE_LIMIT   = 160;

  logic         clk_core = 1'b0;
  logic         clk_cfg  = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n  = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [11:0]  cfg_address = 12'd0;
  logic [31:0]  cfg_write_data = 32'd0;
  wire          cfg_ack;
  wire  [31:0]  cfg_read_data;
  logic [11:0]  sent_count = 12'd0;
  logic         check_enable = 1'b0;
  logic         reset_checks = 1'b0;
  string        test_name = "start";

  int           errors = 0;
  int           accesses = 0;
  int           worst_ack_cycles = 0;
  int           worst_usable_cycles = 0;
  int           worst_assert_cycles = 0;
  int           reset_events = 0;
  int           reissued = 0;
  int           reset_after_reply = 0;
  int           repeated = 0;
  longint       sent_total [4];

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    #($urandom_range(CORE_PERIOD - 1));
    forever begin
      #CORE_HALF_LOW clk_core = 1'b1;
      #CORE_HALF_HIGH clk_core = 1'b0;
    end
  end

  initial begin
    #($urandom_range(CFG_PERIOD - 1));
    forever begin
      #(CFG_PERIOD / 2) clk_cfg = 1'b1;
      #(CFG_PERIOD / 2) clk_cfg = 1'b0;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

`ifdef CLUSTER
  wire [7:0]    group_reset_n;
  wire          selector_reset_n;
  wire          scheduler_reset_n;
  wire          gather_reset_n;
  wire          regs_reset_n;
  wire          access_valid;
  wire          group0_stage1;
  wire          group0_stage2;
  wire [15:0]   lane_ready;
  wire [15:0]   pipe_valid;
  wire [2047:0] pipe_bus;
  wire [7:0]    scan_out;

  ilb_cluster dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_cfg         (clk_cfg),
    .rst_cfg_n       (rst_cfg_n),
    .lane_valid      (16'd0),
    .lane_ready      (lane_ready),
    .lane_descriptor (2048'd0),
    .lane_key        (2048'd0),
    .pipe_ready      (4'hF),
    .pipe_occupancy  (48'd0),
    .pipe_valid      (pipe_valid),
    .pipe_bus        (pipe_bus),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_address     (cfg_address),
    .cfg_write_data  (cfg_write_data),
    .cfg_ack         (cfg_ack),
    .cfg_read_data   (cfg_read_data),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  assign group_reset_n     = dut.group_reset_n;
  assign selector_reset_n  = dut.selector_reset_n;
  assign scheduler_reset_n = dut.scheduler_reset_n;
  assign gather_reset_n    = dut.gather_reset_n;
  assign regs_reset_n      = dut.regs_reset_n;
  assign access_valid      = dut.access_valid;
  assign group0_stage1     = dut.u_group0.reset_stage1;
  assign group0_stage2     = dut.u_group0.reset_stage2;

  // Every lane is enabled after a core reset and must be ready by the time
  // the register port is.
  logic port_ready_before = 1'b0;

  always @(posedge clk_core) begin
    port_ready_before <= `DESIGN.u_cfg_port.core_ready;
    if (check_enable && `DESIGN.u_cfg_port.core_ready && !port_ready_before && lane_ready != 16'hFFFF) begin
      $error("lane_ready 0x%04h when the register port became ready", lane_ready);
    end
  end
`else
  wire [7:0]   group_reset_n;
  wire         selector_reset_n;
  wire         scheduler_reset_n;
  wire         gather_reset_n;
  wire         regs_reset_n;
  wire         cfg_reset_n;
  wire         handshake_reset_n;
  wire         access_valid;
  wire         access_write;
  wire [11:0]  access_address;
  wire [31:0]  access_write_data;
  wire         reply_valid;
  wire [31:0]  reply_read_data;
  wire [7:0]   cfgbus_select;
  wire [7:0]   cfgbus_write;
  wire [39:0]  cfgbus_address;
  wire [255:0] cfgbus_write_data;
  wire [7:0]   cfgbus_read_valid;
  wire [255:0] cfgbus_read_data;

  ilb_reset u_reset (
    .clk_core          (clk_core),
    .clk_cfg           (clk_cfg),
    .rst_core_n        (rst_core_n),
    .rst_cfg_n         (rst_cfg_n),
    .group_reset_n     (group_reset_n),
    .selector_reset_n  (selector_reset_n),
    .scheduler_reset_n (scheduler_reset_n),
    .gather_reset_n    (gather_reset_n),
    .regs_reset_n      (regs_reset_n),
    .cfg_reset_n       (cfg_reset_n),
    .handshake_reset_n (handshake_reset_n)
  );

  ilb_cfg_port u_cfg_port (
    .clk_cfg           (clk_cfg),
    .cfg_reset_n       (cfg_reset_n),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_address       (cfg_address),
    .cfg_write_data    (cfg_write_data),
    .cfg_ack           (cfg_ack),
    .cfg_read_data     (cfg_read_data),
    .clk_core          (clk_core),
    .core_reset_n      (regs_reset_n),
    .handshake_reset_n (handshake_reset_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .reply_valid       (reply_valid),
    .reply_read_data   (reply_read_data),
    .scan_en           (1'b0)
  );

  ilb_regs u_regs (
    .clk               (clk_core),
    .reset_n           (regs_reset_n),
    .scan_en           (1'b0),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .reply_valid       (reply_valid),
    .reply_read_data   (reply_read_data),
    .sent_count        (sent_count),
    .cfgbus_select     (cfgbus_select),
    .cfgbus_write      (cfgbus_write),
    .cfgbus_address    (cfgbus_address),
    .cfgbus_write_data (cfgbus_write_data),
    .cfgbus_read_valid (cfgbus_read_valid),
    .cfgbus_read_data  (cfgbus_read_data)
  );

  cfg_group_model #(.GROUP(0)) u_group0 (.clk(clk_core), .rst_core_n(group_reset_n[0]), .check_enable(check_enable),
    .select(cfgbus_select[0]), .write(cfgbus_write[0]), .address(cfgbus_address[4:0]),
    .write_data(cfgbus_write_data[31:0]), .read_valid(cfgbus_read_valid[0]), .read_data(cfgbus_read_data[31:0]));
  cfg_group_model #(.GROUP(1)) u_group1 (.clk(clk_core), .rst_core_n(group_reset_n[1]), .check_enable(check_enable),
    .select(cfgbus_select[1]), .write(cfgbus_write[1]), .address(cfgbus_address[9:5]),
    .write_data(cfgbus_write_data[63:32]), .read_valid(cfgbus_read_valid[1]), .read_data(cfgbus_read_data[63:32]));
  cfg_group_model #(.GROUP(2)) u_group2 (.clk(clk_core), .rst_core_n(group_reset_n[2]), .check_enable(check_enable),
    .select(cfgbus_select[2]), .write(cfgbus_write[2]), .address(cfgbus_address[14:10]),
    .write_data(cfgbus_write_data[95:64]), .read_valid(cfgbus_read_valid[2]), .read_data(cfgbus_read_data[95:64]));
  cfg_group_model #(.GROUP(3)) u_group3 (.clk(clk_core), .rst_core_n(group_reset_n[3]), .check_enable(check_enable),
    .select(cfgbus_select[3]), .write(cfgbus_write[3]), .address(cfgbus_address[19:15]),
    .write_data(cfgbus_write_data[127:96]), .read_valid(cfgbus_read_valid[3]), .read_data(cfgbus_read_data[127:96]));
  cfg_group_model #(.GROUP(4)) u_group4 (.clk(clk_core), .rst_core_n(group_reset_n[4]), .check_enable(check_enable),
    .select(cfgbus_select[4]), .write(cfgbus_write[4]), .address(cfgbus_address[24:20]),
    .write_data(cfgbus_write_data[159:128]), .read_valid(cfgbus_read_valid[4]), .read_data(cfgbus_read_data[159:128]));
  cfg_group_model #(.GROUP(5)) u_group5 (.clk(clk_core), .rst_core_n(group_reset_n[5]), .check_enable(check_enable),
    .select(cfgbus_select[5]), .write(cfgbus_write[5]), .address(cfgbus_address[29:25]),
    .write_data(cfgbus_write_data[191:160]), .read_valid(cfgbus_read_valid[5]), .read_data(cfgbus_read_data[191:160]));
  cfg_group_model #(.GROUP(6)) u_group6 (.clk(clk_core), .rst_core_n(group_reset_n[6]), .check_enable(check_enable),
    .select(cfgbus_select[6]), .write(cfgbus_write[6]), .address(cfgbus_address[34:30]),
    .write_data(cfgbus_write_data[223:192]), .read_valid(cfgbus_read_valid[6]), .read_data(cfgbus_read_data[223:192]));
  cfg_group_model #(.GROUP(7)) u_group7 (.clk(clk_core), .rst_core_n(group_reset_n[7]), .check_enable(check_enable),
    .select(cfgbus_select[7]), .write(cfgbus_write[7]), .address(cfgbus_address[39:35]),
    .write_data(cfgbus_write_data[255:224]), .read_valid(cfgbus_read_valid[7]), .read_data(cfgbus_read_data[255:224]));

  wire group0_stage1 = u_group0.reset_stage1;
  wire group0_stage2 = u_group0.reset_stage2;

`endif

  // ==========================================================================
  // Checks at the ports
  // ==========================================================================

  function automatic void fail(input string message);
    errors = errors + 1;
    $display("BENCH ERROR %0t: %s", $time, message);
  endfunction

  // four-phase rules seen from the host
  logic        request_seen = 1'b0;
  logic        ack_seen = 1'b0;
  logic        ack_before = 1'b0;
  logic [31:0] data_before = 32'd0;
  int          cfg_low_cycles = 0;
  int          cfg_high_cycles = 0;
  logic        request_dropped = 1'b0;

  always @(posedge clk_cfg) begin
    if (rst_cfg_n) begin
      cfg_low_cycles <= 0;
    end else begin
      cfg_low_cycles <= cfg_low_cycles + 1;
    end

    // The port's reset takes effect a few clk_cfg cycles after rst_cfg_n
    // falls, and a host in reset ignores cfg_ack.
    if (reset_checks && cfg_ack && !ack_before && !request_seen && rst_cfg_n) begin
      fail($sformatf("cfg_ack rose without a request (cfg_req %0b, rst_cfg_n %0b, test %s)", cfg_req, rst_cfg_n, test_name));
    end
    if (reset_checks && cfg_ack && ack_before && (cfg_read_data != data_before)) begin
      fail("cfg_read_data changed while cfg_ack was high");
    end
    if (reset_checks && cfg_ack && cfg_low_cycles >= 4) begin
      fail("cfg_ack high while rst_cfg_n is low");
    end
    // cfg_ack falls only after the host has lowered cfg_req
    if (cfg_ack && !cfg_req) begin
      request_dropped <= 1'b1;
    end else if (!cfg_ack) begin
      request_dropped <= 1'b0;
    end
    if (reset_checks && ack_before && !cfg_ack && !request_dropped && rst_cfg_n && cfg_low_cycles == 0 && cfg_high_cycles > 5) begin
      fail("cfg_ack fell while cfg_req was high");
    end
    if (!rst_cfg_n) begin
      cfg_high_cycles <= 0;
    end else begin
      cfg_high_cycles <= cfg_high_cycles + 1;
    end

    request_seen <= cfg_req;
    ack_before   <= cfg_ack;
    data_before  <= cfg_read_data;
  end

  // all partitions and the top leave reset together
  always @(posedge clk_core) begin
    if (reset_checks && group_reset_n != {8{group_reset_n[0]}}) begin
      fail("partition resets differ");
    end
  end

  longint group0_release_time = 0;

  always @(posedge clk_core) begin
    if (group0_stage1 && !group0_stage2) begin
      group0_release_time = $time;
    end
  end

  logic   top_reset_before = 1'b0;
  longint top_release_time = 0;

  always @(posedge clk_core) begin
    top_reset_before <= regs_reset_n;
    if (`DESIGN.u_reset.reset_top_early && !regs_reset_n) begin
      top_release_time = $time;
    end
    if (reset_checks && regs_reset_n && !top_reset_before) begin
      if (group0_release_time != top_release_time) begin
        fail($sformatf("top left reset at %0t, partitions at %0t", top_release_time, group0_release_time));
      end
    end
    if (reset_checks && {selector_reset_n, scheduler_reset_n, gather_reset_n} != {3{regs_reset_n}}) begin
      fail("top block resets differ");
    end
  end

  // first access after a core reset, against the pin
  longint core_rise_time = 0;
  longint core_fall_time = 0;
  logic   waiting_usable = 1'b0;

  always @(posedge rst_core_n) begin
    core_rise_time = $time;
    waiting_usable = 1'b1;
  end

  always @(negedge rst_core_n) begin
    core_fall_time = $time;
    reset_events++;
  end

  always @(negedge rst_cfg_n) begin
    reset_events++;
  end

  // An access that waits is issued on the edge on which the port becomes
  // ready, and reaches the register file in the next cycle.
  logic issue_expected = 1'b0;

  always @(posedge clk_core) begin
    int cycles;
    if (issue_expected && !access_valid) begin
      fail("waiting access not issued when the port became ready");
    end
    issue_expected = 1'b0;
    if (waiting_usable && `DESIGN.u_cfg_port.core_ready) begin
      cycles = int'(($time - core_rise_time + CORE_PERIOD - 1) / CORE_PERIOD) + 1;
      waiting_usable = 1'b0;
      issue_expected = `DESIGN.u_cfg_port.pending && !`DESIGN.u_cfg_port.issued && !`DESIGN.u_cfg_port.in_flight;
      if (cycles > worst_usable_cycles) begin
        worst_usable_cycles = cycles;
      end
      if (cycles > USABLE_LIMIT) begin
        fail($sformatf("register port usable %0d cycles after rst_core_n rose", cycles));
      end
    end
    if (!regs_reset_n && top_reset_before) begin
      cycles = int'(($time - core_fall_time + CORE_PERIOD - 1) / CORE_PERIOD);
      if (cycles > worst_assert_cycles) begin
        worst_assert_cycles = cycles;
      end
    end
  end

  // accesses that reach the register file
  int issues = 0;

  always @(posedge clk_core) begin
    if (access_valid) begin
      issues++;
    end
  end

  // last reply taken by the port, and last edge that reset the register file
  longint finish_time = 0;
  longint reset_effect_time = 0;

  always @(posedge clk_core) begin
    if (`DESIGN.u_cfg_port.finish) begin
      finish_time = $time;
    end
    if (!regs_reset_n && top_reset_before) begin
      reset_effect_time = $time;
    end
  end

  // descriptors sent per pipe, counted as the register file sees them
  logic count_enable = 1'b0;

  always @(posedge clk_core) begin
    if (!regs_reset_n) begin
      for (int p = 0; p < 4; p++) begin
        sent_total[p] = 0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        sent_total[p] = sent_total[p] + longint'(`DESIGN.u_regs.sent_count_in[3*p +: 3]);
      end
    end
    if (count_enable) begin
      for (int p = 0; p < 4; p++) begin
        sent_count[3*p +: 3] <= 3'($urandom_range(4));
      end
    end else begin
      sent_count <= 12'd0;
    end
  end

  // ==========================================================================
  // Host
  // ==========================================================================

  // One access as the host makes it, abandoned when rst_cfg_n falls
  task automatic host_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output bit aborted);
    int cycles;
    int resets_before;
    int issues_before;
    bit ready_at_start;
    read_data = 32'd0;
    aborted = 1'b0;
    resets_before = reset_events;
    @(posedge clk_cfg);
    if (!rst_cfg_n) begin
      aborted = 1'b1;
      wait (rst_cfg_n);
      return;
    end
    #HOST_DELAY;
    ready_at_start = `DESIGN.u_cfg_port.core_ready && regs_reset_n && rst_core_n;
    issues_before  = issues;
    cfg_req        = 1'b1;
    cfg_write      = write;
    cfg_address    = address;
    cfg_write_data = data;
    cycles = 0;
    forever begin
      @(posedge clk_cfg);
      cycles++;
      if (!rst_cfg_n) begin
        #HOST_DELAY;
        cfg_req = 1'b0;
        aborted = 1'b1;
        wait (rst_cfg_n);
        return;
      end
      if (cfg_ack) begin
        read_data = cfg_read_data;
        break;
      end
      if (cycles > 2000) begin
        fail($sformatf("no cfg_ack for address 0x%03h", address));
        $finish;
      end
    end
    accesses++;
    if (resets_before == reset_events && issues - issues_before != 1) begin
      fail($sformatf("%0d accesses reached the register file for one transfer", issues - issues_before));
    end
    if (cycles > worst_ack_cycles && resets_before == reset_events && ready_at_start) begin
      worst_ack_cycles = cycles;
    end
    #HOST_DELAY;
    cfg_req = 1'b0;
    forever begin
      @(posedge clk_cfg);
      if (!rst_cfg_n) begin
        aborted = 1'b1;
        wait (rst_cfg_n);
        return;
      end
      if (!cfg_ack) begin
        break;
      end
    end
  endtask

  task automatic access_done(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
    bit aborted;
    host_access(write, address, data, read_data, aborted);
    if (aborted) begin
      fail($sformatf("access to 0x%03h aborted without a reset", address));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access_done(1'b1, address, data, ignored);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    access_done(1'b0, address, 32'd0, value);
    if (value !== expected) begin
      fail($sformatf("read 0x%03h: 0x%08h, expected 0x%08h", address, value, expected));
    end
  endtask

  // partition counters, which stay at zero without traffic in the cluster
  function automatic logic [31:0] group_pattern(input int group, input int offset);
`ifdef CLUSTER
    return 32'd0;
`else
    return 32'hC000_0000 | (group << 8) | offset;
`endif
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic pulse_core_reset(input int cycles);
    rst_core_n = 1'b0;
    #(cycles * CORE_PERIOD);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(input int cycles);
    rst_cfg_n = 1'b0;
    #(cycles * CFG_PERIOD);
    rst_cfg_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    wait (`DESIGN.u_cfg_port.core_ready === 1'b1);
    @(posedge clk_core);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // every top register and every partition copy
  task automatic test_registers();
    logic [11:0] unlisted [11] = '{12'h004, 12'h00F, 12'h018, 12'h0FF, 12'h200, 12'h7FF, 12'hFFF, 12'h800, 12'h803, 12'h811, 12'h210};
    expect_register(12'h000, 32'h494C4201);
    expect_register(12'h001, 32'h0000_0100);
    expect_register(12'h002, 32'h0000_0008);
    expect_register(12'h003, 32'h0000_0000);
    for (int p = 0; p < 4; p++) begin
      expect_register(12'h010 + 12'(2 * p), 32'd0);
      expect_register(12'h011 + 12'(2 * p), 32'd0);
    end

    write_register(12'h003, 32'hDEAD_BEEF);
    expect_register(12'h003, 32'hDEAD_BEEF);
    write_register(12'h003, 32'h1234_5678);
    expect_register(12'h003, 32'h1234_5678);

    // read-only and unlisted
    write_register(12'h000, 32'hFFFF_FFFF);
    expect_register(12'h000, 32'h494C4201);
    write_register(12'h010, 32'hFFFF_FFFF);
    expect_register(12'h010, 32'd0);
    foreach (unlisted[i]) begin
      write_register(unlisted[i], 32'hFFFF_FFFF);
      expect_register(unlisted[i], 32'd0);
    end

    // broadcast copies
    write_register(12'h001, 32'hFFFF_FABC);
    expect_register(12'h001, 32'h0000_1ABC);
    write_register(12'h002, 32'hFFFF_FFF5);
    expect_register(12'h002, 32'h0000_0005);
    for (int g = 0; g < 8; g++) begin
      expect_register(12'h102 + 12'(32 * g), 32'h0000_1ABC);
      expect_register(12'h103 + 12'(32 * g), 32'h0000_0005);
    end

    // host writes to the copies are ignored
    for (int g = 0; g < 8; g++) begin
      write_register(12'h102 + 12'(32 * g), 32'h0000_0077);
      write_register(12'h103 + 12'(32 * g), 32'h0000_0002);
      expect_register(12'h102 + 12'(32 * g), 32'h0000_1ABC);
      expect_register(12'h103 + 12'(32 * g), 32'h0000_0005);
    end

    // partition registers
    for (int g = 0; g < 8; g++) begin
      write_register(12'h104 + 12'(32 * g), 32'(g & 3));
    end
    for (int g = 0; g < 8; g++) begin
      expect_register(12'h104 + 12'(32 * g), 32'(g & 3));
      expect_register(12'h108 + 12'(32 * g), group_pattern(g, 8));
      expect_register(12'h115 + 12'(32 * g), group_pattern(g, 21));
      expect_register(12'h11F + 12'(32 * g), 32'd0);
    end

    write_register(12'h001, 32'h0000_0100);
    write_register(12'h002, 32'h0000_0008);
    for (int g = 0; g < 8; g++) begin
      write_register(12'h104 + 12'(32 * g), 32'd3);
    end
  endtask

  // SENT counters, low half then snapshot
  task automatic test_counters();
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] offset;
    longint      count_before;

    // Start each counter just below a carry into the high half
    @(negedge clk_core);
    for (int p = 0; p < 4; p++) begin
      `DESIGN.u_regs.sent_total[64*p +: 64] = {32'(p + 1), 32'hFFFF_FF00};
      sent_total[p] = {32'(p + 1), 32'hFFFF_FF00};
    end

    // low halves read while counting
    count_enable = 1'b1;
    repeat (100) @(posedge clk_core);
    for (int p = 0; p < 4; p++) begin
      count_before = sent_total[p];
      access_done(1'b0, 12'h010 + 12'(2 * p), 32'd0, low);
      offset = low - 32'(count_before);
      if (longint'(offset) > sent_total[p] - count_before) begin
        fail($sformatf("SENT_LO[%0d] 0x%08h outside %0d..%0d", p, low, count_before, sent_total[p]));
      end
    end
    count_enable = 1'b0;
    repeat (10) @(posedge clk_core);

    // both halves, then a high half of another pipe from the same snapshot
    for (int p = 0; p < 4; p++) begin
      access_done(1'b0, 12'h010 + 12'(2 * p), 32'd0, low);
      access_done(1'b0, 12'h011 + 12'(2 * p), 32'd0, high);
      if ({high, low} != 64'(sent_total[p])) begin
        fail($sformatf("SENT[%0d] 0x%08h%08h, expected 0x%016h", p, high, low, sent_total[p]));
      end
      access_done(1'b0, 12'h210 + 12'(2 * ((p + 1) % 4)), 32'd0, low);
      access_done(1'b0, 12'h011 + 12'(2 * ((p + 1) % 4)), 32'd0, high);
      if (high != 32'(sent_total[p] >> 32)) begin
        fail($sformatf("SENT_HI after SENT_LO[%0d] 0x%08h", p, high));
      end
    end
  endtask

  // One register transfer with a reset starting a given time after cfg_req
  // rises. kind 0: SCRATCH write, 1: partition read, 2: GAP write.
  task automatic transfer_with_reset(input int kind, input int delay_ps, input bit core, input bit cfg,
                                     input logic [31:0] value);
    logic [11:0] address;
    logic [31:0] read_data;
    logic [31:0] gap_now;
    bit          write;
    bit          aborted;
    bit          cut_off;
    bit          lost;
    case (kind)
      0:       begin address = 12'h003; write = 1'b1; end
      1:       begin address = 12'h1AD; write = 1'b0; end
      default: begin address = 12'h001; write = 1'b1; end
    endcase

    fork
      host_access(write, address, value, read_data, aborted);
      begin
        @(posedge cfg_req);
        #delay_ps;
        fork
          if (core) pulse_core_reset(CORE_RESET_MIN);
          if (cfg) pulse_cfg_reset(CFG_RESET_MIN);
        join
      end
    join

    if (!cfg && aborted) begin
      fail("access aborted without a register port reset");
    end
    if (!aborted && kind == 1 && read_data != group_pattern(5, 13)) begin
      fail($sformatf("partition read 0x%08h after reset at %0d ps", read_data, delay_ps));
    end

    // A write whose reply came before the core reset returns to the reset
    // value, and one cut off by it is performed again.
    cut_off = core && !aborted && (finish_time > reset_effect_time);
    lost    = core && !aborted && (finish_time <= reset_effect_time);

    // a stale reply must not answer the next access
    expect_register(12'h000, 32'h494C4201);

    if (aborted) begin
      // the host repeats the access
      repeated++;
      host_access(write, address, value, read_data, aborted);
      if (aborted) begin
        fail("repeated access aborted");
      end
      if (kind == 1 && read_data != group_pattern(5, 13)) begin
        fail($sformatf("repeated partition read 0x%08h", read_data));
      end
    end

    reissued          += int'(cut_off);
    reset_after_reply += int'(lost);
    if (kind == 0) begin
      access_done(1'b0, 12'h003, 32'd0, read_data);
      if (read_data != (lost ? 32'd0 : value)) begin
        fail($sformatf("SCRATCH 0x%08h after reset at %0d ps (cut off %0b)", read_data, delay_ps, cut_off));
      end
    end
    if (kind == 2) begin
      access_done(1'b0, 12'h001, 32'd0, gap_now);
      if (gap_now != (lost ? 32'h100 : (value & 32'h1FFF))) begin
        fail($sformatf("GAP 0x%08h after reset at %0d ps (cut off %0b)", gap_now, delay_ps, cut_off));
      end
      for (int g = 0; g < 8; g++) begin
        expect_register(12'h102 + 12'(32 * g), gap_now);
      end
    end
  endtask

  task automatic sweep_resets(input bit core, input bit cfg);
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 96; step++) begin
        transfer_with_reset(kind, step * CORE_PERIOD + int'($urandom_range(CORE_PERIOD - 1)),
                            core, cfg, $urandom);
        if (core) begin
          wait_core_ready();
        end
      end
    end
  endtask

  // requests raised while the core is in reset or initializing, and in the
  // first cycle after each reset
  task automatic test_reset_edges();
    logic [31:0] value;
    bit          aborted;

    // request while rst_core_n is low
    fork
      pulse_core_reset(CORE_RESET_MIN + 4);
      begin
        #(2 * CORE_PERIOD);
        host_access(1'b0, 12'h000, 32'd0, value, aborted);
        if (value != 32'h494C4201) begin
          fail("read during core reset");
        end
      end
    join

    // request while the tables initialize
    fork
      pulse_core_reset(CORE_RESET_MIN);
      begin
        #(40 * CORE_PERIOD);
        host_access(1'b0, 12'h1E4, 32'd0, value, aborted);
        if (value != 32'd3) begin
          fail("read during table initialization");
        end
      end
    join

    // first cfg cycle after rst_core_n rises
    pulse_core_reset(CORE_RESET_MIN);
    access_done(1'b1, 12'h001, 32'h0000_0042, value);
    expect_register(12'h1E2, 32'h0000_0042);

    // first cfg cycle after rst_cfg_n rises, with the host driving right
    // after the first edge
    @(posedge clk_cfg);
    #1;
    pulse_cfg_reset(CFG_RESET_MIN);
    access_done(1'b0, 12'h001, 32'd0, value);
    if (value != 32'h42) begin
      fail("read in the first cycle after rst_cfg_n");
    end

    // both together, then a request at once
    fork
      pulse_core_reset(CORE_RESET_MIN);
      pulse_cfg_reset(CFG_RESET_MIN);
    join
    expect_register(12'h001, 32'h0000_0100);
    expect_register(12'h1E2, 32'h0000_0100);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    // both resets at their minimum from a random start
    fork
      pulse_core_reset(CORE_RESET_MIN);
      pulse_cfg_reset(CFG_RESET_MIN);
    join
    reset_checks = 1'b1;
    repeat (4) @(posedge clk_core);
    check_enable = 1'b1;
    wait_core_ready();

    test_name = "test_registers";
    test_registers();
    test_name = "test_counters";
    test_counters();
    test_name = "test_reset_edges";
    test_reset_edges();
    test_name = "sweep_resets(1'b1, 1'b0)";
    sweep_resets(1'b1, 1'b0);
    test_name = "sweep_resets(1'b0, 1'b1)";
    sweep_resets(1'b0, 1'b1);
    test_name = "sweep_resets(1'b1, 1'b1)";
    sweep_resets(1'b1, 1'b1);
    test_registers();

    $display("accesses %0d, worst cfg_ack %0d clk_cfg cycles, register port usable %0d cycles after rst_core_n, reset reaches the top %0d cycles after rst_core_n",
             accesses, worst_ack_cycles, worst_usable_cycles, worst_assert_cycles);
    $display("core reset: %0d accesses performed after it, %0d after their reply; register port reset: %0d accesses repeated by the host",
             reissued, reset_after_reply, repeated);
    if (worst_ack_cycles > ACK_LIMIT) begin
      fail($sformatf("cfg_ack took %0d clk_cfg cycles", worst_ack_cycles));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(2_000_000_000);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
