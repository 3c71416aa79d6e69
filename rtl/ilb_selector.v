// ============================================================================
// ilb_selector.v: round of the pipes near the least load
// ============================================================================

module ilb_selector (
  input         clk,
  input         reset_n,
  input         scan_en,
  input  [47:0] pipe_occupancy,
  input  [15:0] grant_used,
  input  [31:0] grant_used_pipe,
  input  [11:0] sent_new_count,
  output [31:0] grant_pipe
);

  // An offer register loaded at the end of cycle o reaches the lane's
  // decision in o + 2, whose report is in report_used at the end of o + 3.
  // The pending update of o + 4 settles it.
  localparam SETTLE_DELAY = 4;

  // A new-flowlet descriptor on the bus in cycle s is counted in
  // occupancy_pin_reg from the end of s + 2, so the pending update of s + 3
  // retires it.
  localparam RETIRE_DELAY = 3;

  // Load differences are clipped to [-64, 63]. Recent charges, settlements
  // and the charges being decided move a difference by at most 48 in the
  // loop, so a clipped difference stays on its side of the threshold of 3.
  localparam [6:0] DIFFERENCE_MAXIMUM = 7'b0111111;
  localparam [6:0] DIFFERENCE_MINIMUM = 7'b1000000;

  integer lane;
  integer pipe;
  integer stage;
  integer group_size;
  integer group_rank;

  genvar pair;
  genvar pipe_index;
  genvar lane_index;
  genvar mask_index;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  reg [47:0] occupancy_pin_reg;
  reg [15:0] report_used;
  reg [31:0] report_pipe;
  reg [11:0] sent_new_arrival;
  reg [11:0] sent_new_delay [2:RETIRE_DELAY - 1];
  wire       settle_clk;

  // occupancy_pin_reg stands at the north edge, the rest beside the selector
  always @(posedge clk) begin
    if (!reset_n) begin
      occupancy_pin_reg <= 48'd0;
      report_used <= 16'd0;
      report_pipe <= 32'd0;
      sent_new_arrival <= 12'd0;
    end else begin
      occupancy_pin_reg <= pipe_occupancy;
      report_used <= grant_used;
      report_pipe <= grant_used_pipe;
      sent_new_arrival <= sent_new_count;
    end
  end

  always @(posedge settle_clk) begin
    if (!reset_n) begin
      for (stage = 2; stage < RETIRE_DELAY; stage = stage + 1) begin
        sent_new_delay[stage] <= 12'd0;
      end
    end else begin
      sent_new_delay[2] <= sent_new_arrival;
      for (stage = 3; stage < RETIRE_DELAY; stage = stage + 1) begin
        sent_new_delay[stage] <= sent_new_delay[stage - 1];
      end
    end
  end

  // ==========================================================================
  // State
  // ==========================================================================

  // The load of pipe p in cycle t is its occupancy, its pending grants, the
  // settlement charges of t - 1 and the charged offers decided in t - 1.
  // load_difference holds the first two as differences between pipes, and
  // recent_difference the last two. The charged offers decided in t follow
  // from the charged lanes of t - 1 and the eligible mask of t - 1, which is
  // the only state of the loop.
  //
  // pending runs one update ahead on its subtractions: it already leaves out
  // the charged offers that the coming update refunds and the descriptors
  // that it retires. Every used offer of the settled cycle is then charged
  // again by the update, so the load sum has only positive terms.
  reg [12:0] pending [0:3];
  reg [4:0]  charged_count_delay [1:SETTLE_DELAY - 1][0:3];
  reg [6:0]  load_difference [0:5];
  reg [6:0]  recent_difference [0:5];
  reg [3:0]  eligible_reg;
  reg [4:0]  share_entry [0:9];

  // Settlement view of the offer made SETTLE_DELAY cycles earlier
  reg [15:0] settle_charged_pipe [0:3];
  reg [15:0] settle_uncharged;

  // ==========================================================================
  // Charged offers of this cycle
  // ==========================================================================

  // share_entry holds, for every size of the eligible set and every rank in
  // it, the charged offers of the pipe of that rank, formed from the charged
  // lanes of the last cycle. A pipe's share under any given mask is then one
  // of these registers, and the eligible mask of the last cycle selects.
  wire [4:0] share_option [0:3][0:15];
  wire [4:0] charged_count [0:3];

  generate
    for (pipe_index = 0; pipe_index < 4; pipe_index = pipe_index + 1) begin : per_share
      for (mask_index = 0; mask_index < 16; mask_index = mask_index + 1) begin : per_mask
        localparam SIZE = mask_size(mask_index, 4);
        localparam RANK = mask_size(mask_index, pipe_index);

        if ((mask_index >> pipe_index) % 2 == 1) begin : eligible_pipe
          assign share_option[pipe_index][mask_index] = share_entry[entry_index(SIZE, RANK)];
        end else begin : other_pipe
          assign share_option[pipe_index][mask_index] = 5'd0;
        end
      end

      assign charged_count[pipe_index] = share_option[pipe_index][eligible_reg];
    end
  endgenerate

  // ==========================================================================
  // Settlement charges
  // ==========================================================================

  reg [15:0] settle_lanes [0:3];

  // A used charged offer on its offered pipe, a used uncharged one on the
  // reported pipe
  always @(*) begin
    for (pipe = 0; pipe < 4; pipe = pipe + 1) begin
      for (lane = 0; lane < 16; lane = lane + 1) begin
        settle_lanes[pipe][lane] = report_used[lane] & (settle_charged_pipe[pipe][lane] | (settle_uncharged[lane] & (report_pipe[2 * lane +: 2] == pipe[1:0])));
      end
    end
  end

  // ==========================================================================
  // Pending update
  // ==========================================================================

  reg [12:0] pending_next [0:3];

  always @(*) begin
    for (pipe = 0; pipe < 4; pipe = pipe + 1) begin
      pending_next[pipe] = pending[pipe] + {8'd0, charged_count[pipe]} - {8'd0, charged_count_delay[SETTLE_DELAY - 1][pipe]} - {10'd0, sent_new_delay[RETIRE_DELAY - 1][3 * pipe +: 3]};
      for (lane = 0; lane < 16; lane = lane + 1) begin
        pending_next[pipe] = pending_next[pipe] + {12'd0, settle_lanes[pipe][lane]};
      end
    end
  end

  // ==========================================================================
  // Load differences for the next loop
  // ==========================================================================

  // Pairs in the order (0,1) (0,2) (0,3) (1,2) (1,3) (2,3)
  reg [14:0] difference_exact [0:5];
  reg [6:0]  difference_next [0:5];
  reg [6:0]  recent_next [0:5];

  always @(*) begin
    for (stage = 0; stage < 6; stage = stage + 1) begin
      difference_exact[stage] = {3'd0, occupancy_pin_reg[12 * pair_low(stage) +: 12]} - {3'd0, occupancy_pin_reg[12 * pair_high(stage) +: 12]} + {2'd0, pending[pair_low(stage)]} - {2'd0, pending[pair_high(stage)]};
      if (difference_exact[stage][14:6] == 9'h000 || difference_exact[stage][14:6] == 9'h1ff) begin
        difference_next[stage] = difference_exact[stage][6:0];
      end else if (difference_exact[stage][14]) begin
        difference_next[stage] = DIFFERENCE_MINIMUM;
      end else begin
        difference_next[stage] = DIFFERENCE_MAXIMUM;
      end
      recent_next[stage] = {2'd0, charged_count[pair_low(stage)]} - {2'd0, charged_count[pair_high(stage)]};
      for (lane = 0; lane < 16; lane = lane + 1) begin
        recent_next[stage] = recent_next[stage] + {6'd0, settle_lanes[pair_low(stage)][lane]} - {6'd0, settle_lanes[pair_high(stage)][lane]};
      end
    end
  end

  // ==========================================================================
  // Loop: eligible pipes
  // ==========================================================================

  // The comparisons are made for every eligible mask that the last cycle
  // can have left, since the charged offers of this cycle depend on it. The
  // mask then only selects, which keeps the loop to a multiplexer.
  wire [7:0] load_base [0:5];
  wire [3:0] eligible_option [0:15];
  wire [3:0] eligible = eligible_option[eligible_reg];

  generate
    for (pair = 0; pair < 6; pair = pair + 1) begin : per_base
      assign load_base[pair] = {load_difference[pair][6], load_difference[pair]} + {recent_difference[pair][6], recent_difference[pair]};
    end

    for (mask_index = 0; mask_index < 16; mask_index = mask_index + 1) begin : per_option
      wire [5:0] low_within;
      wire [5:0] high_within;

      // low_within: the lower-numbered pipe of the pair is at most 3 above
      // the other, high_within the reverse. Each is the sign of one sum.
      for (pair = 0; pair < 6; pair = pair + 1) begin : per_pair
        localparam LOW  = pair_low(pair);
        localparam HIGH = pair_high(pair);

        assign low_within[pair] = $signed(load_base[pair] + {3'd0, share_option[LOW][mask_index]} - {3'd0, share_option[HIGH][mask_index]} - 8'd4) < 8'sd0;
        assign high_within[pair] = $signed({3'd0, share_option[HIGH][mask_index]} - {3'd0, share_option[LOW][mask_index]} - load_base[pair] - 8'd4) < 8'sd0;
      end

      assign eligible_option[mask_index][0] = low_within[0] & low_within[1] & low_within[2];
      assign eligible_option[mask_index][1] = high_within[0] & low_within[3] & low_within[4];
      assign eligible_option[mask_index][2] = high_within[1] & high_within[3] & low_within[5];
      assign eligible_option[mask_index][3] = high_within[2] & high_within[4] & high_within[5];
    end
  endgenerate

  // ==========================================================================
  // Lane order for the next offers
  // ==========================================================================

  // Lanes are taken in positions from the start lane of the next offer. The
  // round index of a position is its place in the offer order: the charged
  // lanes take 0 up, the uncharged lanes continue after them. It depends only
  // on the charged mask and the start lane, so it is formed beside the loop.
  // Only the index modulo the number of eligible pipes is used, so it is kept
  // as its residues modulo 4 and 3, whose sums have no carry chain.
  reg [3:0] rotation;

  wire [4:0]  charged_lanes = count_ones(report_used);
  wire [31:0] used_twice    = {report_used, report_used};
  wire [15:0] used_rotated  = used_twice[{1'b0, rotation} +: 16];

  reg [1:0] group_four [0:3];
  reg [1:0] group_three [0:3];
  reg [1:0] base_four [0:4];
  reg [1:0] base_three [0:4];
  reg [1:0] ahead_four;
  reg [1:0] ahead_three;
  reg [1:0] residue_four_next [0:15];
  reg [1:0] residue_three_next [0:15];

  always @(*) begin
    for (stage = 0; stage < 4; stage = stage + 1) begin
      group_four[stage] = ({1'b0, used_rotated[4 * stage]} + {1'b0, used_rotated[4 * stage + 1]}) + ({1'b0, used_rotated[4 * stage + 2]} + {1'b0, used_rotated[4 * stage + 3]});
      group_three[stage] = count_three(used_rotated[4 * stage +: 4]);
    end
    base_four[0] = 2'd0;
    base_three[0] = 2'd0;
    for (stage = 1; stage < 5; stage = stage + 1) begin
      base_four[stage] = base_four[stage - 1] + group_four[stage - 1];
      base_three[stage] = add_three(base_three[stage - 1], group_three[stage - 1]);
    end
    for (lane = 0; lane < 16; lane = lane + 1) begin
      ahead_four = base_four[lane / 4];
      ahead_three = base_three[lane / 4];
      for (stage = 0; stage < 3; stage = stage + 1) begin
        if (stage < lane % 4) begin
          ahead_four = ahead_four + {1'b0, used_rotated[4 * (lane / 4) + stage]};
          ahead_three = add_three(ahead_three, {1'b0, used_rotated[4 * (lane / 4) + stage]});
        end
      end
      if (used_rotated[lane]) begin
        residue_four_next[lane] = ahead_four;
        residue_three_next[lane] = ahead_three;
      end else begin
        residue_four_next[lane] = base_four[4] + lane[1:0] - ahead_four;
        residue_three_next[lane] = add_three(add_three(base_three[4], residue_of_three(lane)), negate_three(ahead_three));
      end
    end
  end

  // ==========================================================================
  // State registers
  // ==========================================================================

  reg [1:0] residue_four [0:15];
  reg [1:0] residue_three [0:15];
  reg [3:0] offer_start;

  // After reset every pipe is eligible and no lane is charged, so the first
  // offers go round the pipes from lane 0
  always @(posedge clk) begin
    if (!reset_n) begin
      for (stage = 0; stage < 6; stage = stage + 1) begin
        load_difference[stage] <= 7'd0;
        recent_difference[stage] <= 7'd0;
      end
      eligible_reg <= 4'b1111;
      for (stage = 0; stage < 10; stage = stage + 1) begin
        share_entry[stage] <= 5'd0;
      end
      rotation <= 4'd1;
      offer_start <= 4'd0;
    end else begin
      for (stage = 0; stage < 6; stage = stage + 1) begin
        load_difference[stage] <= difference_next[stage];
        recent_difference[stage] <= recent_next[stage];
      end
      eligible_reg <= eligible;
      for (group_size = 1; group_size <= 4; group_size = group_size + 1) begin
        for (group_rank = 0; group_rank < group_size; group_rank = group_rank + 1) begin
          share_entry[entry_index(group_size, group_rank)] <= charged_share(charged_lanes, (4'd1 << group_size) - 4'd1, group_rank);
        end
      end
      rotation <= rotation + 4'd1;
      offer_start <= rotation;
    end
  end

  always @(posedge settle_clk) begin
    if (!reset_n) begin
      for (pipe = 0; pipe < 4; pipe = pipe + 1) begin
        pending[pipe] <= 13'd0;
        for (stage = 1; stage < SETTLE_DELAY; stage = stage + 1) begin
          charged_count_delay[stage][pipe] <= 5'd0;
        end
      end
      for (lane = 0; lane < 16; lane = lane + 1) begin
        residue_four[lane] <= lane[1:0];
        residue_three[lane] <= residue_of_three(lane);
      end
    end else begin
      for (pipe = 0; pipe < 4; pipe = pipe + 1) begin
        pending[pipe] <= pending_next[pipe];
        charged_count_delay[1][pipe] <= charged_count[pipe];
        for (stage = 2; stage < SETTLE_DELAY; stage = stage + 1) begin
          charged_count_delay[stage][pipe] <= charged_count_delay[stage - 1][pipe];
        end
      end
      for (lane = 0; lane < 16; lane = lane + 1) begin
        residue_four[lane] <= residue_four_next[lane];
        residue_three[lane] <= residue_three_next[lane];
      end
    end
  end

  // ==========================================================================
  // Offer registers and settlement delay line
  // ==========================================================================

  reg [1:0] position_pipe [0:15];

  // The pipe of each position, then of each lane
  always @(*) begin
    for (lane = 0; lane < 16; lane = lane + 1) begin
      position_pipe[lane] = round_pipe(eligible_reg, residue_four[lane], residue_three[lane]);
    end
  end

  reg [1:0]  offer_pipe [0:15];
  reg [15:0] offer_charged;
  reg [15:0] charged_reg;
  reg [31:0] delayed_pipe [1:SETTLE_DELAY - 2];
  reg [15:0] delayed_charged [1:SETTLE_DELAY - 2];

  // settle gate
  // A used report is charged, refunded and settled through the record of its
  // offer (charged_reg to settle_*), so the record holds the gate open while
  // a charged offer is in flight. Sent counts open it for the retirement.
  wire settle_record;
  wire settle_clock_enable;

  assign settle_record = (|charged_reg) | (|offer_charged) | (|delayed_charged[1]) | (|delayed_charged[2]) |
                         (|settle_charged_pipe[0]) | (|settle_charged_pipe[1]) | (|settle_charged_pipe[2]) |
                         (|settle_charged_pipe[3]) | ~(&settle_uncharged);
  assign settle_clock_enable = (|report_used) | settle_record | (|sent_new_arrival) | (|sent_new_delay[2]) | ~reset_n;

  ilb_clock_gate u_settle_gate (
    .clk         (clk),
    .enable      (settle_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (settle_clk)
  );

  always @(posedge clk) begin
    if (!reset_n) begin
      for (lane = 0; lane < 16; lane = lane + 1) begin
        offer_pipe[lane] <= lane[1:0];
      end
      for (stage = 1; stage < SETTLE_DELAY - 1; stage = stage + 1) begin
        delayed_pipe[stage] <= 32'd0;
      end
    end else begin
      for (lane = 0; lane < 16; lane = lane + 1) begin
        offer_pipe[lane] <= position_pipe[lane[3:0] - offer_start];
      end
      delayed_pipe[1] <= grant_pipe;
      for (stage = 2; stage < SETTLE_DELAY - 1; stage = stage + 1) begin
        delayed_pipe[stage] <= delayed_pipe[stage - 1];
      end
    end
  end

  always @(posedge settle_clk) begin
    if (!reset_n) begin
      charged_reg <= 16'd0;
      offer_charged <= 16'd0;
      for (stage = 1; stage < SETTLE_DELAY - 1; stage = stage + 1) begin
        delayed_charged[stage] <= 16'd0;
      end
      for (pipe = 0; pipe < 4; pipe = pipe + 1) begin
        settle_charged_pipe[pipe] <= 16'd0;
      end
      settle_uncharged <= 16'd0;
    end else begin
      charged_reg <= report_used;
      offer_charged <= charged_reg;
      delayed_charged[1] <= offer_charged;
      for (stage = 2; stage < SETTLE_DELAY - 1; stage = stage + 1) begin
        delayed_charged[stage] <= delayed_charged[stage - 1];
      end
      for (pipe = 0; pipe < 4; pipe = pipe + 1) begin
        for (lane = 0; lane < 16; lane = lane + 1) begin
          settle_charged_pipe[pipe][lane] <= delayed_charged[SETTLE_DELAY - 2][lane] & (delayed_pipe[SETTLE_DELAY - 2][2 * lane +: 2] == pipe[1:0]);
        end
      end
      settle_uncharged <= ~delayed_charged[SETTLE_DELAY - 2];
    end
  end

  generate
    for (lane_index = 0; lane_index < 16; lane_index = lane_index + 1) begin : per_output
      assign grant_pipe[2 * lane_index + 1 : 2 * lane_index] = offer_pipe[lane_index];
    end
  endgenerate

  // ==========================================================================
  // Functions
  // ==========================================================================

  function integer mask_size;
    input integer mask;
    input integer below;
    integer       index;
    begin
      mask_size = 0;
      for (index = 0; index < below; index = index + 1) begin
        mask_size = mask_size + ((mask >> index) % 2);
      end
    end
  endfunction

  function integer entry_index;
    input integer set_size;
    input integer set_rank;
    begin
      entry_index = set_size * (set_size - 1) / 2 + set_rank;
    end
  endfunction

  function integer pair_low;
    input integer index;
    begin
      pair_low = (index < 3) ? 0 : (index < 5) ? 1 : 2;
    end
  endfunction

  function integer pair_high;
    input integer index;
    begin
      pair_high = (index < 3) ? index + 1 : (index < 5) ? index - 1 : 3;
    end
  endfunction

  function [4:0] count_ones;
    input [15:0] bits;
    reg   [2:0]  quad [0:3];
    integer      index;
    begin
      for (index = 0; index < 4; index = index + 1) begin
        quad[index] = ({2'd0, bits[4 * index]} + {2'd0, bits[4 * index + 1]}) + ({2'd0, bits[4 * index + 2]} + {2'd0, bits[4 * index + 3]});
      end
      count_ones = ({2'd0, quad[0]} + {2'd0, quad[1]}) + ({2'd0, quad[2]} + {2'd0, quad[3]});
    end
  endfunction

  // Charged offers of one pipe: the quotient of the charged lanes by the
  // eligible pipes, and one more for the lowest eligible pipes up to the
  // remainder
  function [4:0] charged_share;
    input [4:0] lanes;
    input [3:0] mask;
    input integer target;
    reg   [2:0] size;
    reg   [2:0] rank;
    reg   [4:0] quotient;
    reg   [1:0] remainder;
    integer     index;
    begin
      size = 3'd0;
      rank = 3'd0;
      for (index = 0; index < 4; index = index + 1) begin
        size = size + {2'd0, mask[index]};
        if (index < target) begin
          rank = rank + {2'd0, mask[index]};
        end
      end
      case (size)
        3'd1: begin
          quotient = lanes;
          remainder = 2'd0;
        end
        3'd2: begin
          quotient = {1'b0, lanes[4:1]};
          remainder = {1'b0, lanes[0]};
        end
        3'd3: begin
          quotient = lanes / 5'd3;
          remainder = lanes[1:0] - ({quotient[0], 1'b0} + quotient[1:0]);
        end
        default: begin
          quotient = {2'b00, lanes[4:2]};
          remainder = lanes[1:0];
        end
      endcase
      if (!mask[target]) begin
        charged_share = 5'd0;
      end else if (rank < {1'b0, remainder}) begin
        charged_share = quotient + 5'd1;
      end else begin
        charged_share = quotient;
      end
    end
  endfunction

  // The (index mod size)-th eligible pipe in increasing order, from the
  // index modulo 4 and modulo 3
  function [1:0] round_pipe;
    input [3:0] mask;
    input [1:0] four;
    input [1:0] three;
    reg   [2:0] size;
    reg   [1:0] wanted;
    reg   [1:0] seen;
    integer     candidate;
    begin
      size = ({2'd0, mask[0]} + {2'd0, mask[1]}) + ({2'd0, mask[2]} + {2'd0, mask[3]});
      case (size)
        3'd1: wanted = 2'd0;
        3'd2: wanted = {1'b0, four[0]};
        3'd3: wanted = three;
        default: wanted = four;
      endcase
      round_pipe = 2'd0;
      seen = 2'd0;
      for (candidate = 0; candidate < 4; candidate = candidate + 1) begin
        if (mask[candidate] && seen == wanted) begin
          round_pipe = candidate[1:0];
        end
        seen = seen + {1'b0, mask[candidate]};
      end
    end
  endfunction

  // Sums modulo 3 of values 0 to 2
  function [1:0] add_three;
    input [1:0] first;
    input [1:0] second;
    reg   [2:0] sum;
    begin
      sum = {1'b0, first} + {1'b0, second};
      if (sum >= 3'd3) begin
        sum = sum - 3'd3;
      end
      add_three = sum[1:0];
    end
  endfunction

  function [1:0] negate_three;
    input [1:0] value;
    begin
      negate_three = {value[0], value[1]};
    end
  endfunction

  function [1:0] count_three;
    input [3:0] bits;
    begin
      count_three = add_three(add_three({1'b0, bits[0]}, {1'b0, bits[1]}), add_three({1'b0, bits[2]}, {1'b0, bits[3]}));
    end
  endfunction

  function [1:0] residue_of_three;
    input integer value;
    begin
      if (value % 3 == 0) begin
        residue_of_three = 2'd0;
      end else if (value % 3 == 1) begin
        residue_of_three = 2'd1;
      end else begin
        residue_of_three = 2'd2;
      end
    end
  endfunction

endmodule
