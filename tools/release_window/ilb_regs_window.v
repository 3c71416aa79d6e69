// ============================================================================
// ilb_regs_window.v: register block between its port and the partitions
// ============================================================================

module ilb_regs_window (
  input          clk,
  input          reset_n,
  input          scan_en,
  input          access_offered,
  input          access_write,
  input  [11:0]  access_address,
  input  [31:0]  access_write_data,
  output         reply_valid,
  output [31:0]  reply_read_data,
  input  [11:0]  sent_count,
  output [7:0]   cfgbus_select,
  output [7:0]   cfgbus_write,
  output [39:0]  cfgbus_address,
  output [255:0] cfgbus_write_data,
  input  [7:0]   answer_allowed,
  input  [255:0] cfgbus_read_data
);

  // The reset, the access and the answers reach the block from flip-flops,
  // as in the top, where regs_reset_n, issue_valid and read_valid are
  // registers. Inputs of the job that fed a clock gate straight from a port
  // could race its latch at the clock edge, which no register of the top
  // does.
  reg block_reset_n;

  always @(posedge clk) begin
    block_reset_n <= reset_n;
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  // An access is issued only out of reset, never in two cycles in a row, and
  // not while the last one waits for its reply, as ilb_cfg_port issues them.
  // access_offered picks which of those cycles carry one.
  reg access_valid;
  reg reply_wait;

  always @(posedge clk) begin
    if (!block_reset_n) begin
      access_valid <= 1'b0;
      reply_wait   <= 1'b0;
    end else begin
      access_valid <= access_offered & ~access_valid & ~reply_wait;
      reply_wait   <= (access_valid | reply_wait) & ~reply_valid;
    end
  end

  // ==========================================================================
  // Partitions
  // ==========================================================================

  // A partition may answer two cycles after its select at the pins, and at
  // no other time. Its reset stages run two cycles behind group_reset_n,
  // which ilb_reset sends two cycles before regs_reset_n, so a reset of this
  // block in either of the last two cycles drops the answer as well.
  // answer_allowed picks which of the answers that remain come.
  reg [7:0] select_delay1;
  reg [7:0] select_delay2;
  reg       reset_delay1;
  reg       reset_delay2;
  reg [7:0] answer_chosen;

  always @(posedge clk) begin
    select_delay1 <= cfgbus_select;
    select_delay2 <= select_delay1;
    reset_delay1  <= block_reset_n;
    reset_delay2  <= reset_delay1;
    answer_chosen <= answer_allowed;
  end

  wire [7:0] answer_valid = answer_chosen & select_delay2 & {8{reset_delay1 & reset_delay2}};

  // ==========================================================================
  // Register block
  // ==========================================================================

  ilb_regs u_regs (
    .clk               (clk),
    .reset_n           (block_reset_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .reply_valid       (reply_valid),
    .reply_read_data   (reply_read_data),
    .sent_count        (sent_count),
    .cfgbus_select     (cfgbus_select),
    .cfgbus_write      (cfgbus_write),
    .cfgbus_address    (cfgbus_address),
    .cfgbus_write_data (cfgbus_write_data),
    .cfgbus_read_valid (answer_valid),
    .cfgbus_read_data  (cfgbus_read_data)
  );

endmodule
