// ============================================================================
// ilb_lane_buffer.v: descriptor buffer with per-pipe queues
// ============================================================================

module ilb_lane_buffer (
  input          clk,
  input          lane_clk,
  input          scan_en,
  input          reset_early_n,
  input          reset_n,

  // descriptor write, cycle a+1
  input          stage1_valid,
  input  [127:0] stage1_descriptor,
  output [5:0]   stage1_entry,
  input          lane_ready,
  output         buffer_space,

  // link, cycle after the decision
  input          push_valid,
  input  [1:0]   push_pipe,
  input  [5:0]   push_entry,
  input          push_new_flowlet,

  // registered pop command
  input          pop_valid,
  input  [1:0]   pop_pipe,

  // egress register
  output reg         egress_valid,
  output reg [127:0] egress_descriptor,
  output reg         egress_new_flowlet,

  // status
  output         empty,

  // BIST
  input          bist_active,
  input          bist_read_enable,
  input  [5:0]   bist_read_address,
  input          bist_write_enable,
  input  [5:0]   bist_write_address,
  input  [127:0] bist_write_data,
  output [127:0] memory_read_data
);

  integer index;
  genvar  slot;

  // ==========================================================================
  // Free list
  // ==========================================================================

  // Entries never used since reset are handed out in order from a counter
  // before the recycled ones, which gives the order of a free list loaded
  // with 0..63 without 384 reset flip-flops.
  reg [6:0]   fresh_count;
  reg [383:0] recycled_entry;
  reg [5:0]   recycled_write_pointer;
  reg [5:0]   recycled_read_pointer;
  reg [6:0]   recycled_count;
  reg [5:0]   head_entry;
  reg         head_valid;
  reg [6:0]   free_count;

  wire       allocate = stage1_valid;
  wire       release_valid;
  wire [5:0] release_entry;

  wire need_head = !head_valid || allocate;
  wire fresh_available = !fresh_count[6];
  wire recycled_available = (recycled_count != 7'd0);
  wire take_fresh = need_head && fresh_available;
  wire take_recycled = need_head && !fresh_available && recycled_available;

  assign stage1_entry = head_entry;

  // A released entry reaches the head through the recycled list a cycle
  // later. buffer_space admits a transfer only while one more entry is free
  // than the transfers still to be allocated, so the head is always refilled
  // before its allocation.
  always @(posedge lane_clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      head_entry <= 6'd0;
    end else if (need_head) begin
      head_valid <= take_fresh || take_recycled;
      if (take_fresh) begin
        head_entry <= fresh_count[5:0];
      end else if (take_recycled) begin
        head_entry <= recycled_entry[6*recycled_read_pointer +: 6];
      end
    end
  end

  // fresh entries
  always @(posedge lane_clk) begin
    if (!reset_n) begin
      fresh_count <= 7'd0;
    end else if (take_fresh) begin
      fresh_count <= fresh_count + 7'd1;
    end
  end

  // recycled entries
  generate
    for (slot = 0; slot < 64; slot = slot + 1) begin : recycled_slot
      always @(posedge lane_clk) begin
        if (release_valid && recycled_write_pointer == slot) begin
          recycled_entry[6*slot+5:6*slot] <= release_entry;
        end
      end
    end
  endgenerate

  always @(posedge lane_clk) begin
    if (!reset_n) begin
      recycled_write_pointer <= 6'd0;
      recycled_read_pointer <= 6'd0;
      recycled_count <= 7'd0;
    end else begin
      if (release_valid) begin
        recycled_write_pointer <= recycled_write_pointer + 6'd1;
      end

      if (take_recycled) begin
        recycled_read_pointer <= recycled_read_pointer + 6'd1;
      end

      if (release_valid && !take_recycled) begin
        recycled_count <= recycled_count + 7'd1;
      end else if (!release_valid && take_recycled) begin
        recycled_count <= recycled_count - 7'd1;
      end
    end
  end

  // free entries
  always @(posedge lane_clk) begin
    if (!reset_n) begin
      free_count <= 7'd64;
    end else if (allocate && !release_valid) begin
      free_count <= free_count - 7'd1;
    end else if (!allocate && release_valid) begin
      free_count <= free_count + 7'd1;
    end
  end

  // Room for the transfer that ready admits next, after the one in the input
  // register and the one that the current ready may still take.
  wire [1:0] pending_allocations = {1'b0, stage1_valid} + {1'b0, lane_ready};

  assign buffer_space = (free_count > {5'd0, pending_allocations});

  // ==========================================================================
  // Queues
  // ==========================================================================

  reg [5:0] queue_head [0:3];
  reg [5:0] queue_tail [0:3];
  reg [3:0] queue_valid;
  reg [383:0] next_entry;
  reg [63:0]  entry_new_flowlet;

  wire [5:0] pop_entry = queue_head[pop_pipe];
  wire [5:0] pop_successor = next_entry[6*pop_entry +: 6];
  wire [5:0] push_tail = queue_tail[push_pipe];
  wire       push_links = push_valid && queue_valid[push_pipe] && !(pop_valid && pop_pipe == push_pipe && queue_head[push_pipe] == push_tail);

  wire [3:0] push_select = push_valid ? (4'b0001 << push_pipe) : 4'b0000;
  wire [3:0] pop_select = pop_valid ? (4'b0001 << pop_pipe) : 4'b0000;

  assign release_valid = pop_valid;
  assign release_entry = pop_entry;

  // head, tail and valid of each pipe
  always @(posedge lane_clk) begin
    if (!reset_n) begin
      queue_valid <= 4'd0;
      for (index = 0; index < 4; index = index + 1) begin
        queue_head[index] <= 6'd0;
        queue_tail[index] <= 6'd0;
      end
    end else begin
      for (index = 0; index < 4; index = index + 1) begin
        if (push_select[index]) begin
          queue_valid[index] <= 1'b1;
          queue_tail[index] <= push_entry;
          if (!push_links) begin
            queue_head[index] <= push_entry;
          end else if (pop_select[index]) begin
            queue_head[index] <= pop_successor;
          end
        end else if (pop_select[index]) begin
          if (queue_head[index] == queue_tail[index]) begin
            queue_valid[index] <= 1'b0;
          end else begin
            queue_head[index] <= pop_successor;
          end
        end
      end
    end
  end

  // links and new-flowlet flags
  generate
    for (slot = 0; slot < 64; slot = slot + 1) begin : entry_slot
      always @(posedge lane_clk) begin
        if (push_links && push_tail == slot) begin
          next_entry[6*slot+5:6*slot] <= push_entry;
        end

        if (push_valid && push_entry == slot) begin
          entry_new_flowlet[slot] <= push_new_flowlet;
        end
      end
    end
  endgenerate

  // ==========================================================================
  // Descriptor memories
  // ==========================================================================

  ilb_sram_64x64 u_memory_low (
    .clk                (lane_clk),
    .read_enable        (pop_valid),
    .read_address       (pop_entry),
    .read_data          (memory_read_data[63:0]),
    .write_enable       (stage1_valid),
    .write_address      (head_entry),
    .write_data         (stage1_descriptor[63:0]),
    .bist_active        (bist_active),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data[63:0])
  );

  ilb_sram_64x64 u_memory_high (
    .clk                (lane_clk),
    .read_enable        (pop_valid),
    .read_address       (pop_entry),
    .read_data          (memory_read_data[127:64]),
    .write_enable       (stage1_valid),
    .write_address      (head_entry),
    .write_data         (stage1_descriptor[127:64]),
    .bist_active        (bist_active),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data[127:64])
  );

  // ==========================================================================
  // Read stage and egress register
  // ==========================================================================

  reg read_stage_valid;
  reg read_stage_new_flowlet;

  always @(posedge clk) begin
    if (!reset_n) begin
      read_stage_valid <= 1'b0;
      egress_valid <= 1'b0;
    end else begin
      read_stage_valid <= pop_valid;
      egress_valid <= read_stage_valid;
    end
  end

  always @(posedge lane_clk) begin
    if (pop_valid) begin
      read_stage_new_flowlet <= entry_new_flowlet[pop_entry];
    end
  end

  // egress stage gate, opened by the read stage
  reg  egress_enable;
  wire egress_clk;

  always @(posedge clk) begin
    egress_enable <= !reset_early_n || pop_valid;
  end

  ilb_clock_gate u_egress_gate (
    .clk         (lane_clk),
    .enable      (egress_enable),
    .test_enable (scan_en),
    .gated_clk   (egress_clk)
  );

  always @(posedge egress_clk) begin
    if (!reset_n) begin
      egress_new_flowlet <= 1'b0;
    end else begin
      egress_new_flowlet <= read_stage_new_flowlet;
    end
  end

  always @(posedge egress_clk) begin
    egress_descriptor <= memory_read_data;
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  assign empty = (free_count == 7'd64) && !stage1_valid && !pop_valid && !read_stage_valid;

endmodule
