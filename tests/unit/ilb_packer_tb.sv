// ============================================================================
// ilb_packer_tb.sv: scheduler and gather unit testbench
// ============================================================================

`timescale 1ns / 1ps

module ilb_packer_tb;

  localparam int LANES = 16;
  localparam int PIPES = 4;
  localparam int LANE_ENTRIES = 64;
  localparam int READY_DELAY = 8;
  localparam int STARVE_BOUND = 32;
  localparam int WINDOW_START = 512;
  localparam int WINDOW_CYCLES = 4096;

  // ==========================================================================
  // Clock, reset and devices
  // ==========================================================================

  logic          clk = 1'b0;
  logic          reset_n = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   queue_push_valid = '0;
  logic [31:0]   queue_push_pipe = '0;
  logic [3:0]    pipe_ready = '0;
  logic [15:0]   queue_pop_valid;
  logic [31:0]   queue_pop_pipe;
  logic [15:0]   slot_valid;
  logic [31:0]   slot_pipe;
  logic [31:0]   slot_number;
  logic [15:0]   egress_valid = '0;
  logic [2047:0] egress_descriptor = '0;
  logic [15:0]   egress_new_flowlet = '0;
  logic [15:0]   pipe_valid;
  logic [2047:0] pipe_bus;
  logic [11:0]   sent_new_count;
  logic [11:0]   sent_count;

  always #0.4165 clk = ~clk;

  ilb_scheduler u_scheduler (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .queue_push_valid (queue_push_valid),
    .queue_push_pipe  (queue_push_pipe),
    .pipe_ready       (pipe_ready),
    .queue_pop_valid  (queue_pop_valid),
    .queue_pop_pipe   (queue_pop_pipe),
    .slot_valid       (slot_valid),
    .slot_pipe        (slot_pipe),
    .slot_number      (slot_number)
  );

  ilb_gather u_gather (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .egress_valid       (egress_valid),
    .egress_descriptor  (egress_descriptor),
    .egress_new_flowlet (egress_new_flowlet),
    .slot_valid         (slot_valid),
    .slot_pipe          (slot_pipe),
    .slot_number        (slot_number),
    .pipe_valid         (pipe_valid),
    .pipe_bus           (pipe_bus),
    .sent_new_count     (sent_new_count),
    .sent_count         (sent_count)
  );

  // ==========================================================================
  // Descriptor code
  // ==========================================================================

  // word: check 31:0, new flowlet 32, serial number 95:64, pipe 105:104, lane 115:112
  function automatic logic [127:0] make_descriptor(int lane, int pipe, int serial, bit new_flowlet);
    logic [127:0] word;
    word = '0;
    word[115:112] = lane[3:0];
    word[105:104] = pipe[1:0];
    word[95:64] = serial;
    word[32] = new_flowlet;
    word[31:0] = 32'h9E3779B9 * (serial + 1) ^ {lane[3:0], pipe[1:0], 26'h2A5A5A5};
    return word;
  endfunction

  // ==========================================================================
  // Partition model
  // ==========================================================================

  logic [127:0] lane_queue [LANES][PIPES][$];
  int           pushed [LANES][PIPES];
  int           delivered [LANES][PIPES];
  int           outstanding [LANES];
  int           push_cycle [LANES][PIPES][$];
  logic [127:0] egress_stage1 [LANES];
  logic [127:0] egress_stage2 [LANES];
  logic [15:0]  egress_valid_stage1 = '0;
  logic [15:0]  egress_valid_stage2 = '0;
  int           errors = 0;
  int           cycle = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Pop at the partition pins in cycle y gives egress in y+3
  always @(posedge clk) begin
    logic [127:0] word;
    egress_valid_stage1 <= '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (reset_n && queue_pop_valid[lane]) begin
        int pipe;
        pipe = int'(queue_pop_pipe[2 * lane +: 2]);
        if (lane_queue[lane][pipe].size() == 0) begin
          fail($sformatf("pop of empty queue, lane %0d pipe %0d", lane, pipe));
          word = '0;
        end else begin
          word = lane_queue[lane][pipe].pop_front();
          outstanding[lane]--;
        end
        egress_valid_stage1[lane] <= 1'b1;
        egress_stage1[lane] <= word;
      end
    end
    egress_valid_stage2 <= egress_valid_stage1;
    egress_valid <= egress_valid_stage2;
    for (int lane = 0; lane < LANES; lane++) begin
      egress_stage2[lane] <= egress_stage1[lane];
      egress_descriptor[128 * lane +: 128] <= egress_stage2[lane];
      egress_new_flowlet[lane] <= egress_stage2[lane][32];
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  typedef enum int {IDLE, FULL, RANDOM, BLOCKED, SINGLE, DRAIN} phase_type;

  phase_type phase = IDLE;
  int        push_percent = 0;
  int        blocked_pipe = -1;
  int        ready_percent = 100;
  int        pushes_total = 0;

  task automatic drive_pushes();
    logic [15:0] valid;
    logic [31:0] pipes;
    int          order [$];
    valid = '0;
    pipes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      order.push_back(lane % PIPES);
    end
    order.shuffle();
    for (int lane = 0; lane < LANES; lane++) begin
      int  pipe;
      bit  push;
      push = 1'b0;
      pipe = 0;
      case (phase)
        FULL: begin
          push = 1'b1;
          pipe = order[lane];
        end
        RANDOM, BLOCKED: begin
          push = ($urandom_range(99) < push_percent);
          pipe = $urandom_range(PIPES - 1);
        end
        SINGLE: begin
          push = 1'b1;
          pipe = 1;
        end
        default: push = 1'b0;
      endcase
      if (push && outstanding[lane] < LANE_ENTRIES) begin
        int serial;
        serial = pushed[lane][pipe];
        lane_queue[lane][pipe].push_back(make_descriptor(lane, pipe, serial, $urandom_range(1) == 1));
        push_cycle[lane][pipe].push_back(cycle + 1);
        pushed[lane][pipe]++;
        outstanding[lane]++;
        pushes_total++;
        valid[lane] = 1'b1;
        pipes[2 * lane +: 2] = pipe[1:0];
      end else if (push) begin
        pipes[2 * lane +: 2] = 2'($urandom_range(3));
      end
    end
    queue_push_valid <= valid;
    queue_push_pipe <= pipes;
  endtask

  task automatic drive_ready();
    logic [3:0] ready;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      ready[pipe] = ($urandom_range(99) < ready_percent);
      if (pipe == blocked_pipe) begin
        ready[pipe] = 1'b0;
      end
    end
    if (!reset_n) begin
      ready = '0;
    end
    pipe_ready <= ready;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset_n) begin
      drive_pushes();
    end else begin
      queue_push_valid <= '0;
    end
    drive_ready();
  end

  // ==========================================================================
  // Checks at the pins
  // ==========================================================================

  bit          ready_history [PIPES][$];
  int          latency_histogram [64];
  int          latency_max = 0;
  longint      latency_sum = 0;
  int          latency_count = 0;
  int          window_slots = 0;
  int          window_cycle = 0;
  bit          window_open = 1'b0;
  int          full_start = 0;
  int          words_seen = 0;
  bit          reset_seen = 1'b0;

  always @(posedge clk) begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      ready_history[pipe].push_back(pipe_ready[pipe]);
      if (ready_history[pipe].size() > READY_DELAY + 1) begin
        void'(ready_history[pipe].pop_front());
      end
    end
  end

  always @(posedge clk) begin
    if (reset_n) begin
      if ($isunknown(pipe_valid) || $isunknown(pipe_bus) || $isunknown(sent_count) || $isunknown(sent_new_count)) begin
        fail("unknown value at the pins after reset");
      end
      if (egress_valid != slot_valid) begin
        fail($sformatf("egress %h and slot valid %h out of step", egress_valid, slot_valid));
      end
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        logic [3:0] valid;
        int         count;
        int         new_count;
        int         lanes_in_word [$];
        valid = pipe_valid[4 * pipe +: 4];
        lanes_in_word.delete();
        count = 0;
        new_count = 0;
        if (!(valid inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111})) begin
          fail($sformatf("pipe %0d valid bits %b not filled from slot 0", pipe, valid));
        end
        if (valid != 0) begin
          words_seen++;
          if (ready_history[pipe].size() > READY_DELAY && !ready_history[pipe][0]) begin
            fail($sformatf("word on pipe %0d eight cycles after ready was low", pipe));
          end
        end
        for (int slot = 0; slot < 4; slot++) begin
          if (valid[slot]) begin
            logic [127:0] word;
            int           lane;
            int           word_pipe;
            int           serial;
            int           latency;
            word = pipe_bus[512 * pipe + 128 * slot +: 128];
            lane = int'(word[115:112]);
            word_pipe = int'(word[105:104]);
            serial = int'(word[95:64]);
            count++;
            new_count += int'(word[32]);
            if (word != make_descriptor(lane, word_pipe, serial, word[32])) begin
              fail($sformatf("pipe %0d slot %0d corrupt descriptor %h", pipe, slot, word));
            end else if (word_pipe != pipe) begin
              fail($sformatf("lane %0d descriptor for pipe %0d on pipe %0d", lane, word_pipe, pipe));
            end else if (serial != delivered[lane][pipe]) begin
              fail($sformatf("lane %0d pipe %0d serial %0d, expected %0d", lane, pipe, serial, delivered[lane][pipe]));
            end else begin
              delivered[lane][pipe]++;
              latency = cycle - push_cycle[lane][pipe].pop_front();
              latency_histogram[latency > 63 ? 63 : latency]++;
              latency_sum += latency;
              latency_count++;
              if (latency > latency_max) begin
                latency_max = latency;
              end
            end
            if (lane inside {lanes_in_word}) begin
              fail($sformatf("lane %0d twice in one word of pipe %0d", lane, pipe));
            end
            lanes_in_word.push_back(lane);
          end
        end
        if (int'(sent_count[3 * pipe +: 3]) != count) begin
          fail($sformatf("pipe %0d sent_count %0d, slots %0d", pipe, sent_count[3 * pipe +: 3], count));
        end
        if (int'(sent_new_count[3 * pipe +: 3]) != new_count) begin
          fail($sformatf("pipe %0d sent_new_count %0d, expected %0d", pipe, sent_new_count[3 * pipe +: 3], new_count));
        end
        if (window_open) begin
          window_slots += count;
        end
      end
      if (window_open) begin
        window_cycle++;
      end
    end else if (reset_seen && pipe_valid != 0) begin
      fail("pipe_valid high during reset");
    end
    reset_seen <= !reset_n;
  end

  // ==========================================================================
  // Ready to word delay
  // ==========================================================================

  // With a backlog on pipe 2, its first word after ready rises must come
  // exactly eight cycles later, so the ready stages add no extra cycle.
  int  rise_cycle = -1;
  int  rise_delay = -1;
  bit  rise_armed = 1'b0;

  always @(posedge clk) begin
    if (rise_armed && rise_cycle < 0 && pipe_ready[2]) begin
      rise_cycle = cycle;
    end
    if (rise_armed && rise_cycle >= 0 && rise_delay < 0 && pipe_valid[8]) begin
      rise_delay = cycle - rise_cycle;
    end
  end

  // ==========================================================================
  // Starvation watch
  // ==========================================================================

  // A queue is waiting while it holds a descriptor that the scheduler has
  // seen and its pipe's ready, as the scheduler sees it, is high.
  int wait_cycles [LANES][PIPES];
  int wait_max = 0;

  always @(posedge clk) begin
    if (reset_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          bit popped;
          bit seen_ready;
          popped = queue_pop_valid[lane] && (int'(queue_pop_pipe[2 * lane +: 2]) == pipe);
          seen_ready = (ready_history[pipe].size() > 3) && ready_history[pipe][ready_history[pipe].size() - 3];
          if (popped || lane_queue[lane][pipe].size() < 2) begin
            wait_cycles[lane][pipe] = 0;
          end else if (seen_ready) begin
            wait_cycles[lane][pipe]++;
            if (wait_cycles[lane][pipe] > wait_max) begin
              wait_max = wait_cycles[lane][pipe];
            end
            if (wait_cycles[lane][pipe] == STARVE_BOUND) begin
              fail($sformatf("lane %0d pipe %0d waited %0d cycles with ready high", lane, pipe, STARVE_BOUND));
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  function automatic int delivered_total();
    int total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        total += delivered[lane][pipe];
      end
    end
    return total;
  endfunction

  task automatic report_latency(string name);
    string line;
    $display("%s: %0d descriptors, push report to bus mean %0.2f max %0d cycles", name, latency_count,
             latency_count == 0 ? 0.0 : real'(latency_sum) / latency_count, latency_max);
    line = "  histogram (cycles:count)";
    for (int index = 0; index < 64; index++) begin
      if (latency_histogram[index] != 0) begin
        line = {line, $sformatf(" %0d:%0d", index, latency_histogram[index])};
      end
    end
    $display("%s", line);
    latency_histogram = '{default: 0};
    latency_max = 0;
    latency_sum = 0;
    latency_count = 0;
  endtask

  task automatic run_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain();
    int timeout;
    phase = DRAIN;
    blocked_pipe = -1;
    ready_percent = 100;
    timeout = 0;
    while (delivered_total() != pushes_total && timeout < 5000) begin
      @(posedge clk);
      timeout++;
    end
    run_cycles(20);
    if (delivered_total() != pushes_total) begin
      fail($sformatf("%0d pushed, %0d delivered after drain", pushes_total, delivered_total()));
    end
  endtask

  // Core reset in mid-traffic: the partitions drop what they hold, so the
  // model starts again from empty queues.
  int delivered_earlier = 0;

  task automatic reset_in_traffic(int length);
    reset_n <= 1'b0;
    @(posedge clk);
    delivered_earlier += delivered_total();
    for (int lane = 0; lane < LANES; lane++) begin
      outstanding[lane] = 0;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        lane_queue[lane][pipe].delete();
        push_cycle[lane][pipe].delete();
        pushed[lane][pipe] = 0;
        delivered[lane][pipe] = 0;
        wait_cycles[lane][pipe] = 0;
      end
    end
    pushes_total = 0;
    run_cycles(length - 1);
    reset_n <= 1'b1;
  endtask

  real throughput;
  int  blocked_delivered_before;
  int  other_delivered_before;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      egress_stage1[lane] = '0;
      egress_stage2[lane] = '0;
      outstanding[lane] = 0;
    end

    // reset
    reset_n = 1'b0;
    run_cycles(12);
    reset_n <= 1'b1;
    run_cycles(20);

    // full load: every lane every cycle, four lanes on each pipe
    phase = FULL;
    full_start = cycle;
    run_cycles(WINDOW_START + 12);
    window_open = 1'b1;
    run_cycles(WINDOW_CYCLES);
    window_open = 1'b0;
    throughput = real'(window_slots) / window_cycle;
    $display("full load: %0.3f descriptors a cycle over %0d cycles", throughput, window_cycle);
    if (throughput < 15.9) begin
      fail($sformatf("full-load throughput %0.3f below 15.9", throughput));
    end
    drain();
    report_latency("full load");

    // random pushes, every pipe ready
    phase = RANDOM;
    push_percent = 90;
    ready_percent = 100;
    run_cycles(4000);
    drain();
    report_latency("random load, every pipe ready");

    // random pushes and random ready
    phase = RANDOM;
    push_percent = 70;
    ready_percent = 85;
    run_cycles(4000);
    drain();
    report_latency("random load, random ready");

    // reset in mid-traffic, then traffic from the first cycle after it
    phase = RANDOM;
    push_percent = 80;
    ready_percent = 90;
    run_cycles(500);
    reset_in_traffic(8);
    run_cycles(1500);
    drain();
    report_latency("reset in mid-traffic");

    // one pipe held not ready for 200 cycles while the others drain
    phase = BLOCKED;
    push_percent = 60;
    ready_percent = 100;
    blocked_pipe = 2;
    blocked_delivered_before = 0;
    other_delivered_before = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      blocked_delivered_before += delivered[lane][2];
      other_delivered_before += delivered[lane][0] + delivered[lane][1] + delivered[lane][3];
    end
    run_cycles(200);
    begin
      int blocked_now;
      int other_now;
      blocked_now = 0;
      other_now = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        blocked_now += delivered[lane][2];
        other_now += delivered[lane][0] + delivered[lane][1] + delivered[lane][3];
      end
      $display("blocked pipe: %0d sent on pipe 2 (only the eight words allowed), %0d on the others in 200 cycles",
               blocked_now - blocked_delivered_before, other_now - other_delivered_before);
      if (other_now - other_delivered_before < 200 * 6) begin
        fail("the other pipes did not drain while pipe 2 was blocked");
      end
    end
    rise_armed = 1'b1;
    drain();
    $display("pipe 2 ready rise to first word: %0d cycles", rise_delay);
    if (rise_delay != READY_DELAY) begin
      fail($sformatf("first word %0d cycles after ready rose, expected %0d", rise_delay, READY_DELAY));
    end
    report_latency("pipe 2 blocked for 200 cycles");

    // every lane on one pipe: four a cycle, starvation watch
    phase = SINGLE;
    run_cycles(1000);
    drain();
    report_latency("every lane on pipe 1");

    $display("longest wait of a queue with its pipe ready: %0d cycles (bound %0d)", wait_max, STARVE_BOUND);
    $display("words seen %0d, descriptors %0d", words_seen, delivered_earlier + delivered_total());
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish(0);
  end

endmodule
