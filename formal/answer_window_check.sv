// ============================================================================
// answer_window_check.sv: partition answers only a select of its own
// ============================================================================

module answer_window_check (
  input         rst_core_n_next,
  input  [1:0]  lane_valid_next,
  input  [3:0]  grant_pipe_next,
  input  [1:0]  queue_pop_valid_next,
  input  [3:0]  queue_pop_pipe_next,
  input         cfgbus_select_next,
  input         cfgbus_write_next,
  input  [4:0]  cfgbus_address_next,
  input  [31:0] cfgbus_write_data_next,
  input  [255:0] lane_descriptor,
  input  [255:0] lane_key
);

  // ==========================================================================
  // Clock and inputs
  // ==========================================================================

  // The clock toggles on every step of the solver, and the inputs change
  // with its falling edge only, so every flip-flop and gate latch sees them
  // settled.
  reg clk_core;
  reg        rst_core_n;
  reg [1:0]  lane_valid;
  reg [3:0]  grant_pipe;
  reg [1:0]  queue_pop_valid;
  reg [3:0]  queue_pop_pipe;
  reg        cfgbus_select;
  reg        cfgbus_write;
  reg [4:0]  cfgbus_address;
  reg [31:0] cfgbus_write_data;

  always @($global_clock) begin
    clk_core <= !clk_core;
    if (clk_core) begin
      rst_core_n        <= rst_core_n_next;
      lane_valid        <= lane_valid_next;
      grant_pipe        <= grant_pipe_next;
      queue_pop_valid   <= queue_pop_valid_next;
      queue_pop_pipe    <= queue_pop_pipe_next;
      cfgbus_select     <= cfgbus_select_next;
      cfgbus_write      <= cfgbus_write_next;
      cfgbus_address    <= cfgbus_address_next;
      cfgbus_write_data <= cfgbus_write_data_next;
    end
  end

  // ==========================================================================
  // Partition
  // ==========================================================================

  wire        cfgbus_read_valid;
  wire [31:0] cfgbus_read_data;

  ilb_port_group u_group (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .lane_valid        (lane_valid),
    .lane_ready        (),
    .lane_descriptor   (lane_descriptor),
    .lane_key          (lane_key),
    .grant_pipe        (grant_pipe),
    .grant_used        (),
    .grant_used_pipe   (),
    .queue_push_valid  (),
    .queue_push_pipe   (),
    .queue_pop_valid   (queue_pop_valid),
    .queue_pop_pipe    (queue_pop_pipe),
    .egress_valid      (),
    .egress_descriptor (),
    .egress_new_flowlet(),
    .cfgbus_select     (cfgbus_select),
    .cfgbus_write      (cfgbus_write),
    .cfgbus_address    (cfgbus_address),
    .cfgbus_write_data (cfgbus_write_data),
    .cfgbus_read_valid (cfgbus_read_valid),
    .cfgbus_read_data  (cfgbus_read_data),
    .scan_en           (1'b0),
    .scan_in           (4'd0),
    .scan_out          ()
  );

  // ==========================================================================
  // Answer window
  // ==========================================================================

  // The property holds once rst_core_n has been low at four edges in a row,
  // and from then on for every cycle, through later resets as well.
  reg [1:0] select_delay;
  reg [3:0] reset_delay;
  reg [2:0] reset_edges;
  reg       armed;

  initial begin
    reset_edges = 3'd0;
    armed = 1'b0;
  end

  always @(posedge clk_core) begin
    select_delay <= {select_delay[0], cfgbus_select};
    reset_delay  <= {reset_delay[2:0], rst_core_n};
    if (rst_core_n) begin
      reset_edges <= 3'd0;
    end else if (reset_edges != 3'd4) begin
      reset_edges <= reset_edges + 3'd1;
    end
    if (reset_edges == 3'd4) begin
      armed <= 1'b1;
    end
  end

  // An answer in cycle t needs the select of t - 2 and rst_core_n high in
  // t - 3 and t - 4, as the two reset stages of the partition carry it.
  always @(*) begin
    if (armed) begin
      assert (!cfgbus_read_valid || (select_delay[1] && reset_delay[2] && reset_delay[3]));
    end
  end

endmodule
