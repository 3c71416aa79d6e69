// ============================================================================
// ilb_tb.sv: self-checking testbench of the cluster top
// ============================================================================

module ilb_tb;

  // ==========================================================================
  // Sizes and datasheet figures
  // ==========================================================================

  localparam int LANES = 16;
  localparam int PIPES = 4;
  localparam int SLOTS = 4;
  localparam int GROUPS = 8;
  localparam int SETS = 512;
  localparam int WAYS = 2;

  localparam int DECISION_DELAY = 4;
  localparam int READY_LEAD = 8;
  localparam int REPORTING_DELAY = 2;
  localparam int OCCUPANCY_TO_DECISION = 5;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int READY_AFTER_RESET = 160;
  localparam int ACK_LIMIT = 16;
  localparam int ENABLE_LIMIT = 4;
  localparam int LATENCY_LIMIT = 18;
  localparam int LATENCY_UNCONTENDED = 12;
  localparam int WINDOW_START = 512;
  localparam int WINDOW_LENGTH = 4096;
  localparam int TIME_MODULUS = 16384;
  localparam int SWEEP_SLOT_SPACING = 2048;
  localparam int SWEEP_AGE = 8192;
  localparam int SWEEP_ROUND = 4096;
  localparam int OCCUPANCY_MAX = 4095;

  // Cycles after a reset pin falls by which the bench expects the reset at
  // the ports. The datasheet gives no figure; this allows the synchronizer,
  // the reset distribution and an output register.
  localparam int CORE_RESET_REACH = 16;
  localparam int CFG_RESET_REACH = 5;

  localparam int HISTORY = 4096;

  // Loop bounds are variables so that the simulator keeps the loops rolled;
  // unrolled, the inlined bodies made the bench take minutes to compile.
  int lane_total = LANES;
  int pipe_total = PIPES;
  int slot_total = SLOTS;
  int group_total = GROUPS;
  int way_total = WAYS;
  int set_total = SETS;
  int history_total = HISTORY;
  localparam int ERROR_LIMIT = 20;

  // register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_GAP = 12'h001;
  localparam logic [11:0] ADDRESS_TICK_SHIFT = 12'h002;
  localparam logic [11:0] ADDRESS_SCRATCH = 12'h003;
  localparam logic [11:0] ADDRESS_SENT = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h494C4201;
  localparam logic [31:0] GAP_RESET = 32'h00000100;
  localparam logic [31:0] TICK_SHIFT_RESET = 32'h00000008;

  localparam int OFFSET_BIST_CONTROL = 'h00;
  localparam int OFFSET_BIST_STATUS = 'h01;
  localparam int OFFSET_GAP_COPY = 'h02;
  localparam int OFFSET_TICK_COPY = 'h03;
  localparam int OFFSET_LANE_ENABLE = 'h04;
  localparam int OFFSET_ACCEPTED = 'h08;
  localparam int OFFSET_NEW = 'h0A;
  localparam int OFFSET_EVICTIONS = 'h0C;

  localparam logic [31:0] BIST_WAITING = 32'h1;
  localparam logic [31:0] BIST_DONE = 32'h4;
  localparam logic [31:0] BIST_FAIL = 32'h8;

  // occupancy modes
  localparam int FOLLOW = 0;
  localparam int HELD = 1;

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
  // Clocks and cycle counts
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

  // the register clock starts off the core grid so that the phases drift
  initial begin
    clk_cfg = 1'b0;
    #(1300ps);
    forever begin
      #(2000ps);
      clk_cfg = ~clk_cfg;
    end
  end

  longint core_edges = 0;
  longint cfg_edges = 0;
  longint now = 0;
  longint cfg_now = 0;

  always @(posedge clk_core) core_edges <= core_edges + 1;
  always @(posedge clk_cfg) cfg_edges <= cfg_edges + 1;

  // resume just after a core edge; changes then apply from the next cycle
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #(10ps);
  endtask

  function automatic longint next_cycle();
    return core_edges + 1;
  endfunction

  // ==========================================================================
  // Run settings and error reporting
  // ==========================================================================

  string  test_name;
  int     seed;
  int     errors = 0;
  longint watchdog_cycles = 60000;
  longint trace_from = -1;
  longint trace_to = -1;
  bit     finishing = 0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH ERROR cycle %0d: %s", core_edges + 1, message);
  endfunction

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

  function automatic int random_below(input int limit);
    logic [63:0] value;
    value = random64();
    return int'(value[62:0] % 64'(limit));
  endfunction

  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] mixed;
    mixed = value + 64'h9E3779B97F4A7C15;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58476D1CE4E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D049BB133111EB;
    return mixed ^ (mixed >> 31);
  endfunction

  // ==========================================================================
  // Flow hash
  // ==========================================================================

  // byte 0 is key[7:0] and goes first, as zlib crc32 takes a byte string
  function automatic logic [31:0] crc32_key(input logic [127:0] key);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int index = 0; index < 128; index++) begin
      crc = (crc[0] ^ key[index]) ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic int crc_set(input logic [31:0] crc);
    return int'(crc[8:0]);
  endfunction

  function automatic int crc_tag(input logic [31:0] crc);
    return int'(crc[23:9]);
  endfunction

  // ==========================================================================
  // Keys of chosen flows
  // ==========================================================================

  // The hash of a 16-byte key is affine, so a key difference changes
  // crc[23:0] by a fixed linear map. Two eliminations, one over the key bits
  // upwards and one downwards, give a key difference for any wanted change.
  logic [23:0]  hash_column [128];
  logic [23:0]  basis_vector [2][24];
  logic [127:0] basis_mask [2][24];

  function automatic void add_hash_column(input int order, input int bit_index);
    logic [23:0]  vector;
    logic [127:0] mask;
    vector = hash_column[bit_index];
    mask = 128'(1) << bit_index;
    for (int lead = 23; lead >= 0; lead--) begin
      if (vector[lead]) begin
        if (basis_vector[order][lead] == '0) begin
          basis_vector[order][lead] = vector;
          basis_mask[order][lead] = mask;
          return;
        end
        vector ^= basis_vector[order][lead];
        mask ^= basis_mask[order][lead];
      end
    end
  endfunction

  function automatic void build_hash_basis();
    logic [31:0] zero_crc;
    zero_crc = crc32_key('0);
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      hash_column[bit_index] = 24'(crc32_key(128'(1) << bit_index) ^ zero_crc);
    end
    for (int lead = 0; lead < 24; lead++) begin
      basis_vector[0][lead] = '0;
      basis_vector[1][lead] = '0;
    end
    for (int step = 0; step < 128; step++) begin
      add_hash_column(0, step);
      add_hash_column(1, 127 - step);
    end
  endfunction

  // a key difference that changes crc[23:0] by change
  function automatic logic [127:0] hash_difference(input int order, input logic [23:0] change);
    logic [127:0] mask;
    mask = '0;
    for (int lead = 23; lead >= 0; lead--) begin
      if (change[lead]) begin
        change ^= basis_vector[order][lead];
        mask ^= basis_mask[order][lead];
      end
    end
    if (change != '0) fail("no key difference for a change of the flow hash");
    return mask;
  endfunction

  // another key of the same flow, differing from key in bit bit_index
  function automatic logic [127:0] same_flow_key(input logic [127:0] key, input int bit_index);
    logic [127:0] other;
    other = key ^ (128'(1) << bit_index) ^ hash_difference(bit_index < 64 ? 1 : 0, hash_column[bit_index]);
    if (other[bit_index] == key[bit_index] || ((crc32_key(other) ^ crc32_key(key)) & 32'hFFFFFF) != '0) begin
      fail($sformatf("no key of the same flow differs in key bit %0d", bit_index));
    end
    return other;
  endfunction

  // a key whose crc[23:0] is flow, near key
  function automatic logic [127:0] key_of_flow(input logic [127:0] key, input logic [23:0] flow);
    logic [127:0] other;
    logic [31:0]  crc;
    crc = crc32_key(key);
    other = key ^ hash_difference(0, crc[23:0] ^ flow);
    crc = crc32_key(other);
    if (crc[23:0] !== flow) fail($sformatf("key of flow %h not found", flow));
    return other;
  endfunction

  // ==========================================================================
  // Descriptors and their records
  // ==========================================================================

  // every descriptor carries its own index in bits 31:0 and its lane in 35:32
  logic [31:0] run_salt;

  function automatic logic [127:0] descriptor_of(input int identity, input int lane, input logic [31:0] salt);
    logic [63:0] high;
    logic [63:0] middle;
    high = mix64({salt, 32'(identity)});
    middle = mix64({32'(identity), ~salt});
    return {high, middle[27:0], 4'(lane), 32'(identity)};
  endfunction

  int     descriptor_count = 0;
  byte    record_lane[$];
  longint record_transfer[$];
  logic [31:0] record_crc[$];
  int     record_flowlet[$];
  bit     record_delivered[$];
  bit     record_lossable[$];
  bit     record_new_sure[$];
  bit     record_decided[$];
  byte    record_pipe[$];
  longint record_delivery[$];

  int     flowlet_pipe[$];
  bit [15:0] word_lanes;
  int     last_delivered [LANES][PIPES];
  int     outstanding = 0;

  function automatic int new_flowlet();
    flowlet_pipe.push_back(-1);
    return flowlet_pipe.size() - 1;
  endfunction

  // ==========================================================================
  // Table model
  // ==========================================================================

  // Entry times are kept as decision cycles. The tick phase is not seen at
  // the ports, so an age in ticks is known only to within one tick unless
  // the tick is one cycle; such lookups are treated as either outcome.
  bit     table_valid   [LANES][SETS][WAYS];
  int     table_tag     [LANES][SETS][WAYS];
  longint table_time    [LANES][SETS][WAYS];
  int     table_flowlet [LANES][SETS][WAYS];
  bit     table_unsure  [LANES][SETS];

  // A set whose victim timing left open holds one of several tag pairs; it
  // keeps every tag it may hold and the oldest time among them.
  int     unsure_tags   [int][$];
  longint unsure_oldest [int];

  int     pending_lookup [LANES][$];
  int     lookups_unsure = 0;

  // The model leaves the aging sweep out, except for visits that a test
  // schedules in sets of its own. A visit clears each way whose age has
  // reached 2^13 ticks; a test schedules visits only with one-cycle ticks.
  int     visit_lane[$];
  int     visit_set[$];
  longint visit_cycle[$];

  // gap and tick length in force, by decision cycle
  longint segment_start[$];
  int     segment_gap_low[$];
  int     segment_gap_high[$];
  int     segment_shift_low[$];
  int     segment_shift_high[$];

  function automatic void add_segment(input longint start, input int gap_low, input int gap_high,
                                      input int shift_low, input int shift_high);
    segment_start.push_back(start);
    segment_gap_low.push_back(gap_low);
    segment_gap_high.push_back(gap_high);
    segment_shift_low.push_back(shift_low);
    segment_shift_high.push_back(shift_high);
  endfunction

  function automatic int segment_at(input longint cycle);
    int found;
    found = 0;
    for (int index = 0; index < segment_start.size(); index++) begin
      if (segment_start[index] <= cycle) found = index;
    end
    return found;
  endfunction

  function automatic void shift_range(input longint from, input longint to,
                                      output int shift_low, output int shift_high);
    int first;
    int last;
    first = segment_at(from);
    last = segment_at(to);
    shift_low = segment_shift_low[first];
    shift_high = segment_shift_high[first];
    for (int index = first; index <= last; index++) begin
      if (segment_shift_low[index] < shift_low) shift_low = segment_shift_low[index];
      if (segment_shift_high[index] > shift_high) shift_high = segment_shift_high[index];
    end
  endfunction

  // current settings as the bench has written them
  int gap_setting = 256;
  int shift_setting = 8;

  function automatic void clear_lane_table(input int lane);
    for (int set_index = 0; set_index < set_total; set_index++) begin
      table_unsure[lane][set_index] = 0;
      if (unsure_tags.exists(SETS * lane + set_index)) unsure_tags.delete(SETS * lane + set_index);
      for (int way = 0; way < way_total; way++) begin
        table_valid[lane][set_index][way] = 0;
        table_tag[lane][set_index][way] = 0;
        table_time[lane][set_index][way] = 0;
        table_flowlet[lane][set_index][way] = -1;
      end
    end
  endfunction

  // 0 dead, 1 live, 2 either
  function automatic int liveness(input int lane, input int set_index, input int way,
                                  input longint decision, input int gap_low, input int gap_high);
    longint delta;
    longint age_low;
    longint age_high;
    int shift_low;
    int shift_high;
    if (!table_valid[lane][set_index][way]) return 0;
    delta = decision - table_time[lane][set_index][way];
    shift_range(table_time[lane][set_index][way], decision, shift_low, shift_high);
    age_low = delta >> shift_high;
    age_high = (delta + (longint'(1) << shift_low) - 1) >> shift_low;
    if (age_high <= gap_low) return 1;
    if (age_low > gap_high) return 0;
    return 2;
  endfunction

  // counter events by cycle, since the last core reset
  longint event_accepted   [LANES][$];
  longint event_new_sure   [LANES][$];
  longint event_new_maybe  [LANES][$];
  longint event_evict_sure [LANES][$];
  longint event_evict_maybe[LANES][$];
  longint event_sent       [PIPES][$];


  // one lookup, in transfer order, at its decision cycle
  function automatic void decide_lookup(input int identity);
    int lane;
    int set_index;
    int tag;
    int segment;
    int gap_low;
    int gap_high;
    int hit_way;
    int maybe_way;
    int choice;
    int status [WAYS];
    longint decision;
    bit unsure;
    bit evict;

    lane = record_lane[identity];
    set_index = crc_set(record_crc[identity]);
    tag = crc_tag(record_crc[identity]);
    decision = record_transfer[identity] + DECISION_DELAY;
    segment = segment_at(decision);
    gap_low = segment_gap_low[segment];
    gap_high = segment_gap_high[segment];
    record_decided[identity] = 1;
    event_accepted[lane].push_back(decision);

    for (int index = visit_lane.size() - 1; index >= 0; index--) begin
      if (visit_lane[index] == lane && visit_set[index] == set_index && visit_cycle[index] <= decision) begin
        for (int way = 0; way < way_total; way++) begin
          if (visit_cycle[index] - table_time[lane][set_index][way] >= SWEEP_AGE) table_valid[lane][set_index][way] = 0;
        end
        visit_lane.delete(index);
        visit_set.delete(index);
        visit_cycle.delete(index);
      end
    end

    for (int way = 0; way < way_total; way++) begin
      status[way] = liveness(lane, set_index, way, decision, gap_low, gap_high);
    end

    // hit, or a hit that timing leaves open
    hit_way = -1;
    maybe_way = -1;
    for (int way = 0; way < way_total; way++) begin
      if (table_valid[lane][set_index][way] && table_tag[lane][set_index][way] == tag) begin
        if (status[way] == 1 && hit_way < 0) hit_way = way;
        if (status[way] == 2 && maybe_way < 0) maybe_way = way;
      end
    end

    if (table_unsure[lane][set_index]) begin
      int place;
      bit known;
      longint age_high;
      int shift_low;
      int shift_high;
      place = SETS * lane + set_index;
      known = 0;
      for (int index = 0; index < unsure_tags[place].size(); index++) begin
        if (unsure_tags[place][index] == tag) known = 1;
      end
      record_flowlet[identity] = new_flowlet();
      if (known) begin
        lookups_unsure++;
        event_new_maybe[lane].push_back(decision);
        event_evict_maybe[lane].push_back(decision);
        return;
      end

      // a tag the set cannot hold is a new flowlet; both ways stay valid
      shift_range(unsure_oldest[place], decision, shift_low, shift_high);
      age_high = (decision - unsure_oldest[place] + (longint'(1) << shift_low) - 1) >> shift_low;
      event_new_sure[lane].push_back(decision);
      if (age_high <= gap_low) begin
        event_evict_sure[lane].push_back(decision);
      end else begin
        lookups_unsure++;
        event_evict_maybe[lane].push_back(decision);
      end
      unsure_tags[place].push_back(tag);
      record_new_sure[identity] = 1;
      return;
    end

    if (hit_way >= 0) begin
      table_time[lane][set_index][hit_way] = decision;
      record_flowlet[identity] = table_flowlet[lane][set_index][hit_way];
      return;
    end

    if (maybe_way >= 0) begin
      lookups_unsure++;
      record_flowlet[identity] = new_flowlet();
      table_time[lane][set_index][maybe_way] = decision;
      table_flowlet[lane][set_index][maybe_way] = record_flowlet[identity];
      event_new_maybe[lane].push_back(decision);
      return;
    end

    // new flowlet: same tag, else invalid, else aged, else the older live way
    choice = -1;
    unsure = 0;
    evict = 0;
    for (int way = 0; way < way_total; way++) begin
      if (choice < 0 && table_valid[lane][set_index][way] && table_tag[lane][set_index][way] == tag) choice = way;
    end
    for (int way = 0; way < way_total; way++) begin
      if (choice < 0 && !table_valid[lane][set_index][way]) choice = way;
    end
    for (int way = 0; way < way_total; way++) begin
      if (choice < 0 && status[way] == 0) choice = way;
    end
    if (choice < 0) begin
      if (status[0] == 2 || status[1] == 2) begin
        unsure = 1;
      end else begin
        int shift_low;
        int shift_high;
        evict = 1;
        shift_range(table_time[lane][set_index][0] < table_time[lane][set_index][1] ?
                    table_time[lane][set_index][0] : table_time[lane][set_index][1],
                    decision, shift_low, shift_high);
        if (table_time[lane][set_index][0] <= table_time[lane][set_index][1]) begin
          choice = 0;
        end else if (table_time[lane][set_index][0] - table_time[lane][set_index][1] >=
                     (longint'(1) << shift_high)) begin
          choice = 1;
        end else begin
          unsure = 1;
        end
      end
    end

    record_flowlet[identity] = new_flowlet();
    if (unsure) begin
      int place;
      place = SETS * lane + set_index;
      table_unsure[lane][set_index] = 1;
      unsure_tags[place].delete();
      unsure_tags[place].push_back(table_tag[lane][set_index][0]);
      unsure_tags[place].push_back(table_tag[lane][set_index][1]);
      unsure_tags[place].push_back(tag);
      unsure_oldest[place] = table_time[lane][set_index][0] < table_time[lane][set_index][1] ?
                             table_time[lane][set_index][0] : table_time[lane][set_index][1];
      event_new_sure[lane].push_back(decision);
      if (evict) begin
        event_evict_sure[lane].push_back(decision);
      end else begin
        lookups_unsure++;
        event_evict_maybe[lane].push_back(decision);
      end
      record_new_sure[identity] = 1;
      return;
    end

    table_valid[lane][set_index][choice] = 1;
    table_tag[lane][set_index][choice] = tag;
    table_time[lane][set_index][choice] = decision;
    table_flowlet[lane][set_index][choice] = record_flowlet[identity];
    event_new_sure[lane].push_back(decision);
    if (evict) event_evict_sure[lane].push_back(decision);
    record_new_sure[identity] = 1;
  endfunction

  // pipe of a flow's live flowlet, or -1 while unknown
  function automatic int flow_pipe(input int lane, input logic [127:0] key);
    logic [31:0] crc;
    int set_index;
    crc = crc32_key(key);
    set_index = crc_set(crc);
    for (int way = 0; way < way_total; way++) begin
      if (table_valid[lane][set_index][way] && table_tag[lane][set_index][way] == crc_tag(crc) &&
          table_flowlet[lane][set_index][way] >= 0) begin
        return flowlet_pipe[table_flowlet[lane][set_index][way]];
      end
    end
    return -1;
  endfunction

  function automatic bit flow_in_table(input int lane, input logic [31:0] crc);
    int set_index;
    set_index = crc_set(crc);
    for (int way = 0; way < way_total; way++) begin
      if (table_valid[lane][set_index][way] && table_tag[lane][set_index][way] == crc_tag(crc)) return 1;
    end
    return 0;
  endfunction

  // ==========================================================================
  // Stimulus settings
  // ==========================================================================

  bit [15:0]   traffic_lanes = '0;
  int          lane_rate [LANES];
  int          lane_new [LANES];
  int          lane_sparse_period [LANES];
  int          lane_sparse_phase [LANES];
  int          pool_limit [LANES];
  logic [127:0] pool_key [LANES][$];
  bit          force_new = 0;
  int          room_known_limit = 0;
  int          room_unknown_limit = 0;

  logic [127:0] script_key [LANES][$];
  longint      script_cycle [LANES][$];

  int          avoid_pipe = -1;
  int          avoid_budget [LANES];

  longint      key_counter = 0;
  longint      first_transfer = -1;
  longint      lane_transfers [LANES];

  int          occupancy_mode = FOLLOW;
  int          occupancy_held [PIPES];
  int          occupancy_offset [PIPES];
  int          occupancy_override [PIPES];
  int          occupancy_queue [PIPES];
  int          placed_at [PIPES][HISTORY];
  int          select_margin = 0;
  int          lowest_at [HISTORY];

  bit [3:0]    ready_low_mask = '0;
  int          ready_drop_rate = 0;
  int          ready_drop_left [PIPES];
  bit [3:0]    ready_at [HISTORY];
  bit [15:0]   lane_ready_at [HISTORY];

  // ==========================================================================
  // Measurements
  // ==========================================================================

  longint window_start = -1;
  longint window_slots = 0;
  real    window_start_ns = 0.0;
  real    window_end_ns = 0.0;
  int     latency_max = 0;
  int     latency_min = 1000000;
  int     stall_pipe = -1;
  longint stall_from = -1;
  longint stall_until = -1;
  int     stall_latency_max = 0;
  longint step_cycle[$];
  int     step_pipe[$];
  bit     latency_measured = 1;

  // start lane of the selector's offers, once a probe has fixed it
  longint round_reference_cycle = -1;
  int     round_reference_lane = 0;
  int     probes_checked = 0;
  int     probes_skipped = 0;

  // ready-low cycles of each lane while the sweep bound is watched
  bit     sweep_watch = 0;
  longint last_ready_low [LANES];
  longint bist_rise_at [LANES];

  // ==========================================================================
  // Resets seen at the pins
  // ==========================================================================

  bit        checks_armed = 0;
  bit        cfg_checks_armed = 0;
  bit        previous_core_reset = 1;
  bit        previous_cfg_reset = 1;
  longint    core_fall = -1;
  longint    core_rise = -1;
  bit        core_in_reset = 0;
  bit        core_awaiting_ready = 0;
  bit        lossable_transfers = 0;
  bit [15:0] rose_after_reset = '0;
  longint    ready_rise_cycle = -1;
  longint    cfg_fall = -1;
  bit        cfg_in_reset = 0;
  bit [15:0] lane_forced_low = '0;
  bit [15:0] lane_bist_hold = '0;
  longint    bist_ready_rise = -1;

  function automatic void reset_model();
    for (int lane = 0; lane < lane_total; lane++) begin
      clear_lane_table(lane);
      pending_lookup[lane].delete();
      event_accepted[lane].delete();
      event_new_sure[lane].delete();
      event_new_maybe[lane].delete();
      event_evict_sure[lane].delete();
      event_evict_maybe[lane].delete();
    end
    for (int pipe = 0; pipe < pipe_total; pipe++) event_sent[pipe].delete();
    visit_lane.delete();
    visit_set.delete();
    visit_cycle.delete();
    segment_start.delete();
    segment_gap_low.delete();
    segment_gap_high.delete();
    segment_shift_low.delete();
    segment_shift_high.delete();
    add_segment(0, 256, 256, 8, 8);
    gap_setting = 256;
    shift_setting = 8;
    lane_forced_low = '0;
    round_reference_cycle = -1;
  endfunction

  function automatic void on_core_reset_fall();
    for (int identity = 0; identity < descriptor_count; identity++) begin
      if (!record_delivered[identity] && !record_lossable[identity]) begin
        record_lossable[identity] = 1;
        outstanding--;
      end
    end
    lossable_transfers = 1;
  endfunction

  // ==========================================================================
  // Core-side monitor
  // ==========================================================================

  function automatic void watch_core_reset();
    if (!rst_core_n && previous_core_reset) begin
      core_fall = now;
      core_in_reset = 1;
      on_core_reset_fall();
    end
    if (rst_core_n && !previous_core_reset) begin
      core_rise = now;
      core_in_reset = 0;
      core_awaiting_ready = 1;
      rose_after_reset = '0;
      reset_model();
    end
    previous_core_reset = rst_core_n;

    if (core_awaiting_ready && !core_in_reset) rose_after_reset |= lane_ready;

    // quiet once the reset has reached the ports, until the lanes come up
    if (core_fall >= 0 && now >= core_fall + CORE_RESET_REACH &&
        (core_in_reset || (core_awaiting_ready && rose_after_reset == '0))) begin
      if (!checks_armed) checks_armed = 1;
      if (lane_ready !== '0) fail($sformatf("lane_ready %h during core reset or table initialization", lane_ready));
      if (pipe_valid !== '0) fail($sformatf("pipe_valid %h during core reset or table initialization", pipe_valid));

      // The core reset clears every clk_core register, the bus pin registers
      // among them, so a slot holds no descriptor from before the reset.
      for (int slot = 0; slot < pipe_total * slot_total; slot++) begin
        if (pipe_bus[128*slot +: 128] !== '0) begin
          fail($sformatf("pipe_bus slot %0d of pipe %0d reads %h during core reset or table initialization",
                         slot % SLOTS, slot / SLOTS, pipe_bus[128*slot +: 128]));
          break;
        end
      end
    end

    if (core_awaiting_ready && !core_in_reset) begin
      if (lane_ready != '0 && ready_rise_cycle < core_rise) begin
        ready_rise_cycle = now;
        lossable_transfers = 0;
      end
      if (now >= core_rise + READY_AFTER_RESET) begin
        if (rose_after_reset != 16'hFFFF) begin
          fail($sformatf("lane_ready %h not all risen %0d cycles after rst_core_n rose",
                         rose_after_reset, READY_AFTER_RESET));
        end
        core_awaiting_ready = 0;
      end
    end
  endfunction

  function automatic void check_known();
    if (!checks_armed || core_in_reset) return;
    if ($isunknown(lane_ready)) fail("lane_ready unknown");
    if ($isunknown(pipe_valid)) fail("pipe_valid unknown");
  endfunction

  function automatic void deliver(input logic [127:0] descriptor, input int pipe);
    int identity;
    int lane;
    int flowlet;
    int latency;
    longint decision;
    identity = int'(descriptor[31:0]);
    if (descriptor[31:0] >= 32'(descriptor_count)) begin
      fail($sformatf("pipe %0d carries a descriptor that was never transferred: %h", pipe, descriptor));
      return;
    end
    lane = record_lane[identity];
    if (descriptor !== descriptor_of(identity, lane, run_salt)) begin
      fail($sformatf("pipe %0d descriptor %0d changed: %h", pipe, identity, descriptor));
      return;
    end
    if (record_delivered[identity]) begin
      fail($sformatf("descriptor %0d delivered twice (pipe %0d, first at cycle %0d on pipe %0d)",
                     identity, pipe, record_delivery[identity], record_pipe[identity]));
      return;
    end
    decision = record_transfer[identity] + DECISION_DELAY;
    if (!record_decided[identity] || now <= decision) begin
      fail($sformatf("descriptor %0d on pipe %0d in cycle %0d, before its decision cycle %0d",
                     identity, pipe, now, decision));
    end
    if (now >= trace_from && now <= trace_to) begin
      $display("TRACE %0d deliver %0d lane %0d pipe %0d transfer %0d", now, identity, lane, pipe, record_transfer[identity]);
    end
    record_delivered[identity] = 1;
    record_pipe[identity] = byte'(pipe);
    record_delivery[identity] = now;
    if (!record_lossable[identity]) outstanding--;

    // one lane per word
    if (word_lanes[lane]) fail($sformatf("two descriptors of lane %0d in one word of pipe %0d", lane, pipe));
    word_lanes[lane] = 1;

    // order within lane and pipe
    if (identity < last_delivered[lane][pipe]) begin
      fail($sformatf("lane %0d pipe %0d: descriptor %0d after later descriptor %0d", lane, pipe, identity,
                     last_delivered[lane][pipe]));
    end else begin
      last_delivered[lane][pipe] = identity;
    end

    // one pipe per flowlet
    flowlet = record_flowlet[identity];
    if (flowlet >= 0) begin
      if (flowlet_pipe[flowlet] < 0) begin
        flowlet_pipe[flowlet] = pipe;
      end else if (flowlet_pipe[flowlet] != pipe) begin
        fail($sformatf("lane %0d descriptor %0d of a flowlet on pipe %0d went to pipe %0d (transfer cycle %0d)",
                       lane, identity, flowlet_pipe[flowlet], pipe, record_transfer[identity]));
      end
    end

    // Where one pipe's occupancy is lower than the others' by more than the
    // pending grants can make up, it is the only eligible pipe, so a new
    // flowlet must take it.
    if (record_new_sure[identity] && now - decision < HISTORY - 16) begin
      bit [3:0] allowed;
      bit clear;
      allowed = '0;
      clear = 1;
      for (longint cycle = decision - OCCUPANCY_TO_DECISION; cycle <= decision; cycle++) begin
        if (lowest_at[cycle % HISTORY] < 0) clear = 0;
        else allowed[lowest_at[cycle % HISTORY]] = 1;
      end
      if (clear && !allowed[pipe]) begin
        fail($sformatf("lane %0d new flowlet %0d decided in cycle %0d went to pipe %0d, least-loaded %b",
                       lane, identity, decision, pipe, allowed));
      end
    end

    // latency
    latency = int'(now - record_transfer[identity]);
    if (latency_measured && latency > latency_max) latency_max = latency;
    if (latency_measured && latency < latency_min) latency_min = latency;
    if (latency < LATENCY_UNCONTENDED) begin
      fail($sformatf("descriptor %0d reached pipe %0d %0d cycles after its transfer", identity, pipe, latency));
    end

    if (stall_pipe >= 0 && pipe != stall_pipe && record_transfer[identity] >= stall_from &&
        record_transfer[identity] <= stall_until) begin
      if (latency > stall_latency_max) stall_latency_max = latency;
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("descriptor %0d for ready pipe %0d took %0d cycles while pipe %0d stalled",
                       identity, pipe, latency, stall_pipe));
      end
    end
    event_sent[pipe].push_back(now);
  endfunction

  function automatic void watch_pipes();
    bit [3:0] bits;
    int placed;
    for (int pipe = 0; pipe < pipe_total; pipe++) begin
      bits = pipe_valid[4*pipe +: 4];
      placed = 0;
      word_lanes = '0;
      if (checks_armed && !core_in_reset && !$isunknown(bits)) begin
        if (!(bits inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111})) begin
          fail($sformatf("pipe %0d valid bits %b not filled from slot 0", pipe, bits));
        end
        if (bits != 0 && !ready_at[(now - READY_LEAD) % HISTORY][pipe]) begin
          fail($sformatf("word on pipe %0d in cycle %0d but pipe_ready[%0d] was low in cycle %0d",
                         pipe, now, pipe, now - READY_LEAD));
        end
        for (int slot = 0; slot < slot_total; slot++) begin
          if (bits[slot]) begin
            placed++;
            deliver(pipe_bus[512*pipe + 128*slot +: 128], pipe);
          end
        end
      end
      placed_at[pipe][now % HISTORY] = placed;
      if (window_start >= 0 && now >= window_start && now < window_start + WINDOW_LENGTH) begin
        window_slots += placed;
      end
    end
    if (window_start >= 0 && now == window_start) window_start_ns = $realtime / 1.0ns;
    if (window_start >= 0 && now == window_start + WINDOW_LENGTH) window_end_ns = $realtime / 1.0ns;
  endfunction

  function automatic void process_decisions();
    for (int lane = 0; lane < lane_total; lane++) begin
      while (pending_lookup[lane].size() > 0 &&
             record_transfer[pending_lookup[lane][0]] + DECISION_DELAY <= now) begin
        decide_lookup(pending_lookup[lane].pop_front());
      end
    end
  endfunction

  // ==========================================================================
  // Pipe side stimulus
  // ==========================================================================

  function automatic void drive_pipes();
    int reported [PIPES];
    int lowest;
    int second;
    bit [3:0] ready;

    // ready
    for (int pipe = 0; pipe < pipe_total; pipe++) begin
      if (ready_drop_left[pipe] > 0) begin
        ready_drop_left[pipe]--;
      end else if (ready_drop_rate > 0 && random_below(1000) < ready_drop_rate) begin
        ready_drop_left[pipe] = 1 + random_below(12);
      end
      ready[pipe] = !ready_low_mask[pipe] && ready_drop_left[pipe] == 0;
    end
    pipe_ready <= ready;
    ready_at[now % HISTORY] = ready;

    // occupancy
    for (int pipe = 0; pipe < pipe_total; pipe++) begin
      occupancy_queue[pipe] += placed_at[pipe][(now - REPORTING_DELAY) % HISTORY];
      occupancy_queue[pipe] -= ready[pipe] ? 4 : 0;
      if (occupancy_queue[pipe] < 0) occupancy_queue[pipe] = 0;
      if (occupancy_mode == HELD) reported[pipe] = occupancy_held[pipe];
      else if (occupancy_override[pipe] >= 0) reported[pipe] = occupancy_override[pipe];
      else reported[pipe] = occupancy_queue[pipe] + occupancy_offset[pipe];
      if (reported[pipe] < 0) reported[pipe] = 0;
      if (reported[pipe] > OCCUPANCY_MAX) reported[pipe] = OCCUPANCY_MAX;
    end
    for (int pipe = 0; pipe < pipe_total; pipe++) pipe_occupancy[12*pipe +: 12] <= 12'(reported[pipe]);

    // least-loaded pipe when the margin leaves no doubt
    lowest = 0;
    for (int pipe = 1; pipe < pipe_total; pipe++) if (reported[pipe] < reported[lowest]) lowest = pipe;
    second = OCCUPANCY_MAX + 1;
    for (int pipe = 0; pipe < pipe_total; pipe++) if (pipe != lowest && reported[pipe] < second) second = reported[pipe];
    lowest_at[now % HISTORY] = (select_margin > 0 && second - reported[lowest] >= select_margin) ? lowest : -1;
  endfunction

  // ==========================================================================
  // Lane stimulus
  // ==========================================================================

  function automatic logic [127:0] fresh_key(input int lane);
    logic [63:0] noise;
    key_counter++;
    noise = random64();
    return {run_salt, 8'(lane), 24'(key_counter), noise};
  endfunction

  // a key that the lane's table does not hold
  function automatic logic [127:0] new_flow_key(input int lane);
    logic [127:0] key;
    key = fresh_key(lane);
    for (int attempt = 0; attempt < 8 && flow_in_table(lane, crc32_key(key)); attempt++) key = fresh_key(lane);
    return key;
  endfunction

  function automatic void record_transfer_of(input int lane, input logic [127:0] key,
                                             output logic [127:0] descriptor);
    int identity;
    identity = descriptor_count;
    descriptor_count++;
    record_lane.push_back(byte'(lane));
    record_transfer.push_back(now);
    record_crc.push_back(crc32_key(key));
    record_flowlet.push_back(-1);
    record_delivered.push_back(0);
    record_lossable.push_back(lossable_transfers || core_in_reset);
    record_new_sure.push_back(0);
    record_decided.push_back(0);
    record_pipe.push_back(-1);
    record_delivery.push_back(-1);
    if (!record_lossable[identity]) outstanding++;
    pending_lookup[lane].push_back(identity);
    lane_transfers[lane]++;
    descriptor = descriptor_of(identity, lane, run_salt);
    if (first_transfer < 0) first_transfer = now;
    if (now >= trace_from && now <= trace_to) begin
      $display("TRACE %0d transfer %0d lane %0d crc %h", now, identity, lane, record_crc[identity]);
    end
  endfunction

  function automatic void drive_lanes();
    logic [2047:0] descriptors;
    logic [2047:0] keys;
    logic [15:0] valid;
    logic [127:0] key;
    logic [127:0] descriptor;
    bit offer;
    bit ready;
    int pick;
    int known;
    int lane;
    int unknown_count;
    int known_count [PIPES];

    unknown_count = 0;
    for (int pipe = 0; pipe < pipe_total; pipe++) known_count[pipe] = 0;

    // lanes in a rotating order, so that a per-cycle limit favours none
    for (int step = 0; step < lane_total; step++) begin
      lane = int'((now + step) % lane_total);
      offer = 0;
      ready = lane_ready[lane] === 1'b1 && checks_armed;
      key = {random64(), random64()};
      descriptor = {random64(), 32'hFFFFFFFF, 32'hFFFFFFFF};
      if (traffic_lanes[lane]) begin
        if (script_key[lane].size() > 0) begin
          if (script_cycle[lane][0] <= now) begin
            offer = 1;
            key = script_key[lane][0];
            if (ready) void'(script_key[lane].pop_front());
            if (ready) void'(script_cycle[lane].pop_front());
          end
        end else if (lane_sparse_period[lane] > 0) begin
          if (now % lane_sparse_period[lane] == lane_sparse_phase[lane]) begin
            offer = 1;
            key = new_flow_key(lane);
            if (ready) pool_key[lane].push_back(key);
            while (pool_key[lane].size() > pool_limit[lane]) void'(pool_key[lane].pop_front());
          end else if (pool_key[lane].size() > 0 && random_below(256) < lane_rate[lane]) begin
            offer = 1;
            key = pool_key[lane][random_below(pool_key[lane].size())];
          end
        end else if (random_below(256) < lane_rate[lane]) begin
          offer = 1;
          if (force_new || pool_key[lane].size() == 0 || random_below(256) < lane_new[lane]) begin
            key = new_flow_key(lane);
            if (ready && pool_limit[lane] > 0) pool_key[lane].push_back(key);
          end else begin
            pick = random_below(pool_key[lane].size());
            key = pool_key[lane][pick];
            if (avoid_pipe >= 0) begin
              known = flow_pipe(lane, key);
              if (known < 0 || known == avoid_pipe) begin
                if (known == avoid_pipe && avoid_budget[lane] > 0) begin
                  if (ready) avoid_budget[lane]--;
                end else begin
                  key = new_flow_key(lane);
                end
              end
            end
          end
          while (pool_key[lane].size() > pool_limit[lane]) void'(pool_key[lane].pop_front());

          // room on every pipe: a cycle's descriptors of a known pipe and of pipes still
          // unknown never add up to more than a word for any pipe
          if (room_known_limit + room_unknown_limit > 0 && offer && ready) begin
            known = flow_pipe(lane, key);
            if (known >= 0 && known_count[known] < room_known_limit) begin
              known_count[known]++;
            end else if (known < 0 && unknown_count < room_unknown_limit) begin
              unknown_count++;
            end else begin
              offer = 0;
            end
          end
        end
      end
      if (offer && ready) begin
        record_transfer_of(lane, key, descriptor);
      end else if (offer) begin
        descriptor[31:0] = 32'hFFFFFFFF;
      end
      valid[lane] = offer;
      descriptors[128*lane +: 128] = descriptor;
      keys[128*lane +: 128] = key;
    end
    lane_valid <= valid;
    lane_descriptor <= descriptors;
    lane_key <= keys;
  endfunction

  // ==========================================================================
  // Core cycle
  // ==========================================================================

  always @(negedge clk_core) begin
    now = core_edges + 1;
    lane_ready_at[now % HISTORY] = lane_ready;
    watch_core_reset();
    check_known();
    for (int lane = 0; lane < lane_total; lane++) begin
      if (checks_armed && lane_forced_low[lane] && lane_ready[lane] !== 1'b0) begin
        fail($sformatf("lane_ready[%0d] high while its lane is disabled", lane));
      end

      // A lane with room and an idle cycle in every sweep interval is held
      // low only by the forced sweep slot, once in 2,048 cycles at most.
      if (sweep_watch && checks_armed && !core_in_reset && !lane_forced_low[lane] && !lane_bist_hold[lane] &&
          lane_ready[lane] === 1'b0) begin
        if (last_ready_low[lane] >= 0 && now - last_ready_low[lane] < SWEEP_SLOT_SPACING) begin
          fail($sformatf("lane_ready[%0d] low in cycles %0d and %0d, less than %0d cycles apart", lane,
                         last_ready_low[lane], now, SWEEP_SLOT_SPACING));
        end
        last_ready_low[lane] = now;
      end

      // lane_ready comes back at the end of a BIST, with zeros in the table
      if (lane_bist_hold[lane] && lane_ready[lane] === 1'b1) begin
        lane_bist_hold[lane] = 0;
        bist_ready_rise = now;
        bist_rise_at[lane] = now;
        if (pending_lookup[lane].size() > 0) fail($sformatf("lane %0d took transfers during its BIST", lane));
        clear_lane_table(lane);
      end
    end
    process_decisions();
    watch_pipes();
    drive_pipes();
    drive_lanes();
    if (errors >= ERROR_LIMIT && !finishing) begin
      finishing = 1;
      $error("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $display("BENCH FAIL");
      $finish;
    end
    if (now >= watchdog_cycles && !finishing) begin
      finishing = 1;
      $error("BENCH FAIL: watchdog at cycle %0d in test %s", now, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // outputs hold through the low phase, whatever the inputs do
  always @(negedge clk_core) begin
    logic [15:0] ready_seen;
    logic [15:0] valid_seen;
    ready_seen = lane_ready;
    valid_seen = pipe_valid;
    #(50ps);
    if (checks_armed && (lane_ready !== ready_seen || pipe_valid !== valid_seen)) begin
      fail("lane_ready or pipe_valid changed with the lane inputs inside a cycle");
    end
  end

  // ==========================================================================
  // Register port host and monitor
  // ==========================================================================

  int          ack_limit = ACK_LIMIT;
  longint      access_request_cycle = 0;
  longint      access_ack_cycle = 0;
  real         access_ack_ns = 0.0;
  bit          access_completed = 0;
  event        access_started;
  bit          previous_ack = 0;
  logic [31:0] previous_read_data = '0;
  longint      last_access_length = 0;

  // one four-phase access; an rst_cfg_n fall abandons it as a host would
  int          host_hold = 0;
  bit          host_request = 0;
  bit          host_done = 0;
  bit          host_write_access = 0;
  logic [11:0] host_address = '0;
  logic [31:0] host_data = '0;
  logic [31:0] host_result = '0;

  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    while (host_request) @(negedge clk_cfg);
    host_write_access = write;
    host_address = address;
    host_data = data;
    host_done = 0;
    host_request = 1;
    wait (host_done);
    read_data = host_result;
  endtask

  // The host runs as its own process so that each access in the tests is a
  // short request rather than an inlined copy of the handshake.
  initial begin : register_host
    int waited;
    longint started;
    forever begin
      wait (host_request);
      access_completed = 0;
      host_result = '0;
      @(negedge clk_cfg);
      while (!rst_cfg_n || cfg_ack) @(negedge clk_cfg);
      cfg_write = host_write_access;
      cfg_address = host_address;
      cfg_write_data = host_data;
      cfg_req = 1'b1;
      access_request_cycle = next_cycle();
      started = cfg_edges;
      -> access_started;
      waited = 0;
      forever begin
        @(negedge clk_cfg);
        if (!rst_cfg_n) begin
          cfg_req = 1'b0;
          break;
        end
        if (cfg_ack) begin
          access_ack_cycle = next_cycle();
          access_ack_ns = $realtime / 1.0ns;
          host_result = cfg_read_data;
          @(negedge clk_cfg);
          repeat (host_hold) begin
            if (rst_cfg_n) @(negedge clk_cfg);
          end
          cfg_req = 1'b0;
          waited = 0;
          forever begin
            @(negedge clk_cfg);
            if (!rst_cfg_n || !cfg_ack) break;
            waited++;
            if (waited > 64) begin
              fail($sformatf("cfg_ack stays high after cfg_req fell (address %h)", host_address));
              break;
            end
          end
          if (rst_cfg_n) access_completed = 1;
          last_access_length = cfg_edges - started;
          break;
        end
        waited++;
        if (waited == ack_limit) begin
          fail($sformatf("no cfg_ack %0d clk_cfg cycles after request to %h", ack_limit, host_address));
        end
        if (waited > 4000) begin
          fail($sformatf("access to %h never acknowledged", host_address));
          cfg_req = 1'b0;
          break;
        end
      end
      host_request = 0;
      host_done = 1;
    end
  end

  task automatic cfg_read(input logic [11:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, '0, data);
  endtask

  task automatic cfg_write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, ignored);
  endtask

  task automatic cfg_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    cfg_read(address, data);
    if (data !== expected) fail($sformatf("%s at %h reads %h, expected %h", name, address, data, expected));
  endtask

  function automatic logic [11:0] group_address(input int group, input int offset);
    return 12'h100 + 12'(32 * group + offset);
  endfunction

  function automatic logic [11:0] lane_counter_address(input int lane, input int offset);
    return group_address(lane / 2, offset + 8 * (lane % 2));
  endfunction

  // four-phase rules, sampled at the clk_cfg edge
  always @(posedge clk_cfg) begin
    cfg_now = cfg_edges + 1;
    if (!rst_cfg_n && previous_cfg_reset) begin
      cfg_fall = cfg_now;
      cfg_in_reset = 1;
    end
    if (rst_cfg_n && !previous_cfg_reset) begin
      cfg_in_reset = 0;
      cfg_checks_armed = 1;
    end
    previous_cfg_reset = rst_cfg_n;

    if (cfg_fall >= 0 && cfg_in_reset && cfg_now >= cfg_fall + CFG_RESET_REACH && cfg_ack !== 1'b0) begin
      fail("cfg_ack high while rst_cfg_n is low");
    end
    if (cfg_checks_armed && !cfg_in_reset) begin
      if ($isunknown(cfg_ack)) fail("cfg_ack unknown");
      if (cfg_ack && !previous_ack && !cfg_req) fail("cfg_ack rose without a request");
      if (!cfg_ack && previous_ack && cfg_req) fail("cfg_ack fell while cfg_req was still high");
      if (cfg_ack && previous_ack && !cfg_write && cfg_read_data !== previous_read_data) begin
        fail($sformatf("cfg_read_data changed from %h to %h while cfg_ack was high", previous_read_data, cfg_read_data));
      end
      if (cfg_ack && cfg_write && cfg_read_data !== '0) begin
        fail($sformatf("cfg_read_data %h during the acknowledge of a write to %h", cfg_read_data, cfg_address));
      end
    end
    previous_ack = cfg_ack;
    previous_read_data = cfg_read_data;
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic set_gap(input int gap);
    int old;
    old = gap_setting;
    add_segment(next_cycle(), old < gap ? old : gap, old < gap ? gap : old, segment_shift_low[$], segment_shift_high[$]);
    cfg_write_register(ADDRESS_GAP, 32'(gap));
    add_segment(next_cycle(), gap, gap, segment_shift_low[$], segment_shift_high[$]);
    gap_setting = gap;
  endtask

  // a new tick length applies from the next tick of the old one
  task automatic set_tick_shift(input int shift);
    int old;
    int low;
    int high;
    old = shift_setting;
    low = old < shift ? old : shift;
    high = old < shift ? shift : old;
    add_segment(next_cycle(), segment_gap_low[$], segment_gap_high[$], low, high);
    cfg_write_register(ADDRESS_TICK_SHIFT, 32'(shift));
    add_segment(next_cycle() + (longint'(1) << old) + 8, segment_gap_low[$], segment_gap_high[$], shift, shift);
    shift_setting = shift;
  endtask

  task automatic wait_lanes_ready(input int limit);
    int waited;
    waited = 0;
    while (lane_ready !== 16'hFFFF && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (lane_ready !== 16'hFFFF) fail($sformatf("lane_ready %h after %0d cycles", lane_ready, limit));
  endtask

  task automatic power_up(input bit minimum);
    int core_length;
    int cfg_length;
    core_length = minimum ? CORE_RESET_CYCLES : 24;
    cfg_length = minimum ? CFG_RESET_CYCLES : 6;
    fork
      begin
        repeat (core_length) @(posedge clk_core);
        #(10ps);
        rst_core_n = 1'b1;
      end
      begin
        repeat (cfg_length) @(posedge clk_cfg);
        @(negedge clk_cfg);
        rst_cfg_n = 1'b1;
      end
    join
    wait_cycles(2);
    wait_lanes_ready(READY_AFTER_RESET + 8);
  endtask

  // rst_core_n low for a number of clk_core cycles, from the next edge
  task automatic pulse_core_reset(input int length);
    rst_core_n = 1'b0;
    repeat (length) @(posedge clk_core);
    #(10ps);
    rst_core_n = 1'b1;
  endtask

  // rst_cfg_n low for a number of clk_cfg cycles; it rises just after an
  // edge, so that a request raised at the next low phase meets the first
  // cycle after the reset
  task automatic pulse_cfg_reset(input int length);
    rst_cfg_n = 1'b0;
    repeat (length) @(posedge clk_cfg);
    #(10ps);
    rst_cfg_n = 1'b1;
  endtask

  function automatic void stop_traffic();
    traffic_lanes = '0;
    for (int lane = 0; lane < lane_total; lane++) begin
      script_key[lane].delete();
      script_cycle[lane].delete();
    end
  endfunction

  function automatic void set_traffic(input bit [15:0] lanes, input int rate, input int new_share, input int pool);
    for (int lane = 0; lane < lane_total; lane++) begin
      if (lanes[lane]) begin
        lane_rate[lane] = rate;
        lane_new[lane] = new_share;
        pool_limit[lane] = pool;
        lane_sparse_period[lane] = 0;
      end
    end
    traffic_lanes = lanes;
  endfunction

  function automatic void hold_occupancy(input int lowest, input int low_value, input int high_value);
    occupancy_mode = HELD;
    for (int pipe = 0; pipe < pipe_total; pipe++) occupancy_held[pipe] = pipe == lowest ? low_value : high_value;
  endfunction

  function automatic void follow_occupancy();
    occupancy_mode = FOLLOW;
    for (int pipe = 0; pipe < pipe_total; pipe++) begin
      occupancy_offset[pipe] = 0;
      occupancy_override[pipe] = -1;
    end
  endfunction

  task automatic drain(input int limit);
    int waited;
    stop_traffic();
    ready_low_mask = '0;
    ready_drop_rate = 0;
    waited = 0;
    while (outstanding > 0 && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(DECISION_DELAY + 4);
    if (outstanding > 0) begin
      int shown;
      shown = 0;
      fail($sformatf("%0d descriptors never delivered", outstanding));
      for (int identity = 0; identity < descriptor_count && shown < 8; identity++) begin
        if (!record_delivered[identity] && !record_lossable[identity]) begin
          $display("  undelivered descriptor %0d lane %0d transfer cycle %0d", identity,
                   record_lane[identity], record_transfer[identity]);
          shown++;
        end
      end
    end
  endtask

  // counters after the traffic has stopped
  task automatic check_counters(input bit [15:0] lanes, input bit with_sent);
    logic [31:0] data;
    longint low;
    longint high;
    for (int lane = 0; lane < lane_total; lane++) begin
      if (lanes[lane]) begin
        cfg_expect(lane_counter_address(lane, OFFSET_ACCEPTED), 32'(event_accepted[lane].size()),
                   $sformatf("ACCEPTED_LO lane %0d", lane));
        cfg_expect(lane_counter_address(lane, OFFSET_ACCEPTED + 1), '0, $sformatf("ACCEPTED_HI lane %0d", lane));
        cfg_read(lane_counter_address(lane, OFFSET_NEW), data);
        low = event_new_sure[lane].size();
        high = low + event_new_maybe[lane].size();
        if (data < low || data > high) begin
          fail($sformatf("NEW_LO lane %0d reads %0d, expected %0d to %0d", lane, data, low, high));
        end
        cfg_expect(lane_counter_address(lane, OFFSET_NEW + 1), '0, $sformatf("NEW_HI lane %0d", lane));
        cfg_read(lane_counter_address(lane, OFFSET_EVICTIONS), data);
        low = event_evict_sure[lane].size();
        high = low + event_evict_maybe[lane].size();
        if (data < low || data > high) begin
          fail($sformatf("EVICTIONS_LO lane %0d reads %0d, expected %0d to %0d", lane, data, low, high));
        end
        cfg_expect(lane_counter_address(lane, OFFSET_EVICTIONS + 1), '0, $sformatf("EVICTIONS_HI lane %0d", lane));
      end
    end
    if (with_sent) begin
      for (int pipe = 0; pipe < pipe_total; pipe++) begin
        cfg_expect(ADDRESS_SENT + 12'(2 * pipe), 32'(event_sent[pipe].size()), $sformatf("SENT_LO pipe %0d", pipe));
        cfg_expect(ADDRESS_SENT + 12'(2 * pipe + 1), '0, $sformatf("SENT_HI pipe %0d", pipe));
      end
    end
  endtask

  // counter kinds for reads while counting
  localparam int KIND_ACCEPTED = 0;
  localparam int KIND_SENT = 1;

  // events in order of cycle, counted up to and including a cycle
  function automatic longint events_upto(input int kind, input int index, input longint cycle);
    int count;
    if (kind == KIND_ACCEPTED) begin
      count = event_accepted[index].size();
      while (count > 0 && event_accepted[index][count - 1] > cycle) count--;
    end else begin
      count = event_sent[index].size();
      while (count > 0 && event_sent[index][count - 1] > cycle) count--;
    end
    return longint'(count);
  endfunction

  // a counter read while it counts returns its value in some cycle of the access
  task automatic check_counter_live(input logic [11:0] address, input int kind, input int index, input string name);
    logic [31:0] data;
    longint low;
    longint high;
    cfg_read(address, data);
    low = events_upto(kind, index, access_request_cycle - 1);
    high = events_upto(kind, index, access_ack_cycle);
    if (data < low || data > high) fail($sformatf("%s reads %0d while counting, expected %0d to %0d", name, data, low, high));
  endtask

  function automatic void check_lane_low_since(input int lane, input longint from);
    for (longint cycle = from; cycle < next_cycle(); cycle++) begin
      if (cycle > 0 && lane_ready_at[cycle % HISTORY][lane] !== 1'b0) begin
        fail($sformatf("lane_ready[%0d] high in cycle %0d, after LANE_ENABLE or BIST took it", lane, cycle));
        break;
      end
    end
  endfunction

  function automatic int random_other_pipe(input int pipe);
    return (pipe + 1 + random_below(PIPES - 1)) % PIPES;
  endfunction

  // a key of the given set whose tag differs from those given
  function automatic logic [127:0] key_in_set(input int lane, input int set_index, input int avoid_one, input int avoid_two);
    logic [127:0] key;
    logic [31:0] crc;
    for (int attempt = 0; attempt < 200000; attempt++) begin
      key = fresh_key(lane);
      crc = crc32_key(key);
      if (crc_set(crc) == set_index && crc_tag(crc) != avoid_one && crc_tag(crc) != avoid_two) return key;
    end
    fail("no key found for a set");
    return key;
  endfunction

  function automatic void add_script(input int lane, input logic [127:0] key, input longint cycle);
    script_key[lane].push_back(key);
    script_cycle[lane].push_back(cycle);
  endfunction

  // a transfer among the lane's scripted ones, in cycle order
  function automatic void insert_script(input int lane, input logic [127:0] key, input longint cycle);
    int place;
    place = script_cycle[lane].size();
    while (place > 0 && script_cycle[lane][place - 1] > cycle) place--;
    script_key[lane].insert(place, key);
    script_cycle[lane].insert(place, cycle);
  endfunction

  task automatic wait_scripts(input int limit);
    int waited;
    bit busy;
    waited = 0;
    busy = 1;
    while (busy && waited < limit) begin
      busy = 0;
      for (int lane = 0; lane < lane_total; lane++) if (script_key[lane].size() > 0) busy = 1;
      wait_cycles(1);
      waited++;
    end
    if (busy) fail("scripted transfers did not finish");
  endtask

  // A descriptor with no more than a word's worth of transfers around it
  // meets no competition, so it takes exactly the uncontended latency.
  function automatic void check_uncontended_latency(input longint from);
    int transfers_at [longint];
    int around;
    for (int identity = 0; identity < descriptor_count; identity++) begin
      if (record_transfer[identity] >= from) begin
        if (!transfers_at.exists(record_transfer[identity])) transfers_at[record_transfer[identity]] = 0;
        transfers_at[record_transfer[identity]]++;
      end
    end
    for (int identity = 0; identity < descriptor_count; identity++) begin
      if (record_transfer[identity] >= from && record_delivered[identity] && !record_lossable[identity]) begin
        around = 0;
        for (longint cycle = record_transfer[identity] - 3; cycle <= record_transfer[identity] + 3; cycle++) begin
          if (transfers_at.exists(cycle)) around += transfers_at[cycle];
        end
        if (around <= SLOTS && record_delivery[identity] - record_transfer[identity] != LATENCY_UNCONTENDED) begin
          fail($sformatf("uncontended descriptor %0d of lane %0d took %0d cycles, not %0d", identity,
                         record_lane[identity], record_delivery[identity] - record_transfer[identity],
                         LATENCY_UNCONTENDED));
        end
      end
    end
  endfunction

  function automatic void watch_sweep_slots(input bit enable);
    sweep_watch = enable;
    for (int lane = 0; lane < lane_total; lane++) last_ready_low[lane] = -1;
  endfunction

  // ==========================================================================
  // Selector round with known loads
  // ==========================================================================

  // With every lane idle and every grant retired, the loads are the held
  // occupancies. Sixteen new flowlets transferred in one cycle then take the
  // eligible pipes in turn from the start lane of their decision cycle.
  task automatic selector_probe(input int occupancy [PIPES]);
    int     eligible [$];
    int     least;
    int     first;
    int     start_count;
    int     found;
    int     expected;
    int     pipe_of [LANES];
    bit     fits [LANES];
    bit     usable;
    longint transfer;
    longint decision;
    string  pipes;

    least = occupancy[0];
    for (int pipe = 1; pipe < pipe_total; pipe++) if (occupancy[pipe] < least) least = occupancy[pipe];
    for (int pipe = 0; pipe < pipe_total; pipe++) if (occupancy[pipe] <= least + 3) eligible.push_back(pipe);
    occupancy_mode = HELD;
    for (int pipe = 0; pipe < pipe_total; pipe++) occupancy_held[pipe] = occupancy[pipe];
    wait_cycles(OCCUPANCY_TO_DECISION + 4);

    // a start lane known from before must have moved since
    transfer = next_cycle() + 1;
    if (round_reference_cycle >= 0 && (transfer + DECISION_DELAY - round_reference_cycle) % 4 == 0) transfer++;
    first = descriptor_count;
    for (int lane = 0; lane < lane_total; lane++) add_script(lane, new_flow_key(lane), transfer);
    wait_cycles(int'(transfer - next_cycle()) + 48);

    usable = descriptor_count == first + LANES;
    for (int identity = first; identity < descriptor_count; identity++) begin
      if (record_transfer[identity] != transfer || !record_new_sure[identity] || !record_delivered[identity]) begin
        usable = 0;
      end else begin
        pipe_of[record_lane[identity]] = record_pipe[identity];
      end
    end
    if (!usable) begin
      probes_skipped++;
      $display("NOTE cycle %0d: selector probe skipped, its transfers were not all new flowlets of one cycle", now);
      return;
    end
    probes_checked++;

    decision = transfer + DECISION_DELAY;
    start_count = 0;
    found = -1;
    for (int start = 0; start < lane_total; start++) begin
      fits[start] = 1;
      for (int lane = 0; lane < lane_total; lane++) begin
        if (pipe_of[lane] != eligible[((lane - start + LANES) % LANES) % eligible.size()]) fits[start] = 0;
      end
      if (fits[start]) begin
        start_count++;
        found = start;
      end
    end
    pipes = "";
    for (int lane = 0; lane < lane_total; lane++) pipes = {pipes, $sformatf("%0d", pipe_of[lane])};
    if (start_count == 0) begin
      fail($sformatf("new flowlets of lanes 0 to 15 decided in cycle %0d took pipes %s, not a round of eligible pipes %p (occupancy %p)",
                     decision, pipes, eligible, occupancy));
    end else if (round_reference_cycle >= 0) begin
      expected = int'((round_reference_lane + decision - round_reference_cycle) % LANES);
      if (!fits[expected]) begin
        fail($sformatf("offers of decision cycle %0d (pipes %s) do not start from lane %0d, one lane a cycle on from lane %0d in cycle %0d",
                       decision, pipes, expected, round_reference_lane, round_reference_cycle));
      end
    end else if (start_count == 1) begin
      round_reference_cycle = decision;
      round_reference_lane = found;
    end
  endtask

  // Each pipe in turn is put at the edge of the eligible set, so that a
  // grant left pending on it after the traffic shows.
  task automatic selector_probes();
    int base;
    int occupancy [PIPES];

    set_traffic(16'hFFFF, 0, 0, 0);
    latency_measured = 0;
    wait_cycles(30);
    base = 64 + random_below(512);

    occupancy = '{base, base, base, base};
    selector_probe(occupancy);
    occupancy = '{base, base + 2, base + 4, base + 3};
    selector_probe(occupancy);
    for (int pipe = 0; pipe < pipe_total; pipe++) begin
      occupancy = '{base, base, base, base};
      occupancy[pipe] = base + 3;
      selector_probe(occupancy);
    end
    occupancy = '{base + 4, base, base + 9, base + 1};
    selector_probe(occupancy);
    occupancy = '{base + 7, base + 5, base, base + 4};
    selector_probe(occupancy);
    occupancy = '{base + 1, base + 3, base + 2, base + 4};
    selector_probe(occupancy);

    latency_measured = 1;
    stop_traffic();
    follow_occupancy();
  endtask

  task automatic finish_run();
    finishing = 1;
    $display("RUN %s seed %0d: %0d cycles, %0d descriptors, latency %0d to %0d, %0d lookups left open by tick timing, %0d of %0d selector probes checked",
             test_name, seed, next_cycle(), descriptor_count, latency_min, latency_max, lookups_unsure,
             probes_checked, probes_checked + probes_skipped);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Test: full load
  // ==========================================================================

  task automatic test_full_load();
    real figure;
    power_up(0);
    follow_occupancy();
    force_new = 1;
    set_traffic(16'hFFFF, 256, 256, 0);
    while (first_transfer < 0) wait_cycles(1);
    window_start = first_transfer + WINDOW_START;

    // occupancy steps on top of the modelled pipes
    while (next_cycle() < window_start + WINDOW_LENGTH + 8) begin
      wait_cycles(256);
      occupancy_offset[random_below(PIPES)] = random_below(4) * 8;
    end
    drain(2000);
    force_new = 0;
    figure = real'(window_slots) / real'(WINDOW_LENGTH);
    $display("FIGURE descriptors_per_cycle %0.4f", figure);
    $display("FIGURE window_start_ns %0.1f", window_start_ns);
    $display("FIGURE window_end_ns %0.1f", window_end_ns);
    check_counters(16'hFFFF, 1);
  endtask

  // ==========================================================================
  // Test: latency with every pipe ready
  // ==========================================================================

  task automatic test_latency();
    power_up(0);
    watch_sweep_slots(1);

    // the first offers after reset, every load equal
    selector_probes();

    // mixed hits and new flowlets
    room_known_limit = 2;
    room_unknown_limit = 2;
    set_traffic(16'hFFFF, 160, 80, 6);
    wait_cycles(1500);

    // hits of flows whose pipe is known, up to a full word for every pipe
    room_known_limit = SLOTS;
    room_unknown_limit = 0;
    set_traffic(16'hFFFF, 256, 0, 6);
    wait_cycles(1000);
    drain(2000);

    // new flowlets on every lane at 70% of its rate, none held back
    room_known_limit = 0;
    room_unknown_limit = 0;
    set_traffic(16'hFFFF, 179, 256, 0);
    wait_cycles(3000);
    drain(2000);
    selector_probes();
    watch_sweep_slots(0);
    $display("FIGURE lane_to_pipe_cycles %0d", latency_max);
    check_counters(16'h00FF, 1);
  endtask

  // ==========================================================================
  // Test: occupancy change to new-flowlet choice
  // ==========================================================================

  task automatic occupancy_steps(input bit [15:0] lanes, input int steps, input int spacing);
    int lowest;
    lowest = random_below(PIPES);
    hold_occupancy(lowest, 0, 4000);
    force_new = 1;
    set_traffic(lanes, 256, 256, 0);
    wait_cycles(spacing);
    for (int step = 0; step < steps; step++) begin
      lowest = random_other_pipe(lowest);
      hold_occupancy(lowest, 0, 4000);
      step_cycle.push_back(next_cycle());
      step_pipe.push_back(lowest);
      wait_cycles(spacing / 2 + random_below(spacing));
    end
    drain(4000);
    force_new = 0;
  endtask

  task automatic test_occupancy();
    int worst;
    int value;
    power_up(0);

    // every lane, as the figure's workload, then one lane in four
    select_margin = 1000;
    occupancy_steps(16'hFFFF, 6, 160);
    occupancy_steps(16'h1111, 8, 120);
    select_margin = 0;

    worst = 0;
    for (int step = 0; step < step_cycle.size(); step++) begin
      longint first;
      first = -1;
      for (int identity = 0; identity < descriptor_count; identity++) begin
        longint decision;
        decision = record_transfer[identity] + DECISION_DELAY;
        if (decision > step_cycle[step] && record_delivered[identity] && record_pipe[identity] == step_pipe[step] &&
            (first < 0 || decision < first)) first = decision;
      end
      if (first < 0) begin
        fail($sformatf("no new flowlet reached pipe %0d after the step in cycle %0d", step_pipe[step], step_cycle[step]));
      end else begin
        value = int'(first - step_cycle[step]);
        if (value > worst) worst = value;
      end
    end
    $display("FIGURE occupancy_to_choice_cycles %0d", worst);
    follow_occupancy();
    check_counters(16'h1111, 1);
  endtask

  // ==========================================================================
  // Test: four busy lanes, then idle
  // ==========================================================================

  task automatic test_partial_idle();
    int lowest;
    longint acknowledged;
    real partial_start_ns;
    real partial_end_ns;
    real idle_start_ns;
    real idle_end_ns;
    power_up(0);
    watch_sweep_slots(1);

    // sparse new flowlets among hits, small occupancy differences
    lowest = random_below(PIPES);
    hold_occupancy(lowest, 0, 14);
    select_margin = 14;
    for (int lane = 0; lane < lane_total; lane += 4) begin
      lane_rate[lane] = 256;
      lane_sparse_period[lane] = 32;
      lane_sparse_phase[lane] = 2 * lane;
      pool_limit[lane] = 4;
    end
    traffic_lanes = 16'h1111;
    wait_cycles(1000);
    lowest = random_other_pipe(lowest);
    hold_occupancy(lowest, 0, 14);
    wait_cycles(600);

    // every transfer a new flowlet, one pipe far below the others
    lowest = random_other_pipe(lowest);
    hold_occupancy(lowest, 0, 400);
    select_margin = 400;
    force_new = 1;
    set_traffic(16'h1111, 256, 256, 0);
    wait_cycles(200);
    partial_start_ns = $realtime / 1.0ns;
    wait_cycles(1024);
    partial_end_ns = $realtime / 1.0ns;
    drain(2000);
    force_new = 0;
    select_margin = 0;
    follow_occupancy();
    $display("FIGURE partial_start_ns %0.1f", partial_start_ns);
    $display("FIGURE partial_end_ns %0.1f", partial_end_ns);

    // idle spell
    wait_cycles(100);
    idle_start_ns = $realtime / 1.0ns;
    wait_cycles(1500);
    idle_end_ns = $realtime / 1.0ns;
    $display("FIGURE idle_start_ns %0.1f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.1f", idle_end_ns);
    watch_sweep_slots(0);

    // register access to a partition that has been idle throughout
    cfg_expect(group_address(5, OFFSET_LANE_ENABLE), 32'h3, "LANE_ENABLE group 5");
    cfg_expect(group_address(5, OFFSET_GAP_COPY), GAP_RESET, "GAP_COPY group 5");
    cfg_expect(lane_counter_address(10, OFFSET_ACCEPTED), '0, "ACCEPTED_LO lane 10");
    cfg_write_register(group_address(5, OFFSET_LANE_ENABLE), 32'h1);
    acknowledged = access_ack_cycle;
    lane_forced_low[11] = 1;
    check_lane_low_since(11, acknowledged + ENABLE_LIMIT);
    cfg_expect(group_address(5, OFFSET_LANE_ENABLE), 32'h1, "LANE_ENABLE group 5");
    lane_forced_low[11] = 0;
    cfg_write_register(group_address(5, OFFSET_LANE_ENABLE), 32'h3);
    wait_lanes_ready(200);
    selector_probes();
    check_counters(16'h1111, 1);
  endtask

  // ==========================================================================
  // Test: one pipe not ready while the others drain
  // ==========================================================================

  task automatic test_pipe_stall();
    power_up(0);
    follow_occupancy();
    room_known_limit = 2;
    room_unknown_limit = 1;
    set_traffic(16'hFFFF, 77, 100, 6);
    wait_cycles(400);

    // stall one pipe, hits for it limited so that the buffers keep room
    stall_pipe = random_below(PIPES);
    for (int lane = 0; lane < lane_total; lane++) avoid_budget[lane] = 16;
    avoid_pipe = stall_pipe;
    ready_low_mask[stall_pipe] = 1;
    occupancy_override[stall_pipe] = 4000;
    stall_from = next_cycle();
    stall_until = stall_from + 600 - 40;
    wait_cycles(600);
    ready_low_mask = '0;
    occupancy_override[stall_pipe] = -1;
    avoid_pipe = -1;
    wait_cycles(300);

    // every pipe not ready for a short spell
    ready_low_mask = 4'hF;
    wait_cycles(40);
    ready_low_mask = '0;
    wait_cycles(300);
    drain(3000);
    room_known_limit = 0;
    room_unknown_limit = 0;
    selector_probes();
    $display("FIGURE stall_ready_pipe_cycles %0d", stall_latency_max);
    check_counters(16'hF00F, 1);
  endtask

  // ==========================================================================
  // Test: lookups of one set back to back
  // ==========================================================================

  task automatic test_same_set();
    logic [127:0] single;
    logic [127:0] pair [2];
    logic [127:0] triple [3];
    logic [127:0] neighbour [2];
    logic [127:0] collision [2];
    logic [127:0] seen_key [logic [23:0]];
    logic [127:0] key;
    logic [31:0] crc;
    longint cycle;
    int set_index;
    bit running;

    power_up(0);

    // Sets fresh from the table initialization hold invalid ways of tag 0.
    // A key of tag 0 must still take way 0, which the eviction that follows
    // shows: within one tick the tie goes to way 0, so the key is evicted.
    traffic_lanes = 16'hFFFF;
    cycle = next_cycle() + 10;
    for (int lane = 0; lane < lane_total; lane++) begin
      set_index = random_below(SETS);
      triple[0] = key_of_flow(fresh_key(lane), {15'd0, 9'(set_index)});
      triple[1] = key_in_set(lane, set_index, 0, -1);
      triple[2] = key_in_set(lane, set_index, 0, crc_tag(crc32_key(triple[1])));
      add_script(lane, triple[0], cycle);
      add_script(lane, triple[1], cycle + 1);
      add_script(lane, triple[2], cycle + 2);
      add_script(lane, triple[0], cycle + 3);
    end
    wait_scripts(200);
    wait_cycles(40);

    set_tick_shift(0);
    set_gap(4000);
    wait_cycles(300);

    // two keys of one flow: equal crc[23:0]
    for (int attempt = 0; attempt < 100000; attempt++) begin
      key = fresh_key(0);
      crc = crc32_key(key);
      if (seen_key.exists(crc[23:0])) begin
        collision[0] = seen_key[crc[23:0]];
        collision[1] = key;
        break;
      end
      seen_key[crc[23:0]] = key;
    end

    ready_drop_rate = 20;
    traffic_lanes = 16'hFFFF;
    for (int lane = 0; lane < lane_total; lane++) begin
      cycle = next_cycle() + 20 + lane;
      for (int gap = 0; gap < 4; gap++) begin
        set_index = random_below(SETS);
        single = key_in_set(lane, set_index, -1, -1);
        for (int repeat_index = 0; repeat_index < 6; repeat_index++) begin
          add_script(lane, single, cycle);
          cycle += gap + 1;
        end
        cycle += 8;

        set_index = random_below(SETS);
        pair[0] = key_in_set(lane, set_index, -1, -1);
        pair[1] = key_in_set(lane, set_index, crc_tag(crc32_key(pair[0])), -1);
        for (int repeat_index = 0; repeat_index < 8; repeat_index++) begin
          add_script(lane, pair[repeat_index % 2], cycle);
          cycle += gap + 1;
        end
        cycle += 8;

        set_index = random_below(SETS);
        triple[0] = key_in_set(lane, set_index, -1, -1);
        triple[1] = key_in_set(lane, set_index, crc_tag(crc32_key(triple[0])), -1);
        triple[2] = key_in_set(lane, set_index, crc_tag(crc32_key(triple[0])), crc_tag(crc32_key(triple[1])));
        for (int repeat_index = 0; repeat_index < 9; repeat_index++) begin
          add_script(lane, triple[repeat_index % 3], cycle);
          cycle += gap + 1;
        end
        cycle += 8;

        // same bank and another word, then another bank
        set_index = random_below(SETS);
        neighbour[0] = key_in_set(lane, set_index, -1, -1);
        neighbour[1] = key_in_set(lane, set_index ^ (gap % 2 == 0 ? 4 : 1), -1, -1);
        for (int repeat_index = 0; repeat_index < 6; repeat_index++) begin
          add_script(lane, neighbour[repeat_index % 2], cycle);
          cycle += gap + 1;
        end
        cycle += 8;

        for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
          add_script(lane, collision[repeat_index % 2], cycle);
          cycle += gap + 1;
        end
        cycle += 20;
      end

      // Keys of one flow that differ in one key bit, for every key bit, and
      // keys whose flows differ in one bit of crc[23:0], for every such bit.
      // Each hash bit must depend on exactly its own key bits.
      for (int bit_index = 0; bit_index < 128; bit_index++) begin
        single = new_flow_key(lane);
        add_script(lane, single, cycle);
        add_script(lane, same_flow_key(single, bit_index), cycle + 1 + bit_index % 3);
        cycle += 3 + bit_index % 3;
      end
      for (int bit_index = 0; bit_index < 24; bit_index++) begin
        single = new_flow_key(lane);
        add_script(lane, single, cycle);
        add_script(lane, single ^ hash_difference(0, 24'(1) << bit_index), cycle + 1 + bit_index % 3);
        cycle += 3 + bit_index % 3;
      end
    end

    // the least-loaded pipe moves, so that a lost update shows as a pipe change
    running = 1;
    fork
      begin
        int lowest;
        lowest = 0;
        while (running) begin
          lowest = random_other_pipe(lowest);
          hold_occupancy(lowest, 0, 4000);
          wait_cycles(3 + random_below(6));
        end
      end
      begin
        wait_scripts(3000);
        running = 0;
      end
    join
    drain(3000);
    selector_probes();
    check_counters(16'hFFFF, 1);
  endtask

  // ==========================================================================
  // Sweep order
  // ==========================================================================

  // Ticks of one cycle from tick 2 on: tick t is the count in cycle
  // tick_origin + t. The sweep visits set s when the count reaches
  // 8*(s + 512*n) + 7, starting at set 0 after the reset, and decides the
  // visit five cycles later.
  localparam int TICK_1_AFTER_READY = 127;
  localparam int TICK_2_AFTER_READY = 383;
  localparam int VISIT_DECISION_TICK = 12;
  localparam int SWEEP_FIRST_SET = 16;      // an earlier visit by 128 ticks is in the same round
  localparam int SWEEP_MARGIN = 64;
  localparam int SWEEP_RETURN_GAP = 6000;

  longint       tick_origin = -1;
  int           sweep_check_set [LANES];
  longint       sweep_check_visit [LANES];
  logic [127:0] sweep_flow [LANES][4];

  // The new length is taken at the next tick, so the write must fall
  // inside tick 1 with some margin on both sides.
  task automatic tick_shift_zero_at_tick_2();
    longint start;
    while (ready_rise_cycle < core_rise) wait_cycles(1);
    start = ready_rise_cycle + TICK_1_AFTER_READY + 16;
    if (next_cycle() < start) wait_cycles(int'(start - next_cycle()));
    set_tick_shift(0);
    if (access_request_cycle <= ready_rise_cycle + TICK_1_AFTER_READY ||
        access_ack_cycle >= ready_rise_cycle + TICK_2_AFTER_READY - 16) begin
      fail($sformatf("TICK_SHIFT write in cycles %0d to %0d, not inside tick 1 (lane_ready rose in cycle %0d)",
                     access_request_cycle, access_ack_cycle, ready_rise_cycle));
    end
    tick_origin = ready_rise_cycle + TICK_2_AFTER_READY - 2;
  endtask

  function automatic bit set_taken(input int lane, input int set_index);
    for (int way = 0; way < way_total; way++) begin
      if (table_valid[lane][set_index][way]) return 1;
    end
    for (int index = 0; index < script_key[lane].size(); index++) begin
      if (crc_set(crc32_key(script_key[lane][index])) == set_index) return 1;
    end
    return 0;
  endfunction

  // In every lane two flows of a free set, long expired, reach an age of
  // 2^13 ticks 264 and 64 ticks before the set's visit, which clears both.
  // The second flow then returns and takes way 0 of the empty set, a third
  // flow way 1, and a fourth replaces way 0 once both have aged. Had the
  // visit come 128 ticks sooner, the second flow would have kept way 1.
  function automatic void sweep_order_scripts(input longint earliest);
    int     start;
    int     set_index;
    longint visit;
    longint candidate;
    int     first_tag;

    for (int lane = 0; lane < lane_total; lane++) begin
      visit = -1;
      start = random_below(SETS);
      for (int step = 0; step < set_total && visit < 0; step++) begin
        set_index = (start + step) % SETS;
        candidate = tick_origin + 8 * set_index + VISIT_DECISION_TICK;
        while (candidate < earliest) candidate += SWEEP_ROUND;
        if (set_index >= SWEEP_FIRST_SET && candidate < earliest + 1024 && !set_taken(lane, set_index)) visit = candidate;
      end
      if (visit < 0) begin
        fail($sformatf("no free set for the sweep order check in lane %0d", lane));
        continue;
      end
      sweep_check_set[lane] = set_index;
      sweep_check_visit[lane] = visit;

      first_tag = random_below(32767);
      for (int index = 0; index < 4; index++) begin
        sweep_flow[lane][index] = key_of_flow(fresh_key(lane), {15'(1 + (first_tag + 1000 * index) % 32767), 9'(set_index)});
      end

      insert_script(lane, sweep_flow[lane][0], visit - SWEEP_AGE - 200 - SWEEP_MARGIN - DECISION_DELAY);
      insert_script(lane, sweep_flow[lane][1], visit - SWEEP_AGE - SWEEP_MARGIN - DECISION_DELAY);
      insert_script(lane, sweep_flow[lane][1], visit + 1500 - DECISION_DELAY);
      insert_script(lane, sweep_flow[lane][2], visit + 1501 - DECISION_DELAY);
      insert_script(lane, sweep_flow[lane][3], visit + 1560 - DECISION_DELAY);
      visit_lane.push_back(lane);
      visit_set.push_back(set_index);
      visit_cycle.push_back(visit);
    end
  endfunction

  // Under a gap that covers them, the flow in way 1 must hit and the one
  // replaced from way 0 must start a new flowlet.
  task automatic sweep_order_returns();
    longint cycle;
    longint oldest;
    oldest = sweep_check_visit[0];
    for (int lane = 1; lane < lane_total; lane++) begin
      if (sweep_check_visit[lane] < oldest) oldest = sweep_check_visit[lane];
    end
    set_gap(SWEEP_RETURN_GAP);
    cycle = next_cycle() + 4;
    if (cycle + 3 * LANES > oldest + 1500 + SWEEP_RETURN_GAP - SWEEP_MARGIN) begin
      fail($sformatf("sweep order flows return in cycle %0d, too late for a gap of %0d", cycle, SWEEP_RETURN_GAP));
    end
    traffic_lanes = 16'hFFFF;
    for (int lane = 0; lane < lane_total; lane++) begin
      add_script(lane, sweep_flow[lane][2], cycle + 3 * lane);
      add_script(lane, sweep_flow[lane][1], cycle + 3 * lane + 2);
    end
    wait_scripts(200);
    drain(2000);
  endtask

  // ==========================================================================
  // Test: aging with one-cycle ticks
  // ==========================================================================

  task automatic test_aging();
    localparam int GAP = 24;
    logic [127:0] flow [LANES];
    logic [127:0] boundary [LANES];
    logic [127:0] aged [LANES][4];
    logic [127:0] keeper;
    longint base;
    longint cycle;
    int lowest;
    int set_index;
    int returns [8];

    power_up(0);
    tick_shift_zero_at_tick_2();
    set_gap(GAP);
    wait_cycles(300);
    select_margin = 1000;
    lowest = random_below(PIPES);
    hold_occupancy(lowest, 0, 4000);
    traffic_lanes = 16'hFFFF;

    // hits inside the gap, across an occupancy change
    base = next_cycle() + 10;
    for (int lane = 0; lane < lane_total; lane++) begin
      flow[lane] = new_flow_key(lane);
      cycle = base + 3 * lane;
      for (int index = 0; index < 8; index++) begin
        add_script(lane, flow[lane], cycle);
        cycle += 1 + random_below(GAP - 2);
      end
    end
    wait_cycles(80);
    lowest = random_other_pipe(lowest);
    hold_occupancy(lowest, 0, 4000);
    wait_scripts(400);
    wait_cycles(20);

    // past the gap: a new flowlet on the new least-loaded pipe
    lowest = random_other_pipe(lowest);
    hold_occupancy(lowest, 0, 4000);
    wait_cycles(10);
    base = next_cycle() + 4;
    for (int lane = 0; lane < lane_total; lane++) begin
      add_script(lane, flow[lane], base + 3 * lane);
    end
    wait_scripts(200);

    // exactly at the gap, and one past it
    base = next_cycle() + 4;
    for (int lane = 0; lane < lane_total; lane++) begin
      boundary[lane] = new_flow_key(lane);
      cycle = base + 3 * lane;
      add_script(lane, boundary[lane], cycle);
      add_script(lane, boundary[lane], cycle + GAP);
      add_script(lane, boundary[lane], cycle + 2 * GAP + 1);
      add_script(lane, boundary[lane], cycle + 3 * GAP + 1);
    end
    wait_cycles(GAP + 60);
    lowest = random_other_pipe(lowest);
    hold_occupancy(lowest, 0, 4000);
    wait_scripts(400);

    // an aged way goes before a live one, then a capacity eviction
    base = next_cycle() + 4;
    for (int lane = 0; lane < lane_total; lane++) begin
      set_index = random_below(SETS);
      aged[lane][0] = key_in_set(lane, set_index, -1, -1);
      aged[lane][1] = key_in_set(lane, set_index, crc_tag(crc32_key(aged[lane][0])), -1);
      aged[lane][2] = key_in_set(lane, set_index, crc_tag(crc32_key(aged[lane][0])), crc_tag(crc32_key(aged[lane][1])));
      aged[lane][3] = key_in_set(lane, set_index, crc_tag(crc32_key(aged[lane][2])), crc_tag(crc32_key(aged[lane][1])));
      cycle = base + 3 * lane;
      add_script(lane, aged[lane][0], cycle);
      add_script(lane, aged[lane][1], cycle + GAP - 4);
      add_script(lane, aged[lane][2], cycle + GAP + 2);
      add_script(lane, aged[lane][1], cycle + GAP + 4);
      add_script(lane, aged[lane][3], cycle + GAP + 5);
      add_script(lane, aged[lane][2], cycle + GAP + 7);
      add_script(lane, aged[lane][1], cycle + GAP + 8);
    end
    wait_scripts(400);
    wait_cycles(40);

    // idle past 2^14 ticks: the old entry must not read as young
    returns[0] = TIME_MODULUS + 1;
    returns[1] = TIME_MODULUS + 3;
    returns[2] = TIME_MODULUS + GAP;
    returns[3] = TIME_MODULUS + GAP / 2;
    returns[4] = TIME_MODULUS - 2;
    returns[5] = TIME_MODULUS / 2 + 3;
    returns[6] = TIME_MODULUS + 7;
    returns[7] = 12300;
    base = next_cycle() + 4;
    for (int lane = 0; lane < 14; lane++) begin
      flow[lane] = new_flow_key(lane);
      add_script(lane, flow[lane], base + 3 * lane);
      add_script(lane, flow[lane], base + 3 * lane + returns[lane % 8]);
    end

    // two lanes keep a flow alive across the tick wrap and the sweep
    for (int lane = 14; lane < lane_total; lane++) begin
      keeper = new_flow_key(lane);
      cycle = base + lane;
      while (cycle < base + TIME_MODULUS + 120) begin
        add_script(lane, keeper, cycle);
        cycle += GAP - 3 - random_below(4);
      end
    end
    sweep_order_scripts(base + 12000);
    wait_cycles(200);
    lowest = random_other_pipe(lowest);
    hold_occupancy(lowest, 0, 4000);

    // a rewrite of the tick length and gap leaves the tick count alone
    wait_cycles(1000);
    set_tick_shift(0);
    set_gap(GAP);
    wait_cycles(TIME_MODULUS / 2 - 1000);
    lowest = random_other_pipe(lowest);
    hold_occupancy(lowest, 0, 4000);
    wait_scripts(TIME_MODULUS);
    drain(2000);
    check_uncontended_latency(0);
    select_margin = 0;
    follow_occupancy();
    sweep_order_returns();
    check_counters(16'hFFFF, 1);
  endtask

  // ==========================================================================
  // Test: registers
  // ==========================================================================

  task automatic test_registers();
    logic [11:0] unlisted [$];
    longint acknowledged;
    logic [31:0] patterns [3];
    power_up(0);

    // reset values
    cfg_expect(ADDRESS_ID, ID_VALUE, "ID");
    cfg_expect(ADDRESS_GAP, GAP_RESET, "GAP");
    cfg_expect(ADDRESS_TICK_SHIFT, TICK_SHIFT_RESET, "TICK_SHIFT");
    cfg_expect(ADDRESS_SCRATCH, '0, "SCRATCH");
    for (int pipe = 0; pipe < pipe_total; pipe++) begin
      cfg_expect(ADDRESS_SENT + 12'(2 * pipe), '0, "SENT_LO");
      cfg_expect(ADDRESS_SENT + 12'(2 * pipe + 1), '0, "SENT_HI");
    end
    for (int group = 0; group < group_total; group++) begin
      cfg_expect(group_address(group, OFFSET_BIST_CONTROL), '0, "BIST_CONTROL");
      cfg_expect(group_address(group, OFFSET_BIST_STATUS), '0, "BIST_STATUS");
      cfg_expect(group_address(group, OFFSET_GAP_COPY), GAP_RESET, "GAP_COPY");
      cfg_expect(group_address(group, OFFSET_TICK_COPY), TICK_SHIFT_RESET, "TICK_COPY");
      cfg_expect(group_address(group, OFFSET_LANE_ENABLE), 32'h3, "LANE_ENABLE");
      for (int offset = OFFSET_ACCEPTED; offset < OFFSET_ACCEPTED + 14; offset++) begin
        if (offset != 'h0E && offset != 'h0F) cfg_expect(group_address(group, offset), '0, "lane counter");
      end
    end

    // read and write
    patterns[0] = 32'hFFFFFFFF;
    patterns[1] = 32'h5A5AA5A5;
    patterns[2] = 32'h0000_0001;
    for (int index = 0; index < 3; index++) begin
      cfg_write_register(ADDRESS_SCRATCH, patterns[index]);
      cfg_expect(ADDRESS_SCRATCH, patterns[index], "SCRATCH");
    end
    set_gap(13'h1FFF);
    cfg_write_register(ADDRESS_GAP, 32'hFFFFFFFF);
    cfg_expect(ADDRESS_GAP, 32'h1FFF, "GAP, bits 12:0");
    for (int group = 0; group < group_total; group++) cfg_expect(group_address(group, OFFSET_GAP_COPY), 32'h1FFF, "GAP_COPY");
    set_gap(32'h123);
    cfg_expect(ADDRESS_GAP, 32'h123, "GAP");
    for (int group = 0; group < group_total; group++) cfg_expect(group_address(group, OFFSET_GAP_COPY), 32'h123, "GAP_COPY");
    set_gap(256);
    set_tick_shift(3);
    cfg_expect(ADDRESS_TICK_SHIFT, 32'h3, "TICK_SHIFT");
    for (int group = 0; group < group_total; group++) cfg_expect(group_address(group, OFFSET_TICK_COPY), 32'h3, "TICK_COPY");
    add_segment(next_cycle(), 256, 256, 3, 15);
    cfg_write_register(ADDRESS_TICK_SHIFT, 32'hFFFFFFF2);
    shift_setting = 2;
    add_segment(next_cycle() + 16, 256, 256, 2, 2);
    cfg_expect(ADDRESS_TICK_SHIFT, 32'h2, "TICK_SHIFT, bits 3:0");
    for (int group = 0; group < group_total; group++) cfg_expect(group_address(group, OFFSET_TICK_COPY), 32'h2, "TICK_COPY");
    set_tick_shift(8);

    // unlisted addresses read 0 and ignore writes
    unlisted = '{12'h004, 12'h00F, 12'h018, 12'h0FF, 12'h105, 12'h107, 12'h10E, 12'h10F,
                 12'h116, 12'h11F, 12'h1E6, 12'h1FF, 12'h200, 12'h7FF, 12'hFFF};
    foreach (unlisted[index]) begin
      cfg_write_register(unlisted[index], 32'hFFFFFFFF);
      cfg_expect(unlisted[index], '0, "unlisted address");
    end

    // read-only registers ignore writes
    cfg_write_register(ADDRESS_ID, 32'h0);
    cfg_expect(ADDRESS_ID, ID_VALUE, "ID after write");
    cfg_write_register(ADDRESS_SENT + 12'h2, 32'h1234);
    cfg_expect(ADDRESS_SENT + 12'h2, '0, "SENT_LO after write");
    cfg_write_register(group_address(3, OFFSET_BIST_STATUS), 32'hFFFFFFFF);
    cfg_expect(group_address(3, OFFSET_BIST_STATUS), '0, "BIST_STATUS after write");
    cfg_write_register(group_address(3, OFFSET_GAP_COPY), 32'h55);
    cfg_expect(group_address(3, OFFSET_GAP_COPY), GAP_RESET, "GAP_COPY after host write");
    cfg_expect(ADDRESS_GAP, GAP_RESET, "GAP after GAP_COPY write");
    cfg_write_register(group_address(6, OFFSET_TICK_COPY), 32'h1);
    cfg_expect(group_address(6, OFFSET_TICK_COPY), TICK_SHIFT_RESET, "TICK_COPY after host write");
    cfg_write_register(lane_counter_address(9, OFFSET_NEW), 32'h77);
    cfg_expect(lane_counter_address(9, OFFSET_NEW), '0, "NEW_LO after write");
    cfg_expect(ADDRESS_SCRATCH, 32'h1, "SCRATCH after other writes");

    // counters while traffic runs
    follow_occupancy();
    ready_drop_rate = 15;
    set_traffic(16'hFFFF, 100, 100, 6);
    wait_cycles(300);
    for (int index = 0; index < 6; index++) begin
      int lane;
      int pipe;
      lane = random_below(LANES);
      pipe = random_below(PIPES);
      check_counter_live(lane_counter_address(lane, OFFSET_ACCEPTED), KIND_ACCEPTED, lane,
                         $sformatf("ACCEPTED_LO lane %0d", lane));
      cfg_expect(lane_counter_address(lane, OFFSET_ACCEPTED + 1), '0, "ACCEPTED_HI from the snapshot");
      check_counter_live(ADDRESS_SENT + 12'(2 * pipe), KIND_SENT, pipe, $sformatf("SENT_LO pipe %0d", pipe));
      cfg_expect(ADDRESS_SENT + 12'(2 * pipe + 1), '0, "SENT_HI from the snapshot");
    end

    // a gap change while lookups run
    set_gap(128);
    wait_cycles(100);
    set_gap(256);

    // lane enables
    cfg_write_register(group_address(2, OFFSET_LANE_ENABLE), 32'h2);
    acknowledged = access_ack_cycle;
    lane_forced_low[4] = 1;
    check_lane_low_since(4, acknowledged + ENABLE_LIMIT);
    cfg_expect(group_address(2, OFFSET_LANE_ENABLE), 32'h2, "LANE_ENABLE");
    wait_cycles(200);
    lane_forced_low[4] = 0;
    cfg_write_register(group_address(2, OFFSET_LANE_ENABLE), 32'h3);
    wait_cycles(100);
    cfg_write_register(group_address(6, OFFSET_LANE_ENABLE), 32'h0);
    acknowledged = access_ack_cycle;
    lane_forced_low[12] = 1;
    lane_forced_low[13] = 1;
    check_lane_low_since(12, acknowledged + ENABLE_LIMIT);
    check_lane_low_since(13, acknowledged + ENABLE_LIMIT);
    wait_cycles(200);
    lane_forced_low[12] = 0;
    lane_forced_low[13] = 0;
    cfg_write_register(group_address(6, OFFSET_LANE_ENABLE), 32'h3);
    wait_cycles(200);
    if (lane_transfers[4] == 0 || lane_transfers[12] == 0) fail("no transfers on a lane");
    drain(3000);
    check_counters(16'hFFFF, 1);
  endtask

  // ==========================================================================
  // Test: memory BIST in traffic
  // ==========================================================================

  task automatic bist_wait(input int group, input bit expect_fail, input int macro, input bit hold_pipe);
    logic [31:0] status;
    bit seen_waiting;
    bit seen_running;
    bit drained_checked;
    longint other_before [LANES];
    longint acknowledged;
    int polls;

    for (int lane = 0; lane < lane_total; lane++) other_before[lane] = lane_transfers[lane];
    cfg_write_register(group_address(group, OFFSET_BIST_CONTROL),
                       expect_fail ? (32'h11 | (32'(macro) << 8)) : 32'h1);
    acknowledged = access_ack_cycle;
    bist_ready_rise = -1;
    check_lane_low_since(2 * group, acknowledged + ENABLE_LIMIT);
    check_lane_low_since(2 * group + 1, acknowledged + ENABLE_LIMIT);
    if (bist_ready_rise < 0) begin
      lane_bist_hold[2 * group] = 1;
      lane_bist_hold[2 * group + 1] = 1;
    end

    seen_waiting = 0;
    seen_running = 0;
    drained_checked = 0;
    polls = 0;
    forever begin
      cfg_read(group_address(group, OFFSET_BIST_STATUS), status);
      if (bist_ready_rise >= 0 && access_request_cycle > bist_ready_rise && !status[2]) begin
        fail($sformatf("lane_ready of group %0d rose in cycle %0d but BIST_STATUS reads %h later", group,
                       bist_ready_rise, status));
      end
      polls++;
      if (status[0] && status[1]) fail($sformatf("BIST_STATUS %h: WAITING and RUNNING together", status));
      if (status[2] && (status[0] || status[1])) fail($sformatf("BIST_STATUS %h: DONE with WAITING or RUNNING", status));
      if (status[0] && status[27:16] != 0) fail($sformatf("BIST_STATUS %h: old result not cleared by START", status));
      if ((status[0] || status[1]) && status[3:2] != 0) begin
        fail($sformatf("BIST_STATUS %h: DONE or FAIL set before the end of the test", status));
      end
      if (status[0]) begin
        if (seen_running) fail("BIST_STATUS back to WAITING after RUNNING");
        if (!seen_waiting && hold_pipe) begin
          // a START while the test waits is ignored
          cfg_write_register(group_address(group, OFFSET_BIST_CONTROL), 32'h11 | (32'(macro ^ 1) << 8));
          cfg_expect(group_address(group, OFFSET_BIST_CONTROL), expect_fail ? (32'h11 | (32'(macro) << 8)) : 32'h1,
                     "BIST_CONTROL after START while waiting");
        end
        seen_waiting = 1;
        if (hold_pipe && polls > 6) ready_low_mask = '0;
      end
      if (status[1] || status[2]) begin
        if (!drained_checked) begin
          for (int identity = 0; identity < descriptor_count; identity++) begin
            if (record_lane[identity] / 2 == group && !record_lossable[identity] &&
                (!record_delivered[identity] || record_delivery[identity] > access_ack_cycle)) begin
              fail($sformatf("descriptor %0d of group %0d still held when BIST left WAITING", identity, group));
              break;
            end
          end
          drained_checked = 1;
        end
      end
      if (status[1]) seen_running = 1;
      if (status[2]) break;
      if (polls > 400) begin
        fail($sformatf("BIST of group %0d never reached DONE, status %h", group, status));
        break;
      end
    end
    if (hold_pipe && !seen_waiting) fail("BIST_STATUS never showed WAITING while a pipe held the partition's descriptors");
    if (!seen_running) fail("BIST_STATUS never showed RUNNING");
    if (expect_fail) begin
      if (status !== (BIST_DONE | BIST_FAIL | (32'h1 << (16 + macro)))) begin
        fail($sformatf("BIST_STATUS %h after INJECT on memory %0d, expected %h", status, macro,
                       BIST_DONE | BIST_FAIL | (32'h1 << (16 + macro))));
      end
      cfg_expect(group_address(group, OFFSET_BIST_CONTROL), 32'h10 | (32'(macro) << 8), "BIST_CONTROL after the test");
    end else begin
      if (status !== BIST_DONE) fail($sformatf("BIST_STATUS %h after a clean test, expected %h", status, BIST_DONE));
      cfg_expect(group_address(group, OFFSET_BIST_CONTROL), '0, "BIST_CONTROL after the test");
    end

    for (int lane = 0; lane < lane_total; lane++) begin
      if (lane / 2 != group && traffic_lanes[lane] && lane_transfers[lane] == other_before[lane]) begin
        fail($sformatf("lane %0d of another partition took no transfer during the BIST", lane));
      end
    end
    wait_lanes_ready(300);
  endtask

  function automatic void check_lane_low_between(input int lane, input longint from, input longint to);
    for (longint cycle = from; cycle < to; cycle++) begin
      if (cycle > 0 && lane_ready_at[cycle % HISTORY][lane] !== 1'b0) begin
        fail($sformatf("lane_ready[%0d] high in cycle %0d, during the BIST of its partition", lane, cycle));
        break;
      end
    end
  endfunction

  // START in every partition, each injecting into one memory; a pipe held
  // not ready meanwhile keeps descriptors in the partitions' buffers
  task automatic bist_round(input int inject_memory [GROUPS], input int held_pipe);
    logic [31:0] status;
    logic [31:0] expected;
    longint      started [GROUPS];
    bit          holding [GROUPS];
    bit          seen_waiting [GROUPS];
    bit          seen_running [GROUPS];
    bit          finished [GROUPS];
    int          left;
    int          sweeps;

    follow_occupancy();
    set_traffic(16'hFFFF, 100, 90, 6);
    wait_cycles(200);
    if (held_pipe >= 0) begin
      ready_low_mask[held_pipe] = 1;
      occupancy_override[held_pipe] = 4000;
      wait_cycles(100);
    end

    for (int group = 0; group < group_total; group++) begin
      cfg_write_register(group_address(group, OFFSET_BIST_CONTROL), 32'h11 | (32'(inject_memory[group]) << 8));
      started[group] = access_ack_cycle;
      wait_cycles(ENABLE_LIMIT + 1);
      for (int side = 0; side < 2; side++) begin
        if (lane_ready[2 * group + side] !== 1'b0) begin
          fail($sformatf("lane_ready[%0d] high %0d cycles after START", 2 * group + side, ENABLE_LIMIT + 1));
        end
        bist_rise_at[2 * group + side] = -1;
        lane_bist_hold[2 * group + side] = 1;
      end

      // a partition that still holds a descriptor for the stopped pipe must wait for it
      holding[group] = 0;
      for (int identity = 0; identity < descriptor_count; identity++) begin
        if (record_lane[identity] / 2 == group && !record_lossable[identity] && !record_delivered[identity] &&
            record_flowlet[identity] >= 0 && held_pipe >= 0 && flowlet_pipe[record_flowlet[identity]] == held_pipe) begin
          holding[group] = 1;
        end
      end
      seen_waiting[group] = 0;
      seen_running[group] = 0;
      finished[group] = 0;
    end

    left = GROUPS;
    sweeps = 0;
    while (left > 0 && sweeps < 60) begin
      for (int group = 0; group < group_total; group++) begin
        if (!finished[group]) begin
          cfg_read(group_address(group, OFFSET_BIST_STATUS), status);
          if (bist_rise_at[2 * group] >= 0 && access_request_cycle > bist_rise_at[2 * group] && !status[2]) begin
            fail($sformatf("lane_ready of group %0d rose in cycle %0d but BIST_STATUS reads %h later", group,
                           bist_rise_at[2 * group], status));
          end
          if (status[0] && status[1]) fail($sformatf("group %0d BIST_STATUS %h: WAITING and RUNNING together", group, status));
          if (status[2] && (status[0] || status[1])) fail($sformatf("group %0d BIST_STATUS %h: DONE with WAITING or RUNNING", group, status));
          if ((status[0] || status[1]) && (status[3:2] != 0 || status[27:16] != 0)) begin
            fail($sformatf("group %0d BIST_STATUS %h: a result shown before the end of the test", group, status));
          end
          if (status[0]) begin
            if (seen_running[group]) fail($sformatf("group %0d BIST_STATUS back to WAITING after RUNNING", group));
            seen_waiting[group] = 1;
          end
          if ((status[1] || status[2]) && !seen_running[group]) begin
            for (int identity = 0; identity < descriptor_count; identity++) begin
              if (record_lane[identity] / 2 == group && !record_lossable[identity] &&
                  (!record_delivered[identity] || record_delivery[identity] > access_ack_cycle)) begin
                fail($sformatf("descriptor %0d of group %0d still held when BIST left WAITING", identity, group));
                break;
              end
            end
          end
          if (status[1] || status[2]) seen_running[group] = 1;
          if (status[2]) begin
            finished[group] = 1;
            left--;
            expected = BIST_DONE | BIST_FAIL | (32'h1 << (16 + inject_memory[group]));
            if (status !== expected) begin
              fail($sformatf("group %0d BIST_STATUS %h after INJECT on memory %0d, expected %h", group, status,
                             inject_memory[group], expected));
            end
            if (held_pipe >= 0 && holding[group] && !seen_waiting[group]) begin
              fail($sformatf("group %0d BIST_STATUS never showed WAITING while a pipe held its descriptors", group));
            end
            cfg_expect(group_address(group, OFFSET_BIST_CONTROL), 32'h10 | (32'(inject_memory[group]) << 8),
                       $sformatf("BIST_CONTROL of group %0d after the test", group));
            for (int side = 0; side < 2; side++) begin
              check_lane_low_between(2 * group + side, started[group] + ENABLE_LIMIT,
                                     bist_rise_at[2 * group + side] >= 0 ? bist_rise_at[2 * group + side] : next_cycle());
            end
          end
        end
      end

      // the held pipe restarts after every partition has been seen once
      sweeps++;
      if (held_pipe >= 0 && sweeps == 1) begin
        ready_low_mask[held_pipe] = 0;
        occupancy_override[held_pipe] = -1;
      end
    end
    if (left > 0) fail($sformatf("%0d partitions never reached BIST DONE", left));
    wait_lanes_ready(300);
  endtask

  // One lane of every partition holds descriptors for a stopped pipe while
  // the other lane stays empty, so WAITING has to cover each lane on its own.
  task automatic bist_lone_lanes(input int side);
    logic [31:0] status;
    bit [15:0]   lanes;
    int          held_pipe;
    bit          held;
    bit          left_waiting [GROUPS];
    bit          finished [GROUPS];
    int          left;
    int          sweeps;

    // new flowlets of the chosen lanes onto one pipe, then stop it
    lanes = side ? 16'hAAAA : 16'h5555;
    held_pipe = random_below(PIPES);
    hold_occupancy(held_pipe, 0, 3000);
    set_traffic(lanes, 100, 100, 0);
    wait_cycles(40);
    ready_low_mask[held_pipe] = 1;
    wait_cycles(READY_LEAD + 40);
    stop_traffic();
    wait_cycles(DECISION_DELAY + 4);

    for (int group = 0; group < group_total; group++) begin
      held = 0;
      for (int identity = 0; identity < descriptor_count; identity++) begin
        if (record_lane[identity] == 2 * group + side && !record_lossable[identity] && !record_delivered[identity]) begin
          held = 1;
        end
      end
      if (!held) fail($sformatf("lane %0d holds no descriptor before its BIST", 2 * group + side));
    end

    // START everywhere
    for (int group = 0; group < group_total; group++) begin
      cfg_write_register(group_address(group, OFFSET_BIST_CONTROL), 32'h1);
      wait_cycles(ENABLE_LIMIT + 1);
      for (int lane = 2 * group; lane < 2 * group + 2; lane++) begin
        if (lane_ready[lane] !== 1'b0) fail($sformatf("lane_ready[%0d] high %0d cycles after START", lane, ENABLE_LIMIT + 1));
        bist_rise_at[lane] = -1;
        lane_bist_hold[lane] = 1;
      end
    end

    // waiting while the pipe is stopped
    for (int sweep = 0; sweep < 2; sweep++) begin
      for (int group = 0; group < group_total; group++) begin
        cfg_read(group_address(group, OFFSET_BIST_STATUS), status);
        if (status !== BIST_WAITING) begin
          fail($sformatf("group %0d BIST_STATUS %h while lane %0d holds descriptors for a stopped pipe", group, status,
                         2 * group + side));
        end
      end
    end

    // restart the pipe and wait for DONE
    ready_low_mask[held_pipe] = 0;
    follow_occupancy();
    for (int group = 0; group < group_total; group++) begin
      left_waiting[group] = 0;
      finished[group] = 0;
    end
    left = GROUPS;
    sweeps = 0;
    while (left > 0 && sweeps < 60) begin
      for (int group = 0; group < group_total; group++) begin
        if (!finished[group]) begin
          cfg_read(group_address(group, OFFSET_BIST_STATUS), status);
          if ((status[1] || status[2]) && !left_waiting[group]) begin
            for (int identity = 0; identity < descriptor_count; identity++) begin
              if (record_lane[identity] / 2 == group && !record_lossable[identity] &&
                  (!record_delivered[identity] || record_delivery[identity] > access_ack_cycle)) begin
                fail($sformatf("descriptor %0d of group %0d still held when BIST left WAITING", identity, group));
                break;
              end
            end
            left_waiting[group] = 1;
          end
          if (status[2]) begin
            finished[group] = 1;
            left--;
            if (status !== BIST_DONE) fail($sformatf("group %0d BIST_STATUS %h after a clean test", group, status));
          end
        end
      end
      sweeps++;
    end
    if (left > 0) fail($sformatf("%0d partitions never reached BIST DONE", left));
    wait_lanes_ready(300);
  endtask

  task automatic test_bist();
    int group;
    int macro;
    int old_pipe;
    int lowest;
    int inject [GROUPS];
    logic [127:0] kept [2][4];

    power_up(0);
    group = random_below(GROUPS);
    macro = random_below(12);
    follow_occupancy();
    set_traffic(16'hFFFF, 100, 90, 6);
    wait_cycles(300);

    // flows of the partition on one pipe, which then stops
    old_pipe = random_below(PIPES);
    select_margin = 0;
    hold_occupancy(old_pipe, 0, 3000);
    set_traffic(16'hFFFF & ~(16'h3 << (2 * group)), 100, 90, 6);
    wait_cycles(20);
    traffic_lanes |= 16'h3 << (2 * group);
    for (int side = 0; side < 2; side++) begin
      for (int index = 0; index < 4; index++) begin
        kept[side][index] = new_flow_key(2 * group + side);
        add_script(2 * group + side, kept[side][index], next_cycle() + 2 + 3 * index);
      end
    end
    wait_cycles(60);
    ready_low_mask[old_pipe] = 1;
    for (int side = 0; side < 2; side++) begin
      for (int index = 0; index < 12; index++) begin
        add_script(2 * group + side, kept[side][index % 4], next_cycle() + 2 + index);
      end
    end
    wait_cycles(30);
    follow_occupancy();
    occupancy_override[old_pipe] = 4000;
    bist_wait(group, 0, macro, 1);
    ready_low_mask = '0;
    occupancy_override[old_pipe] = -1;

    // every flow of the partition starts a new flowlet, here on another pipe
    lowest = random_other_pipe(old_pipe);
    hold_occupancy(lowest, 0, 3000);
    select_margin = 1000;
    set_traffic(16'h3 << (2 * group), 0, 0, 0);
    for (int side = 0; side < 2; side++) begin
      for (int index = 0; index < 4; index++) begin
        add_script(2 * group + side, kept[side][index], next_cycle() + 8 + 4 * index + 2 * side);
      end
    end
    wait_scripts(300);
    wait_cycles(60);
    select_margin = 0;
    follow_occupancy();

    // an injected fault in one memory, in traffic
    set_traffic(16'hFFFF, 100, 90, 6);
    wait_cycles(200);
    bist_wait(group, 1, macro, 0);
    wait_cycles(200);
    drain(3000);
    check_counters(16'h3 << (2 * group), 1);

    // Every partition at once, first with a stopped pipe holding their
    // descriptors and then in traffic. Between them the two rounds inject a
    // fault into every memory number, and a table memory in every partition.
    for (int partition = 0; partition < GROUPS; partition++) inject[partition] = partition;
    bist_round(inject, random_below(PIPES));
    wait_cycles(100);
    for (int partition = 0; partition < GROUPS; partition++) inject[partition] = 8 + partition % 4;
    bist_round(inject, -1);
    drain(3000);
    bist_lone_lanes(0);
    bist_lone_lanes(1);
    drain(3000);
    selector_probes();
    check_counters(16'hFFFF, 1);
  endtask

  // ==========================================================================
  // Test: core reset alone
  // ==========================================================================

  // rst_core_n falls in a chosen clk_cfg cycle of an access to SCRATCH
  task automatic core_reset_in_access(input int offset, input bit write);
    logic [31:0] data;
    logic [31:0] preset;
    logic [31:0] value;
    real reset_ns;
    preset = 32'(random64());
    value = 32'(random64());
    cfg_write_register(ADDRESS_SCRATCH, preset);
    fork
      begin
        if (write) cfg_write_register(ADDRESS_SCRATCH, value);
        else cfg_read(ADDRESS_SCRATCH, data);
      end
      begin
        @(access_started);
        repeat (offset) @(negedge clk_cfg);
        @(posedge clk_core);
        #(10ps);
        reset_ns = $realtime / 1.0ns;
        pulse_core_reset(CORE_RESET_CYCLES);
      end
    join
    if (!access_completed) fail($sformatf("access with a core reset in clk_cfg cycle %0d did not complete", offset));
    wait_lanes_ready(READY_AFTER_RESET + 8);
    if (write) begin
      cfg_read(ADDRESS_SCRATCH, data);
      if (access_ack_ns < reset_ns && data !== '0) begin
        fail($sformatf("SCRATCH %h after a write acknowledged before the core reset, expected 0", data));
      end else if (data !== '0 && data !== value) begin
        fail($sformatf("SCRATCH %h after a write met a core reset, expected %h or 0", data, value));
      end
    end else begin
      if (access_ack_ns < reset_ns && data !== preset) begin
        fail($sformatf("read of SCRATCH acknowledged before a core reset returned %h, expected %h", data, preset));
      end else if (data !== preset && data !== '0) begin
        fail($sformatf("read of SCRATCH that met a core reset returned %h, expected %h or 0", data, preset));
      end
    end
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    int length;
    power_up(0);
    follow_occupancy();
    set_traffic(16'hFFFF, 90, 80, 6);
    wait_cycles(300);

    // mid-traffic, registers back to their reset values
    cfg_write_register(ADDRESS_SCRATCH, 32'h1111_2222);
    set_gap(200);
    cfg_write_register(group_address(4, OFFSET_LANE_ENABLE), 32'h1);
    wait_cycles(50);
    pulse_core_reset(CORE_RESET_CYCLES);
    wait_lanes_ready(READY_AFTER_RESET + 8);
    cfg_expect(ADDRESS_SCRATCH, '0, "SCRATCH after core reset");
    cfg_expect(ADDRESS_GAP, GAP_RESET, "GAP after core reset");
    for (int group = 0; group < group_total; group++) begin
      cfg_expect(group_address(group, OFFSET_GAP_COPY), GAP_RESET, "GAP_COPY after core reset");
      cfg_expect(group_address(group, OFFSET_LANE_ENABLE), 32'h3, "LANE_ENABLE after core reset");
    end
    wait_cycles(200);

    // an access in the first clk_cfg cycle after the reset ends waits for the initialization
    ack_limit = 400;
    for (int index = 0; index < 2; index++) begin
      fork
        pulse_core_reset(CORE_RESET_CYCLES);
        begin
          @(posedge rst_core_n);
          if (index == 0) cfg_write_register(ADDRESS_SCRATCH, 32'hC0DE_0001);
          else cfg_write_register(group_address(7, OFFSET_LANE_ENABLE), 32'h2);
        end
      join
      if (access_ack_cycle <= ready_rise_cycle || ready_rise_cycle < core_rise) begin
        fail("access in the first cycle after the core reset acknowledged before the table initialization ended");
      end
      if (index == 0) begin
        cfg_expect(ADDRESS_SCRATCH, 32'hC0DE_0001, "SCRATCH written in the first cycle after reset");
      end else begin
        cfg_expect(group_address(7, OFFSET_LANE_ENABLE), 32'h2, "LANE_ENABLE written in the first cycle after reset");
        lane_forced_low[14] = 1;
        wait_cycles(40);
        lane_forced_low[14] = 0;
        cfg_write_register(group_address(7, OFFSET_LANE_ENABLE), 32'h3);
      end
      wait_lanes_ready(300);
      wait_cycles(100);
    end

    // a request that rises while the core is in reset
    fork
      pulse_core_reset(12);
      begin
        wait_cycles(3);
        cfg_write_register(ADDRESS_SCRATCH, 32'hBEEF_0002);
      end
    join
    if (access_ack_cycle <= ready_rise_cycle || ready_rise_cycle < core_rise) begin
      fail("access requested during the core reset acknowledged before the table initialization ended");
    end
    cfg_expect(ADDRESS_SCRATCH, 32'hBEEF_0002, "SCRATCH written during the core reset");
    wait_lanes_ready(300);

    // a core reset in each clk_cfg cycle of an access; the host holds cfg_req
    // a few cycles after cfg_ack so that an acknowledge cut short shows
    host_hold = 4;
    cfg_read(ADDRESS_ID, data);
    length = int'(last_access_length);
    for (int offset = 0; offset <= length + 1; offset++) begin
      core_reset_in_access(offset, 1);
      core_reset_in_access(offset, 0);
      wait_cycles(40);
    end
    ack_limit = ACK_LIMIT;
    wait_cycles(300);
    drain(3000);
    check_counters(16'hFFFF, 1);
  endtask

  // ==========================================================================
  // Test: register port reset alone
  // ==========================================================================

  task automatic cfg_reset_in_access(input int offset, input bit write);
    logic [31:0] data;
    logic [31:0] preset;
    logic [31:0] value;
    preset = 32'(random64());
    value = 32'(random64());
    cfg_write_register(ADDRESS_SCRATCH, preset);
    fork
      begin
        if (write) cfg_write_register(ADDRESS_SCRATCH, value);
        else cfg_read(ADDRESS_SCRATCH, data);
      end
      begin
        @(access_started);
        repeat (offset) @(negedge clk_cfg);
        pulse_cfg_reset(CFG_RESET_CYCLES);
      end
    join

    // the first clk_cfg cycle after the reset
    if (write) begin
      cfg_read(ADDRESS_SCRATCH, data);
      if (data !== preset && data !== value) begin
        fail($sformatf("SCRATCH %h after a write met rst_cfg_n, expected %h or %h", data, preset, value));
      end
      cfg_write_register(ADDRESS_SCRATCH, value);
      cfg_expect(ADDRESS_SCRATCH, value, "SCRATCH after the repeated write");
    end else begin
      cfg_expect(ADDRESS_ID, ID_VALUE, "ID read in the first cycle after rst_cfg_n");
      cfg_expect(ADDRESS_SCRATCH, preset, "SCRATCH after a read met rst_cfg_n");
    end
  endtask

  task automatic test_reset_cfg();
    logic [31:0] data;
    int length;
    power_up(0);
    follow_occupancy();
    set_traffic(16'hFFFF, 90, 80, 6);
    wait_cycles(300);

    // mid-traffic
    pulse_cfg_reset(CFG_RESET_CYCLES);
    cfg_expect(ADDRESS_ID, ID_VALUE, "ID in the first cycle after rst_cfg_n");

    // a request held through the reset is not taken until it ends
    cfg_write_register(ADDRESS_SCRATCH, 32'h0);
    rst_cfg_n = 1'b0;
    @(negedge clk_cfg);
    cfg_write = 1'b1;
    cfg_address = ADDRESS_SCRATCH;
    cfg_write_data = 32'h600D_0003;
    cfg_req = 1'b1;
    repeat (CFG_RESET_CYCLES + 2) begin
      @(negedge clk_cfg);
      if (cfg_ack !== 1'b0) fail("cfg_ack high while rst_cfg_n is low");
    end
    rst_cfg_n = 1'b1;
    begin
      int waited;
      waited = 0;
      while (cfg_ack !== 1'b1 && waited < ACK_LIMIT + 2) begin
        @(negedge clk_cfg);
        waited++;
      end
      if (cfg_ack !== 1'b1) fail("request held through rst_cfg_n not served after it");
      @(negedge clk_cfg);
      cfg_req = 1'b0;
      waited = 0;
      while (cfg_ack !== 1'b0 && waited < 64) begin
        @(negedge clk_cfg);
        waited++;
      end
    end
    cfg_expect(ADDRESS_SCRATCH, 32'h600D_0003, "SCRATCH written by a request held through rst_cfg_n");

    // rst_cfg_n in each clk_cfg cycle of an access
    host_hold = 4;
    cfg_read(ADDRESS_ID, data);
    length = int'(last_access_length);
    for (int offset = 0; offset <= length + 1; offset++) begin
      cfg_reset_in_access(offset, 1);
      cfg_reset_in_access(offset, 0);
    end
    wait_cycles(200);
    drain(3000);
    check_counters(16'hFFFF, 1);
  endtask

  // ==========================================================================
  // Test: both resets
  // ==========================================================================

  task automatic test_reset_both();
    logic [31:0] data;
    logic [31:0] value;

    // an idle partition read in the first clk_cfg cycle after rst_cfg_n, while the tables initialize
    ack_limit = 400;
    fork
      power_up(1);
      begin
        @(posedge rst_cfg_n);
        cfg_expect(group_address(3, OFFSET_LANE_ENABLE), 32'h3, "LANE_ENABLE read during the table initialization");
        if (access_ack_cycle <= ready_rise_cycle || ready_rise_cycle < core_rise) begin
          fail("read requested during the table initialization acknowledged before it ended");
        end
      end
    join
    ack_limit = ACK_LIMIT;
    cfg_expect(ADDRESS_ID, ID_VALUE, "ID after reset from a random state");
    cfg_expect(ADDRESS_GAP, GAP_RESET, "GAP after reset from a random state");
    cfg_expect(ADDRESS_TICK_SHIFT, TICK_SHIFT_RESET, "TICK_SHIFT after reset from a random state");
    cfg_expect(ADDRESS_SCRATCH, '0, "SCRATCH after reset from a random state");
    for (int group = 0; group < group_total; group++) begin
      cfg_expect(group_address(group, OFFSET_BIST_STATUS), '0, "BIST_STATUS after reset from a random state");
      cfg_expect(group_address(group, OFFSET_LANE_ENABLE), 32'h3, "LANE_ENABLE after reset from a random state");
    end
    for (int lane = 0; lane < lane_total; lane++) begin
      cfg_expect(lane_counter_address(lane, OFFSET_NEW), '0, "NEW_LO after reset from a random state");
    end
    follow_occupancy();
    ready_drop_rate = 10;
    set_traffic(16'hFFFF, 100, 80, 6);
    wait_cycles(300);

    // both together, at their minimum lengths, with an access in flight
    ack_limit = 400;
    for (int offset = 0; offset < 6; offset += 2) begin
      value = 32'(random64());
      fork
        cfg_write_register(ADDRESS_SCRATCH, value);
        begin
          @(access_started);
          repeat (offset) @(negedge clk_cfg);
          fork
            pulse_cfg_reset(CFG_RESET_CYCLES);
            begin
              #(10ps);
              pulse_core_reset(CORE_RESET_CYCLES);
            end
          join
        end
      join
      wait_lanes_ready(READY_AFTER_RESET + 8);
      cfg_read(ADDRESS_SCRATCH, data);
      if (data !== '0 && data !== value) fail($sformatf("SCRATCH %h after both resets, expected 0 or %h", data, value));
      cfg_write_register(ADDRESS_SCRATCH, value);
      cfg_expect(ADDRESS_SCRATCH, value, "SCRATCH after both resets");
      wait_cycles(150);
    end

    // in turn: core then register port, and register port then core
    fork
      pulse_core_reset(CORE_RESET_CYCLES);
      begin
        wait_cycles(CORE_RESET_CYCLES + 4);
        pulse_cfg_reset(CFG_RESET_CYCLES);
      end
    join
    cfg_write_register(ADDRESS_SCRATCH, 32'h5EED_0001);
    wait_lanes_ready(READY_AFTER_RESET + 8);
    cfg_expect(ADDRESS_SCRATCH, 32'h5EED_0001, "SCRATCH after core then register port reset");
    wait_cycles(150);
    pulse_cfg_reset(CFG_RESET_CYCLES);
    pulse_core_reset(CORE_RESET_CYCLES);
    cfg_write_register(ADDRESS_SCRATCH, 32'h5EED_0002);
    wait_lanes_ready(READY_AFTER_RESET + 8);
    cfg_expect(ADDRESS_SCRATCH, 32'h5EED_0002, "SCRATCH after register port then core reset");
    ack_limit = ACK_LIMIT;
    wait_cycles(300);
    drain(3000);
    check_counters(16'hFFFF, 1);
  endtask

  // ==========================================================================
  // Main program
  // ==========================================================================

  initial begin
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
    for (int lane = 0; lane < lane_total; lane++) begin
      lane_rate[lane] = 0;
      lane_new[lane] = 0;
      lane_sparse_period[lane] = 0;
      lane_sparse_phase[lane] = 0;
      pool_limit[lane] = 0;
      avoid_budget[lane] = 0;
      lane_transfers[lane] = 0;
      last_ready_low[lane] = -1;
      bist_rise_at[lane] = -1;
      for (int pipe = 0; pipe < pipe_total; pipe++) last_delivered[lane][pipe] = -1;
    end
    for (int pipe = 0; pipe < pipe_total; pipe++) begin
      occupancy_held[pipe] = 0;
      occupancy_offset[pipe] = 0;
      occupancy_override[pipe] = -1;
      occupancy_queue[pipe] = 0;
      ready_drop_left[pipe] = 0;
      for (int index = 0; index < history_total; index++) placed_at[pipe][index] = 0;
    end
    for (int index = 0; index < history_total; index++) begin
      ready_at[index] = '0;
      lane_ready_at[index] = '0;
      lowest_at[index] = -1;
    end
    reset_model();

    if (!$value$plusargs("test=%s", test_name)) test_name = "full_load";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    random_state = mix64(64'(seed) ^ 64'h5DEECE66D) | 64'h1;
    run_salt = 32'(mix64(64'(seed)));

    // zlib values of two keys
    if (crc32_key(128'h0F0E0D0C0B0A09080706050403020100) !== 32'hCECEE288 ||
        crc32_key(128'h0) !== 32'hECBB4B55) begin
      fail("flow hash model disagrees with zlib crc32");
    end
    build_hash_basis();

    case (test_name)
      "full_load":    watchdog_cycles = 12000;
      "aging":        watchdog_cycles = 40000;
      default:        watchdog_cycles = 30000;
    endcase

    case (test_name)
      "full_load":    test_full_load();
      "latency":      test_latency();
      "occupancy":    test_occupancy();
      "partial_idle": test_partial_idle();
      "pipe_stall":   test_pipe_stall();
      "same_set":     test_same_set();
      "aging":        test_aging();
      "registers":    test_registers();
      "bist":         test_bist();
      "reset_core":   test_reset_core();
      "reset_cfg":    test_reset_cfg();
      "reset_both":   test_reset_both();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
