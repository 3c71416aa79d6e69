// ============================================================================
// ilb_port_group.v: port group partition of two lanes
// ============================================================================

module ilb_port_group #(
  parameter LANES = 2
) (
  input                    clk_core,
  input                    rst_core_n,

  // lanes
  input  [LANES-1:0]       lane_valid,
  output [LANES-1:0]       lane_ready,
  input  [128*LANES-1:0]   lane_descriptor,
  input  [128*LANES-1:0]   lane_key,

  // standing grants and their use
  input  [2*LANES-1:0]     grant_pipe,
  output [LANES-1:0]       grant_used,
  output [2*LANES-1:0]     grant_used_pipe,

  // queue reports and pops
  output [LANES-1:0]       queue_push_valid,
  output [2*LANES-1:0]     queue_push_pipe,
  input  [LANES-1:0]       queue_pop_valid,
  input  [2*LANES-1:0]     queue_pop_pipe,

  // egress
  output [LANES-1:0]       egress_valid,
  output [128*LANES-1:0]   egress_descriptor,
  output [LANES-1:0]       egress_new_flowlet,

  // register bus
  input                    cfgbus_select,
  input                    cfgbus_write,
  input  [4:0]             cfgbus_address,
  input  [31:0]            cfgbus_write_data,
  output                   cfgbus_read_valid,
  output [31:0]            cfgbus_read_data,

  // test
  input                    scan_en,
  input  [3:0]             scan_in,
  output [3:0]             scan_out
);

  genvar lane;

  // chains are stitched after placement
  assign scan_out = 4'd0;

  // ==========================================================================
  // Reset stages
  // ==========================================================================

  // Stage 1 opens the clock gates one cycle before stage 2 resets the
  // flip-flops behind them.
  reg reset_stage1;
  reg reset_stage2;

  always @(posedge clk_core) begin
    reset_stage1 <= rst_core_n;
    reset_stage2 <= reset_stage1;
  end

  // ==========================================================================
  // Port input registers
  // ==========================================================================

  reg [2*LANES-1:0] standing_grant;
  reg [LANES-1:0]   pop_valid;
  reg [2*LANES-1:0] pop_pipe;
  reg               access_valid;
  reg               access_write;
  reg [4:0]         access_address;
  reg [31:0]        access_write_data;

  always @(posedge clk_core) begin
    standing_grant <= grant_pipe;
  end

  always @(posedge clk_core) begin
    if (!reset_stage2) begin
      pop_valid <= {LANES{1'b0}};
    end else begin
      pop_valid <= queue_pop_valid;
    end
  end

  always @(posedge clk_core) begin
    pop_pipe <= queue_pop_pipe;
  end

  always @(posedge clk_core) begin
    if (!reset_stage2) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= cfgbus_select;
    end
  end

  always @(posedge clk_core) begin
    if (cfgbus_select) begin
      access_write <= cfgbus_write;
      access_address <= cfgbus_address;
      access_write_data <= cfgbus_write_data;
    end
  end

  // ==========================================================================
  // Tick counter
  // ==========================================================================

  wire [3:0]  tick_shift;
  wire [13:0] tick_now;
  wire        tick_pulse;

  ilb_tick u_tick (
    .clk        (clk_core),
    .reset_n    (reset_stage2),
    .tick_shift (tick_shift),
    .tick_now   (tick_now),
    .tick_pulse (tick_pulse)
  );

  // ==========================================================================
  // Root clock gate
  // ==========================================================================

  wire             bist_busy;
  wire [LANES-1:0] lane_work;
  wire             root_clk;
  reg              root_clock_enable;

  // The enable register holds the work of the next cycle. Sweeps reach it
  // through the lanes' busy flags. A select or pop at the pins needs the
  // clock in the following cycle, so its input register is ORed in after the
  // enable register, which leaves the whole cycle to the top's wire.
  wire group_work = !reset_stage1 || access_valid || bist_busy;

  always @(posedge clk_core) begin
    root_clock_enable <= group_work || (|lane_work);
  end

  ilb_clock_gate u_root_gate (
    .clk         (clk_core),
    .enable      (root_clock_enable || access_valid || (|pop_valid)),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  // ==========================================================================
  // Registers and BIST
  // ==========================================================================

  wire [12:0]        gap;
  wire [LANES-1:0]   lane_enable;
  wire               bist_control_write;
  wire [31:0]        bist_control_value;
  wire [31:0]        bist_status_value;
  wire [LANES-1:0]   decision_valid;
  wire [LANES-1:0]   decision_new;
  wire [2*LANES-1:0] decision_pipe;
  wire [LANES-1:0]   decision_eviction;

  ilb_group_regs #(
    .LANES (LANES)
  ) u_registers (
    .clk                (root_clk),
    .reset_n            (reset_stage2),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .read_valid         (cfgbus_read_valid),
    .read_data          (cfgbus_read_data),
    .gap                (gap),
    .tick_shift         (tick_shift),
    .lane_enable        (lane_enable),
    .bist_control_write (bist_control_write),
    .bist_control_value (bist_control_value),
    .bist_status_value  (bist_status_value),
    .count_accepted     (decision_valid),
    .count_new          (decision_new),
    .count_eviction     (decision_eviction)
  );

  wire               bist_hold;
  wire               bist_active;
  wire               bist_table_read_enable;
  wire               bist_buffer_read_enable;
  wire [6:0]         bist_read_address;
  wire               bist_table_write_enable;
  wire               bist_buffer_write_enable;
  wire [6:0]         bist_write_address;
  wire               bist_pattern;
  wire [6*LANES-1:0] bist_inject;
  wire               bist_compare_table;
  wire               bist_compare_buffer;
  wire               bist_expected;
  wire [6*LANES-1:0] bist_mismatch;
  wire [LANES-1:0]   lane_idle;

  ilb_bist #(
    .LANES (LANES)
  ) u_bist (
    .clk                 (root_clk),
    .reset_n             (reset_stage2),
    .control_write       (bist_control_write),
    .control_write_data  (access_write_data),
    .control_value       (bist_control_value),
    .status_value        (bist_status_value),
    .lane_idle           (lane_idle),
    .bist_hold           (bist_hold),
    .bist_active         (bist_active),
    .table_read_enable   (bist_table_read_enable),
    .buffer_read_enable  (bist_buffer_read_enable),
    .read_address        (bist_read_address),
    .table_write_enable  (bist_table_write_enable),
    .buffer_write_enable (bist_buffer_write_enable),
    .write_address       (bist_write_address),
    .pattern             (bist_pattern),
    .inject              (bist_inject),
    .compare_table       (bist_compare_table),
    .compare_buffer      (bist_compare_buffer),
    .expected            (bist_expected),
    .mismatch            (bist_mismatch),
    .busy                (bist_busy)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
      ilb_lane u_lane (
        .clk                      (clk_core),
        .root_clk                 (root_clk),
        .scan_en                  (scan_en),
        .reset_early_n            (reset_stage1),
        .reset_n                  (reset_stage2),
        .lane_valid               (lane_valid[lane]),
        .lane_ready               (lane_ready[lane]),
        .lane_descriptor          (lane_descriptor[128*lane+127:128*lane]),
        .lane_key                 (lane_key[128*lane+127:128*lane]),
        .lane_enable              (lane_enable[lane]),
        .gap                      (gap),
        .tick_now                 (tick_now),
        .tick_pulse               (tick_pulse),
        .standing_grant           (standing_grant[2*lane+1:2*lane]),
        .pop_valid                (pop_valid[lane]),
        .pop_pipe                 (pop_pipe[2*lane+1:2*lane]),
        .decision_valid           (decision_valid[lane]),
        .decision_new             (decision_new[lane]),
        .decision_pipe            (decision_pipe[2*lane+1:2*lane]),
        .decision_eviction        (decision_eviction[lane]),
        .egress_valid             (egress_valid[lane]),
        .egress_descriptor        (egress_descriptor[128*lane+127:128*lane]),
        .egress_new_flowlet       (egress_new_flowlet[lane]),
        .group_work               (group_work),
        .lane_work                (lane_work[lane]),
        .idle                     (lane_idle[lane]),
        .bist_hold                (bist_hold),
        .bist_active              (bist_active),
        .bist_table_read_enable   (bist_table_read_enable),
        .bist_buffer_read_enable  (bist_buffer_read_enable),
        .bist_read_address        (bist_read_address),
        .bist_table_write_enable  (bist_table_write_enable),
        .bist_buffer_write_enable (bist_buffer_write_enable),
        .bist_write_address       (bist_write_address),
        .bist_pattern             (bist_pattern),
        .bist_inject              (bist_inject[6*lane+5:6*lane]),
        .bist_compare_table       (bist_compare_table),
        .bist_compare_buffer      (bist_compare_buffer),
        .bist_expected            (bist_expected),
        .bist_mismatch            (bist_mismatch[6*lane+5:6*lane])
      );
    end
  endgenerate

  // ==========================================================================
  // Reports to the top
  // ==========================================================================

  assign queue_push_valid = decision_valid;
  assign queue_push_pipe = decision_pipe;
  assign grant_used = decision_new;
  assign grant_used_pipe = decision_pipe;

endmodule
