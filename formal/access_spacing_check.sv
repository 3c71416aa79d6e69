// ============================================================================
// access_spacing_check.sv: register port issues one access at a time
// ============================================================================

module access_spacing_check (
  input         cfg_req_next,
  input         cfg_write_next,
  input  [11:0] cfg_address_next,
  input  [31:0] cfg_write_data_next,
  input         cfg_reset_n_next,
  input         core_reset_n_next,
  input         handshake_reset_n_next,
  input         reply_valid_next,
  input  [31:0] reply_read_data_next,
  input         clk_cfg_next
);

  // ==========================================================================
  // Clocks and inputs
  // ==========================================================================

  // clk_core toggles on every step and the core side's inputs change with
  // its falling edge. clk_cfg is free, so the cfg side may run at any rate.
  reg        clk_core;
  reg        clk_cfg;
  reg        cfg_req;
  reg        cfg_write;
  reg [11:0] cfg_address;
  reg [31:0] cfg_write_data;
  reg        cfg_reset_n;
  reg        core_reset_n;
  reg        handshake_reset_n;
  reg        reply_valid;
  reg [31:0] reply_read_data;

  always @($global_clock) begin
    clk_core <= !clk_core;
    clk_cfg  <= clk_cfg_next;
    cfg_req        <= cfg_req_next;
    cfg_write      <= cfg_write_next;
    cfg_address    <= cfg_address_next;
    cfg_write_data <= cfg_write_data_next;
    cfg_reset_n    <= cfg_reset_n_next;
    if (clk_core) begin
      core_reset_n      <= core_reset_n_next;
      handshake_reset_n <= handshake_reset_n_next;
      reply_valid       <= reply_valid_next;
      reply_read_data   <= reply_read_data_next;
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  wire access_valid;

  ilb_cfg_port u_port (
    .clk_cfg           (clk_cfg),
    .cfg_reset_n       (cfg_reset_n),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_address       (cfg_address),
    .cfg_write_data    (cfg_write_data),
    .cfg_ack           (),
    .cfg_read_data     (),
    .clk_core          (clk_core),
    .core_reset_n      (core_reset_n),
    .handshake_reset_n (handshake_reset_n),
    .access_valid      (access_valid),
    .access_write      (),
    .access_address    (),
    .access_write_data (),
    .reply_valid       (reply_valid),
    .reply_read_data   (reply_read_data),
    .scan_en           (1'b0)
  );

  // ==========================================================================
  // Access spacing
  // ==========================================================================

  // The same registers as the window of the register block comparison, on
  // core_reset_n, which the top also gives the register block. The property
  // holds once core_reset_n has been low at two edges in a row.
  reg       reset_before;
  reg       access_before;
  reg       reply_wait;
  reg       reply_wait_before;
  reg [1:0] reset_edges;
  reg       armed;

  initial begin
    reset_edges = 2'd0;
    armed = 1'b0;
  end

  always @(posedge clk_core) begin
    reset_before <= core_reset_n;
    if (!core_reset_n) begin
      access_before     <= 1'b0;
      reply_wait        <= 1'b0;
      reply_wait_before <= 1'b0;
    end else begin
      access_before     <= access_valid;
      reply_wait        <= (access_valid | reply_wait) & ~reply_valid;
      reply_wait_before <= reply_wait;
    end
    if (core_reset_n) begin
      reset_edges <= 2'd0;
    end else if (reset_edges != 2'd2) begin
      reset_edges <= reset_edges + 2'd1;
    end
    if (reset_edges == 2'd2) begin
      armed <= 1'b1;
    end
  end

  always @(*) begin
    if (armed) begin
      assert (!access_valid || (reset_before && !access_before && !reply_wait_before));
    end
  end

endmodule
