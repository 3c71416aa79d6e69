// ============================================================================
// reset_x_tb.sv: control outputs known after minimum-length resets
// ============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  localparam int LANES = 16;
  localparam int GROUPS = 8;
  localparam int CORE_RESET_CYCLES = 8;
  localparam real CFG_PERIOD = 4.0;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int READY_BOUND = 160;
  localparam int ACK_BOUND = 16;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_cfg_n = 1'b1;

  logic          cfg_req = 1'b0;
  logic          cfg_write = 1'b0;
  logic [11:0]   cfg_address = '0;
  logic [31:0]   cfg_write_data = '0;
  wire           cfg_ack;
  wire  [31:0]   cfg_read_data;
  wire  [15:0]   lane_ready;
  wire  [15:0]   pipe_valid;
  wire  [2047:0] pipe_bus;
  wire  [7:0]    scan_out;

  int errors = 0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // 0.833 ns as 417 ps high and 416 ps low; the register clock starts at an
  // odd phase, as the two are asynchronous
  always begin
    #0.417 clk_core = 1'b1;
    #0.416 clk_core = 1'b0;
  end

  initial begin
    #1.3;
    forever #(CFG_PERIOD / 2) clk_cfg = ~clk_cfg;
  end

  // ==========================================================================
  // Device, idle: no lane traffic, every pipe ready and empty
  // ==========================================================================

  ilb_cluster dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_cfg         (clk_cfg),
    .rst_cfg_n       (rst_cfg_n),
    .lane_valid      ('0),
    .lane_ready      (lane_ready),
    .lane_descriptor ('0),
    .lane_key        ('0),
    .pipe_ready      ('1),
    .pipe_occupancy  ('0),
    .pipe_valid      (pipe_valid),
    .pipe_bus        (pipe_bus),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_address     (cfg_address),
    .cfg_write_data  (cfg_write_data),
    .cfg_ack         (cfg_ack),
    .cfg_read_data   (cfg_read_data),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Cycle counts since each reset fell
  // ==========================================================================

  int  core_cycle = 0;
  int  core_rise_cycle = -1;
  int  ready_cycle = -1;
  int  cfg_cycle = 0;
  bit  core_reset_seen = 1'b0;
  bit  cfg_reset_seen = 1'b0;

  task automatic report(string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t ps: %s", $time, message);
    end
  endtask

  // ==========================================================================
  // Checks at every edge
  // ==========================================================================

  // Edge n after a reset falls ends cycle n of that domain. The values are
  // read as the edge samples them.
  always @(posedge clk_core) begin
    if (core_reset_seen) begin
      core_cycle++;
    end
    if (core_reset_seen && core_cycle > CORE_RESET_CYCLES) begin
      if ($isunknown(lane_ready)) begin
        report($sformatf("lane_ready %b at core cycle %0d", lane_ready, core_cycle));
      end
      if ($isunknown(pipe_valid)) begin
        report($sformatf("pipe_valid %b at core cycle %0d", pipe_valid, core_cycle));
      end else if (pipe_valid != '0) begin
        report($sformatf("pipe_valid %b with no traffic at core cycle %0d", pipe_valid, core_cycle));
      end
      if (core_rise_cycle >= 0 && ready_cycle < 0 && lane_ready === '1) begin
        ready_cycle = core_cycle;
      end
    end
  end

  always @(posedge clk_cfg) begin
    if (cfg_reset_seen) begin
      cfg_cycle++;
    end
    if (cfg_reset_seen && cfg_cycle > CFG_RESET_CYCLES) begin
      if ($isunknown(cfg_ack)) begin
        report($sformatf("cfg_ack %b at register cycle %0d", cfg_ack, cfg_cycle));
      end else if (cfg_ack && $isunknown(cfg_read_data)) begin
        report($sformatf("cfg_read_data %h with cfg_ack at register cycle %0d", cfg_read_data, cfg_cycle));
      end
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(negedge clk_cfg);
    cfg_write = write;
    cfg_address = address;
    cfg_write_data = data;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 4 * ACK_BOUND);
    if (cfg_ack !== 1'b1) begin
      report($sformatf("no cfg_ack for address %03h after %0d register cycles", address, waited));
      read_data = 'x;
    end else begin
      if (waited > ACK_BOUND) begin
        report($sformatf("cfg_ack for address %03h after %0d register cycles", address, waited));
      end
      read_data = cfg_read_data;
    end
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < 4 * ACK_BOUND);
    if (cfg_ack !== 1'b0) begin
      report($sformatf("cfg_ack for address %03h stays %b", address, cfg_ack));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    if (value !== expected) begin
      report($sformatf("read %03h gave %h, expected %h", address, value, expected));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] ignored;

    // X start state with both resets high for a while
    repeat (5) @(posedge clk_core);

    // both resets fall together, mid-cycle, for their minimum lengths
    @(negedge clk_core);
    #0.1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    core_reset_seen = 1'b1;
    cfg_reset_seen = 1'b1;
    fork
      begin
        #(CORE_RESET_CYCLES * 0.833);
        rst_core_n = 1'b1;
        core_rise_cycle = core_cycle;
      end
      begin
        #(CFG_RESET_CYCLES * CFG_PERIOD);
        rst_cfg_n = 1'b1;
      end
    join

    // lanes leave initialization
    while (ready_cycle < 0 && core_cycle < core_rise_cycle + READY_BOUND + 20) begin
      @(posedge clk_core);
    end
    if (ready_cycle < 0) begin
      report($sformatf("lane_ready %b, not all high %0d cycles after the core reset rose",
                       lane_ready, READY_BOUND + 20));
    end else if (ready_cycle - core_rise_cycle > READY_BOUND) begin
      report($sformatf("lane_ready rose %0d cycles after the core reset rose", ready_cycle - core_rise_cycle));
    end else begin
      $display("lane_ready high %0d cycles after rst_core_n rose", ready_cycle - core_rise_cycle);
    end

    // idle partitions answer
    expect_read(12'h000, 32'h494C4201);
    for (int group = 0; group < GROUPS; group++) begin
      expect_read(12'h100 + 12'h20 * group + 12'h02, 32'h00000100);
      expect_read(12'h100 + 12'h20 * group + 12'h04, 32'h00000003);
    end
    access(1'b1, 12'h100 + 12'h20 * 5 + 12'h04, 32'h00000003, ignored);
    expect_read(12'h100 + 12'h20 * 5 + 12'h04, 32'h00000003);

    repeat (200) @(posedge clk_core);
    if (errors != 0) begin
      $error("RESET FAIL %0d errors", errors);
    end else begin
      $display("RESET PASS core cycles %0d, register cycles %0d", core_cycle, cfg_cycle);
    end
    $finish;
  end

endmodule
