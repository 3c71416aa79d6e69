// ============================================================================
// ilb_registers_tb.sv: register map testbench of the cluster
// ============================================================================

module ilb_registers_tb;

  // ==========================================================================
  // Register map and datasheet figures
  // ==========================================================================

  localparam int LANES = 16;
  localparam int PIPES = 4;
  localparam int SLOTS = 4;
  localparam int GROUPS = 8;
  localparam int MEMORIES = 12;

  localparam logic [11:0] ADDRESS_ID         = 12'h000;
  localparam logic [11:0] ADDRESS_GAP        = 12'h001;
  localparam logic [11:0] ADDRESS_TICK_SHIFT = 12'h002;
  localparam logic [11:0] ADDRESS_SCRATCH    = 12'h003;
  localparam logic [11:0] ADDRESS_SENT       = 12'h010;
  localparam logic [11:0] ADDRESS_GROUP      = 12'h100;

  localparam int OFFSET_BIST_CONTROL = 'h00;
  localparam int OFFSET_BIST_STATUS  = 'h01;
  localparam int OFFSET_GAP_COPY     = 'h02;
  localparam int OFFSET_TICK_COPY    = 'h03;
  localparam int OFFSET_LANE_ENABLE  = 'h04;
  localparam int OFFSET_ACCEPTED     = 'h08;
  localparam int OFFSET_NEW          = 'h0A;
  localparam int OFFSET_EVICTIONS    = 'h0C;

  localparam logic [31:0] ID_VALUE         = 32'h494C4201;
  localparam logic [31:0] GAP_RESET        = 32'h00000100;
  localparam logic [31:0] TICK_SHIFT_RESET = 32'h00000008;
  localparam logic [31:0] GAP_MASK         = 32'h00001FFF;
  localparam logic [31:0] TICK_SHIFT_MASK  = 32'h0000000F;
  localparam logic [31:0] LANE_ENABLE_MASK = 32'h00000003;
  localparam logic [31:0] CONTROL_MASK     = 32'h00000F11;
  localparam logic [31:0] CONTROL_START    = 32'h00000001;
  localparam logic [31:0] CONTROL_INJECT   = 32'h00000010;
  localparam logic [31:0] STATUS_WAITING   = 32'h00000001;
  localparam logic [31:0] STATUS_RUNNING   = 32'h00000002;
  localparam logic [31:0] STATUS_DONE      = 32'h00000004;
  localparam logic [31:0] STATUS_FAIL      = 32'h00000008;

  localparam int CORE_RESET_CYCLES = 24;
  localparam int CFG_RESET_CYCLES  = 6;
  localparam int READY_AFTER_RESET = 160;
  localparam int ACK_LIMIT         = 16;
  localparam int BIST_LIMIT        = 1000;

  // Every lane stops at a count of its own. The two lanes of a group hold
  // complementary 16-bit counts, so that each of bits 15:0 of the group's
  // read data is set in one counter read and clear in the other.
  localparam logic [15:0] COUNT_BASE = 16'h8AAA;
  localparam logic [15:0] COUNT_STEP = 16'h0111;

  localparam longint WATCHDOG_CYCLES = 250000;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic          clk_core;
  logic          clk_cfg;
  logic          rst_core_n;
  logic          rst_cfg_n;
  logic [15:0]   lane_valid;
  wire  [15:0]   lane_ready;
  logic [2047:0] lane_descriptor;
  logic [2047:0] lane_key;
  logic [3:0]    pipe_ready;
  logic [47:0]   pipe_occupancy;
  wire  [15:0]   pipe_valid;
  wire  [2047:0] pipe_bus;
  logic          cfg_req;
  logic          cfg_write;
  logic [11:0]   cfg_address;
  logic [31:0]   cfg_write_data;
  wire           cfg_ack;
  wire  [31:0]   cfg_read_data;
  logic          scan_en;
  logic [7:0]    scan_in;
  wire  [7:0]    scan_out;

  ilb_cluster dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_cfg         (clk_cfg),
    .rst_cfg_n       (rst_cfg_n),
    .lane_valid      (lane_valid),
    .lane_ready      (lane_ready),
    .lane_descriptor (lane_descriptor),
    .lane_key        (lane_key),
    .pipe_ready      (pipe_ready),
    .pipe_occupancy  (pipe_occupancy),
    .pipe_valid      (pipe_valid),
    .pipe_bus        (pipe_bus),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_address     (cfg_address),
    .cfg_write_data  (cfg_write_data),
    .cfg_ack         (cfg_ack),
    .cfg_read_data   (cfg_read_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns;
  int  core_high_ps;
  int  core_low_ps;

  initial begin
    period_ns = 0.833;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high_ps = $rtoi(period_ns * 500.0 + 0.5);
    core_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - core_high_ps;
    clk_core = 1'b0;
    forever begin
      #(core_low_ps * 1ps);
      clk_core = 1'b1;
      #(core_high_ps * 1ps);
      clk_core = 1'b0;
    end
  end

  // clk_cfg starts off the core grid, so that the phases drift
  initial begin
    clk_cfg = 1'b0;
    #(1300ps);
    forever begin
      #(2000ps);
      clk_cfg = ~clk_cfg;
    end
  end

  // ==========================================================================
  // Errors and watchdog
  // ==========================================================================

  int     errors = 0;
  longint core_cycles = 0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH ERROR cycle %0d: %s", core_cycles, message);
  endfunction

  always @(posedge clk_core) begin
    core_cycles <= core_cycles + 1;
    if (core_cycles == WATCHDOG_CYCLES || errors >= 20) begin
      $error("BENCH FAIL: stopped at cycle %0d with %0d errors", core_cycles, errors);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  // ==========================================================================
  // Register port host
  // ==========================================================================

  int accesses = 0;

  // one four-phase access, driven and sampled at the falling clk_cfg edge
  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(negedge clk_cfg);
    cfg_write = write;
    cfg_address = address;
    cfg_write_data = data;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 4000);
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("access to %h never acknowledged", address));
      $display("BENCH FAIL");
      $finish;
    end
    if (waited > ACK_LIMIT) fail($sformatf("cfg_ack %0d clk_cfg cycles after the request to %h", waited, address));
    read_data = cfg_read_data;
    if (write && read_data !== '0) fail($sformatf("cfg_read_data %h during the acknowledge of a write to %h", read_data, address));

    @(negedge clk_cfg);
    if (cfg_read_data !== read_data) fail($sformatf("cfg_read_data moved while cfg_ack was high (%h)", address));
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < 64) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (cfg_ack !== 1'b0) fail($sformatf("cfg_ack stays high after cfg_req fell (%h)", address));
    accesses++;
  endtask

  task automatic cfg_write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, ignored);
  endtask

  task automatic cfg_read(input logic [11:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, '0, data);
  endtask

  task automatic cfg_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    cfg_read(address, data);
    if (data !== expected) fail($sformatf("%s at %h reads %h, expected %h", name, address, data, expected));
  endtask

  function automatic logic [11:0] group_address(input int group, input int offset);
    return ADDRESS_GROUP + 12'(32 * group + offset);
  endfunction

  function automatic logic [11:0] lane_counter_address(input int lane, input int offset);
    return group_address(lane / 2, offset + 8 * (lane % 2));
  endfunction

  // ==========================================================================
  // Lanes and pipes
  // ==========================================================================

  // Transfers and bus slots are counted in the low phase, where the
  // registered outputs and the lane inputs are stable for the coming edge.
  longint accepted [LANES];
  longint sent [PIPES];
  longint lane_target [LANES];
  bit     traffic_on = 0;

  initial begin
    for (int lane = 0; lane < LANES; lane++) accepted[lane] = 0;
    for (int pipe = 0; pipe < PIPES; pipe++) sent[pipe] = 0;
  end

  always @(negedge clk_core) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_valid[lane] && lane_ready[lane]) accepted[lane] = accepted[lane] + 1;
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (rst_core_n && pipe_valid[SLOTS * pipe + slot]) sent[pipe] = sent[pipe] + 1;
      end
    end
  end

  // a fresh key and descriptor on every lane in every cycle
  always @(posedge clk_core) begin
    #(10ps);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_valid[lane] = traffic_on && accepted[lane] < lane_target[lane];
      lane_key[128 * lane +: 128] = {random64(), random64()};
      lane_descriptor[128 * lane +: 128] = {random64(), 28'(accepted[lane]), 4'(lane), 32'(core_cycles)};
    end
  end

  function automatic longint total_accepted();
    longint total = 0;
    for (int lane = 0; lane < LANES; lane++) total += accepted[lane];
    return total;
  endfunction

  function automatic longint total_sent();
    longint total = 0;
    for (int pipe = 0; pipe < PIPES; pipe++) total += sent[pipe];
    return total;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #(20ps);
  endtask

  task automatic wait_lanes_ready(input int limit, input string when);
    int waited = 0;
    while (lane_ready !== 16'hFFFF && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (lane_ready !== 16'hFFFF) fail($sformatf("lane_ready %h %0d cycles %s", lane_ready, limit, when));
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================

  task automatic power_up();
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #(10ps);
        rst_core_n = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge clk_cfg);
        @(negedge clk_cfg);
        rst_cfg_n = 1'b1;
      end
    join
    wait_lanes_ready(READY_AFTER_RESET + 8, "after the reset");
  endtask

  task automatic check_reset_values();
    cfg_expect(ADDRESS_ID, ID_VALUE, "ID");
    cfg_expect(ADDRESS_GAP, GAP_RESET, "GAP");
    cfg_expect(ADDRESS_TICK_SHIFT, TICK_SHIFT_RESET, "TICK_SHIFT");
    cfg_expect(ADDRESS_SCRATCH, '0, "SCRATCH");
    for (int group = 0; group < GROUPS; group++) begin
      cfg_expect(group_address(group, OFFSET_BIST_CONTROL), '0, $sformatf("BIST_CONTROL of group %0d", group));
      cfg_expect(group_address(group, OFFSET_BIST_STATUS), '0, $sformatf("BIST_STATUS of group %0d", group));
      cfg_expect(group_address(group, OFFSET_GAP_COPY), GAP_RESET, $sformatf("GAP_COPY of group %0d", group));
      cfg_expect(group_address(group, OFFSET_TICK_COPY), TICK_SHIFT_RESET, $sformatf("TICK_COPY of group %0d", group));
      cfg_expect(group_address(group, OFFSET_LANE_ENABLE), LANE_ENABLE_MASK, $sformatf("LANE_ENABLE of group %0d", group));
    end
  endtask

  // ==========================================================================
  // Counters
  // ==========================================================================

  // With GAP at 0 and a tick of one cycle, no way is ever live for a later
  // lookup, since a lane decides one lookup a cycle. Every transfer is then
  // a new flowlet and none evicts, whatever the keys.
  task automatic check_counters();
    longint started;
    longint waited;
    longint target_total = 0;

    // the new tick length applies from the next tick of the reset length
    cfg_write_register(ADDRESS_GAP, 32'h0);
    cfg_write_register(ADDRESS_TICK_SHIFT, 32'h0);
    wait_cycles((1 << TICK_SHIFT_RESET) + 8);

    for (int lane = 0; lane < LANES; lane++) begin
      logic [15:0] count;
      count = COUNT_BASE ^ (COUNT_STEP * 16'(lane / 2));
      if (lane % 2 == 1) count = ~count;
      lane_target[lane] = count;
      target_total += lane_target[lane];
    end

    started = core_cycles;
    traffic_on = 1;
    waited = 0;
    while (total_accepted() < target_total && waited < 60000) begin
      wait_cycles(64);
      waited += 64;
    end
    traffic_on = 0;
    waited = 0;
    while (total_sent() < total_accepted() && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(16);
    $display("traffic: %0d transfers and %0d bus slots in %0d cycles", total_accepted(), total_sent(),
             core_cycles - started);
    if (total_sent() != total_accepted()) fail("descriptors left in the cluster after the traffic");

    for (int lane = 0; lane < LANES; lane++) begin
      if (accepted[lane] != lane_target[lane]) fail($sformatf("lane %0d made %0d transfers, not %0d", lane,
                                                             accepted[lane], lane_target[lane]));
      cfg_expect(lane_counter_address(lane, OFFSET_ACCEPTED), 32'(accepted[lane]), $sformatf("ACCEPTED_LO lane %0d", lane));
      cfg_expect(lane_counter_address(lane, OFFSET_ACCEPTED + 1), '0, $sformatf("ACCEPTED_HI lane %0d", lane));
      cfg_expect(lane_counter_address(lane, OFFSET_NEW), 32'(accepted[lane]), $sformatf("NEW_LO lane %0d", lane));
      cfg_expect(lane_counter_address(lane, OFFSET_NEW + 1), '0, $sformatf("NEW_HI lane %0d", lane));
      cfg_expect(lane_counter_address(lane, OFFSET_EVICTIONS), '0, $sformatf("EVICTIONS_LO lane %0d", lane));
      cfg_expect(lane_counter_address(lane, OFFSET_EVICTIONS + 1), '0, $sformatf("EVICTIONS_HI lane %0d", lane));
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      cfg_expect(ADDRESS_SENT + 12'(2 * pipe), 32'(sent[pipe]), $sformatf("SENT_LO pipe %0d", pipe));
      cfg_expect(ADDRESS_SENT + 12'(2 * pipe + 1), '0, $sformatf("SENT_HI pipe %0d", pipe));
    end

    // counters are read-only
    cfg_write_register(lane_counter_address(15, OFFSET_ACCEPTED), 32'hFFFFFFFF);
    cfg_write_register(lane_counter_address(14, OFFSET_NEW + 1), 32'hFFFFFFFF);
    cfg_write_register(ADDRESS_SENT + 12'h6, 32'hFFFFFFFF);
    cfg_expect(lane_counter_address(15, OFFSET_ACCEPTED), 32'(accepted[15]), "ACCEPTED_LO lane 15 after a write");
    cfg_expect(lane_counter_address(14, OFFSET_NEW + 1), '0, "NEW_HI lane 14 after a write");
    cfg_expect(ADDRESS_SENT + 12'h6, 32'(sent[3]), "SENT_LO pipe 3 after a write");
  endtask

  // ==========================================================================
  // Top registers
  // ==========================================================================

  typedef logic [31:0] word_list[$];

  // all ones, all zeros, alternating bits, then one bit set and one bit clear
  // in each position of the field
  function automatic word_list bit_patterns(input logic [31:0] mask);
    word_list patterns;
    patterns = '{32'hFFFFFFFF, 32'h00000000, 32'h55555555, 32'hAAAAAAAA, ~mask};
    for (int position = 0; position < 32; position++) begin
      if (mask[position]) begin
        patterns.push_back(32'(1) << position);
        patterns.push_back(~(32'(1) << position));
      end
    end
    return patterns;
  endfunction

  task automatic check_top_registers();
    word_list    patterns;
    logic [31:0] scratch;
    logic [11:0] unlisted[$];

    patterns = bit_patterns(32'hFFFFFFFF);
    foreach (patterns[index]) begin
      cfg_write_register(ADDRESS_SCRATCH, patterns[index]);
      cfg_expect(ADDRESS_SCRATCH, patterns[index], "SCRATCH");
    end
    scratch = patterns[$];

    // a write of GAP or TICK_SHIFT reaches every partition before its acknowledge
    patterns = bit_patterns(GAP_MASK);
    foreach (patterns[index]) begin
      cfg_write_register(ADDRESS_GAP, patterns[index]);
      cfg_expect(ADDRESS_GAP, patterns[index] & GAP_MASK, "GAP");
      for (int group = 0; group < GROUPS; group++) begin
        cfg_expect(group_address(group, OFFSET_GAP_COPY), patterns[index] & GAP_MASK,
                   $sformatf("GAP_COPY of group %0d", group));
      end
    end
    cfg_write_register(ADDRESS_GAP, GAP_RESET);

    patterns = bit_patterns(TICK_SHIFT_MASK);
    foreach (patterns[index]) begin
      cfg_write_register(ADDRESS_TICK_SHIFT, patterns[index]);
      cfg_expect(ADDRESS_TICK_SHIFT, patterns[index] & TICK_SHIFT_MASK, "TICK_SHIFT");
      for (int group = 0; group < GROUPS; group++) begin
        cfg_expect(group_address(group, OFFSET_TICK_COPY), patterns[index] & TICK_SHIFT_MASK,
                   $sformatf("TICK_COPY of group %0d", group));
      end
    end
    cfg_write_register(ADDRESS_TICK_SHIFT, TICK_SHIFT_RESET);
    cfg_expect(ADDRESS_SCRATCH, scratch, "SCRATCH after the other writes");

    // read-only and unlisted addresses
    cfg_write_register(ADDRESS_ID, 32'h0);
    cfg_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
    unlisted = '{12'h004, 12'h005, 12'h00F, 12'h018, 12'h01F, 12'h0FF, 12'h200, 12'h800, 12'hFFF};
    foreach (unlisted[index]) begin
      cfg_write_register(unlisted[index], 32'hFFFFFFFF);
      cfg_expect(unlisted[index], '0, "unlisted address");
    end
    cfg_expect(ADDRESS_GAP, GAP_RESET, "GAP after the unlisted writes");
  endtask

  // ==========================================================================
  // Partition registers
  // ==========================================================================

  task automatic check_group_registers();
    word_list    patterns;
    word_list    control_patterns;
    int unlisted[$];

    patterns = '{32'h1, 32'h2, 32'hFFFFFFFC, 32'hFFFFFFFF, 32'h0};
    control_patterns = '{32'hFFFFFFFE, 32'h00000010, 32'h00000100, 32'h00000200, 32'h00000400,
                         32'h00000800, 32'hFFFFF0EE, 32'h00000000};
    unlisted = '{'h05, 'h0E, 'h17, 'h1F};

    for (int group = 0; group < GROUPS; group++) begin
      foreach (patterns[index]) begin
        cfg_write_register(group_address(group, OFFSET_LANE_ENABLE), patterns[index]);
        cfg_expect(group_address(group, OFFSET_LANE_ENABLE), patterns[index] & LANE_ENABLE_MASK,
                   $sformatf("LANE_ENABLE of group %0d", group));
      end

      // fields without START, which would begin a test
      foreach (control_patterns[index]) begin
        cfg_write_register(group_address(group, OFFSET_BIST_CONTROL), control_patterns[index]);
        cfg_expect(group_address(group, OFFSET_BIST_CONTROL), control_patterns[index] & CONTROL_MASK,
                   $sformatf("BIST_CONTROL of group %0d", group));
      end

      // host writes to read-only offsets
      cfg_write_register(group_address(group, OFFSET_BIST_STATUS), 32'hFFFFFFFF);
      cfg_write_register(group_address(group, OFFSET_GAP_COPY), 32'h00000055);
      cfg_write_register(group_address(group, OFFSET_TICK_COPY), 32'h00000001);
      cfg_expect(group_address(group, OFFSET_BIST_STATUS), '0, $sformatf("BIST_STATUS of group %0d", group));
      cfg_expect(group_address(group, OFFSET_GAP_COPY), GAP_RESET, $sformatf("GAP_COPY of group %0d", group));
      cfg_expect(group_address(group, OFFSET_TICK_COPY), TICK_SHIFT_RESET, $sformatf("TICK_COPY of group %0d", group));

      foreach (unlisted[index]) begin
        cfg_write_register(group_address(group, unlisted[index]), 32'hFFFFFFFF);
        cfg_expect(group_address(group, unlisted[index]), '0, $sformatf("offset %h of group %0d", unlisted[index], group));
      end
    end

    // Each group holds another LANE_ENABLE value, read back from all
    // groups, so that an access to the wrong group shows.
    for (int group = 0; group < GROUPS; group++) begin
      cfg_write_register(group_address(group, OFFSET_LANE_ENABLE), 32'(group % 4));
      cfg_write_register(group_address(group, OFFSET_BIST_CONTROL), 32'(group) << 8);
    end
    for (int group = 0; group < GROUPS; group++) begin
      cfg_expect(group_address(group, OFFSET_LANE_ENABLE), 32'(group % 4), $sformatf("LANE_ENABLE of group %0d", group));
      cfg_expect(group_address(group, OFFSET_BIST_CONTROL), 32'(group) << 8, $sformatf("BIST_CONTROL of group %0d", group));
    end
    for (int group = 0; group < GROUPS; group++) begin
      cfg_write_register(group_address(group, OFFSET_LANE_ENABLE), LANE_ENABLE_MASK);
      cfg_write_register(group_address(group, OFFSET_BIST_CONTROL), 32'h0);
    end
    wait_lanes_ready(8, "after the lane enables were restored");
  endtask

  // ==========================================================================
  // BIST status
  // ==========================================================================

  // Round r injects memory (r + g) mod 12 in group g, so that every FAIL_MACRO
  // bit of every group is set in one round and clear in the others. The last
  // round injects nothing.
  task automatic check_bist_status();
    logic [31:0] control;
    logic [31:0] status;
    int memory;
    int polls;

    for (int round = 0; round <= MEMORIES; round++) begin
      for (int group = 0; group < GROUPS; group++) begin
        memory = (round + group) % MEMORIES;
        control = (round < MEMORIES) ? (CONTROL_START | CONTROL_INJECT | (32'(memory) << 8)) : CONTROL_START;
        cfg_write_register(group_address(group, OFFSET_BIST_CONTROL), control);
        cfg_expect(group_address(group, OFFSET_BIST_CONTROL), control, $sformatf("BIST_CONTROL of group %0d in its test", group));
        cfg_read(group_address(group, OFFSET_BIST_STATUS), status);
        if ((status & (STATUS_WAITING | STATUS_RUNNING)) == '0 || (status & ~(STATUS_WAITING | STATUS_RUNNING)) != '0) begin
          fail($sformatf("BIST_STATUS of group %0d reads %h in its test", group, status));
        end
      end

      for (int group = 0; group < GROUPS; group++) begin
        memory = (round + group) % MEMORIES;
        polls = 0;
        do begin
          cfg_read(group_address(group, OFFSET_BIST_STATUS), status);
          polls++;
        end while ((status & STATUS_DONE) == '0 && polls < BIST_LIMIT / 10);
        control = (round < MEMORIES) ? (CONTROL_INJECT | (32'(memory) << 8)) : '0;
        cfg_expect(group_address(group, OFFSET_BIST_CONTROL), control, $sformatf("BIST_CONTROL of group %0d after its test", group));
        control = (round < MEMORIES) ? (STATUS_DONE | STATUS_FAIL | (32'(1) << (16 + memory))) : STATUS_DONE;
        if (status !== control) begin
          fail($sformatf("BIST_STATUS of group %0d reads %h after round %0d, expected %h", group, status, round, control));
        end
      end
      wait_lanes_ready(8, "after a test");
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  string test_name;

  initial begin
    int seed;

    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    lane_valid = '0;
    lane_descriptor = '0;
    lane_key = '0;
    pipe_ready = 4'hF;
    pipe_occupancy = '0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_address = '0;
    cfg_write_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int lane = 0; lane < LANES; lane++) lane_target[lane] = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "registers";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = random_state ^ (64'(seed) * 64'hBF58476D1CE4E5B9);

    power_up();
    check_reset_values();

    case (test_name)
      "counters": check_counters();
      "registers": begin
        check_top_registers();
        check_group_registers();
        check_bist_status();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("RUN %s seed %0d: %0d cycles, %0d register accesses", test_name, seed, core_cycles, accesses);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
