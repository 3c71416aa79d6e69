// ============================================================================
// ilb_scheduler_count.v: count of sixteen bits, saturated at four
// ============================================================================

module ilb_scheduler_count (
  input  [15:0] bits,
  output [3:0]  count
);

  // Thermometer coded: bit n is set for a count above n
  function [3:0] add_saturated;
    input [3:0] left;
    input [3:0] right;
    begin
      add_saturated[0] = left[0] | right[0];
      add_saturated[1] = left[1] | right[1] | (left[0] & right[0]);
      add_saturated[2] = left[2] | right[2] | (left[1] & right[0]) | (left[0] & right[1]);
      add_saturated[3] = left[3] | right[3] | (left[2] & right[0]) | (left[1] & right[1]) | (left[0] & right[2]);
    end
  endfunction

  reg [3:0] pair [0:7];
  reg [3:0] quad [0:3];
  reg [3:0] half [0:1];
  integer   index;

  always @(*) begin
    for (index = 0; index < 8; index = index + 1) begin
      pair[index] = {2'b00, bits[2 * index] & bits[2 * index + 1], bits[2 * index] | bits[2 * index + 1]};
    end
    for (index = 0; index < 4; index = index + 1) begin
      quad[index] = add_saturated(pair[2 * index], pair[2 * index + 1]);
    end
    for (index = 0; index < 2; index = index + 1) begin
      half[index] = add_saturated(quad[2 * index], quad[2 * index + 1]);
    end
  end

  assign count = add_saturated(half[0], half[1]);

endmodule
