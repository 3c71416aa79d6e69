// ============================================================================
// ilb_lane_lookup.v: lane flowlet lookup, table init and aging sweep
// ============================================================================

module ilb_lane_lookup (
  input          clk,
  input          lane_clk,
  input          scan_en,
  input          reset_early_n,
  input          reset_n,

  // lane port
  input          lane_valid,
  input  [127:0] lane_descriptor,
  input  [127:0] lane_key,
  output         lane_ready,

  // ready conditions
  input          lane_enable,
  input          buffer_space,
  input          bist_hold,

  // first stage to the buffer
  output         stage1_valid,
  output [127:0] stage1_descriptor,
  input  [5:0]   stage1_entry,

  // configuration and time
  input  [12:0]  gap,
  input  [13:0]  tick_now,
  input          tick_pulse,
  input  [1:0]   standing_grant,

  // decision register
  output         decision_valid,
  output         decision_new,
  output [1:0]   decision_pipe,
  output [5:0]   decision_entry,
  output         decision_eviction,

  // table banks
  output [3:0]   table_read_enable,
  output [6:0]   table_read_address,
  input  [255:0] table_read_data,
  output [3:0]   table_write_enable,
  output [6:0]   table_write_address,
  output [63:0]  table_write_data,

  // status
  output         init_done,
  output         busy
);

  // ==========================================================================
  // Input register
  // ==========================================================================

  reg          lane_ready_reg;
  reg          input_valid;
  reg  [127:0] input_key;
  reg  [127:0] input_descriptor;
  wire         transfer;

  assign transfer = lane_valid & lane_ready_reg;

  always @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= transfer;
    end
  end

  // The gate takes its enable from the pins in the transfer cycle, since the
  // root and lane gates open only a cycle later. The gate alone is the load
  // enable. A load mux behind it would put lane_valid on all 256 data inputs,
  // with their hold buffers, and that path missed setup at SS.
  wire input_clk;

  ilb_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always @(posedge input_clk) begin
    input_key <= lane_key;
    input_descriptor <= lane_descriptor;
  end

  assign stage1_valid = input_valid;
  assign stage1_descriptor = input_descriptor;

  // ==========================================================================
  // Table initialization
  // ==========================================================================

  reg  [6:0] init_address;
  reg        init_finished;
  wire       init_active;

  always @(posedge clk) begin
    if (!reset_n) begin
      init_address <= 7'd0;
      init_finished <= 1'b0;
    end else if (!init_finished) begin
      init_address <= init_address + 7'd1;
      init_finished <= &init_address;
    end
  end

  assign init_active = reset_n & ~init_finished;
  assign init_done = init_finished;

  // ==========================================================================
  // Aging sweep
  // ==========================================================================

  // One visit falls due every 8 ticks and waits for an empty first stage.
  // The count of visits due saturates at 2. A second visit due means the
  // last window passed without a slot, so lane_ready drops for one cycle.
  // The ready flag lags the count by a cycle, so busy (which includes the
  // count) always opens the lane clock a cycle ahead of a visit. Under
  // bist_hold the count is cleared and visits are skipped, because the
  // memory test leaves every table word zero.
  reg  [1:0] sweep_due;
  reg        sweep_ready;
  reg  [8:0] sweep_set;
  wire       sweep_allowed;
  wire       sweep_take;
  wire       window_end;
  wire [1:0] due_left;
  wire [1:0] due_next;

  assign sweep_allowed = init_finished & ~bist_hold;
  assign sweep_take = sweep_ready & ~input_valid & ~bist_hold;
  assign window_end = tick_pulse & (&tick_now[2:0]);
  assign due_left = sweep_due - {1'b0, sweep_take};
  assign due_next = (window_end & ~due_left[1]) ? due_left + 2'd1 : due_left;

  always @(posedge clk) begin
    if (!reset_n) begin
      sweep_due <= 2'd0;
      sweep_ready <= 1'b0;
      sweep_set <= 9'd0;
    end else begin
      sweep_due <= sweep_allowed ? due_next : 2'd0;
      sweep_ready <= sweep_allowed & (|due_left);
      sweep_set <= sweep_set + {8'd0, sweep_take};
    end
  end

  // ==========================================================================
  // Lane ready
  // ==========================================================================

  // reset_early_n drops ready one cycle before the pipeline resets, so no
  // transfer is taken in a cycle whose valid bits are being cleared.
  always @(posedge clk) begin
    if (!reset_n) begin
      lane_ready_reg <= 1'b0;
    end else begin
      lane_ready_reg <= reset_early_n & init_finished & lane_enable & ~bist_hold & buffer_space & ~(due_next[1] & lane_ready_reg);
    end
  end

  assign lane_ready = lane_ready_reg;

  // ==========================================================================
  // Valid bits
  // ==========================================================================

  reg stage2_valid;
  reg stage2_sweep;
  reg stage3_valid;
  reg stage3_sweep;
  reg stage4_valid;
  reg stage4_sweep;
  reg write_valid;
  reg write_pending;
  reg written_valid;

  wire decide_write;
  wire decide_new;
  wire decide_eviction;

  // decision control
  reg decision_valid_reg;
  reg decision_new_reg;
  reg decision_eviction_reg;

  always @(posedge clk) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
      stage2_sweep <= 1'b0;
      stage3_valid <= 1'b0;
      stage3_sweep <= 1'b0;
      stage4_valid <= 1'b0;
      stage4_sweep <= 1'b0;
      write_valid <= 1'b0;
      write_pending <= 1'b0;
      written_valid <= 1'b0;
      decision_valid_reg <= 1'b0;
      decision_new_reg <= 1'b0;
      decision_eviction_reg <= 1'b0;
    end else begin
      stage2_valid <= input_valid | sweep_take;
      stage2_sweep <= sweep_take;
      stage3_valid <= stage2_valid;
      stage3_sweep <= stage2_sweep;
      stage4_valid <= stage3_valid;
      stage4_sweep <= stage3_sweep;
      write_valid <= stage4_valid;
      write_pending <= stage4_valid & decide_write;
      written_valid <= write_valid;
      decision_valid_reg <= stage4_valid & ~stage4_sweep;
      decision_new_reg <= stage4_valid & ~stage4_sweep & decide_new;
      decision_eviction_reg <= stage4_valid & ~stage4_sweep & decide_eviction;
    end
  end

  assign busy = input_valid | sweep_ready | (|sweep_due) | stage2_valid | stage3_valid | stage4_valid | write_valid | written_valid;

  // ==========================================================================
  // Stage clock gates
  // ==========================================================================

  wire stage2_clk;
  wire stage3_clk;
  wire stage4_clk;
  wire decide_clk;
  wire written_clk;

  ilb_clock_gate u_stage2_gate (
    .clk         (lane_clk),
    .enable      (input_valid | sweep_ready),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  ilb_clock_gate u_stage3_gate (
    .clk         (lane_clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  ilb_clock_gate u_stage4_gate (
    .clk         (lane_clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  // open through reset for the decision data reset
  ilb_clock_gate u_decide_gate (
    .clk         (lane_clk),
    .enable      (stage4_valid | ~reset_early_n),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  ilb_clock_gate u_written_gate (
    .clk         (lane_clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (written_clk)
  );

  // ==========================================================================
  // Stage 2: hash
  // ==========================================================================

  wire [23:0] key_hash;
  reg  [8:0]  stage2_set;
  reg  [14:0] stage2_tag;
  reg  [5:0]  stage2_entry;

  ilb_crc32 #(
    .WIDTH (24)
  ) u_crc (
    .key (input_key),
    .crc (key_hash)
  );

  always @(posedge stage2_clk) begin
    stage2_set <= sweep_take ? sweep_set : key_hash[8:0];
    stage2_tag <= key_hash[23:9];
    stage2_entry <= stage1_entry;
  end

  // ==========================================================================
  // Stage 3: table read
  // ==========================================================================

  reg [8:0]  stage3_set;
  reg [14:0] stage3_tag;
  reg [5:0]  stage3_entry;

  assign table_read_enable = {4{stage2_valid & reset_n}} & (4'b0001 << stage2_set[1:0]);
  assign table_read_address = stage2_set[8:2];

  always @(posedge stage3_clk) begin
    stage3_set <= stage2_set;
    stage3_tag <= stage2_tag;
    stage3_entry <= stage2_entry;
  end

  // ==========================================================================
  // Stage 4: read data and older in-flight words
  // ==========================================================================

  // The read of cycle a+2 misses the writes of a+2, a+3 and a+4. The word
  // written in a+2 (written_*) and the one written in a+3 (write_* during
  // a+3) replace the read data here, the younger first. Only the word
  // decided in a+3 is left for the decision cycle, and its set compare is
  // registered as stage4_forward.
  reg  [8:0]  write_set;
  reg  [63:0] write_word;
  reg  [8:0]  written_set;
  reg  [63:0] written_word;
  reg  [8:0]  stage4_set;
  reg  [14:0] stage4_tag;
  reg  [5:0]  stage4_entry;
  reg  [63:0] stage4_word;
  reg         stage4_forward;
  reg  [63:0] bank_word;
  wire        write_match;
  wire        written_match;

  always @(*) begin
    case (stage3_set[1:0])
      2'd0: bank_word = table_read_data[63:0];
      2'd1: bank_word = table_read_data[127:64];
      2'd2: bank_word = table_read_data[191:128];
      default: bank_word = table_read_data[255:192];
    endcase
  end

  assign write_match = write_valid & (write_set == stage3_set);
  assign written_match = written_valid & (written_set == stage3_set);

  always @(posedge stage4_clk) begin
    stage4_set <= stage3_set;
    stage4_tag <= stage3_tag;
    stage4_entry <= stage3_entry;
    stage4_forward <= stage4_valid & (stage4_set == stage3_set);
    if (write_match) begin
      stage4_word <= write_word;
    end else if (written_match) begin
      stage4_word <= written_word;
    end else begin
      stage4_word <= bank_word;
    end
  end

  // ==========================================================================
  // Stage 5: decision
  // ==========================================================================

  // Status of one way: {valid, live, same tag, expired}.
  function [3:0] way_status;
    input        valid;
    input [14:0] way_tag;
    input [13:0] last_seen;
    input [14:0] tag;
    input [13:0] now;
    input [12:0] gap_ticks;
    reg   [13:0] age;
    begin
      age = now - last_seen;
      way_status = {valid, valid & (age <= {1'b0, gap_ticks}), way_tag == tag, valid & age[13]};
    end
  endfunction

  // Way 1 is older than way 0. Exact only while both ages are below 2^13,
  // which holds where it is used (both ways live), and it takes one
  // subtraction instead of two ages and a compare.
  function second_older;
    input [13:0] time0;
    input [13:0] time1;
    reg   [13:0] difference;
    begin
      difference = time0 - time1;
      second_older = (difference != 14'd0) & ~difference[13];
    end
  endfunction

  // The loop runs from write_word back to write_word. Both candidate words
  // are compared in parallel and the results are selected, so the select
  // does not fan out ahead of the compares.
  wire [3:0]  forward_status0;
  wire [3:0]  forward_status1;
  wire        forward_older1;
  wire [3:0]  read_status0;
  wire [3:0]  read_status1;
  wire        read_older1;
  wire [63:0] set_word;
  wire        valid0;
  wire        valid1;
  wire        live0;
  wire        live1;
  wire        same0;
  wire        same1;
  wire        expired0;
  wire        expired1;
  wire        older1;
  wire        hit0;
  wire        hit1;
  wire        hit;
  wire        stale0;
  wire        stale1;
  wire        replace1;
  wire        choose1;
  wire [1:0]  chosen_pipe;
  wire [31:0] new_entry;
  wire [63:0] lookup_word;
  wire [63:0] sweep_word;
  wire [63:0] decided_word;

  assign forward_status0 = way_status(write_word[31], write_word[28:14], write_word[13:0], stage4_tag, tick_now, gap);
  assign forward_status1 = way_status(write_word[63], write_word[60:46], write_word[45:32], stage4_tag, tick_now, gap);
  assign forward_older1 = second_older(write_word[13:0], write_word[45:32]);
  assign read_status0 = way_status(stage4_word[31], stage4_word[28:14], stage4_word[13:0], stage4_tag, tick_now, gap);
  assign read_status1 = way_status(stage4_word[63], stage4_word[60:46], stage4_word[45:32], stage4_tag, tick_now, gap);
  assign read_older1 = second_older(stage4_word[13:0], stage4_word[45:32]);

  assign set_word = stage4_forward ? write_word : stage4_word;
  assign {valid0, live0, same0, expired0} = stage4_forward ? forward_status0 : read_status0;
  assign {valid1, live1, same1, expired1} = stage4_forward ? forward_status1 : read_status1;
  assign older1 = stage4_forward ? forward_older1 : read_older1;

  // hit
  assign hit0 = live0 & same0;
  assign hit1 = live1 & same1;
  assign hit = hit0 | hit1;

  // replacement: same tag, invalid, aged, then the older way
  assign stale0 = valid0 & same0;
  assign stale1 = valid1 & same1;
  assign replace1 = ~stale0 & (stale1 | (valid0 & (~valid1 | (live0 & (~live1 | older1)))));
  assign choose1 = hit ? ~hit0 : replace1;

  // lookup word
  assign chosen_pipe = hit ? (hit0 ? set_word[30:29] : set_word[62:61]) : standing_grant;
  assign new_entry = {1'b1, chosen_pipe, stage4_tag, tick_now};
  assign lookup_word = choose1 ? {new_entry, set_word[31:0]} : {set_word[63:32], new_entry};

  // sweep word
  assign sweep_word = {set_word[63] & ~expired1, set_word[62:32], set_word[31] & ~expired0, set_word[30:0]};

  // A sweep writes only when it clears a way, but its word still forwards.
  assign decided_word = stage4_sweep ? sweep_word : lookup_word;
  assign decide_write = ~stage4_sweep | expired0 | expired1;
  assign decide_new = ~hit;
  assign decide_eviction = ~hit & live0 & live1;

  // ==========================================================================
  // Decision and in-flight words
  // ==========================================================================

  reg [1:0] decision_pipe_reg;
  reg [5:0] decision_entry_reg;

  always @(posedge decide_clk) begin
    if (!reset_n) begin
      decision_pipe_reg <= 2'd0;
      decision_entry_reg <= 6'd0;
    end else begin
      decision_pipe_reg <= chosen_pipe;
      decision_entry_reg <= stage4_entry;
    end
  end

  always @(posedge decide_clk) begin
    write_set <= stage4_set;
    write_word <= decided_word;
  end

  always @(posedge written_clk) begin
    written_set <= write_set;
    written_word <= write_word;
  end

  assign decision_valid = decision_valid_reg;
  assign decision_new = decision_new_reg;
  assign decision_pipe = decision_pipe_reg;
  assign decision_entry = decision_entry_reg;
  assign decision_eviction = decision_eviction_reg;

  // ==========================================================================
  // Table write
  // ==========================================================================

  // Only the enables look at reset_n, so it does not fan out to the data.
  assign table_write_enable = init_active ? 4'b1111 : ({4{write_pending & reset_n}} & (4'b0001 << write_set[1:0]));
  assign table_write_address = init_finished ? write_set[8:2] : init_address;
  assign table_write_data = init_finished ? write_word : 64'd0;

endmodule
