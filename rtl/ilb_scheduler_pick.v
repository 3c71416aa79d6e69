// ============================================================================
// ilb_scheduler_pick.v: one pipe's pick of lanes in rotating order
// ============================================================================

module ilb_scheduler_pick (
  input  [15:0] available,
  input  [3:0]  room,
  input  [15:0] lane_after_start,
  output [15:0] take,
  output [31:0] take_rank
);

  genvar lane;
  genvar other;

  generate
    for (lane = 0; lane < 16; lane = lane + 1) begin : per_lane
      wire [15:0] window;
      wire [15:0] ahead;
      wire [3:0]  rank;

      // Lanes before this one in the rotated order
      for (other = 0; other < 16; other = other + 1) begin : per_other
        if (other < lane) begin : earlier
          assign window[other] = lane_after_start[other] | ~lane_after_start[lane];
        end else if (other > lane) begin : later
          assign window[other] = lane_after_start[other] & ~lane_after_start[lane];
        end else begin : itself
          assign window[other] = 1'b0;
        end
      end

      assign ahead = available & window;

      ilb_scheduler_count u_rank (
        .bits  (ahead),
        .count (rank)
      );

      // room and rank are both thermometer coded
      assign take[lane] = available[lane] & |(room & ~rank);
      assign take_rank[2 * lane + 1] = rank[1];
      assign take_rank[2 * lane] = rank[0] ^ rank[1] ^ rank[2];
    end
  endgenerate

endmodule
