// ============================================================================
// ilb_cfg_port.v: register port handshake between clk_cfg and clk_core
// ============================================================================

module ilb_cfg_port (
  // clk_cfg side
  input             clk_cfg,
  input             cfg_reset_n,
  input             cfg_req,
  input             cfg_write,
  input      [11:0] cfg_address,
  input      [31:0] cfg_write_data,
  output            cfg_ack,
  output     [31:0] cfg_read_data,

  // clk_core side
  input             clk_core,
  input             core_reset_n,
  input             handshake_reset_n,
  output            access_valid,
  output            access_write,
  output     [11:0] access_address,
  output     [31:0] access_write_data,
  input             reply_valid,
  input      [31:0] reply_read_data,

  // test
  input             scan_en
);

  // Cycles from the end of the core reset until the first access is issued.
  // The partitions clear their tables in the 128 cycles that follow their own
  // reset, which ends on the same edge.
  localparam [7:0] INIT_WAIT = 8'd144;

  // ==========================================================================
  // clk_cfg side
  // ==========================================================================

  reg        request_in;
  reg        request_held;
  reg        held_write;
  reg [11:0] held_address;
  reg [31:0] held_write_data;
  reg        ack_out;
  reg [31:0] read_data_out;
  wire       ack_synced;
  wire       request_synced;
  reg        core_ack;
  reg [31:0] core_read_data;

  // held gate
  // The held command and the read data move only while a request is open.
  wire held_clock_enable = request_in || request_held || !cfg_reset_n;
  wire held_clk;

  ilb_clock_gate u_held_gate (
    .clk         (clk_cfg),
    .enable      (held_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  // pin register
  always @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      request_in <= 1'b0;
    end else begin
      request_in <= cfg_req;
    end
  end

  // request to the core
  always @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      request_held <= 1'b0;
    end else if (!request_held && !ack_out && request_in && !ack_synced) begin
      request_held <= 1'b1;
    end else if (request_held && ack_synced) begin
      request_held <= 1'b0;
    end
  end

  // The host holds the command while cfg_req is high, so it is taken from the
  // pins on the edge that raises the request.
  always @(posedge held_clk) begin
    if (!request_held && !ack_out && request_in && !ack_synced) begin
      held_write      <= cfg_write;
      held_address    <= cfg_address;
      held_write_data <= cfg_write_data;
    end
  end

  // acknowledge to the host
  always @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      ack_out <= 1'b0;
    end else if (request_held && ack_synced && request_in) begin
      ack_out <= 1'b1;
    end else if (ack_out && !request_in) begin
      ack_out <= 1'b0;
    end
  end

  // Read data crosses as held data, qualified by the acknowledge synchronizer.
  always @(posedge held_clk) begin
    if (!cfg_reset_n) begin
      read_data_out <= 32'd0;
    end else if (request_held && ack_synced) begin
      read_data_out <= core_read_data;
    end
  end

  assign cfg_ack       = ack_out;
  assign cfg_read_data = read_data_out;

  // ==========================================================================
  // Crossings
  // ==========================================================================

  ilb_sync #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk   (clk_core),
    .rst_n (handshake_reset_n),
    .d     (request_held),
    .q     (request_synced)
  );

  ilb_sync #(.RESET_VALUE(1'b0)) u_ack_sync (
    .clk   (clk_cfg),
    .rst_n (cfg_reset_n),
    .d     (core_ack),
    .q     (ack_synced)
  );

  // ==========================================================================
  // clk_core side
  // ==========================================================================

  reg        pending;
  reg        issued;
  reg        command_write;
  reg [11:0] command_address;
  reg [31:0] command_write_data;
  reg        in_flight;
  reg [7:0]  wait_count;
  reg        core_ready;
  reg        issue_valid;
  reg        issue_write;
  reg [11:0] issue_address;
  reg [31:0] issue_write_data;

  wire accept = request_synced && !pending && !core_ack;
  wire issue  = pending && !issued && core_ready && !in_flight;
  wire finish = pending && issued && reply_valid;

  // command gate
  // Open from the synchronized request to the acknowledge, through the wait
  // after a core reset, and in the reset of each of its registers.
  wire command_clock_enable = request_synced || pending || core_ack || in_flight || issue_valid || !core_ready ||
                              !core_reset_n || !handshake_reset_n;
  wire command_clk;

  ilb_clock_gate u_command_gate (
    .clk         (clk_core),
    .enable      (command_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  // wait for the core reset and the table initialization
  always @(posedge command_clk) begin
    if (!core_reset_n) begin
      wait_count <= 8'd0;
    end else if (!core_ready) begin
      wait_count <= wait_count + 8'd1;
    end
  end

  always @(posedge clk_core) begin
    if (!core_reset_n) begin
      core_ready <= 1'b0;
    end else if (!core_ready) begin
      core_ready <= (wait_count == INIT_WAIT - 8'd1);
    end
  end

  // The command crosses as held data, qualified by the request synchronizer.
  always @(posedge command_clk) begin
    if (accept) begin
      command_write      <= held_write;
      command_address    <= held_address;
      command_write_data <= held_write_data;
    end
  end

  // Handshake state. A core reset clears the access in flight but not this
  // state, so an access cut off by a core reset is issued again once the core
  // is ready.
  always @(posedge clk_core) begin
    if (!handshake_reset_n) begin
      pending <= 1'b0;
    end else if (accept) begin
      pending <= 1'b1;
    end else if (finish) begin
      pending <= 1'b0;
    end
  end

  always @(posedge command_clk) begin
    if (!handshake_reset_n) begin
      issued <= 1'b0;
    end else if (issue) begin
      issued <= 1'b1;
    end else if (finish || !core_ready) begin
      issued <= 1'b0;
    end
  end

  // acknowledge to the clk_cfg side
  always @(posedge clk_core) begin
    if (!handshake_reset_n) begin
      core_ack <= 1'b0;
    end else if (finish) begin
      core_ack <= 1'b1;
    end else if (core_ack && !request_synced) begin
      core_ack <= 1'b0;
    end
  end

  // held read data
  always @(posedge command_clk) begin
    if (!handshake_reset_n) begin
      core_read_data <= 32'd0;
    end else if (finish) begin
      core_read_data <= reply_read_data;
    end
  end

  // One access at a time reaches the register file. in_flight is cleared by
  // the core reset, which also discards the reply, and otherwise by the reply,
  // which a register port reset leaves to arrive unused.
  always @(posedge clk_core) begin
    if (!core_reset_n) begin
      in_flight   <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
      if (issue) begin
        in_flight <= 1'b1;
      end else if (reply_valid) begin
        in_flight <= 1'b0;
      end
    end
  end

  // access to the register file
  always @(posedge command_clk) begin
    if (issue) begin
      issue_write      <= command_write;
      issue_address    <= command_address;
      issue_write_data <= command_write_data;
    end
  end

  assign access_valid      = issue_valid;
  assign access_write      = issue_write;
  assign access_address    = issue_address;
  assign access_write_data = issue_write_data;

endmodule
