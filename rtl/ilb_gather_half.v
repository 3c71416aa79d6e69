// ============================================================================
// ilb_gather_half.v: AND-OR of eight lanes into slots
// ============================================================================

module ilb_gather_half (
  input  [7:0]    lane_take,
  input  [15:0]   lane_pipe,
  input  [15:0]   lane_slot,
  input  [1023:0] lane_descriptor,
  input  [7:0]    lane_new_flowlet,
  output [2047:0] half_bus,
  output [15:0]   half_valid,
  output [15:0]   half_new_flowlet
);

  reg [127:0] slot_bus [0:15];
  reg [15:0]  slot_valid;
  reg [15:0]  slot_new_flowlet;
  reg         hit;
  integer     slot;
  integer     lane;

  always @(*) begin
    for (slot = 0; slot < 16; slot = slot + 1) begin
      slot_bus[slot] = 128'b0;
      slot_valid[slot] = 1'b0;
      slot_new_flowlet[slot] = 1'b0;
      for (lane = 0; lane < 8; lane = lane + 1) begin
        hit = lane_take[lane] & ({lane_pipe[2 * lane +: 2], lane_slot[2 * lane +: 2]} == slot[3:0]);
        slot_bus[slot] = slot_bus[slot] | ({128{hit}} & lane_descriptor[128 * lane +: 128]);
        slot_valid[slot] = slot_valid[slot] | hit;
        slot_new_flowlet[slot] = slot_new_flowlet[slot] | (hit & lane_new_flowlet[lane]);
      end
    end
  end

  genvar index;

  generate
    for (index = 0; index < 16; index = index + 1) begin : slot_out
      assign half_bus[128 * index +: 128] = slot_bus[index];
    end
  endgenerate

  assign half_valid = slot_valid;
  assign half_new_flowlet = slot_new_flowlet;

endmodule
