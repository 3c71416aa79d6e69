// ============================================================================
// ilb_lane_lookup_tb.sv: lane lookup pipeline unit testbench
// ============================================================================

`timescale 1ns/1ps

// Sets, slots and key indexes are passed as int, so their upper bits are
// never read.
/* verilator lint_off UNUSEDSIGNAL */

module ilb_lane_lookup_tb;

  // ==========================================================================
  // Clock, resets and lane clock gate
  // ==========================================================================

  logic clk;
  logic reset_pin_n = 1'b0;
  logic reset_early_n;
  logic reset_n;
  logic lane_gate_enable;
  logic lane_clk;
  logic scan_en = 1'b0;

  initial begin
    clk = 1'b0;
    reset_early_n = 1'b0;
    reset_n = 1'b0;
    lane_gate_enable = 1'b1;
  end

  always #5 clk = ~clk;

  // reset stages as in the partition
  always @(posedge clk) begin
    reset_early_n <= reset_pin_n;
    reset_n <= reset_early_n;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         lane_valid = 1'b0;
  logic [127:0] lane_descriptor = '0;
  logic [127:0] lane_key = '0;
  logic         lane_ready;
  logic         lane_enable = 1'b1;
  logic         buffer_space = 1'b1;
  logic         bist_hold = 1'b0;
  logic         stage1_valid;
  logic [127:0] stage1_descriptor;
  logic [5:0]   stage1_entry = '0;
  logic [12:0]  gap = 13'd1000;
  logic [13:0]  tick_now = '0;
  logic         tick_pulse = 1'b0;
  logic [1:0]   standing_grant = '0;
  logic         decision_valid;
  logic         decision_new;
  logic [1:0]   decision_pipe;
  logic [5:0]   decision_entry;
  logic         decision_eviction;
  logic [3:0]   table_read_enable;
  logic [6:0]   table_read_address;
  logic [255:0] table_read_data;
  logic [3:0]   table_write_enable;
  logic [6:0]   table_write_address;
  logic [63:0]  table_write_data;
  logic         init_done;
  logic         busy;

  ilb_lane_lookup dut (
    .clk                 (clk),
    .lane_clk            (lane_clk),
    .scan_en             (scan_en),
    .reset_early_n       (reset_early_n),
    .reset_n             (reset_n),
    .lane_valid          (lane_valid),
    .lane_descriptor     (lane_descriptor),
    .lane_key            (lane_key),
    .lane_ready          (lane_ready),
    .lane_enable         (lane_enable),
    .buffer_space        (buffer_space),
    .bist_hold           (bist_hold),
    .stage1_valid        (stage1_valid),
    .stage1_descriptor   (stage1_descriptor),
    .stage1_entry        (stage1_entry),
    .gap                 (gap),
    .tick_now            (tick_now),
    .tick_pulse          (tick_pulse),
    .standing_grant      (standing_grant),
    .decision_valid      (decision_valid),
    .decision_new        (decision_new),
    .decision_pipe       (decision_pipe),
    .decision_entry      (decision_entry),
    .decision_eviction   (decision_eviction),
    .table_read_enable   (table_read_enable),
    .table_read_address  (table_read_address),
    .table_read_data     (table_read_data),
    .table_write_enable  (table_write_enable),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .init_done           (init_done),
    .busy                (busy)
  );

  // The lane gate opens as the partition opens it: reset, initialization,
  // the transfer at the pins and the lookup's own busy flag.
  always @(posedge clk) begin
    lane_gate_enable <= ~reset_early_n | ~init_done | (lane_valid & lane_ready) | busy;
  end

  ilb_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // ==========================================================================
  // Table banks
  // ==========================================================================

  genvar bank_index;

  generate
    for (bank_index = 0; bank_index < 4; bank_index = bank_index + 1) begin : bank
      ilb_sram_128x64 u_sram (
        .clk                (lane_clk),
        .read_enable        (table_read_enable[bank_index]),
        .read_address       (table_read_address),
        .read_data          (table_read_data[64*bank_index+63:64*bank_index]),
        .write_enable       (table_write_enable[bank_index]),
        .write_address      (table_write_address),
        .write_data         (table_write_data),
        .bist_active        (1'b0),
        .bist_read_enable   (1'b0),
        .bist_read_address  (7'd0),
        .bist_write_enable  (1'b0),
        .bist_write_address (7'd0),
        .bist_write_data    (64'd0)
      );
    end
  endgenerate

  function automatic logic [63:0] memory_word(input int set);
    case (set & 3)
      0: return bank[0].u_sram.u_macro.memory[set >> 2];
      1: return bank[1].u_sram.u_macro.memory[set >> 2];
      2: return bank[2].u_sram.u_macro.memory[set >> 2];
      default: return bank[3].u_sram.u_macro.memory[set >> 2];
    endcase
  endfunction

  task automatic memory_store(input int set, input logic [63:0] word);
    case (set & 3)
      0: bank[0].u_sram.u_macro.memory[set >> 2] = word;
      1: bank[1].u_sram.u_macro.memory[set >> 2] = word;
      2: bank[2].u_sram.u_macro.memory[set >> 2] = word;
      default: bank[3].u_sram.u_macro.memory[set >> 2] = word;
    endcase
  endtask

  // ==========================================================================
  // Error count
  // ==========================================================================

  int errors = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // ==========================================================================
  // Reference CRC
  // ==========================================================================

  // Byte-wise, as zlib's crc32 runs it, byte 0 = key[7:0].
  function automatic logic [31:0] reference_crc(input logic [127:0] key);
    logic [31:0] remainder;
    remainder = 32'hFFFFFFFF;
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      remainder ^= {24'd0, key[8*byte_index +: 8]};
      for (int shift = 0; shift < 8; shift++) begin
        remainder = remainder[0] ? ((remainder >> 1) ^ 32'hEDB88320) : (remainder >> 1);
      end
    end
    return ~remainder;
  endfunction

  function automatic logic [8:0] set_of(input logic [127:0] key);
    return 9'(reference_crc(key));
  endfunction

  function automatic logic [14:0] tag_of(input logic [127:0] key);
    return 15'(reference_crc(key) >> 9);
  endfunction

  // standalone hash for the vector check
  logic [127:0] crc_key = '0;
  logic [31:0]  crc_value;

  ilb_crc32 u_crc_check (
    .key (crc_key),
    .crc (crc_value)
  );

  // ==========================================================================
  // Flow keys by set
  // ==========================================================================

  logic [127:0] set_keys [512][4];
  int           set_key_count [512];

  function automatic logic [127:0] random_key();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  task automatic build_key_table();
    int filled;
    int tries;
    logic [127:0] key;
    logic [8:0] set;
    bit duplicate;
    filled = 0;
    tries = 0;
    for (int s = 0; s < 512; s++) begin
      set_key_count[s] = 0;
    end
    while (filled < 512 && tries < 200000) begin
      tries++;
      key = random_key();
      set = set_of(key);
      if (set_key_count[set] < 4) begin
        duplicate = 0;
        for (int k = 0; k < set_key_count[set]; k++) begin
          if (tag_of(set_keys[set][k]) == tag_of(key)) begin
            duplicate = 1;
          end
        end
        if (!duplicate) begin
          set_keys[set][set_key_count[set]] = key;
          set_key_count[set]++;
          if (set_key_count[set] == 4) begin
            filled++;
          end
        end
      end
    end
    if (filled < 512) begin
      fail("key table incomplete");
    end
  endtask

  // ==========================================================================
  // Reference model
  // ==========================================================================

  typedef struct {
    bit           valid;
    bit           sweep;
    logic [127:0] key;
    logic [127:0] descriptor;
    logic [8:0]   set;
    logic [14:0]  tag;
    logic [5:0]   entry;
  } slot_t;

  typedef struct {
    bit         valid;
    bit         new_flowlet;
    logic [1:0] pipe;
    logic [5:0] entry;
    bit         eviction;
    bit         write;
    logic [8:0] set;
    logic [63:0] word;
  } outcome_t;

  typedef struct {
    logic [127:0] key;
    bit           new_flowlet;
    logic [1:0]   pipe;
    bit           eviction;
  } decision_t;

  logic [63:0] model_table [512];
  int          model_sweep_set = 0;
  slot_t       slots [16];
  bit          busy_needed [16];
  outcome_t    expected;
  int          decided_kind [16];
  decision_t   decisions [$];
  int          init_writes = 0;
  bit          reset_seen = 0;

  // statistics
  int transfers = 0;
  int lookups = 0;
  int new_flowlets = 0;
  int evictions = 0;
  int sweeps = 0;
  int sweep_clears = 0;
  int bubbles = 0;
  int windows = 0;
  int forward_decision = 0;
  int forward_write = 0;
  int forward_written = 0;
  int forward_from_sweep = 0;
  int forward_into_sweep = 0;

  function automatic logic [13:0] age_of(input logic [13:0] now, input logic [13:0] time_value);
    return now - time_value;
  endfunction

  // One decision on a set word, written from the datasheet rules.
  function automatic outcome_t model_decide(input slot_t slot, input logic [63:0] word,
                                            input logic [13:0] now, input logic [12:0] gap_value,
                                            input logic [1:0] grant);
    outcome_t result;
    bit          way_valid [2];
    logic [1:0]  way_pipe [2];
    logic [14:0] way_tag [2];
    logic [13:0] way_age [2];
    bit          way_live [2];
    int          way;
    int          hit_way;
    logic [31:0] entry_word;

    for (int w = 0; w < 2; w++) begin
      way_valid[w] = word[32*w+31];
      way_pipe[w] = word[32*w+29 +: 2];
      way_tag[w] = word[32*w+14 +: 15];
      way_age[w] = age_of(now, word[32*w +: 14]);
      way_live[w] = way_valid[w] && (way_age[w] <= {1'b0, gap_value});
    end

    result = '{default: '0};
    result.set = slot.set;
    result.word = word;

    if (slot.sweep) begin
      for (int w = 0; w < 2; w++) begin
        if (way_valid[w] && way_age[w] >= 14'd8192) begin
          result.word[32*w+31] = 1'b0;
          result.write = 1;
        end
      end
      return result;
    end

    result.valid = 1;
    result.entry = slot.entry;
    result.write = 1;
    hit_way = -1;
    if (way_live[0] && way_tag[0] == slot.tag) begin
      hit_way = 0;
    end else if (way_live[1] && way_tag[1] == slot.tag) begin
      hit_way = 1;
    end

    if (hit_way >= 0) begin
      way = hit_way;
      result.pipe = way_pipe[way];
    end else begin
      result.new_flowlet = 1;
      result.pipe = grant;
      if (way_valid[0] && way_tag[0] == slot.tag) begin
        way = 0;
      end else if (way_valid[1] && way_tag[1] == slot.tag) begin
        way = 1;
      end else if (!way_valid[0]) begin
        way = 0;
      end else if (!way_valid[1]) begin
        way = 1;
      end else if (way_age[0] > {1'b0, gap_value}) begin
        way = 0;
      end else if (way_age[1] > {1'b0, gap_value}) begin
        way = 1;
      end else begin
        result.eviction = 1;
        way = (way_age[1] > way_age[0]) ? 1 : 0;
      end
    end

    entry_word = {1'b1, result.pipe, slot.tag, now};
    result.word[32*way +: 32] = entry_word;
    return result;
  endfunction

  // slots are kept by the cycle of their table read
  function automatic int slot_after(input int offset);
    return int'((cycle + longint'(offset)) % 16);
  endfunction

  task automatic model_reset();
    for (int s = 0; s < 512; s++) begin
      model_table[s] = '0;
    end
    for (int i = 0; i < 16; i++) begin
      slots[i] = '{default: '0};
      busy_needed[i] = 0;
      decided_kind[i] = 0;
    end
    expected = '{default: '0};
    model_sweep_set = 0;
  endtask

  // ==========================================================================
  // Stimulus knobs
  // ==========================================================================

  bit           next_valid = 0;
  logic [127:0] next_key = '0;
  logic [12:0]  gap_setting = 13'd1000;
  int           tick_shift = 4;
  int           prescaler = 0;
  logic [13:0]  tick_count = '0;
  int           grant_mode = 0;
  logic [1:0]   grant_fixed = 2'd0;
  int           space_percent = 100;
  int           enable_percent = 100;
  bit           hold_request = 0;

  // previous cycle, for the ready rule
  bit previous_base = 0;
  bit previous_ready = 0;

  // ==========================================================================
  // Per-cycle check and drive
  // ==========================================================================

  task automatic observe();
    int now_slot;
    slot_t slot;
    bit base;

    now_slot = slot_after(0);

    // no unknown control once a reset has passed (four-state simulators)
    if (!reset_n) begin
      reset_seen = 1;
    end else if (reset_seen) begin
      if ($isunknown({lane_ready, stage1_valid, decision_valid, decision_new, decision_eviction, decision_pipe,
                      decision_entry, table_read_enable, table_write_enable, init_done, busy})) begin
        fail("unknown control output after reset");
      end
      if ((table_read_enable != 0 && $isunknown(table_read_address)) ||
          (table_write_enable != 0 && $isunknown({table_write_address, table_write_data}))) begin
        fail("unknown table address or data");
      end
    end

    // decision register
    if (expected.valid) begin
      if (!decision_valid || decision_new !== expected.new_flowlet || decision_pipe !== expected.pipe ||
          decision_entry !== expected.entry || decision_eviction !== expected.eviction) begin
        fail($sformatf("decision valid %0b new %0b pipe %0d entry %0d eviction %0b, expected new %0b pipe %0d entry %0d eviction %0b",
                       decision_valid, decision_new, decision_pipe, decision_entry, decision_eviction,
                       expected.new_flowlet, expected.pipe, expected.entry, expected.eviction));
      end
    end else if (decision_valid || decision_new || decision_eviction) begin
      fail("decision without a lookup");
    end

    // write port
    if (reset_n && !init_done) begin
      if (table_write_enable !== 4'hF || table_write_address !== init_writes[6:0] || table_write_data !== 64'd0) begin
        fail($sformatf("init write %h at %0d, expected word %0d", table_write_enable, table_write_address, init_writes));
      end
      init_writes++;
    end else if (expected.write && reset_n) begin
      if (table_write_enable !== (4'b0001 << expected.set[1:0]) || table_write_address !== expected.set[8:2] ||
          table_write_data !== expected.word) begin
        fail($sformatf("write %h at %0d data %h, expected set %0d data %h", table_write_enable,
                       table_write_address, table_write_data, expected.set, expected.word));
      end
    end else if (table_write_enable !== 4'd0) begin
      fail($sformatf("unexpected write enable %h", table_write_enable));
    end
    if (reset_n && init_done && init_writes != 128) begin
      fail($sformatf("initialization wrote %0d words", init_writes));
      init_writes = 128;
    end

    // sweep entry seen in the second stage
    if (dut.stage2_valid && dut.stage2_sweep) begin
      if (slots[now_slot].valid) begin
        fail("sweep and lookup in one slot");
      end
      if (dut.stage2_set !== model_sweep_set[8:0]) begin
        fail($sformatf("sweep visits set %0d, expected %0d", dut.stage2_set, model_sweep_set));
      end
      slot = '{default: '0};
      slot.valid = 1;
      slot.sweep = 1;
      slot.set = model_sweep_set[8:0];
      slots[now_slot] = slot;
      model_sweep_set = (model_sweep_set + 1) % 512;
      sweeps++;
      for (int i = 0; i <= 4; i++) begin
        busy_needed[(now_slot + i) % 16] = 1;
      end
    end else if (dut.stage2_valid != slots[now_slot].valid) begin
      fail("second stage does not match the transfers");
    end

    // read port
    if (slots[now_slot].valid && reset_n) begin
      if (table_read_enable !== (4'b0001 << slots[now_slot].set[1:0]) || table_read_address !== slots[now_slot].set[8:2]) begin
        fail($sformatf("read %h at %0d, expected set %0d", table_read_enable, table_read_address, slots[now_slot].set));
      end
    end else if (table_read_enable !== 4'd0) begin
      fail($sformatf("unexpected read enable %h", table_read_enable));
    end

    // busy
    if (busy_needed[now_slot] && !busy) begin
      fail("busy low with work in flight");
    end
    busy_needed[now_slot] = 0;

    // first stage
    if (stage1_valid) begin
      if (!slots[(now_slot + 1) % 16].valid || stage1_descriptor !== slots[(now_slot + 1) % 16].descriptor) begin
        fail("first stage descriptor");
      end
    end

    // ready follows the conditions of the previous cycle
    base = previous_base;
    if (lane_ready && !base) begin
      fail("lane_ready high against its conditions");
    end
    if (!lane_ready && base) begin
      bubbles++;
      if (!previous_ready || dut.sweep_due != 2'd2) begin
        fail("lane_ready low with no overdue sweep");
      end
    end
    previous_ready = lane_ready;

    // reset clears everything in flight
    if (!reset_n) begin
      model_reset();
      init_writes = 0;
    end

    // forwarding coverage, by the kind of the older slot
    if (dut.stage4_valid && dut.stage4_forward) begin
      forward_decision++;
      forward_from_sweep += (decided_kind[(now_slot + 15) % 16] == 2);
      forward_into_sweep += dut.stage4_sweep;
    end
    if (dut.stage3_valid && dut.write_match) begin
      forward_write++;
      forward_from_sweep += (decided_kind[(now_slot + 15) % 16] == 2);
      forward_into_sweep += dut.stage3_sweep;
    end
    if (dut.stage3_valid && !dut.write_match && dut.written_match) begin
      forward_written++;
      forward_from_sweep += (decided_kind[(now_slot + 14) % 16] == 2);
      forward_into_sweep += dut.stage3_sweep;
    end
  endtask

  task automatic drive();
    lane_valid = next_valid;
    lane_key = next_key;
    lane_descriptor = random_key();
    stage1_entry = 6'($urandom());
    if (stage1_valid) begin
      slots[slot_after(1)].entry = stage1_entry;
    end

    // ticks
    tick_now = tick_count;
    tick_pulse = (prescaler >= (1 << tick_shift) - 1);
    if (tick_pulse) begin
      prescaler = 0;
      tick_count++;
      if (tick_now[2:0] == 3'd7) begin
        windows++;
      end
    end else begin
      prescaler++;
    end

    gap = gap_setting;
    case (grant_mode)
      0: standing_grant = grant_fixed;
      default: standing_grant = 2'($urandom());
    endcase
    buffer_space = ($urandom_range(99) < space_percent);
    lane_enable = ($urandom_range(99) < enable_percent);
    bist_hold = hold_request;

    previous_base = reset_n && reset_early_n && init_done && lane_enable && buffer_space && !bist_hold;
  endtask

  task automatic advance_model();
    int decide_slot;
    slot_t slot;
    logic [63:0] word;

    // transfer
    if (lane_valid && lane_ready) begin
      if (slots[slot_after(2)].valid) begin
        fail("slot reused");
      end
      slot = '{default: '0};
      slot.valid = 1;
      slot.key = lane_key;
      slot.descriptor = lane_descriptor;
      slot.set = set_of(lane_key);
      slot.tag = tag_of(lane_key);
      slots[slot_after(2)] = slot;
      for (int i = 1; i <= 6; i++) begin
        busy_needed[slot_after(i)] = 1;
      end
      transfers++;
    end

    // decision of this cycle
    expected = '{default: '0};
    decide_slot = slot_after(14);
    decided_kind[slot_after(0)] = 0;
    if (slots[decide_slot].valid) begin
      slot = slots[decide_slot];
      slots[decide_slot].valid = 0;
      word = model_table[slot.set];
      expected = model_decide(slot, word, tick_now, gap, standing_grant);
      model_table[slot.set] = expected.word;
      decided_kind[slot_after(0)] = slot.sweep ? 2 : 1;
      if (slot.sweep) begin
        if (expected.write) begin
          sweep_clears++;
        end
      end else begin
        lookups++;
        new_flowlets += expected.new_flowlet;
        evictions += expected.eviction;
        decisions.push_back('{slot.key, expected.new_flowlet, expected.pipe, expected.eviction});
      end
    end
  endtask

  task automatic step();
    @(negedge clk);
    cycle++;
    observe();
    drive();
    advance_model();
  endtask

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  task automatic idle(input int count);
    next_valid = 0;
    for (int i = 0; i < count; i++) begin
      step();
    end
  endtask

  // offer one key until it is taken
  task automatic send(input logic [127:0] key);
    int waited;
    next_valid = 1;
    next_key = key;
    waited = 0;
    do begin
      step();
      waited++;
    end while (!(lane_valid && lane_ready) && waited < 1000);
    next_valid = 0;
    if (waited >= 1000) begin
      fail("transfer not taken");
    end
  endtask

  task automatic drain();
    idle(12);
  endtask

  task automatic compare_table(input string where);
    int mismatches;
    mismatches = 0;
    for (int s = 0; s < 512; s++) begin
      if (memory_word(s) !== model_table[s]) begin
        mismatches++;
        if (mismatches <= 3) begin
          fail($sformatf("%s: set %0d holds %h, expected %h", where, s, memory_word(s), model_table[s]));
        end
      end
    end
  endtask

  task automatic scramble_table();
    for (int s = 0; s < 512; s++) begin
      memory_store(s, {$urandom(), $urandom()});
    end
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!lane_ready && waited < 400) begin
      step();
      waited++;
    end
  endtask

  function automatic logic [127:0] flow(input int set, input int index);
    return set_keys[set][index];
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_crc();
    logic [127:0] vector_key [5];
    logic [31:0]  vector_crc [5];
    // zlib.crc32 of the key bytes, byte 0 first
    vector_key[0] = 128'h00000000000000000000000000000000;
    vector_crc[0] = 32'hecbb4b55;
    vector_key[1] = 128'h0f0e0d0c0b0a09080706050403020100;
    vector_crc[1] = 32'hcecee288;
    vector_key[2] = 128'hffffffffffffffffffffffffffffffff;
    vector_crc[2] = 32'h3fb3c61a;
    vector_key[3] = 128'h11ffeeddccbbaa998877665544332211;
    vector_crc[3] = 32'hfabf382e;
    vector_key[4] = 128'h47464544434241393837363534333231;
    vector_crc[4] = 32'h9d8f51e5;
    for (int i = 0; i < 5; i++) begin
      crc_key = vector_key[i];
      #1;
      if (crc_value !== vector_crc[i] || reference_crc(vector_key[i]) !== vector_crc[i]) begin
        fail($sformatf("crc of %h is %h, reference %h, zlib %h", vector_key[i], crc_value,
                       reference_crc(vector_key[i]), vector_crc[i]));
      end
    end
    for (int i = 0; i < 2000; i++) begin
      crc_key = random_key();
      #1;
      if (crc_value !== reference_crc(crc_key)) begin
        fail($sformatf("crc of %h is %h, expected %h", crc_key, crc_value, reference_crc(crc_key)));
      end
    end
  endtask

  task automatic test_init();
    int low_after_reset;
    scramble_table();
    reset_pin_n = 1'b0;
    idle(10);
    if (lane_ready) begin
      fail("ready during reset");
    end
    reset_pin_n = 1'b1;
    while (!reset_n) begin
      step();
    end
    low_after_reset = 0;
    while (!lane_ready && low_after_reset < 400) begin
      step();
      low_after_reset++;
    end
    $display("init: lane_ready low for %0d cycles after the reset", low_after_reset);
    if (low_after_reset < 128 || low_after_reset > 140) begin
      fail($sformatf("ready after %0d cycles", low_after_reset));
    end
    compare_table("after initialization");
  endtask

  // same set in consecutive cycles and with gaps of 1 to 3 cycles
  task automatic test_same_set();
    int base_set;
    int first;
    tick_shift = 4;
    gap_setting = 13'd1000;
    grant_mode = 1;

    // one flow, back to back
    base_set = 17;
    decisions.delete();
    for (int i = 0; i < 6; i++) begin
      send(flow(base_set, 0));
    end
    drain();
    if (decisions.size() != 6 || !decisions[0].new_flowlet) begin
      fail("same flow: first lookup not new");
    end
    for (int i = 1; i < decisions.size(); i++) begin
      if (decisions[i].new_flowlet || decisions[i].pipe != decisions[0].pipe) begin
        fail("same flow: repeat lookup changed pipe");
      end
    end

    // two flows of one set, back to back
    base_set = 18;
    decisions.delete();
    for (int i = 0; i < 8; i++) begin
      send(flow(base_set, i % 2));
    end
    drain();
    for (int i = 0; i < decisions.size(); i++) begin
      if (decisions[i].new_flowlet != (i < 2) || decisions[i].eviction) begin
        fail("two flows: wrong new flowlet or eviction");
      end
    end

    // three flows of one set force evictions, least recent first
    tick_shift = 0;
    base_set = 19;
    first = evictions;
    decisions.delete();
    for (int i = 0; i < 9; i++) begin
      send(flow(base_set, i % 3));
    end
    drain();
    if (evictions - first != 7) begin
      fail($sformatf("three flows: %0d evictions", evictions - first));
    end
    for (int i = 0; i < decisions.size(); i++) begin
      if (!decisions[i].new_flowlet) begin
        fail("three flows: a hit after eviction");
      end
    end

    // gaps of one to three cycles
    for (int spacing = 1; spacing <= 3; spacing++) begin
      for (int flows = 1; flows <= 3; flows++) begin
        base_set = 20 + 3 * spacing + flows;
        for (int i = 0; i < 9; i++) begin
          send(flow(base_set, i % flows));
          idle(spacing);
        end
      end
    end

    // one set with another set in between
    for (int i = 0; i < 12; i++) begin
      send(flow(40 + (i % 2), (i / 2) % 3));
    end
    for (int i = 0; i < 12; i++) begin
      send(flow(44, i % 3));
      idle(i % 4);
      send(flow(45, i % 2));
    end
    drain();
    compare_table("same set");
  endtask

  // hit inside the gap and expiry past it, with a tick every cycle
  task automatic test_gap();
    logic [127:0] key;
    tick_shift = 0;
    gap_setting = 13'd20;
    grant_mode = 0;
    key = flow(60, 0);

    decisions.delete();
    grant_fixed = 2'd1;
    send(key);
    idle(10);
    grant_fixed = 2'd2;
    send(key);
    idle(40);
    grant_fixed = 2'd3;
    send(key);
    drain();
    if (decisions.size() != 3) begin
      fail("gap: decisions missing");
    end else begin
      if (!decisions[0].new_flowlet || decisions[0].pipe != 2'd1) begin
        fail("gap: first lookup");
      end
      if (decisions[1].new_flowlet || decisions[1].pipe != 2'd1) begin
        fail("gap: hit inside the gap did not keep its pipe");
      end
      if (!decisions[2].new_flowlet || decisions[2].pipe != 2'd3) begin
        fail("gap: expired flow did not take the new grant");
      end
    end

    // ages around the gap boundary
    grant_mode = 1;
    for (int delta = 15; delta <= 25; delta++) begin
      send(flow(61 + delta, 0));
      idle(delta);
      send(flow(61 + delta, 0));
    end
    drain();
    compare_table("gap");
  endtask

  // idle longer than 2^14 ticks: an old entry must not alias young
  task automatic test_wrap();
    logic [127:0] old_key;
    logic [127:0] young_key;
    tick_shift = 0;
    gap_setting = 13'd100;
    grant_mode = 1;
    old_key = flow(100, 0);
    young_key = flow(101, 0);

    decisions.delete();
    send(old_key);
    // the next lookup of old_key is decided 16384 + 5 ticks later
    idle(16384 + 5 - 1);
    send(old_key);
    send(young_key);
    idle(50);
    send(young_key);
    drain();
    if (decisions.size() != 4) begin
      fail("wrap: decisions missing");
    end else begin
      if (!decisions[1].new_flowlet) begin
        fail("wrap: entry older than 2^14 ticks hit");
      end
      if (decisions[3].new_flowlet) begin
        fail("wrap: young entry missed");
      end
    end
    compare_table("wrap");
  endtask

  // continuous traffic: the sweep takes its slot with a one-cycle bubble
  task automatic test_bubble();
    int bubbles_before;
    int windows_before;
    int sweeps_before;
    int run_length;
    grant_mode = 1;
    gap_setting = 13'd200;

    for (int setting = 0; setting < 2; setting++) begin
      tick_shift = (setting == 0) ? 0 : 8;
      run_length = (setting == 0) ? 4000 : 20000;
      wait_ready();
      bubbles_before = bubbles;
      windows_before = windows;
      sweeps_before = sweeps;
      next_valid = 1;
      for (int i = 0; i < run_length; i++) begin
        next_key = flow($urandom_range(511), $urandom_range(3));
        step();
      end
      next_valid = 0;
      drain();
      $display("bubble: tick shift %0d, %0d cycles, %0d windows, %0d sweeps, %0d bubbles", tick_shift, run_length,
               windows - windows_before, sweeps - sweeps_before, bubbles - bubbles_before);
      if (bubbles - bubbles_before > windows - windows_before + 1) begin
        fail("more bubbles than sweep windows");
      end
      if (sweeps - sweeps_before < windows - windows_before - 2) begin
        fail("sweep fell behind under traffic");
      end
      if (setting == 1 && bubbles - bubbles_before > run_length / 2048 + 1) begin
        fail("more than one bubble in 2048 cycles");
      end
    end
    compare_table("bubble");
  endtask

  // random traffic aimed at the set the sweep visits next, with resets
  task automatic test_random(input int length, input bit with_resets);
    int choice;
    int target;
    int hold_left;
    int reset_left;
    tick_shift = 0;
    grant_mode = 1;
    space_percent = 95;
    enable_percent = 99;
    hold_left = 0;
    reset_left = 0;

    // every set gets two flows, which age past 2^13 ticks during the run
    gap_setting = 13'd8000;
    for (int s = 0; s < 512; s++) begin
      send(flow(s, 0));
      send(flow(s, 1));
    end

    for (int i = 0; i < length; i++) begin
      if (i % 500 == 0) begin
        gap_setting = 13'($urandom_range(400));
      end
      choice = $urandom_range(99);
      if (choice < 40) begin
        target = (int'(dut.sweep_set) + $urandom_range(2) + 511) % 512;
      end else if (choice < 70) begin
        target = 200 + $urandom_range(7);
      end else begin
        target = $urandom_range(511);
      end
      next_valid = ($urandom_range(99) < 70);
      next_key = flow(target, $urandom_range(3));

      // hold for the memory test: drain, then clear the table
      if (hold_left == 0 && reset_left == 0 && init_done && $urandom_range(3999) == 0) begin
        hold_left = 60 + $urandom_range(40);
      end
      hold_request = (hold_left > 0);
      if (hold_left > 0) begin
        hold_left--;
        if (hold_left == 20) begin
          if (busy) begin
            fail("busy does not drain under hold");
          end
          for (int s = 0; s < 512; s++) begin
            memory_store(s, 64'd0);
            model_table[s] = 64'd0;
          end
        end
        if (hold_left < 40 && (table_read_enable != 0 || table_write_enable != 0)) begin
          fail("table access under hold");
        end
      end

      // reset in mid-traffic
      if (with_resets && reset_left == 0 && hold_left == 0 && $urandom_range(2999) == 0) begin
        reset_left = 8 + $urandom_range(4);
        scramble_table();
      end
      if (reset_left > 0) begin
        reset_left--;
      end
      reset_pin_n = (reset_left == 0);
      step();
    end
    hold_request = 0;
    reset_pin_n = 1'b1;
    next_valid = 0;
    space_percent = 100;
    enable_percent = 100;
    wait_ready();
    drain();
    compare_table("random");
  endtask

  // reset in the middle of continuous traffic, then a transfer in the first
  // ready cycle
  task automatic test_reset_traffic();
    int low_after_reset;
    tick_shift = 2;
    gap_setting = 13'd50;
    grant_mode = 1;
    for (int offset = 0; offset < 6; offset++) begin
      wait_ready();
      next_valid = 1;
      for (int i = 0; i < 20 + offset; i++) begin
        next_key = flow(300 + (i % 3), i % 4);
        step();
      end
      scramble_table();
      reset_pin_n = 1'b0;
      for (int i = 0; i < 8; i++) begin
        next_key = flow(300 + (i % 3), i % 4);
        step();
      end
      reset_pin_n = 1'b1;
      while (!reset_n) begin
        step();
      end
      low_after_reset = 0;
      while (!lane_ready) begin
        next_key = flow(300, 0);
        step();
        low_after_reset++;
      end
      if (low_after_reset < 128) begin
        fail("ready too early after a reset in traffic");
      end
      // lane_valid is high, so this cycle transfers
      next_key = flow(300, 0);
      step();
      for (int i = 0; i < 10; i++) begin
        next_key = flow(300 + (i % 3), i % 4);
        step();
      end
      next_valid = 0;
      drain();
      compare_table("reset in traffic");
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    model_reset();
    test_crc();
    build_key_table();

    test_init();
    test_same_set();
    test_gap();
    test_wrap();
    test_bubble();
    test_random(30000, 0);
    test_random(30000, 1);
    test_reset_traffic();

    $display("transfers %0d, lookups %0d, new %0d, evictions %0d, sweeps %0d (%0d clearing), bubbles %0d",
             transfers, lookups, new_flowlets, evictions, sweeps, sweep_clears, bubbles);
    $display("forwarded: decision loop %0d, write %0d, written %0d, from a sweep %0d, into a sweep %0d",
             forward_decision, forward_write, forward_written, forward_from_sweep, forward_into_sweep);
    if (forward_decision == 0 || forward_write == 0 || forward_written == 0 || forward_from_sweep == 0 ||
        forward_into_sweep == 0 ||
        sweep_clears == 0 || evictions == 0) begin
      fail("a forwarding or sweep case was never reached");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule

/* verilator lint_on UNUSEDSIGNAL */
