// ============================================================================
// ilb_selector_tb.sv: selector unit testbench with reference model
// ============================================================================

`timescale 1ns / 1ps

module ilb_selector_tb;

  localparam LANES        = 16;
  localparam PIPES        = 4;
  localparam MAXIMUM      = 40000;
  localparam RANDOM_SPAN  = 12000;
  localparam THRESHOLD    = 3;

  // Offer o (register loading at the end of cycle o) comes from the loads of
  // cycle o - 1. Its report is driven in o + 3 and settled in o + 4. A count
  // on sent_new_count in cycle s is retired by the update of s + 3.
  localparam REPORT_DELAY = 3;
  localparam RETIRE_DELAY = 3;

  // Closed-loop runs: a used grant's descriptor can reach the bus this many
  // cycles after its report, and each pipe drains this many a cycle
  localparam LANE_DELAY   = 7;
  localparam DRAIN        = 4;
  localparam STEP_CYCLE   = 60;
  localparam STEP_SIZE    = 8;

  // A charged lane stops: lane 0 uses every offer until its last report,
  // driven in STOP_CYCLE - 1. With the pipes held, no descriptor reaches a
  // bus before STOP_RELEASE.
  localparam STOP_CYCLE   = 80;
  localparam STOP_RELEASE = 120;
  localparam STOP_LENGTH  = 160;

  // Burst case (+case=burst): every lane idle, then every lane reports a new
  // flowlet in BURST_CYCLES cycles from BURST_REPORT. Pipes 1 to 3 also hold
  // BURST_OTHER descriptors of other clusters. A report in cycle r is of the
  // transfer of r - TRANSFER_DELAY, and the lane to bus latency is held to
  // the 18-cycle limit.
  localparam BURST_REPORT   = 200;
  localparam BURST_CYCLES   = 3;
  localparam BURST_OTHER    = 4;
  localparam BURST_LENGTH   = 260;
  localparam TRANSFER_DELAY = 5;
  localparam LATENCY_LIMIT  = 18;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic [47:0] pipe_occupancy = '0;
  logic [15:0] grant_used = '0;
  logic [31:0] grant_used_pipe = '0;
  logic [11:0] sent_new_count = '0;
  wire  [31:0] grant_pipe;

  ilb_selector dut (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (1'b0),
    .pipe_occupancy  (pipe_occupancy),
    .grant_used      (grant_used),
    .grant_used_pipe (grant_used_pipe),
    .sent_new_count  (sent_new_count),
    .grant_pipe      (grant_pipe)
  );

  always #1 clk = ~clk;

  // ==========================================================================
  // Stimulus and model history, indexed by cycle after reset
  // ==========================================================================

  int occupancy_driven [0:MAXIMUM][PIPES];
  bit used_driven      [0:MAXIMUM][LANES];
  int used_pipe_driven [0:MAXIMUM][LANES];
  int sent_driven      [0:MAXIMUM][PIPES];
  int model_offer      [0:MAXIMUM][LANES];
  bit model_charged    [0:MAXIMUM][LANES];
  int model_load       [0:MAXIMUM][PIPES];
  int dut_offer        [0:MAXIMUM][LANES];

  int pending [PIPES];
  int retirable [PIPES];
  int charged_offers [PIPES];

  // Closed-loop pipe model
  int pipe_count [PIPES];
  int ready_cycle [PIPES][$];

  // Burst case: each used grant's offer, pipe, report and bus cycle
  int bus_grant [PIPES][$];
  int grant_offer [$];
  int grant_pipe_used [$];
  int grant_report [$];
  int grant_bus [$];

  int most_pending = 0;
  int partly_charged = 0;
  int widest_spread = 0;
  int clipped = 0;
  int eligible_sizes [1:PIPES];
  int errors = 0;
  int checks = 0;
  int directed_checks = 0;
  int settle_closed = 0;

  // ==========================================================================
  // Reference model: the rule of interface section 5.5, one lane at a time
  // ==========================================================================

  // The loads of cycle t give the offers of register cycle t + 1
  task automatic model_cycle(input int t);
    int load [PIPES];
    bit eligible [PIPES];
    bit charged [LANES];
    int least;
    int most;
    int start;
    int lane;
    int cursor;
    int size;
    int settled;
    start = (t + 1) % LANES;
    for (int p = 0; p < PIPES; p++) begin
      load[p] = pending[p] + ((t >= 2) ? occupancy_driven[t - 2][p] : 0);
      model_load[t + 1][p] = load[p];
      charged_offers[p] = 0;
    end
    for (int l = 0; l < LANES; l++) begin
      charged[l] = (t >= 1) ? used_driven[t - 1][l] : 1'b0;
    end

    // Eligible pipes
    least = load[0];
    most = load[0];
    for (int p = 1; p < PIPES; p++) begin
      if (load[p] < least) least = load[p];
      if (load[p] > most) most = load[p];
    end
    size = 0;
    for (int p = 0; p < PIPES; p++) begin
      eligible[p] = load[p] <= least + THRESHOLD;
      size += eligible[p];
    end
    cursor = 0;
    while (!eligible[cursor]) cursor++;

    // Charged lanes, then uncharged lanes, each taking the next eligible pipe
    for (int pass = 0; pass < 2; pass++) begin
      for (int step = 0; step < LANES; step++) begin
        lane = (start + step) % LANES;
        if (charged[lane] == (pass == 0)) begin
          model_offer[t + 1][lane] = cursor;
          model_charged[t + 1][lane] = charged[lane];
          if (charged[lane]) charged_offers[cursor] += 1;
          do begin
            cursor = (cursor + 1) % PIPES;
          end while (!eligible[cursor]);
        end
      end
    end

    // Coverage
    settled = 0;
    for (int l = 0; l < LANES; l++) settled += charged[l];
    if (settled > 0 && settled < LANES) partly_charged++;
    eligible_sizes[size]++;
    if (most - least > widest_spread) widest_spread = most - least;
    if (most - least > 63) clipped++;
    for (int p = 0; p < PIPES; p++) begin
      if (pending[p] > most_pending) most_pending = pending[p];
    end

    // Charges, settlement of offer t - 4, retirement of sent t - 3
    for (int p = 0; p < PIPES; p++) pending[p] += charged_offers[p];
    settled = t - 1 - REPORT_DELAY;
    if (settled >= 0) begin
      for (int l = 0; l < LANES; l++) begin
        if (model_charged[settled][l] && !used_driven[t - 1][l]) begin
          pending[model_offer[settled][l]] -= 1;
        end
        if (!model_charged[settled][l] && used_driven[t - 1][l]) begin
          pending[used_pipe_driven[t - 1][l]] += 1;
        end
        if (model_charged[settled][l] && used_driven[t - 1][l] && used_pipe_driven[t - 1][l] != model_offer[settled][l]) begin
          $display("ERROR cycle %0d lane %0d: used pipe %0d differs from charged offer %0d", t, l, used_pipe_driven[t - 1][l], model_offer[settled][l]);
          errors++;
        end
      end
    end
    if (t >= RETIRE_DELAY) begin
      for (int p = 0; p < PIPES; p++) pending[p] -= sent_driven[t - RETIRE_DELAY][p];
    end
    for (int p = 0; p < PIPES; p++) begin
      if (pending[p] < 0) begin
        $display("ERROR cycle %0d: model pending of pipe %0d is negative", t, p);
        errors++;
      end
    end
  endtask

  // ==========================================================================
  // Stimulus modes
  // ==========================================================================

  localparam MODE_RANDOM    = 0;
  localparam MODE_IDLE      = 1;
  localparam MODE_SPORADIC  = 2;
  localparam MODE_AVOID     = 3;
  localparam MODE_WITHIN    = 4;
  localparam MODE_STEP      = 5;
  localparam MODE_STOP      = 6;
  localparam MODE_STOP_HELD = 7;
  localparam MODE_BURST     = 8;

  int regime;
  int use_percent;
  int base;
  int walk [PIPES];
  int spread [PIPES];
  int low_pipe;

  function automatic int pick_occupancy(input int c, input int p, input int mode);
    case (mode)
      MODE_IDLE:     return 100;
      MODE_SPORADIC: return (p == 0) ? 0 : 40;
      MODE_AVOID:    return (p == 0) ? 200 : 0;
      MODE_WITHIN:   return (p == 0) ? 100 : (p == 1) ? 103 : (p == 2) ? 101 : 102;
      MODE_STEP:     return pipe_count[p];
      MODE_STOP, MODE_STOP_HELD: return 100;
      MODE_BURST:    return (p == 0) ? pipe_count[p] : BURST_OTHER + pipe_count[p];
      default: begin
        case (regime)
          0: return base + $urandom_range(0, 3);
          1: return base + $urandom_range(0, 24);
          2: return walk[p];
          3: return $urandom_range(0, 4095);
          4: return base + walk[p] - 500 + spread[p];
          5: return base + spread[p];
          6: return base + ((p == low_pipe) ? 0 : 16 + spread[p] / 2);
          default: return (($urandom_range(0, 7) == 0) ? 4095 : 0);
        endcase
      end
    endcase
  endfunction

  function automatic bit pick_use(input int lane, input int mode, input int c);
    case (mode)
      MODE_IDLE:     return 1'b0;
      MODE_SPORADIC: return (lane == 5) && ($urandom_range(0, 7) == 0);
      MODE_AVOID:    return 1'b1;
      MODE_WITHIN:   return 1'b1;
      MODE_STEP:     return 1'b1;
      MODE_STOP, MODE_STOP_HELD: return (lane == 0) && (c < STOP_CYCLE);
      MODE_BURST:    return (c >= BURST_REPORT) && (c < BURST_REPORT + BURST_CYCLES);
      default:       return $urandom_range(0, 99) < use_percent;
    endcase
  endfunction

  // ==========================================================================
  // One run from reset
  // ==========================================================================

  task automatic run(input int mode, input int cycles);
    int offered;
    int waiting;
    int count [PIPES];
    int least;
    int most;
    int settled_spread;
    reset_n = 1'b0;
    pipe_occupancy = '0;
    grant_used = '0;
    grant_used_pipe = '0;
    sent_new_count = '0;
    for (int p = 0; p < PIPES; p++) begin
      pending[p] = 0;
      retirable[p] = 0;
      walk[p] = 500;
      pipe_count[p] = (mode == MODE_BURST) ? 0 : 100;
      ready_cycle[p].delete();
      bus_grant[p].delete();
    end
    grant_offer.delete();
    grant_pipe_used.delete();
    grant_report.delete();
    grant_bus.delete();
    regime = 0;
    use_percent = 50;
    base = 300;
    settled_spread = 0;
    repeat (8) @(posedge clk);

    // Offer 0 comes from the loads of cycle -1, in reset
    model_cycle(-1);

    // Inputs of cycle 0 go out with the reset release
    for (int c = 0; c < cycles; c++) begin
      if (mode == MODE_RANDOM && c % 200 == 0) begin
        regime = $urandom_range(0, 7);
        low_pipe = $urandom_range(0, 3);
        use_percent = ($urandom_range(0, 1) == 0) ? $urandom_range(85, 100) : $urandom_range(0, 100);
        base = $urandom_range(0, 3000);
        for (int p = 0; p < PIPES; p++) begin
          spread[p] = $urandom_range(0, 48);
          walk[p] = 500;
        end
      end

      // Occupancy
      if (mode == MODE_STEP || mode == MODE_BURST) begin
        for (int p = 0; p < PIPES; p++) begin
          pipe_count[p] = (pipe_count[p] > DRAIN) ? pipe_count[p] - DRAIN : 0;
          if (c >= 2) pipe_count[p] += sent_driven[c - 2][p];
        end
        if (mode == MODE_STEP && c == STEP_CYCLE) pipe_count[2] -= STEP_SIZE;
      end
      for (int p = 0; p < PIPES; p++) begin
        walk[p] = walk[p] + $urandom_range(0, 4) - 2;
        if (walk[p] < 0) walk[p] = 0;
        occupancy_driven[c][p] = pick_occupancy(c, p, mode);
        if (occupancy_driven[c][p] < 0) occupancy_driven[c][p] = 0;
        if (occupancy_driven[c][p] > 4095) occupancy_driven[c][p] = 4095;
      end

      // Reports of offer c - 3; lane buffers bound the grants waiting for the bus
      waiting = 0;
      for (int p = 0; p < PIPES; p++) waiting += retirable[p];
      for (int l = 0; l < LANES; l++) begin
        offered = c - REPORT_DELAY;
        used_driven[c][l] = (offered >= 0 && waiting < 1024) ? pick_use(l, mode, c) : 1'b0;
        used_pipe_driven[c][l] = (offered >= 0) ? dut_offer[offered][l] : int'($urandom_range(0, 3));
        if (used_driven[c][l]) begin
          retirable[used_pipe_driven[c][l]] += 1;
          ready_cycle[used_pipe_driven[c][l]].push_back(c + LANE_DELAY);
          if (mode == MODE_BURST) begin
            bus_grant[used_pipe_driven[c][l]].push_back(grant_offer.size());
            grant_offer.push_back(offered);
            grant_pipe_used.push_back(used_pipe_driven[c][l]);
            grant_report.push_back(c);
            grant_bus.push_back(-1);
          end
        end
      end

      // New-flowlet descriptors on the bus
      for (int p = 0; p < PIPES; p++) begin
        if (mode == MODE_STEP || mode == MODE_STOP || mode == MODE_STOP_HELD || mode == MODE_BURST) begin
          sent_driven[c][p] = 0;
          while (sent_driven[c][p] < 4 && ready_cycle[p].size() > 0 && ready_cycle[p][0] <= c &&
                 (mode != MODE_STOP_HELD || c >= STOP_RELEASE)) begin
            void'(ready_cycle[p].pop_front());
            if (mode == MODE_BURST) grant_bus[bus_grant[p].pop_front()] = c;
            sent_driven[c][p] += 1;
          end
        end else if (mode == MODE_AVOID || mode == MODE_WITHIN) begin
          sent_driven[c][p] = (retirable[p] < 4) ? retirable[p] : 4;
        end else begin
          sent_driven[c][p] = $urandom_range(0, (retirable[p] < 4) ? retirable[p] : 4);
        end
        retirable[p] -= sent_driven[c][p];
      end

      #0.2;
      reset_n = 1'b1;
      for (int p = 0; p < PIPES; p++) begin
        pipe_occupancy[12 * p +: 12] = occupancy_driven[c][p][11:0];
        sent_new_count[3 * p +: 3] = sent_driven[c][p][2:0];
      end
      for (int l = 0; l < LANES; l++) begin
        grant_used[l] = used_driven[c][l];
        grant_used_pipe[2 * l +: 2] = used_pipe_driven[c][l][1:0];
      end

      // Edge c: offer register c loads
      @(posedge clk);
      #0.1;
      model_cycle(c);
      for (int p = 0; p < PIPES; p++) count[p] = 0;
      for (int l = 0; l < LANES; l++) begin
        dut_offer[c][l] = int'(grant_pipe[2 * l +: 2]);
        count[dut_offer[c][l]] += 1;
        checks++;
        if (dut_offer[c][l] != model_offer[c][l]) begin
          errors++;
          if (errors < 20) $display("ERROR mode %0d offer %0d lane %0d: selector %0d, model %0d", mode, c, l, dut_offer[c][l], model_offer[c][l]);
        end
      end

      // No offer to a pipe more than 3 above the least load
      least = model_load[c][0];
      most = model_load[c][0];
      for (int p = 1; p < PIPES; p++) begin
        if (model_load[c][p] < least) least = model_load[c][p];
        if (model_load[c][p] > most) most = model_load[c][p];
      end
      for (int p = 0; p < PIPES; p++) begin
        if (count[p] > 0 && model_load[c][p] > least + THRESHOLD) begin
          errors++;
          $display("ERROR mode %0d offer %0d: pipe %0d offered at load %0d, least %0d", mode, c, p, model_load[c][p], least);
        end
      end

      // Directed expectations
      if (mode == MODE_IDLE) begin
        directed_checks++;
        for (int p = 0; p < PIPES; p++) begin
          if (count[p] != 4) begin
            errors++;
            $display("ERROR idle offer %0d: pipe %0d offered %0d times", c, p, count[p]);
          end
        end
      end
      if (mode == MODE_SPORADIC && c >= 3) begin
        directed_checks++;
        if (dut_offer[c][5] != 0) begin
          errors++;
          $display("ERROR sporadic offer %0d: lane 5 offered pipe %0d", c, dut_offer[c][5]);
        end
      end
      if (mode == MODE_AVOID && c >= 3) begin
        directed_checks++;
        if (count[0] != 0) begin
          errors++;
          $display("ERROR avoid offer %0d: pipe 0 offered %0d times", c, count[0]);
        end
      end
      if (mode == MODE_WITHIN) begin
        directed_checks++;
        for (int p = 0; p < PIPES; p++) begin
          if (count[p] != 4) begin
            errors++;
            $display("ERROR within offer %0d: pipe %0d offered %0d times", c, p, count[p]);
          end
        end
      end
      // Settle gate after the stop. The state seen after edge c is that of
      // cycle c + 1, and the last use is in report_used in STOP_CYCLE.
      if (mode == MODE_STOP || mode == MODE_STOP_HELD) begin
        settle_closed += !dut.u_settle_gate.enable;
        if (c + 1 == STOP_CYCLE + ((mode == MODE_STOP) ? 8 : 5)) begin
          directed_checks++;
          if (!dut.u_settle_gate.enable) begin
            errors++;
            $display("ERROR stop mode %0d: settle gate closed in cycle %0d after the last use", mode, c + 1 - STOP_CYCLE);
          end
        end
        if (c + 1 >= STOP_CYCLE + ((mode == MODE_STOP) ? 9 : 6) && (mode == MODE_STOP || c + 1 <= STOP_RELEASE)) begin
          directed_checks++;
          if (dut.u_settle_gate.enable) begin
            errors++;
            $display("ERROR stop mode %0d: settle gate open in cycle %0d after the last use", mode, c + 1 - STOP_CYCLE);
          end
        end
      end

      if (mode == MODE_STEP) begin
        if (c >= STEP_CYCLE - 2 && c <= STEP_CYCLE + 12) begin
          $display("step offer %3d: loads %0d %0d %0d %0d, offers %0d %0d %0d %0d", c - STEP_CYCLE, model_load[c][0], model_load[c][1], model_load[c][2], model_load[c][3], count[0], count[1], count[2], count[3]);
        end
        if (c >= STEP_CYCLE + 12) begin
          directed_checks++;
          if (most - least > settled_spread) settled_spread = most - least;
          if (most - least > THRESHOLD) begin
            errors++;
            $display("ERROR step offer %0d: loads spread by %0d after the step", c, most - least);
          end
        end
      end
    end
    if (mode == MODE_STEP) $display("step: load spread from 12 cycles after the step at most %0d", settled_spread);
  endtask

  // ==========================================================================
  // Burst case: least-loaded fill and lane to bus latency
  // ==========================================================================

  // Offer o loads at the end of cycle o and is taken by the lanes' decisions
  // of o + 2. A change of pipe_occupancy in cycle x reaches the decisions of
  // x + 5 (datasheet 5.5), so offer o may use the occupancy driven in
  // o - SAMPLE_AGE and no later. A descriptor placed on the bus in cycle b is
  // counted in that sample when b + COUNT_DELAY <= o - SAMPLE_AGE (section
  // 5.4). Every other grant of an earlier offer, charged or not, is added to
  // its pipe's load.
  localparam SAMPLE_AGE  = 3;
  localparam COUNT_DELAY = 2;

  // The n[p] new flowlets that offer o gives pipe p fit a sequential
  // least-loaded fill in some lane order when each pipe given one took its
  // last at a load no higher than any pipe's after the fill:
  // load[p] + n[p] - 1 <= load[q] + n[q] for every q.
  task automatic burst_checks(output bit met);
    int load [PIPES];
    int given [PIPES];
    int total [PIPES];
    int flowlets;
    int cycles;
    int misses;
    int latency;
    int largest;
    bit miss;
    string note;
    cycles = 0;
    misses = 0;
    largest = 0;
    for (int p = 0; p < PIPES; p++) total[p] = 0;
    for (int o = SAMPLE_AGE; o < BURST_LENGTH; o++) begin
      flowlets = 0;
      for (int p = 0; p < PIPES; p++) begin
        load[p] = occupancy_driven[o - SAMPLE_AGE][p];
        given[p] = 0;
      end
      for (int g = 0; g < grant_offer.size(); g++) begin
        if (grant_offer[g] == o) begin
          given[grant_pipe_used[g]] += 1;
          flowlets++;
        end
        if (grant_offer[g] < o && (grant_bus[g] < 0 || grant_bus[g] + COUNT_DELAY > o - SAMPLE_AGE)) begin
          load[grant_pipe_used[g]] += 1;
        end
      end
      if (flowlets > 0) begin
        miss = 1'b0;
        for (int p = 0; p < PIPES; p++) begin
          total[p] += given[p];
          for (int q = 0; q < PIPES; q++) begin
            if (given[p] > 0 && load[p] + given[p] - 1 > load[q] + given[q]) miss = 1'b1;
          end
        end
        cycles++;
        misses += miss;
        note = miss ? ", not a least-loaded fill" : "";
        $display("burst offer %0d: loads %0d %0d %0d %0d, new flowlets %0d %0d %0d %0d%s", o, load[0], load[1], load[2], load[3],
                 given[0], given[1], given[2], given[3], note);
      end
    end

    // Lane to bus latency of each new flowlet
    for (int g = 0; g < grant_offer.size(); g++) begin
      if (grant_bus[g] < 0) begin
        errors++;
        $display("ERROR burst: the new flowlet reported by a lane in cycle %0d never reached pipe %0d's bus", grant_report[g], grant_pipe_used[g]);
      end else begin
        latency = grant_bus[g] - (grant_report[g] - TRANSFER_DELAY);
        if (latency > largest) largest = latency;
      end
    end
    if (grant_offer.size() != LANES * BURST_CYCLES) begin
      errors++;
      $display("ERROR burst: %0d new flowlets, %0d expected", grant_offer.size(), LANES * BURST_CYCLES);
    end

    $display("burst: new flowlets by pipe %0d %0d %0d %0d, least-loaded misses %0d of %0d cycles, largest latency %0d cycles (at most %0d)",
             total[0], total[1], total[2], total[3], misses, cycles, largest, LATENCY_LIMIT);
    met = (misses == 0) && (largest <= LATENCY_LIMIT);
  endtask

  string case_name;
  bit burst_met;

  initial begin
    void'($urandom(20261224));
    for (int size = 1; size <= PIPES; size++) eligible_sizes[size] = 0;

    // The burst case runs alone and ends with BURST PASS or BURST FAIL, or
    // with BURST ERROR when the run itself goes wrong: offers off the
    // reference model, or new flowlets missing or never on the bus
    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    if (case_name == "burst") begin
      run(MODE_BURST, BURST_LENGTH);
      burst_checks(burst_met);
      $display("offers checked %0d, errors %0d", checks, errors);
      if (errors != 0) begin
        $display("BURST ERROR");
      end else if (burst_met) begin
        $display("BURST PASS");
      end else begin
        $display("BURST FAIL");
      end
    end else if (case_name != "") begin
      $display("ERROR: no case named %s", case_name);
      $display("BENCH FAIL");
    end else begin
      run(MODE_IDLE, 64);
      run(MODE_SPORADIC, 400);
      run(MODE_AVOID, 40);
      run(MODE_WITHIN, 64);
      run(MODE_STEP, 200);
      run(MODE_STOP, STOP_LENGTH);
      run(MODE_STOP_HELD, STOP_LENGTH);
      run(MODE_RANDOM, RANDOM_SPAN);
      run(MODE_RANDOM, RANDOM_SPAN);
      run(MODE_STEP, 200);
      run(MODE_RANDOM, RANDOM_SPAN);
      $display("cycles partly charged %0d, eligible sets of 1/2/3/4 pipes %0d/%0d/%0d/%0d", partly_charged, eligible_sizes[1], eligible_sizes[2], eligible_sizes[3], eligible_sizes[4]);
      $display("widest load spread %0d, cycles with a spread over 63 %0d, largest pending %0d", widest_spread, clipped, most_pending);
      $display("stopped lane: settle gate closed in %0d cycles", settle_closed);
      $display("offers checked %0d, directed checks %0d, errors %0d", checks, directed_checks, errors);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
    end
    $finish;
  end

endmodule
