// ============================================================================
// ilb_gather.v: packer gather from lanes to pipe buses
// ============================================================================

module ilb_gather (
  input           clk,
  input           reset_n,
  input           scan_en,
  input  [15:0]   egress_valid,
  input  [2047:0] egress_descriptor,
  input  [15:0]   egress_new_flowlet,
  input  [15:0]   slot_valid,
  input  [31:0]   slot_pipe,
  input  [31:0]   slot_number,
  output [15:0]   pipe_valid,
  output [2047:0] pipe_bus,
  output [11:0]   sent_new_count,
  output [11:0]   sent_count
);

  integer slot;
  integer lane;
  integer pipe;

  // ==========================================================================
  // West and east halves
  // ==========================================================================

  wire [15:0]   lane_take;
  wire [2047:0] west_bus;
  wire [15:0]   west_valid;
  wire [15:0]   west_new_flowlet;
  wire [2047:0] east_bus;
  wire [15:0]   east_valid;
  wire [15:0]   east_new_flowlet;

  assign lane_take = slot_valid & egress_valid;

  ilb_gather_half u_west (
    .lane_take        (lane_take[7:0]),
    .lane_pipe        (slot_pipe[15:0]),
    .lane_slot        (slot_number[15:0]),
    .lane_descriptor  (egress_descriptor[1023:0]),
    .lane_new_flowlet (egress_new_flowlet[7:0]),
    .half_bus         (west_bus),
    .half_valid       (west_valid),
    .half_new_flowlet (west_new_flowlet)
  );

  ilb_gather_half u_east (
    .lane_take        (lane_take[15:8]),
    .lane_pipe        (slot_pipe[31:16]),
    .lane_slot        (slot_number[31:16]),
    .lane_descriptor  (egress_descriptor[2047:1024]),
    .lane_new_flowlet (egress_new_flowlet[15:8]),
    .half_bus         (east_bus),
    .half_valid       (east_valid),
    .half_new_flowlet (east_new_flowlet)
  );

  // ==========================================================================
  // Middle register
  // ==========================================================================

  // The data gates open on the scheduler's slot bits alone, which sit beside
  // the middle register, and during reset, which loads zeros into every slot.
  reg  [15:0]   slot_reserved;
  reg  [15:0]   middle_valid;
  reg  [15:0]   middle_new_flowlet;
  wire [2047:0] middle_slot_bus;
  wire [15:0]   middle_enable;
  wire [15:0]   middle_clk;

  always @(*) begin
    slot_reserved = 16'b0;
    for (lane = 0; lane < 16; lane = lane + 1) begin
      for (slot = 0; slot < 16; slot = slot + 1) begin
        if ({slot_pipe[2 * lane +: 2], slot_number[2 * lane +: 2]} == slot[3:0]) begin
          slot_reserved[slot] = slot_reserved[slot] | slot_valid[lane];
        end
      end
    end
  end

  assign middle_enable = slot_reserved | {16{~reset_n}};

  always @(posedge clk) begin
    if (!reset_n) begin
      middle_valid <= 16'b0;
      middle_new_flowlet <= 16'b0;
    end else begin
      middle_valid <= west_valid | east_valid;
      middle_new_flowlet <= west_new_flowlet | east_new_flowlet;
    end
  end

  genvar index;

  generate
    for (index = 0; index < 16; index = index + 1) begin : middle_slot
      ilb_clock_gate u_middle_gate (
        .clk         (clk),
        .enable      (middle_enable[index]),
        .test_enable (scan_en),
        .gated_clk   (middle_clk[index])
      );

      reg [127:0] middle_bus;

      always @(posedge middle_clk[index]) begin
        middle_bus <= west_bus[128 * index +: 128] | east_bus[128 * index +: 128];
      end

      assign middle_slot_bus[128 * index +: 128] = middle_bus;
    end
  endgenerate

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  reg  [15:0]   pin_valid;
  reg  [11:0]   pin_sent_count;
  reg  [11:0]   pin_new_count;
  reg  [11:0]   middle_sent_count;
  reg  [11:0]   middle_new_count;
  wire [15:0]   pin_enable;
  wire [15:0]   pin_clk;

  always @(*) begin
    for (pipe = 0; pipe < 4; pipe = pipe + 1) begin
      middle_sent_count[3 * pipe +: 3] = 3'd0;
      middle_new_count[3 * pipe +: 3] = 3'd0;
      for (slot = 0; slot < 4; slot = slot + 1) begin
        middle_sent_count[3 * pipe +: 3] = middle_sent_count[3 * pipe +: 3] + {2'b0, middle_valid[4 * pipe + slot]};
        middle_new_count[3 * pipe +: 3] = middle_new_count[3 * pipe +: 3] + {2'b0, middle_new_flowlet[4 * pipe + slot]};
      end
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      pin_valid <= 16'b0;
      pin_sent_count <= 12'b0;
      pin_new_count <= 12'b0;
    end else begin
      pin_valid <= middle_valid;
      pin_sent_count <= middle_sent_count;
      pin_new_count <= middle_new_count;
    end
  end

  assign pin_enable = middle_valid | {16{~reset_n}};

  generate
    for (index = 0; index < 16; index = index + 1) begin : pin_slot
      ilb_clock_gate u_pin_gate (
        .clk         (clk),
        .enable      (pin_enable[index]),
        .test_enable (scan_en),
        .gated_clk   (pin_clk[index])
      );

      reg [127:0] pin_bus;

      always @(posedge pin_clk[index]) begin
        pin_bus <= middle_slot_bus[128 * index +: 128];
      end

      assign pipe_bus[128 * index +: 128] = pin_bus;
    end
  endgenerate

  assign pipe_valid = pin_valid;
  assign sent_count = pin_sent_count;
  assign sent_new_count = pin_new_count;

endmodule
