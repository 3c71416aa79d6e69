// ============================================================================
// ilb_lane.v: one lane with lookup, table and buffer
// ============================================================================

module ilb_lane (
  input          clk,
  input          root_clk,
  input          scan_en,
  input          reset_early_n,
  input          reset_n,

  // lane port
  input          lane_valid,
  output         lane_ready,
  input  [127:0] lane_descriptor,
  input  [127:0] lane_key,

  // configuration and time
  input          lane_enable,
  input  [12:0]  gap,
  input  [13:0]  tick_now,
  input          tick_pulse,
  input  [1:0]   standing_grant,

  // registered pop command
  input          pop_valid,
  input  [1:0]   pop_pipe,

  // decision register
  output         decision_valid,
  output         decision_new,
  output [1:0]   decision_pipe,
  output         decision_eviction,

  // egress register
  output         egress_valid,
  output [127:0] egress_descriptor,
  output         egress_new_flowlet,

  // clock enables and status
  input          group_work,
  output         lane_work,
  output         idle,

  // BIST
  input          bist_hold,
  input          bist_active,
  input          bist_table_read_enable,
  input          bist_buffer_read_enable,
  input  [6:0]   bist_read_address,
  input          bist_table_write_enable,
  input          bist_buffer_write_enable,
  input  [6:0]   bist_write_address,
  input          bist_pattern,
  input  [5:0]   bist_inject,
  input          bist_compare_table,
  input          bist_compare_buffer,
  input          bist_expected,
  output [5:0]   bist_mismatch
);

  genvar bank;

  wire         lane_clk;
  wire         buffer_space;
  wire         stage1_valid;
  wire [127:0] stage1_descriptor;
  wire [5:0]   stage1_entry;
  wire [5:0]   decision_entry;
  wire [3:0]   table_read_enable;
  wire [6:0]   table_read_address;
  wire [255:0] table_read_data;
  wire [3:0]   table_write_enable;
  wire [6:0]   table_write_address;
  wire [63:0]  table_write_data;
  wire         init_done;
  wire         lookup_busy;
  wire         buffer_empty;
  wire [127:0] buffer_read_data;

  // ==========================================================================
  // Lane clock gate
  // ==========================================================================

  // The enable register holds the work of the next cycle. A transfer at the
  // pins loads lane-clock registers one cycle later, so the pin handshake
  // enters it directly and is then followed down the pipeline to the link.
  // The registered pop is ORed in after the enable register, because the
  // pop pin comes from the top with most of the cycle spent on the wire.
  wire transfer = lane_valid && lane_ready;
  reg  [3:0] transfer_stage;
  reg        lane_clock_enable;

  always @(posedge clk) begin
    if (!reset_n) begin
      transfer_stage <= 4'd0;
    end else begin
      transfer_stage <= {transfer_stage[2:0], transfer};
    end
  end

  assign lane_work = !reset_early_n || transfer || (transfer_stage != 4'd0) || lookup_busy || !init_done || pop_valid || group_work;

  always @(posedge clk) begin
    lane_clock_enable <= lane_work;
  end

  ilb_clock_gate u_lane_gate (
    .clk         (root_clk),
    .enable      (lane_clock_enable || pop_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // ==========================================================================
  // Lookup
  // ==========================================================================

  ilb_lane_lookup u_lookup (
    .clk                 (clk),
    .lane_clk            (lane_clk),
    .scan_en             (scan_en),
    .reset_early_n       (reset_early_n),
    .reset_n             (reset_n),
    .lane_valid          (lane_valid),
    .lane_descriptor     (lane_descriptor),
    .lane_key            (lane_key),
    .lane_ready          (lane_ready),
    .lane_enable         (lane_enable),
    .buffer_space        (buffer_space),
    .bist_hold           (bist_hold),
    .stage1_valid        (stage1_valid),
    .stage1_descriptor   (stage1_descriptor),
    .stage1_entry        (stage1_entry),
    .gap                 (gap),
    .tick_now            (tick_now),
    .tick_pulse          (tick_pulse),
    .standing_grant      (standing_grant),
    .decision_valid      (decision_valid),
    .decision_new        (decision_new),
    .decision_pipe       (decision_pipe),
    .decision_entry      (decision_entry),
    .decision_eviction   (decision_eviction),
    .table_read_enable   (table_read_enable),
    .table_read_address  (table_read_address),
    .table_read_data     (table_read_data),
    .table_write_enable  (table_write_enable),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .init_done           (init_done),
    .busy                (lookup_busy)
  );

  // ==========================================================================
  // Table banks
  // ==========================================================================

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : table_bank
      ilb_sram_128x64 u_memory (
        .clk                (lane_clk),
        .read_enable        (table_read_enable[bank]),
        .read_address       (table_read_address),
        .read_data          (table_read_data[64*bank+63:64*bank]),
        .write_enable       (table_write_enable[bank]),
        .write_address      (table_write_address),
        .write_data         (table_write_data),
        .bist_active        (bist_active),
        .bist_read_enable   (bist_table_read_enable),
        .bist_read_address  (bist_read_address),
        .bist_write_enable  (bist_table_write_enable),
        .bist_write_address (bist_write_address),
        .bist_write_data    ({{63{bist_pattern}}, bist_pattern ^ bist_inject[bank]})
      );

      assign bist_mismatch[bank] = bist_compare_table && (table_read_data[64*bank+63:64*bank] != {64{bist_expected}});
    end
  endgenerate

  // ==========================================================================
  // Descriptor buffer
  // ==========================================================================

  ilb_lane_buffer u_buffer (
    .clk                (clk),
    .lane_clk           (lane_clk),
    .scan_en            (scan_en),
    .reset_early_n      (reset_early_n),
    .reset_n            (reset_n),
    .stage1_valid       (stage1_valid),
    .stage1_descriptor  (stage1_descriptor),
    .stage1_entry       (stage1_entry),
    .lane_ready         (lane_ready),
    .buffer_space       (buffer_space),
    .push_valid         (decision_valid),
    .push_pipe          (decision_pipe),
    .push_entry         (decision_entry),
    .push_new_flowlet   (decision_new),
    .pop_valid          (pop_valid),
    .pop_pipe           (pop_pipe),
    .egress_valid       (egress_valid),
    .egress_descriptor  (egress_descriptor),
    .egress_new_flowlet (egress_new_flowlet),
    .empty              (buffer_empty),
    .bist_active        (bist_active),
    .bist_read_enable   (bist_buffer_read_enable),
    .bist_read_address  (bist_read_address[5:0]),
    .bist_write_enable  (bist_buffer_write_enable),
    .bist_write_address (bist_write_address[5:0]),
    .bist_write_data    ({{63{bist_pattern}}, bist_pattern ^ bist_inject[5], {63{bist_pattern}}, bist_pattern ^ bist_inject[4]}),
    .memory_read_data   (buffer_read_data)
  );

  assign bist_mismatch[4] = bist_compare_buffer && (buffer_read_data[63:0] != {64{bist_expected}});
  assign bist_mismatch[5] = bist_compare_buffer && (buffer_read_data[127:64] != {64{bist_expected}});

  // ==========================================================================
  // Status
  // ==========================================================================

  assign idle = !lookup_busy && buffer_empty && !transfer && (transfer_stage == 4'd0);

endmodule
