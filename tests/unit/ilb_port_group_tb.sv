// ============================================================================
// ilb_port_group_tb.sv: self-checking testbench of the port group
// ============================================================================

`timescale 1ns / 1ps

module ilb_port_group_tb;

  localparam LANES = 2;
  localparam PIPES = 4;

  // ==========================================================================
  // Clock, ports and design
  // ==========================================================================

  logic                  clk_core = 1'b0;
  logic                  rst_core_n = 1'b0;
  logic [LANES-1:0]      lane_valid = '0;
  logic [LANES-1:0]      lane_ready;
  logic [128*LANES-1:0]  lane_descriptor = '0;
  logic [128*LANES-1:0]  lane_key = '0;
  logic [2*LANES-1:0]    grant_pipe = '0;
  logic [LANES-1:0]      grant_used;
  logic [2*LANES-1:0]    grant_used_pipe;
  logic [LANES-1:0]      queue_push_valid;
  logic [2*LANES-1:0]    queue_push_pipe;
  logic [LANES-1:0]      queue_pop_valid = '0;
  logic [2*LANES-1:0]    queue_pop_pipe = '0;
  logic [LANES-1:0]      egress_valid;
  logic [128*LANES-1:0]  egress_descriptor;
  logic [LANES-1:0]      egress_new_flowlet;
  logic                  cfgbus_select = 1'b0;
  logic                  cfgbus_write = 1'b0;
  logic [4:0]            cfgbus_address = '0;
  logic [31:0]           cfgbus_write_data = '0;
  logic                  cfgbus_read_valid;
  logic [31:0]           cfgbus_read_data;
  logic [3:0]            scan_out;

  always #0.4165 clk_core = ~clk_core;

  ilb_port_group #(
    .LANES (LANES)
  ) dut (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .lane_valid         (lane_valid),
    .lane_ready         (lane_ready),
    .lane_descriptor    (lane_descriptor),
    .lane_key           (lane_key),
    .grant_pipe         (grant_pipe),
    .grant_used         (grant_used),
    .grant_used_pipe    (grant_used_pipe),
    .queue_push_valid   (queue_push_valid),
    .queue_push_pipe    (queue_push_pipe),
    .queue_pop_valid    (queue_pop_valid),
    .queue_pop_pipe     (queue_pop_pipe),
    .egress_valid       (egress_valid),
    .egress_descriptor  (egress_descriptor),
    .egress_new_flowlet (egress_new_flowlet),
    .cfgbus_select      (cfgbus_select),
    .cfgbus_write       (cfgbus_write),
    .cfgbus_address     (cfgbus_address),
    .cfgbus_write_data  (cfgbus_write_data),
    .cfgbus_read_valid  (cfgbus_read_valid),
    .cfgbus_read_data   (cfgbus_read_data),
    .scan_en            (1'b0),
    .scan_in            (4'd0),
    .scan_out           (scan_out)
  );

  // ==========================================================================
  // Error count
  // ==========================================================================

  int errors = 0;
  int cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // ==========================================================================
  // Flow hash, as zlib computes it
  // ==========================================================================

  function automatic logic [31:0] key_hash(logic [127:0] key);
    logic [31:0] remainder;
    remainder = 32'hFFFFFFFF;
    for (int index = 0; index < 128; index++) begin
      remainder = (remainder >> 1) ^ ({32{remainder[0] ^ key[index]}} & 32'hEDB88320);
    end
    return ~remainder;
  endfunction

  // ==========================================================================
  // Keys
  // ==========================================================================

  // Each lane has a pool of recurring flows, each alone in its set. New
  // flows go to other sets, never share a tag, and join a set only while at
  // most one other flow there can still be live under any gap, so no
  // capacity eviction occurs and each decision follows from the flow's last
  // time alone. Set members survive resets and BIST, which only makes the
  // rule stricter.
  localparam POOL = 12;
  localparam longint LIVE_LIMIT = 8191 + 64;

  logic [127:0] pool_key [LANES][POOL];
  bit           pool_set [LANES][bit [8:0]];
  bit           used_flow [LANES][bit [23:0]];
  bit [23:0]    set_members [LANES][bit [8:0]][$];
  longint       last_seen [LANES][bit [23:0]];
  longint       tick_absolute = 0;

  function automatic logic [127:0] random_key();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic void make_pools();
    for (int lane = 0; lane < LANES; lane++) begin
      int made = 0;
      while (made < POOL) begin
        logic [127:0] key = random_key();
        logic [31:0]  hash = key_hash(key);
        if (!pool_set[lane].exists(hash[8:0]) && !used_flow[lane].exists(hash[23:0])) begin
          pool_set[lane][hash[8:0]] = 1;
          used_flow[lane][hash[23:0]] = 1;
          pool_key[lane][made] = key;
          made++;
        end
      end
    end
  endfunction

  function automatic int live_members(int lane, bit [8:0] set);
    int count = 0;
    if (set_members[lane].exists(set)) begin
      for (int index = 0; index < set_members[lane][set].size(); index++) begin
        if (tick_absolute - last_seen[lane][set_members[lane][set][index]] <= LIVE_LIMIT) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic logic [127:0] fresh_key(int lane);
    for (int attempt = 0; attempt < 100; attempt++) begin
      logic [127:0] key = random_key();
      logic [31:0]  hash = key_hash(key);
      if (!pool_set[lane].exists(hash[8:0]) && !used_flow[lane].exists(hash[23:0]) && live_members(lane, hash[8:0]) <= 1) begin
        used_flow[lane][hash[23:0]] = 1;
        set_members[lane][hash[8:0]].push_back(hash[23:0]);
        last_seen[lane][hash[23:0]] = tick_absolute;
        return key;
      end
    end
    return pool_key[lane][$urandom_range(POOL-1)];
  endfunction

  // ==========================================================================
  // Reference state
  // ==========================================================================

  typedef struct {
    logic [127:0] descriptor;
    logic [127:0] key;
    int           cycle;
  } transfer_t;

  typedef struct {
    logic [127:0] descriptor;
    bit           new_flowlet;
  } queued_t;

  typedef struct {
    int           cycle;
    logic [127:0] descriptor;
    bit           new_flowlet;
  } egress_t;

  transfer_t transfers [LANES][$];
  queued_t   queues [LANES][PIPES][$];
  egress_t   egress_expected [LANES][$];
  int        queue_count [LANES][PIPES];
  bit [1:0]  flow_pipe [LANES][bit [23:0]];
  longint    flow_time [LANES][bit [23:0]];
  int        grant_history [LANES][int];

  longint    accepted_count [LANES];
  longint    new_count [LANES];
  longint    total_delivered = 0;
  longint    total_new = 0;
  longint    total_hits = 0;

  // unwrapped tick count and gap, sampled each cycle
  int        tick_length = 0;
  bit        tick_length_known = 0;
  int        tick_shift_in_effect = 8;
  logic [3:0] tick_shift_previous = 4'd8;
  logic [13:0] tick_previous = '0;
  longint    tick_at_decision = 0;
  logic [12:0] gap_at_decision = '0;

  // stimulus controls
  bit        checking = 0;
  int        traffic_rate = 0;
  int        pop_rate = 0;
  int        pool_share = 60;
  bit        pipe_stalled [PIPES];
  bit        pending_offer [LANES];
  int        last_link_pop_cases = 0;

  function automatic void clear_reference();
    for (int lane = 0; lane < LANES; lane++) begin
      transfers[lane].delete();
      egress_expected[lane].delete();
      flow_pipe[lane].delete();
      flow_time[lane].delete();
      grant_history[lane].delete();
      accepted_count[lane] = 0;
      new_count[lane] = 0;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        queues[lane][pipe].delete();
        queue_count[lane][pipe] = 0;
      end
    end
  endfunction

  function automatic void clear_flows();
    for (int lane = 0; lane < LANES; lane++) begin
      flow_pipe[lane].delete();
      flow_time[lane].delete();
    end
  endfunction

  // ==========================================================================
  // Register bus model
  // ==========================================================================

  int          answer_cycle [$];
  logic [31:0] answer_data [int];

  // ==========================================================================
  // Monitor, at each rising edge
  // ==========================================================================

  always @(posedge clk_core) begin
    cycle++;

    // tick time of this cycle, and the tick length against TICK_SHIFT
    tick_length++;
    if (dut.tick_now != tick_previous) begin
      tick_absolute += longint'(14'(dut.tick_now - tick_previous));
      if (checking && tick_length_known && tick_length != (1 << tick_shift_in_effect)) begin
        fail($sformatf("tick of %0d cycles, expected %0d", tick_length, 1 << tick_shift_in_effect));
      end
      tick_shift_in_effect = tick_shift_previous;
      tick_length_known = checking;
      tick_length = 0;
    end
    tick_previous = dut.tick_now;
    tick_shift_previous = dut.tick_shift;

    if (checking) begin
      // control outputs known from the end of reset on
      if ($isunknown({lane_ready, egress_valid, queue_push_valid, grant_used, cfgbus_read_valid})) begin
        fail("control output unknown");
      end

      for (int lane = 0; lane < LANES; lane++) begin
        // transfers
        if (lane_valid[lane] && lane_ready[lane]) begin
          automatic transfer_t item;
          item.descriptor = lane_descriptor[128*lane +: 128];
          item.key = lane_key[128*lane +: 128];
          item.cycle = cycle;
          transfers[lane].push_back(item);
          accepted_count[lane]++;
          pending_offer[lane] = 0;
        end

        grant_history[lane][cycle] = grant_pipe[2*lane +: 2];

        // pops issued in this cycle
        if (queue_pop_valid[lane]) begin
          automatic int pipe = queue_pop_pipe[2*lane +: 2];
          if (queues[lane][pipe].size() == 0) begin
            fail($sformatf("lane %0d bench popped empty pipe %0d", lane, pipe));
          end else begin
            automatic queued_t entry = queues[lane][pipe].pop_front();
            automatic egress_t out;
            out.cycle = cycle + 3;
            out.descriptor = entry.descriptor;
            out.new_flowlet = entry.new_flowlet;
            egress_expected[lane].push_back(out);
          end
        end

        // push reports
        if (queue_push_valid[lane]) begin
          if (transfers[lane].size() == 0) begin
            fail($sformatf("lane %0d push without a transfer", lane));
          end else begin
            automatic transfer_t item = transfers[lane].pop_front();
            automatic logic [31:0] hash = key_hash(item.key);
            automatic bit [23:0] flow = hash[23:0];
            automatic bit expect_hit;
            automatic bit [1:0] expect_pipe;
            automatic int pipe = queue_push_pipe[2*lane +: 2];
            automatic queued_t entry;

            if (cycle != item.cycle + 5) begin
              fail($sformatf("lane %0d push %0d cycles after transfer", lane, cycle - item.cycle));
            end

            expect_hit = flow_time[lane].exists(flow) && (tick_at_decision - flow_time[lane][flow] <= longint'(gap_at_decision));
            expect_pipe = expect_hit ? flow_pipe[lane][flow] : 2'(grant_history[lane][cycle - 2]);

            if (grant_used[lane] != !expect_hit) begin
              fail($sformatf("lane %0d new flowlet %0d, expected %0d (age %0d gap %0d)", lane, grant_used[lane], !expect_hit, flow_time[lane].exists(flow) ? tick_at_decision - flow_time[lane][flow] : -1, gap_at_decision));
            end

            if (pipe != expect_pipe) begin
              fail($sformatf("lane %0d pipe %0d, expected %0d", lane, pipe, expect_pipe));
            end

            if (grant_used[lane] && grant_used_pipe[2*lane +: 2] != queue_push_pipe[2*lane +: 2]) begin
              fail($sformatf("lane %0d grant_used_pipe differs from push pipe", lane));
            end

            flow_pipe[lane][flow] = 2'(pipe);
            flow_time[lane][flow] = tick_at_decision;
            last_seen[lane][flow] = tick_at_decision;
            if (grant_used[lane]) begin
              new_count[lane]++;
              total_new++;
            end else begin
              total_hits++;
            end

            entry.descriptor = item.descriptor;
            entry.new_flowlet = grant_used[lane];
            queues[lane][pipe].push_back(entry);
          end
        end else if (grant_used[lane]) begin
          fail($sformatf("lane %0d grant_used without push", lane));
        end

        // egress
        if (egress_expected[lane].size() != 0 && egress_expected[lane][0].cycle == cycle) begin
          automatic egress_t out = egress_expected[lane].pop_front();
          if (!egress_valid[lane]) begin
            fail($sformatf("lane %0d egress missing", lane));
          end else if (egress_descriptor[128*lane +: 128] != out.descriptor) begin
            fail($sformatf("lane %0d egress %h, expected %h", lane, egress_descriptor[128*lane +: 128], out.descriptor));
          end else if (egress_new_flowlet[lane] != out.new_flowlet) begin
            fail($sformatf("lane %0d egress new flowlet %0d, expected %0d", lane, egress_new_flowlet[lane], out.new_flowlet));
          end
          total_delivered++;
        end else if (egress_valid[lane]) begin
          fail($sformatf("lane %0d unexpected egress", lane));
        end
      end

      // register bus answers
      if (answer_cycle.size() != 0 && answer_cycle[0] == cycle) begin
        void'(answer_cycle.pop_front());
        if (!cfgbus_read_valid) begin
          fail("register answer missing");
        end
        answer_data[cycle] = cfgbus_read_data;
      end else if (cfgbus_read_valid) begin
        fail("unexpected register answer");
      end
    end

    // decision inputs of the next cycle's reports
    tick_at_decision = tick_absolute;
    gap_at_decision = dut.gap;

    // an allocation always finds a free-list head
    if ((dut.lanes[0].u_lane.u_buffer.allocate && !dut.lanes[0].u_lane.u_buffer.head_valid) || (dut.lanes[1].u_lane.u_buffer.allocate && !dut.lanes[1].u_lane.u_buffer.head_valid)) begin
      fail("allocation without a free entry");
    end

    // count pops that take the last entry while a new one is linked
    if (dut.lanes[0].u_lane.u_buffer.pop_valid && dut.lanes[0].u_lane.u_buffer.push_valid && dut.lanes[0].u_lane.u_buffer.pop_pipe == dut.lanes[0].u_lane.u_buffer.push_pipe && dut.lanes[0].u_lane.u_buffer.queue_valid[dut.lanes[0].u_lane.u_buffer.push_pipe] && !dut.lanes[0].u_lane.u_buffer.push_links) begin
      last_link_pop_cases++;
    end
    if (dut.lanes[1].u_lane.u_buffer.pop_valid && dut.lanes[1].u_lane.u_buffer.push_valid && dut.lanes[1].u_lane.u_buffer.pop_pipe == dut.lanes[1].u_lane.u_buffer.push_pipe && dut.lanes[1].u_lane.u_buffer.queue_valid[dut.lanes[1].u_lane.u_buffer.push_pipe] && !dut.lanes[1].u_lane.u_buffer.push_links) begin
      last_link_pop_cases++;
    end
  end

  // ==========================================================================
  // Drivers, at each falling edge
  // ==========================================================================

  always @(negedge clk_core) begin
    for (int lane = 0; lane < LANES; lane++) begin
      // lane source
      if (traffic_rate == 0) begin
        lane_valid[lane] = 1'b0;
        pending_offer[lane] = 0;
      end else if (!pending_offer[lane]) begin
        if (int'($urandom_range(99)) < traffic_rate) begin
          lane_valid[lane] = 1'b1;
          lane_descriptor[128*lane +: 128] = {8'(lane), 24'(accepted_count[lane]), $urandom, $urandom, $urandom};
          if (int'($urandom_range(99)) < pool_share) begin
            lane_key[128*lane +: 128] = pool_key[lane][$urandom_range(POOL-1)];
          end else begin
            lane_key[128*lane +: 128] = fresh_key(lane);
          end
          pending_offer[lane] = 1;
        end else begin
          lane_valid[lane] = 1'b0;
          lane_descriptor[128*lane +: 128] = {$urandom, $urandom, $urandom, $urandom};
          pending_offer[lane] = 0;
        end
      end

      // standing grant
      grant_pipe[2*lane +: 2] = 2'($urandom_range(3));

      // pop of a queue known to be non-empty
      queue_pop_valid[lane] = 1'b0;
      if (checking && pop_rate > 0 && int'($urandom_range(99)) < pop_rate) begin
        automatic int start = $urandom_range(PIPES-1);
        for (int offset = 0; offset < PIPES; offset++) begin
          automatic int pipe = (start + offset) % PIPES;
          if (!queue_pop_valid[lane] && !pipe_stalled[pipe] && queues[lane][pipe].size() > 0) begin
            queue_pop_valid[lane] = 1'b1;
            queue_pop_pipe[2*lane +: 2] = 2'(pipe);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Tasks
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // one access; the answer is checked two cycles after the select
  task automatic register_access(bit write, logic [4:0] address, logic [31:0] data, output logic [31:0] read_data);
    int select_cycle;
    @(negedge clk_core);
    cfgbus_select = 1'b1;
    cfgbus_write = write;
    cfgbus_address = address;
    cfgbus_write_data = data;
    select_cycle = cycle + 1;
    answer_cycle.push_back(select_cycle + 2);
    @(negedge clk_core);
    cfgbus_select = 1'b0;
    cfgbus_write = $urandom_range(1);
    cfgbus_address = 5'($urandom);
    cfgbus_write_data = $urandom;
    @(negedge clk_core);
    @(negedge clk_core);
    if (!answer_data.exists(select_cycle + 2)) begin
      fail($sformatf("no answer to access of 0x%02h", address));
      read_data = 'x;
    end else begin
      read_data = answer_data[select_cycle + 2];
      answer_data.delete(select_cycle + 2);
      if (write && read_data != 32'd0) begin
        fail($sformatf("write answer 0x%08h", read_data));
      end
    end
  endtask

  task automatic register_write(logic [4:0] address, logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic register_check(logic [4:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    register_access(1'b0, address, 32'd0, value);
    if (value !== expected) begin
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, value, expected));
    end
  endtask

  task automatic register_read(logic [4:0] address, output logic [31:0] value);
    register_access(1'b0, address, 32'd0, value);
  endtask

  // reset for the given number of cycles, then wait for the lanes
  task automatic apply_reset(int length);
    int rise_cycle;
    traffic_rate = 0;
    checking = 0;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    lane_valid = '0;
    pending_offer = '{default: 0};
    wait_cycles(2);
    clear_reference();
    answer_cycle.delete();
    tick_length_known = 0;
    for (int index = 2; index < length; index++) begin
      @(negedge clk_core);
      if (index >= 4 && (lane_ready != 0 || egress_valid != 0 || queue_push_valid != 0 || grant_used != 0 || cfgbus_read_valid)) begin
        fail("output asserted in reset");
      end
    end
    rst_core_n = 1'b1;
    rise_cycle = cycle + 1;
    checking = 1;
    while (lane_ready != {LANES{1'b1}}) begin
      @(negedge clk_core);
      if (cycle - rise_cycle > 160) begin
        fail("lane_ready not up 160 cycles after reset");
        break;
      end
    end
  endtask

  // stop traffic and pop until every descriptor has left
  task automatic drain();
    int guard = 0;
    bit busy;
    traffic_rate = 0;
    pipe_stalled = '{default: 0};
    if (pop_rate == 0) begin
      pop_rate = 70;
    end
    do begin
      @(negedge clk_core);
      busy = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (transfers[lane].size() != 0 || egress_expected[lane].size() != 0 || lane_valid[lane]) begin
          busy = 1;
        end
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          if (queues[lane][pipe].size() != 0) begin
            busy = 1;
          end
        end
      end
      guard++;
    end while (busy && guard < 20000);
    if (busy) begin
      fail("drain did not finish");
    end
    wait_cycles(8);
  endtask

  // traffic for a number of cycles, with pipe stalls
  task automatic run_traffic(int cycles, int rate, int pops, bit stalls);
    traffic_rate = rate;
    pop_rate = pops;
    for (int index = 0; index < cycles; index++) begin
      @(negedge clk_core);
      if (stalls && index % 64 == 0) begin
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          pipe_stalled[pipe] = ($urandom_range(3) == 0);
        end
      end
    end
    pipe_stalled = '{default: 0};
  endtask

  // counters of a lane against the bench's counts
  task automatic check_counters(int lane);
    logic [31:0] low;
    logic [31:0] high;
    longint expected [3];
    string names [3] = '{"ACCEPTED", "NEW", "EVICTIONS"};
    expected[0] = accepted_count[lane];
    expected[1] = new_count[lane];
    expected[2] = 0;
    for (int kind = 0; kind < 3; kind++) begin
      register_read(5'(8 + 8 * lane + 2 * kind), low);
      register_read(5'(9 + 8 * lane + 2 * kind), high);
      if ({high, low} != 64'(expected[kind])) begin
        fail($sformatf("lane %0d %s reads %0d, expected %0d", lane, names[kind], {high, low}, expected[kind]));
      end
    end
    register_check(5'(14 + 8 * lane), 32'd0, "unlisted offset after a lane's counters");
    register_check(5'(15 + 8 * lane), 32'd0, "unlisted offset after a lane's counters");
  endtask

  // BIST: start, wait for DONE, return the status
  task automatic run_bist(logic [31:0] control, output logic [31:0] status, output int running_cycles);
    int guard = 0;
    running_cycles = 0;
    register_write(5'h00, control);
    do begin
      @(negedge clk_core);
      if (dut.u_bist.state == 2'd2) begin
        running_cycles++;
        if (lane_ready != 0) begin
          fail("lane ready during BIST");
        end
      end
      guard++;
    end while (!(dut.u_bist.done && dut.u_bist.state == 2'd0) && guard < 50000);
    register_read(5'h01, status);
  endtask

  // every table word is zero
  task automatic check_tables_zero();
    int nonzero = 0;
    for (int word = 0; word < 128; word++) begin
      if (dut.lanes[0].u_lane.table_bank[0].u_memory.u_macro.memory[word] != 0) nonzero++;
      if (dut.lanes[0].u_lane.table_bank[1].u_memory.u_macro.memory[word] != 0) nonzero++;
      if (dut.lanes[0].u_lane.table_bank[2].u_memory.u_macro.memory[word] != 0) nonzero++;
      if (dut.lanes[0].u_lane.table_bank[3].u_memory.u_macro.memory[word] != 0) nonzero++;
      if (dut.lanes[1].u_lane.table_bank[0].u_memory.u_macro.memory[word] != 0) nonzero++;
      if (dut.lanes[1].u_lane.table_bank[1].u_memory.u_macro.memory[word] != 0) nonzero++;
      if (dut.lanes[1].u_lane.table_bank[2].u_memory.u_macro.memory[word] != 0) nonzero++;
      if (dut.lanes[1].u_lane.table_bank[3].u_memory.u_macro.memory[word] != 0) nonzero++;
    end
    if (nonzero != 0) begin
      fail($sformatf("%0d table words not zero", nonzero));
    end
  endtask

  // root clock edges over an idle window
  int root_edges = 0;
  int lane_edges = 0;

  always @(posedge dut.root_clk) begin
    root_edges++;
  end

  always @(posedge dut.lanes[0].u_lane.lane_clk) begin
    lane_edges++;
  end

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  int          inject_list [12] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11};
  logic [31:0] value;
  logic [31:0] status;
  int          running_cycles;

  // clear the flow reference when BIST takes the memories
  always @(posedge clk_core) begin
    if (dut.bist_active) begin
      clear_flows();
    end
  end

  initial begin
    make_pools();
    clear_reference();

    // power-up reset at the minimum length
    wait_cycles(3);
    apply_reset(8);
    check_tables_zero();
    $display("reset: lanes ready after initialization, tables zero");

    // ------------------------------------------------------------------------
    // register access to an idle partition right after reset
    // ------------------------------------------------------------------------
    apply_reset(8);
    register_check(5'h02, 32'h0000_0100, "GAP_COPY");
    register_check(5'h03, 32'h0000_0008, "TICK_COPY");
    register_check(5'h04, 32'h0000_0003, "LANE_ENABLE");
    register_check(5'h00, 32'h0000_0000, "BIST_CONTROL");
    register_check(5'h01, 32'h0000_0000, "BIST_STATUS");
    for (int address = 5; address < 32; address++) begin
      if (!(address >= 8 && address <= 13) && !(address >= 16 && address <= 21)) begin
        register_check(5'(address), 32'd0, $sformatf("offset 0x%02h", address));
      end
    end
    for (int address = 8; address <= 21; address++) begin
      if (address <= 13 || address >= 16) begin
        register_check(5'(address), 32'd0, $sformatf("counter 0x%02h", address));
      end
    end

    // writes, read-only offsets and unlisted offsets
    register_write(5'h02, 32'hFFFF_1234);
    register_check(5'h02, 32'h0000_1234, "GAP_COPY after write");
    register_write(5'h03, 32'h0000_00F5);
    register_check(5'h03, 32'h0000_0005, "TICK_COPY after write");
    register_write(5'h04, 32'hFFFF_FFFE);
    register_check(5'h04, 32'h0000_0002, "LANE_ENABLE after write");
    register_write(5'h01, 32'hFFFF_FFFF);
    register_check(5'h01, 32'h0000_0000, "BIST_STATUS after write");
    register_write(5'h08, 32'hFFFF_FFFF);
    register_check(5'h08, 32'h0000_0000, "ACCEPTED_LO after write");
    register_write(5'h1F, 32'hFFFF_FFFF);
    register_check(5'h1F, 32'h0000_0000, "offset 0x1F after write");
    register_write(5'h00, 32'h0000_0510);
    register_check(5'h00, 32'h0000_0510, "BIST_CONTROL fields");
    register_write(5'h00, 32'h0000_0000);
    register_write(5'h04, 32'h0000_0003);
    $display("registers: reset values, writes, read-only and unlisted offsets");

    // ------------------------------------------------------------------------
    // traffic with a long gap and the default tick
    // ------------------------------------------------------------------------
    register_write(5'h02, 32'h0000_1000);
    register_write(5'h03, 32'h0000_0004);
    run_traffic(3000, 90, 80, 1);
    drain();
    check_counters(0);
    check_counters(1);
    $display("traffic 1: delivered %0d, new %0d, hits %0d", total_delivered, total_new, total_hits);

    // ------------------------------------------------------------------------
    // full load, short gap and short ticks, pops as fast as allowed
    // ------------------------------------------------------------------------
    register_write(5'h03, 32'h0000_0003);
    register_write(5'h02, 32'h0000_0010);
    begin
      automatic longint accepted_before = accepted_count[0] + accepted_count[1];
      run_traffic(2000, 100, 100, 0);
      $display("full load: %0.3f transfers per lane and cycle", real'(accepted_count[0] + accepted_count[1] - accepted_before) / (2.0 * 2000.0));
      if (accepted_count[0] + accepted_count[1] - accepted_before < 2 * 2000 * 95 / 100) begin
        fail("full-load acceptance below 95%");
      end
    end
    drain();

    // buffer filled to the last entry, then drained slowly at full input
    begin
      automatic int fewest_free = 64;
      traffic_rate = 100;
      pop_rate = 0;
      for (int index = 0; index < 1500; index++) begin
        @(negedge clk_core);
        if (index == 300) begin
          pop_rate = 15;
        end
        if (dut.lanes[0].u_lane.u_buffer.free_count < fewest_free) begin
          fewest_free = dut.lanes[0].u_lane.u_buffer.free_count;
        end
      end
      drain();
      $display("full buffer: fewest free entries %0d", fewest_free);
      if (fewest_free != 0) begin
        fail("buffer never filled");
      end
    end

    // idle spell longer than the gap, then the same flows again
    wait_cycles(200);
    run_traffic(500, 50, 60, 1);
    drain();
    check_counters(0);
    check_counters(1);
    $display("traffic 2: delivered %0d, new %0d, hits %0d, last-entry pops with a link %0d", total_delivered, total_new, total_hits, last_link_pop_cases);

    // idle spell longer than 2^14 ticks at the largest gap
    register_write(5'h03, 32'h0000_0000);
    register_write(5'h02, 32'h0000_1FFF);
    pool_share = 100;
    run_traffic(300, 50, 60, 0);
    drain();
    wait_cycles(20000);
    begin
      automatic longint hits_before = total_hits;
      automatic longint new_before = total_new;
      run_traffic(300, 50, 60, 0);
      drain();
      $display("idle over 2^14 ticks: %0d new flowlets and %0d hits after the spell", total_new - new_before, total_hits - hits_before);
    end
    pool_share = 60;
    check_counters(0);
    check_counters(1);

    // ------------------------------------------------------------------------
    // idle gating
    // ------------------------------------------------------------------------
    register_write(5'h03, 32'h0000_0008);
    wait_cycles(300);
    root_edges = 0;
    lane_edges = 0;
    wait_cycles(1000);
    $display("idle: %0d root clock edges and %0d lane 0 edges in 1000 cycles", root_edges, lane_edges);
    if (root_edges > 20) begin
      fail("root clock not gated when idle");
    end

    // ------------------------------------------------------------------------
    // counter halves and snapshot
    // ------------------------------------------------------------------------
    force dut.u_registers.lane_counters[0].u_accepted.value = 64'h0000_0001_FFFF_FFFE;
    @(negedge clk_core);
    release dut.u_registers.lane_counters[0].u_accepted.value;
    accepted_count[0] = 64'h0000_0001_FFFF_FFFE;
    register_check(5'h08, 32'hFFFF_FFFE, "ACCEPTED_LO before carry");
    run_traffic(3, 100, 0, 0);
    traffic_rate = 0;
    drain();
    register_check(5'h09, 32'h0000_0001, "ACCEPTED_HI from the snapshot");
    register_check(5'h0B, 32'h0000_0001, "NEW_HI returns the same snapshot");
    register_read(5'h08, value);
    if (value != 32'(accepted_count[0])) begin
      fail($sformatf("ACCEPTED_LO after carry reads 0x%08h", value));
    end
    register_check(5'h09, 32'(accepted_count[0] >> 32), "ACCEPTED_HI after carry");
    check_counters(1);
    $display("counters: low and high halves with snapshot");

    // ------------------------------------------------------------------------
    // LANE_ENABLE
    // ------------------------------------------------------------------------
    register_write(5'h04, 32'h0000_0002);
    wait_cycles(3);
    if (lane_ready[0]) begin
      fail("lane 0 ready after LANE_ENABLE cleared");
    end
    run_traffic(200, 100, 80, 0);
    drain();
    register_write(5'h04, 32'h0000_0003);
    wait_cycles(4);
    if (lane_ready != 2'b11) begin
      fail("lanes not ready after LANE_ENABLE set");
    end
    check_counters(0);
    check_counters(1);
    $display("lane enable: lane 0 held not ready");

    // ------------------------------------------------------------------------
    // BIST on an idle partition, with and without injection
    // ------------------------------------------------------------------------
    run_bist(32'h0000_0001, status, running_cycles);
    if (status != 32'h0000_0004) begin
      fail($sformatf("BIST status 0x%08h after a clean run", status));
    end
    if (running_cycles >= 1000) begin
      fail($sformatf("BIST ran %0d cycles", running_cycles));
    end
    register_check(5'h00, 32'h0000_0000, "BIST_CONTROL after the run");
    check_tables_zero();
    $display("BIST: clean run in %0d cycles", running_cycles);

    foreach (inject_list[index]) begin
      automatic int memory = inject_list[index];
      run_bist(32'h0000_0011 | (32'(memory) << 8), status, running_cycles);
      if (status != (32'h0000_000C | (32'h1 << (16 + memory)))) begin
        fail($sformatf("BIST status 0x%08h with memory %0d injected", status, memory));
      end
      check_tables_zero();
    end
    $display("BIST: injection flags exactly the chosen memory");

    // START while running is ignored, and the next START clears the result
    register_write(5'h00, 32'h0000_0001);
    wait_cycles(20);
    register_write(5'h00, 32'h0000_0B11);
    register_check(5'h00, 32'h0000_0001, "BIST_CONTROL while running");
    do begin
      register_read(5'h01, status);
    end while (status[2] == 1'b0);
    if (status != 32'h0000_0004) begin
      fail($sformatf("BIST status 0x%08h after a START in the run", status));
    end

    // reset while the test runs
    register_write(5'h00, 32'h0000_0001);
    wait_cycles(300);
    if (dut.u_bist.state != 2'd2) begin
      fail("BIST not running before the reset");
    end
    apply_reset(8);
    register_check(5'h00, 32'h0000_0000, "BIST_CONTROL after a reset in the run");
    register_check(5'h01, 32'h0000_0000, "BIST_STATUS after a reset in the run");
    check_tables_zero();
    $display("BIST: START ignored while running, reset in the run");

    // ------------------------------------------------------------------------
    // BIST requested in mid-traffic
    // ------------------------------------------------------------------------
    register_write(5'h03, 32'h0000_0002);
    register_write(5'h02, 32'h0000_0100);
    traffic_rate = 90;
    pop_rate = 40;
    wait_cycles(300);
    register_write(5'h00, 32'h0000_0001);
    register_read(5'h01, status);
    if (status[0] != 1'b1) begin
      fail($sformatf("BIST_STATUS 0x%08h, expected WAITING", status));
    end
    begin
      automatic int guard = 0;
      automatic int waiting_cycles = 0;
      while (!(dut.u_bist.done && dut.u_bist.state == 2'd0) && guard < 20000) begin
        @(negedge clk_core);
        if (dut.u_bist.state == 2'd1) begin
          waiting_cycles++;
        end
        if ((dut.u_bist.state == 2'd2 || waiting_cycles > 2) && lane_ready != 0) begin
          fail("lane ready while BIST waits or runs");
        end
        guard++;
      end
    end
    register_read(5'h01, status);
    if (status != 32'h0000_0004) begin
      fail($sformatf("BIST status 0x%08h after a run in traffic", status));
    end
    run_traffic(600, 90, 70, 0);
    drain();
    check_counters(0);
    check_counters(1);
    $display("BIST in traffic: delivered %0d so far", total_delivered);

    // ------------------------------------------------------------------------
    // reset in mid-traffic
    // ------------------------------------------------------------------------
    for (int round = 0; round < 4; round++) begin
      traffic_rate = 90;
      pop_rate = 50;
      checking = 1;
      wait_cycles(100 + $urandom_range(200));
      apply_reset(8 + $urandom_range(8));
      register_check(5'h02, 32'h0000_0100, "GAP_COPY after reset");
      register_write(5'h03, 32'h0000_0003);
      run_traffic(400, 80, 70, 1);
      drain();
      check_counters(0);
      check_counters(1);
    end
    $display("reset in traffic: 4 rounds");

    // access in the first cycles after a reset, before initialization ends
    traffic_rate = 0;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    checking = 0;
    wait_cycles(8);
    clear_reference();
    answer_cycle.delete();
    rst_core_n = 1'b1;
    checking = 1;
    wait_cycles(1);
    register_check(5'h04, 32'h0000_0003, "LANE_ENABLE in the first cycles after reset");
    register_check(5'h08, 32'h0000_0000, "ACCEPTED_LO in the first cycles after reset");
    wait_cycles(200);

    // ------------------------------------------------------------------------
    // summary
    // ------------------------------------------------------------------------
    if (last_link_pop_cases == 0) begin
      fail("no pop of a last entry met a link in the same cycle");
    end
    $display("delivered %0d descriptors, %0d new flowlets, %0d hits, %0d checks failed", total_delivered, total_new, total_hits, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
