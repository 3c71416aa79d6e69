// ============================================================================
// ilb_regs.v: cluster registers and partition register bus
// ============================================================================

module ilb_regs (
  input              clk,
  input              reset_n,
  input              scan_en,

  // access from the register port
  input              access_valid,
  input              access_write,
  input      [11:0]  access_address,
  input      [31:0]  access_write_data,
  output             reply_valid,
  output     [31:0]  reply_read_data,

  // descriptors per pipe on the pipe buses
  input      [11:0]  sent_count,

  // register bus, one copy for each partition
  output     [7:0]   cfgbus_select,
  output     [7:0]   cfgbus_write,
  output     [39:0]  cfgbus_address,
  output     [255:0] cfgbus_write_data,
  input      [7:0]   cfgbus_read_valid,
  input      [255:0] cfgbus_read_data
);

  localparam [31:0] ID_VALUE       = 32'h494C4201;
  localparam [12:0] GAP_RESET      = 13'h0100;
  localparam [3:0]  TICK_RESET     = 4'h8;
  localparam [4:0]  OFFSET_GAP     = 5'h02;
  localparam [4:0]  OFFSET_TICK    = 5'h03;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  wire [4:0] group_offset   = access_address[4:0];
  wire [2:0] group_number   = access_address[7:5];
  wire       top_space      = (access_address[11:8] == 4'h0);
  wire       group_space    = (access_address[11:8] == 4'h1);
  wire       copy_offset    = (group_offset == OFFSET_GAP) || (group_offset == OFFSET_TICK);
  wire       address_gap    = top_space && (access_address[7:0] == 8'h01);
  wire       address_tick   = top_space && (access_address[7:0] == 8'h02);
  wire       address_sent   = top_space && (access_address[7:3] == 5'b00010);
  wire [1:0] sent_pipe      = access_address[2:1];
  wire       sent_high      = access_address[0];

  wire       write_gap      = access_valid && access_write && address_gap;
  wire       write_tick     = access_valid && access_write && address_tick;
  wire       broadcast      = write_gap || write_tick;
  wire       group_access   = access_valid && group_space && !(access_write && copy_offset);
  wire       bus_start      = broadcast || group_access;
  wire       local_reply    = access_valid && !bus_start;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // An access moves the registers from its issue until the cycle after its
  // reply, and a partition answers inside bus_waiting. The SENT totals move
  // only with a count.
  reg  bus_waiting;
  reg  reply_out;
  reg  [11:0] sent_count_in;
  wire access_clock_enable = access_valid || bus_waiting || reply_out || !reset_n;
  wire stage_clock_enable  = access_valid || bus_waiting || !reset_n;
  wire count_clock_enable  = (sent_count_in != 12'd0) || !reset_n;
  wire access_clk;
  wire count_clk;
  wire [7:0] stage_clk;

  ilb_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  ilb_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // ==========================================================================
  // Top registers
  // ==========================================================================

  reg [12:0] gap;
  reg [3:0]  tick_shift;
  reg [31:0] scratch;
  reg [31:0] snapshot;
  reg [255:0] sent_total;

  always @(posedge access_clk) begin
    if (!reset_n) begin
      gap        <= GAP_RESET;
      tick_shift <= TICK_RESET;
      scratch    <= 32'd0;
    end else if (access_valid && access_write && top_space) begin
      if (access_address[7:0] == 8'h01) begin
        gap <= access_write_data[12:0];
      end
      if (access_address[7:0] == 8'h02) begin
        tick_shift <= access_write_data[3:0];
      end
      if (access_address[7:0] == 8'h03) begin
        scratch <= access_write_data;
      end
    end
  end

  // SENT counters
  always @(posedge clk) begin
    if (!reset_n) begin
      sent_count_in <= 12'd0;
    end else begin
      sent_count_in <= sent_count;
    end
  end

  genvar pipe;
  generate
    for (pipe = 0; pipe < 4; pipe = pipe + 1) begin : sent
      always @(posedge count_clk) begin
        if (!reset_n) begin
          sent_total[64*pipe +: 64] <= 64'd0;
        end else begin
          sent_total[64*pipe +: 64] <= sent_total[64*pipe +: 64] + {61'd0, sent_count_in[3*pipe +: 3]};
        end
      end
    end
  endgenerate

  // snapshot of the high half
  always @(posedge access_clk) begin
    if (!reset_n) begin
      snapshot <= 32'd0;
    end else if (access_valid && !access_write && address_sent && !sent_high) begin
      snapshot <= sent_total[64*sent_pipe+32 +: 32];
    end
  end

  // local read data
  reg [31:0] local_read_data;

  always @(*) begin
    local_read_data = 32'd0;
    if (!access_write && top_space) begin
      case (access_address[7:0])
        8'h00:   local_read_data = ID_VALUE;
        8'h01:   local_read_data = {19'd0, gap};
        8'h02:   local_read_data = {28'd0, tick_shift};
        8'h03:   local_read_data = scratch;
        default: local_read_data = 32'd0;
      endcase
      if (address_sent) begin
        local_read_data = sent_high ? snapshot : sent_total[64*sent_pipe +: 32];
      end
    end
  end

  // ==========================================================================
  // Register bus out
  // ==========================================================================

  // Stage 0 sits here at the west end, stage 1 is shared, and stage 2 has one
  // copy beside each partition, which is up to 800 um away.
  reg [7:0]  select_stage0;
  reg        write_stage0;
  reg [4:0]  address_stage0;
  reg [31:0] data_stage0;
  reg [7:0]  select_stage1;
  reg        write_stage1;
  reg [4:0]  address_stage1;
  reg [31:0] data_stage1;

  wire [7:0] start_select = broadcast ? 8'hFF : (8'd1 << group_number);

  always @(posedge access_clk) begin
    if (!reset_n) begin
      select_stage0 <= 8'd0;
      select_stage1 <= 8'd0;
    end else begin
      select_stage0 <= bus_start ? start_select : 8'd0;
      select_stage1 <= select_stage0;
    end
  end

  // stage 0 command
  always @(posedge access_clk) begin
    if (bus_start) begin
      write_stage0 <= access_write;
      if (write_gap) begin
        address_stage0 <= OFFSET_GAP;
        data_stage0    <= {19'd0, access_write_data[12:0]};
      end else if (write_tick) begin
        address_stage0 <= OFFSET_TICK;
        data_stage0    <= {28'd0, access_write_data[3:0]};
      end else begin
        address_stage0 <= group_offset;
        data_stage0    <= access_write_data;
      end
    end
  end

  // stage 1 command
  always @(posedge access_clk) begin
    if (select_stage0 != 8'd0) begin
      write_stage1   <= write_stage0;
      address_stage1 <= address_stage0;
      data_stage1    <= data_stage0;
    end
  end

  // Stage 2 and return stage 1 stand beside each partition, each copy under
  // a gate of its own.
  genvar group;
  generate
    for (group = 0; group < 8; group = group + 1) begin : bus_out
      ilb_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (stage_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (stage_clk[group])
      );

      reg        select_stage2;
      reg        write_stage2;
      reg [4:0]  address_stage2;
      reg [31:0] data_stage2;

      always @(posedge stage_clk[group]) begin
        if (!reset_n) begin
          select_stage2 <= 1'b0;
        end else begin
          select_stage2 <= select_stage1[group];
        end
      end

      always @(posedge stage_clk[group]) begin
        if (select_stage1[group]) begin
          write_stage2   <= write_stage1;
          address_stage2 <= address_stage1;
          data_stage2    <= data_stage1;
        end
      end

      assign cfgbus_select[group]              = select_stage2;
      assign cfgbus_write[group]               = write_stage2;
      assign cfgbus_address[5*group +: 5]      = address_stage2;
      assign cfgbus_write_data[32*group +: 32] = data_stage2;
    end
  endgenerate

  // ==========================================================================
  // Register bus return
  // ==========================================================================

  // Each partition's answer is registered beside it, then OR-ed in halves
  // and OR-ed again here. Read data is forced to zero without a valid, so
  // the OR needs no select.
  wire [7:0]   answer_valid;
  wire [255:0] answer_data;
  reg [7:0]  return_valid2;
  reg [31:0] return_data2_west;
  reg [31:0] return_data2_east;
  reg [7:0]  return_valid3;
  reg [31:0] return_data3;

  always @(posedge access_clk) begin
    if (!reset_n) begin
      return_valid2 <= 8'd0;
      return_valid3 <= 8'd0;
    end else begin
      return_valid2 <= answer_valid;
      return_valid3 <= return_valid2;
    end
  end

  generate
    for (group = 0; group < 8; group = group + 1) begin : bus_return
      reg        return_valid1;
      reg [31:0] return_data1;

      always @(posedge stage_clk[group]) begin
        if (!reset_n) begin
          return_valid1 <= 1'b0;
        end else begin
          return_valid1 <= cfgbus_read_valid[group];
        end
      end

      always @(posedge stage_clk[group]) begin
        return_data1 <= cfgbus_read_valid[group] ? cfgbus_read_data[32*group +: 32] : 32'd0;
      end

      assign answer_valid[group]         = return_valid1;
      assign answer_data[32*group +: 32] = return_data1;
    end
  endgenerate

  always @(posedge access_clk) begin
    return_data2_west <= answer_data[31:0] | answer_data[63:32] | answer_data[95:64] | answer_data[127:96];
    return_data2_east <= answer_data[159:128] | answer_data[191:160] | answer_data[223:192] | answer_data[255:224];
    return_data3      <= return_data2_west | return_data2_east;
  end

  // ==========================================================================
  // Reply
  // ==========================================================================

  reg [7:0]  expected;
  reg [7:0]  answered;
  reg [31:0] reply_data_out;

  wire [7:0] answered_now = answered | return_valid3;
  wire       bus_done     = bus_waiting && (answered_now == expected);

  always @(posedge clk) begin
    if (!reset_n) begin
      bus_waiting <= 1'b0;
    end else if (bus_start) begin
      bus_waiting <= 1'b1;
    end else if (bus_done) begin
      bus_waiting <= 1'b0;
    end
  end

  always @(posedge access_clk) begin
    if (!reset_n) begin
      expected    <= 8'd0;
      answered    <= 8'd0;
    end else if (bus_start) begin
      expected    <= start_select;
      answered    <= 8'd0;
    end else if (bus_done) begin
      answered    <= 8'd0;
    end else if (bus_waiting) begin
      answered    <= answered_now;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      reply_out <= 1'b0;
    end else begin
      reply_out <= local_reply || bus_done;
    end
  end

  always @(posedge access_clk) begin
    if (!reset_n) begin
      reply_data_out <= 32'd0;
    end else begin
      if (local_reply) begin
        reply_data_out <= local_read_data;
      end else if (bus_done) begin
        reply_data_out <= return_data3;
      end
    end
  end

  assign reply_valid     = reply_out;
  assign reply_read_data = reply_data_out;

endmodule
