// ============================================================================
// ilb_scheduler_queue.v: count of one lane's queue for one pipe
// ============================================================================

module ilb_scheduler_queue (
  input  clk,
  input  queue_clk,
  input  reset_n,
  input  push,
  input  pop,
  output nonempty_next
);

  // The count runs one cycle behind, so that only the non-empty flag waits
  // for the pop of this cycle and the adder stays out of the loop. The flag
  // is given out before its register, for the request register beside it.
  reg  [6:0] count_before;
  reg        push_before;
  reg        pop_before;
  reg        count_nonzero;
  wire [6:0] count_now;
  wire       count_multiple;
  wire       nonzero_stay;
  wire       nonzero_pop;

  assign count_now = count_before + {6'b0, push_before} - {6'b0, pop_before};
  assign count_multiple = |count_now[6:1];
  assign nonzero_stay = count_nonzero | push;
  assign nonzero_pop = push ? count_nonzero : count_multiple;

  // The count is gated by the queue group. The flag is part of the request
  // loop and stays on the loop's ungated branch.
  always @(posedge queue_clk) begin
    if (!reset_n) begin
      count_before <= 7'd0;
      push_before <= 1'b0;
      pop_before <= 1'b0;
    end else begin
      count_before <= count_now;
      push_before <= push;
      pop_before <= pop;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      count_nonzero <= 1'b0;
    end else begin
      count_nonzero <= nonempty_next;
    end
  end

  assign nonempty_next = pop ? nonzero_pop : nonzero_stay;

endmodule
