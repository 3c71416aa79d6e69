// ============================================================================
// ilb_scheduler.v: packer pop scheduler
// ============================================================================

module ilb_scheduler (
  input             clk,
  input             reset_n,
  input             scan_en,
  input      [15:0] queue_push_valid,
  input      [31:0] queue_push_pipe,
  input      [3:0]  pipe_ready,
  output     [15:0] queue_pop_valid,
  output     [31:0] queue_pop_pipe,
  output     [15:0] slot_valid,
  output     [31:0] slot_pipe,
  output     [31:0] slot_number
);

  integer lane;
  integer pipe;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  // Pushes are decoded to one bit for each queue on the way in
  reg  [63:0] push_match;
  reg  [63:0] push_arriving;
  reg  [3:0]  ready_edge;

  always @(*) begin
    for (lane = 0; lane < 16; lane = lane + 1) begin
      for (pipe = 0; pipe < 4; pipe = pipe + 1) begin
        push_arriving[4 * lane + pipe] = queue_push_valid[lane] & (queue_push_pipe[2 * lane +: 2] == pipe[1:0]);
      end
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      push_match <= 64'b0;
    end else begin
      push_match <= push_arriving;
    end
  end

  // Ready takes two stages from the pin, this one at the north edge and the
  // request register, so that a word sent in cycle t had ready in t-8.
  always @(posedge clk) begin
    if (!reset_n) begin
      ready_edge <= 4'b0;
    end else begin
      ready_edge <= pipe_ready;
    end
  end

  // ==========================================================================
  // Rotation
  // ==========================================================================

  // Lane ownership takes one extra step each time the lane order wraps, so
  // that ownership and lane order do not stay in step. Each lane still owns
  // every pipe at least once in eight cycles.
  reg  [15:0] lane_after_start;
  reg  [3:0]  pipe_start;
  wire [3:0]  pipe_start_next;
  wire        lane_wrap;

  assign lane_wrap = lane_after_start[15] & ~lane_after_start[14];
  assign pipe_start_next = lane_wrap ? {pipe_start[1:0], pipe_start[3:2]} : {pipe_start[2:0], pipe_start[3]};

  always @(posedge clk) begin
    if (!reset_n) begin
      lane_after_start <= 16'hFFFF;
      pipe_start <= 4'b0001;
    end else begin
      lane_after_start <= lane_wrap ? 16'hFFFF : {lane_after_start[14:0], 1'b0};
      pipe_start <= pipe_start_next;
    end
  end

  // ==========================================================================
  // Queue requests
  // ==========================================================================

  // A queue requests while it holds a descriptor or has one in the input
  // register and its pipe is ready. The request is registered itself, from
  // the next values of those three, to keep the ready fan-out out of the loop.
  // The requests of the lanes that each pipe owns next cycle are registered
  // apart, for the same reason.
  wire [63:0] queue_nonempty_next;
  reg  [63:0] request_next;
  reg  [63:0] own_next;
  reg  [63:0] request;
  reg  [63:0] own_match;

  always @(*) begin
    for (lane = 0; lane < 16; lane = lane + 1) begin
      request_next[4 * lane +: 4] = (queue_nonempty_next[4 * lane +: 4] | push_arriving[4 * lane +: 4]) & ready_edge;
      for (pipe = 0; pipe < 4; pipe = pipe + 1) begin
        own_next[4 * lane + (pipe + lane) % 4] = pipe_start_next[pipe];
      end
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      request <= 64'b0;
      own_match <= 64'b0;
    end else begin
      request <= request_next;
      own_match <= request_next & own_next;
    end
  end

  // ==========================================================================
  // First round
  // ==========================================================================

  // Each pipe owns the four lanes l with pipe_start + l equal to it, and
  // takes each of them that has a queue for it.
  reg  [15:0] first_take;
  reg  [3:0]  first_total [0:3];
  reg  [3:0]  room [0:3];
  reg  [3:0]  has_room;

  always @(*) begin
    for (lane = 0; lane < 16; lane = lane + 1) begin
      first_take[lane] = |own_match[4 * lane +: 4];
    end
  end

  // Room left by the first round, thermometer coded like the ranks. The
  // lanes a pipe owns are four apart, so their matches are merged by position.
  reg  [3:0]  first_owned [0:3];

  always @(*) begin
    for (pipe = 0; pipe < 4; pipe = pipe + 1) begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        first_owned[pipe][lane] = |{own_match[16 * lane + pipe], own_match[16 * lane + 4 + pipe], own_match[16 * lane + 8 + pipe], own_match[16 * lane + 12 + pipe]};
      end
      first_total[pipe][0] = |first_owned[pipe];
      first_total[pipe][1] = (first_owned[pipe][0] & (first_owned[pipe][1] | first_owned[pipe][2] | first_owned[pipe][3])) | (first_owned[pipe][1] & (first_owned[pipe][2] | first_owned[pipe][3])) | (first_owned[pipe][2] & first_owned[pipe][3]);
      first_total[pipe][2] = (first_owned[pipe][0] & first_owned[pipe][1] & (first_owned[pipe][2] | first_owned[pipe][3])) | (first_owned[pipe][2] & first_owned[pipe][3] & (first_owned[pipe][0] | first_owned[pipe][1]));
      first_total[pipe][3] = &first_owned[pipe];
      room[pipe] = ~{first_total[pipe][0], first_total[pipe][1], first_total[pipe][2], first_total[pipe][3]};
      has_room[pipe] = ~first_total[pipe][3];
    end
  end

  // ==========================================================================
  // Second round
  // ==========================================================================

  // A lane left over chooses one pipe with room, searching from the pipe after
  // its own, and each pipe takes up to its room in the rotating lane order.
  reg  [63:0] second_choice;
  reg  [3:0]  lane_start;
  reg  [3:0]  lane_request;
  reg         reached;
  reg         clear;
  integer     distance;

  always @(*) begin
    for (lane = 0; lane < 16; lane = lane + 1) begin
      lane_request = request[4 * lane +: 4] & has_room & {4{~first_take[lane]}};
      for (pipe = 0; pipe < 4; pipe = pipe + 1) begin
        lane_start[(pipe + lane + 1) % 4] = pipe_start[pipe];
      end
      for (pipe = 0; pipe < 4; pipe = pipe + 1) begin
        reached = 1'b0;
        clear = 1'b1;
        for (distance = 0; distance < 4; distance = distance + 1) begin
          reached = reached | (lane_start[(pipe + 4 - distance) % 4] & clear);
          clear = clear & ~lane_request[(pipe + 3 - distance) % 4];
        end
        second_choice[4 * lane + pipe] = lane_request[pipe] & reached;
      end
    end
  end

  reg  [15:0] second_available [0:3];
  wire [15:0] second_take [0:3];
  wire [31:0] second_rank [0:3];

  always @(*) begin
    for (pipe = 0; pipe < 4; pipe = pipe + 1) begin
      for (lane = 0; lane < 16; lane = lane + 1) begin
        second_available[pipe][lane] = second_choice[4 * lane + pipe];
      end
    end
  end

  genvar pick_pipe;

  generate
    for (pick_pipe = 0; pick_pipe < 4; pick_pipe = pick_pipe + 1) begin : second_round
      ilb_scheduler_pick u_pick (
        .available        (second_available[pick_pipe]),
        .room             (room[pick_pipe]),
        .lane_after_start (lane_after_start),
        .take             (second_take[pick_pipe]),
        .take_rank        (second_rank[pick_pipe])
      );
    end
  endgenerate

  // ==========================================================================
  // Pop of each lane
  // ==========================================================================

  reg  [15:0] pop_valid;
  reg  [31:0] pop_pipe;
  reg  [31:0] pop_rank;
  reg  [63:0] pop_match;
  reg  [7:0]  first_count;

  always @(*) begin
    for (lane = 0; lane < 16; lane = lane + 1) begin
      pop_rank[2 * lane +: 2] = 2'b00;
      for (pipe = 0; pipe < 4; pipe = pipe + 1) begin
        pop_match[4 * lane + pipe] = own_match[4 * lane + pipe] | second_take[pipe][lane];
        pop_rank[2 * lane +: 2] = pop_rank[2 * lane +: 2] | ({2{second_take[pipe][lane]}} & second_rank[pipe][2 * lane +: 2]);
      end
      pop_valid[lane] = |pop_match[4 * lane +: 4];
      pop_pipe[2 * lane + 1] = pop_match[4 * lane + 2] | pop_match[4 * lane + 3];
      pop_pipe[2 * lane] = pop_match[4 * lane + 1] | pop_match[4 * lane + 3];
    end
  end

  always @(*) begin
    for (pipe = 0; pipe < 4; pipe = pipe + 1) begin
      first_count[2 * pipe + 1] = first_total[pipe][1];
      first_count[2 * pipe] = first_total[pipe][0] ^ first_total[pipe][1] ^ first_total[pipe][2];
    end
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // A queue group's counts move only in the cycle of a push or request of
  // its lanes and in the next. The pop registers and slot delay move for four
  // cycles after a request. The history flip-flops reset to ones, so the pop
  // registers, which have no reset, flush after a reset as on the ungated
  // clock.
  reg  [3:0] queue_active_before;
  reg  [3:0] pop_history;
  wire [3:0] queue_active;
  wire [3:0] queue_clock_enable;
  wire [3:0] queue_clk;
  wire       request_any;
  wire       pop_clock_enable;
  wire       pop_clk;

  assign request_any = |request;

  always @(posedge clk) begin
    if (!reset_n) begin
      queue_active_before <= 4'b1111;
      pop_history <= 4'b1111;
    end else begin
      queue_active_before <= queue_active;
      pop_history <= {pop_history[2:0], request_any};
    end
  end

  genvar group;

  generate
    for (group = 0; group < 4; group = group + 1) begin : queue_group
      assign queue_active[group] = (|push_match[16 * group +: 16]) | (|request[16 * group +: 16]);
      assign queue_clock_enable[group] = queue_active[group] | queue_active_before[group] | ~reset_n;

      ilb_clock_gate u_queue_gate (
        .clk         (clk),
        .enable      (queue_clock_enable[group]),
        .test_enable (scan_en),
        .gated_clk   (queue_clk[group])
      );
    end
  endgenerate

  assign pop_clock_enable = request_any | (|pop_history) | ~reset_n;

  ilb_clock_gate u_pop_gate (
    .clk         (clk),
    .enable      (pop_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (pop_clk)
  );

  // ==========================================================================
  // Queue counts
  // ==========================================================================

  genvar queue;

  generate
    for (queue = 0; queue < 64; queue = queue + 1) begin : count
      ilb_scheduler_queue u_queue (
        .clk           (clk),
        .queue_clk     (queue_clk[queue / 16]),
        .reset_n       (reset_n),
        .push          (push_match[queue]),
        .pop           (pop_match[queue]),
        .nonempty_next (queue_nonempty_next[queue])
      );
    end
  endgenerate

  // ==========================================================================
  // Pop registers and slot delay
  // ==========================================================================

  // Slot numbers are formed one cycle after the pop, out of the loop. The
  // first-round lanes of a pipe are four apart and take the lowest slots in
  // lane order, and the second-round lanes follow them in rank order. The
  // slot stages match the partition's pop register, head read and egress
  // register.
  reg [15:0] pop_valid_reg;
  reg [31:0] pop_pipe_reg;
  reg [15:0] pop_first_reg;
  reg [31:0] pop_rank_reg;
  reg [7:0]  first_count_reg;
  reg [31:0] pop_slot;
  reg [1:0]  first_slot;
  reg [15:0] slot_valid_delay [1:3];
  reg [31:0] slot_pipe_delay [1:3];
  reg [31:0] slot_number_delay [1:3];
  integer    step;
  integer    below;

  always @(posedge pop_clk) begin
    if (!reset_n) begin
      pop_valid_reg <= 16'b0;
    end else begin
      pop_valid_reg <= pop_valid;
    end
  end

  always @(posedge pop_clk) begin
    pop_pipe_reg <= pop_pipe;
    pop_first_reg <= first_take;
    pop_rank_reg <= pop_rank;
    first_count_reg <= first_count;
  end

  always @(*) begin
    for (lane = 0; lane < 16; lane = lane + 1) begin
      first_slot = 2'b00;
      for (below = lane - 4; below >= 0; below = below - 4) begin
        first_slot = first_slot + {1'b0, pop_first_reg[below]};
      end
      if (pop_first_reg[lane]) begin
        pop_slot[2 * lane +: 2] = first_slot;
      end else begin
        pop_slot[2 * lane +: 2] = pop_rank_reg[2 * lane +: 2] + first_count_reg[2 * pop_pipe_reg[2 * lane +: 2] +: 2];
      end
    end
  end

  always @(posedge pop_clk) begin
    if (!reset_n) begin
      for (step = 1; step < 4; step = step + 1) begin
        slot_valid_delay[step] <= 16'b0;
      end
    end else begin
      slot_valid_delay[1] <= pop_valid_reg;
      for (step = 2; step < 4; step = step + 1) begin
        slot_valid_delay[step] <= slot_valid_delay[step - 1];
      end
    end
  end

  always @(posedge pop_clk) begin
    slot_pipe_delay[1] <= pop_pipe_reg;
    slot_number_delay[1] <= pop_slot;
    for (step = 2; step < 4; step = step + 1) begin
      slot_pipe_delay[step] <= slot_pipe_delay[step - 1];
      slot_number_delay[step] <= slot_number_delay[step - 1];
    end
  end

  assign queue_pop_valid = pop_valid_reg;
  assign queue_pop_pipe = pop_pipe_reg;
  assign slot_valid = slot_valid_delay[3];
  assign slot_pipe = slot_pipe_delay[3];
  assign slot_number = slot_number_delay[3];

endmodule
