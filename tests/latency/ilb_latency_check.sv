// ============================================================================
// ilb_latency_check.sv: lane-to-bus latency against its bound
// ============================================================================

module ilb_latency_check #(
  parameter int LANES             = 16,
  parameter int PIPES             = 4,
  parameter int SLOTS             = 4,
  parameter int LATENCY_ALONE     = 18,
  parameter int CYCLES_PER_WAITER = 4,
  parameter int READY_FROM        = 4,
  parameter int READY_LEAD        = 8,
  parameter int RESET_CYCLES      = 8
) (
  input                          clk_core,
  input                          rst_core_n,
  input [LANES-1:0]              lane_valid,
  input [LANES-1:0]              lane_ready,
  input [128*LANES-1:0]          lane_descriptor,
  input [PIPES-1:0]              pipe_ready,
  input [PIPES*SLOTS-1:0]        pipe_valid,
  input [128*PIPES*SLOTS-1:0]    pipe_bus
);

  // transfer records
  typedef logic [127:0] descriptor_t;

  int          pending [descriptor_t];
  int          record_lane [$];
  longint      record_transfer [$];
  bit          record_lossable [$];

  // bus cycles of the matched descriptors of each lane and pipe, in order
  longint      delivered [LANES][PIPES][$];

  // low cycles of each pipe_ready bit before each cycle
  int          ready_low_before [PIPES][$];

  longint      cycle = 0;
  bit          in_reset = 0;
  bit          armed = 0;
  int          reset_low = 0;
  int          tighten = 0;
  int          failures = 0;
  int          checked = 0;
  int          checked_ready = 0;
  int          lost = 0;
  int          latency_max = -1;
  string       latency_max_where = "none";
  int          waiters_max = -1;
  int          ready_low_max = 0;
  int          margin_min = 1 << 30;
  string       margin_min_where = "none";
  int          margin_queued_min = 1 << 30;

  initial begin
    void'($value$plusargs("latency_tighten=%d", tighten));
    for (int pipe = 0; pipe < PIPES; pipe++) ready_low_before[pipe].push_back(0);
  end

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20) $display("LATENCY FAIL: %s", message);
  endfunction

  function automatic int ready_low(input int pipe, input longint first, input longint last);
    if (last < first) return 0;
    return ready_low_before[pipe][last + 1] - ready_low_before[pipe][first];
  endfunction

  // Descriptors are told apart by their contents, because the cluster never
  // changes a descriptor. The testbench makes every one unique (its index in
  // bits 31:0), and a second pending copy fails the run as ambiguous.
  function automatic void take_transfer(input int lane, input descriptor_t descriptor);
    int identity;
    if (pending.exists(descriptor)) begin
      fail($sformatf("lane %0d cycle %0d transfers %h while an equal descriptor is pending", lane, cycle, descriptor));
      return;
    end
    identity = record_lane.size();
    record_lane.push_back(lane);
    record_transfer.push_back(cycle);
    record_lossable.push_back(in_reset);
    pending[descriptor] = identity;
  endfunction

  // The scheduler pops the head of a lane's queue for a pipe in every cycle
  // in which the lane owns that pipe. The first such turn comes within 6
  // cycles of the earliest pop, 12 cycles after the transfer, and turn k + 1
  // within 6 + 4k. Each earlier descriptor still queued, and each cycle of
  // low ready in the wait, can take one turn.
  function automatic void take_slot(input int pipe, input int slot, input descriptor_t descriptor);
    int     identity;
    int     lane;
    int     latency;
    int     waiters;
    int     low;
    int     bound;
    longint transfer;
    if (!pending.exists(descriptor)) begin
      fail($sformatf("pipe %0d slot %0d cycle %0d carries %h, which was never transferred", pipe, slot, cycle, descriptor));
      return;
    end
    identity = pending[descriptor];
    pending.delete(descriptor);
    lane = record_lane[identity];
    transfer = record_transfer[identity];
    latency = int'(cycle - transfer);

    waiters = 0;
    for (int index = delivered[lane][pipe].size() - 1; index >= 0 && delivered[lane][pipe][index] > transfer; index--) begin
      waiters++;
    end
    delivered[lane][pipe].push_back(cycle);

    // ready gates the pops from 4 cycles after the transfer to 8 before the bus
    low = ready_low(pipe, transfer + READY_FROM, cycle - READY_LEAD);
    bound = LATENCY_ALONE + CYCLES_PER_WAITER * (waiters + low) - tighten;

    checked++;
    if (low == 0) checked_ready++;
    if (latency > latency_max) begin
      latency_max = latency;
      latency_max_where = $sformatf("n %0d, ready low %0d", waiters, low);
    end
    if (waiters > waiters_max) waiters_max = waiters;
    if (low > ready_low_max) ready_low_max = low;
    if (bound - latency < margin_min) begin
      margin_min = bound - latency;
      margin_min_where = $sformatf("lane %0d pipe %0d transfer %0d latency %0d n %0d", lane, pipe, transfer, latency, waiters);
    end
    if (waiters > 0 && bound - latency < margin_queued_min) margin_queued_min = bound - latency;
    if (latency > bound) begin
      fail($sformatf("lane %0d pipe %0d descriptor of cycle %0d took %0d cycles, bound %0d (n %0d, ready low %0d)",
                     lane, pipe, transfer, latency, bound, waiters, low));
    end
  endfunction

  // port sampling
  always @(posedge clk_core) begin
    cycle <= cycle + 1;

    for (int pipe = 0; pipe < PIPES; pipe++) begin
      ready_low_before[pipe].push_back(ready_low_before[pipe][cycle] + int'(pipe_ready[pipe] !== 1'b1));
    end

    // The registers start from random values, so the ports are watched only
    // from the end of a first core reset of the minimum length. Descriptors
    // pending when a later reset falls may be lost, and so may those
    // transferred while it is low.
    if (rst_core_n !== 1'b1) begin
      if (!in_reset) begin
        foreach (pending[descriptor]) record_lossable[pending[descriptor]] = 1;
      end
      in_reset = 1;
      reset_low++;
    end else begin
      if (reset_low >= RESET_CYCLES) armed = 1;
      in_reset = 0;
      reset_low = 0;
    end

    if (armed) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (pipe_valid[SLOTS * pipe + slot] === 1'b1) begin
            take_slot(pipe, slot, pipe_bus[128 * (SLOTS * pipe + slot) +: 128]);
          end
        end
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_valid[lane] === 1'b1 && lane_ready[lane] === 1'b1) begin
          take_transfer(lane, lane_descriptor[128 * lane +: 128]);
        end
      end
    end
  end

  // summary
  final begin
    foreach (pending[descriptor]) begin
      if (record_lossable[pending[descriptor]]) begin
        lost++;
      end else begin
        fail($sformatf("lane %0d descriptor of cycle %0d never reached a bus (%h)",
                       record_lane[pending[descriptor]], record_transfer[pending[descriptor]], descriptor));
      end
    end
    if (checked == 0) fail("no descriptor reached a bus");

    $display("LATENCY CHECK %0d descriptors (%0d with ready high), %0d lost to a core reset, latency max %0d (%s), n max %0d, ready low max %0d, margin min %0d (%s), %0d with n above 0, bound %0d + %0d (n + ready low) - %0d",
             checked, checked_ready, lost, latency_max, latency_max_where, waiters_max, ready_low_max, margin_min, margin_min_where,
             margin_queued_min,
             LATENCY_ALONE, CYCLES_PER_WAITER, tighten);
    if (failures > 0) $display("LATENCY FAIL: %0d failures", failures);
  end

endmodule
