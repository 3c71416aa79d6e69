// ============================================================================
// scan_shift_tb.sv: shift a pattern through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int MAX_CHAINS = 8;
  localparam real SHIFT_PERIOD = 10.0;
  localparam int TAIL = 64;

  logic                  clk = 1'b0;
  logic                  scan_en = 1'b1;
  logic [MAX_CHAINS-1:0] scan_in = 'x;
  wire  [MAX_CHAINS-1:0] scan_out;

  int chains;
  int length [MAX_CHAINS];
  int invert [MAX_CHAINS];
  int errors [MAX_CHAINS];
  int early [MAX_CHAINS];
  int checked [MAX_CHAINS];
  bit pattern [MAX_CHAINS][$];

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Device
  // ==========================================================================

  // Functional inputs are held low and the resets asserted, so that nothing
  // but the shift path moves.
`ifdef SCAN_CLUSTER
  ilb_cluster dut (
    .clk_core        (clk),
    .clk_cfg         (clk),
    .rst_core_n      (1'b0),
    .rst_cfg_n       (1'b0),
    .lane_valid      ('0),
    .lane_ready      (),
    .lane_descriptor ('0),
    .lane_key        ('0),
    .pipe_ready      ('0),
    .pipe_occupancy  ('0),
    .pipe_valid      (),
    .pipe_bus        (),
    .cfg_req         (1'b0),
    .cfg_write       (1'b0),
    .cfg_address     ('0),
    .cfg_write_data  ('0),
    .cfg_ack         (),
    .cfg_read_data   (),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0])
  );
`else
  ilb_port_group dut (
    .clk_core          (clk),
    .rst_core_n        (1'b0),
    .lane_valid        ('0),
    .lane_ready        (),
    .lane_descriptor   ('0),
    .lane_key          ('0),
    .grant_pipe        ('0),
    .grant_used        (),
    .grant_used_pipe   (),
    .queue_push_valid  (),
    .queue_push_pipe   (),
    .queue_pop_valid   ('0),
    .queue_pop_pipe    ('0),
    .egress_valid      (),
    .egress_descriptor (),
    .egress_new_flowlet(),
    .cfgbus_select     (1'b0),
    .cfgbus_write      (1'b0),
    .cfgbus_address    ('0),
    .cfgbus_write_data ('0),
    .cfgbus_read_valid (),
    .cfgbus_read_data  (),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
  );
  assign scan_out[MAX_CHAINS-1:4] = '0;
`endif

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Every chain takes random bits for its own length plus a tail, and each
  // bit must leave exactly its length of edges later. The flip-flops start
  // unknown, so a chain that is short by n edges shows a known bit n cycles
  // early and a long one shows X where a bit is due.
  initial begin
    int cycles;
    int failed;

    if (!$value$plusargs("chains=%d", chains)) begin
      $fatal(1, "SCAN FAIL no +chains given");
    end
    cycles = 0;
    for (int chain = 0; chain < chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "SCAN FAIL no length or polarity for chain %0d", chain);
      end
      if (2 * length[chain] + TAIL > cycles) begin
        cycles = 2 * length[chain] + TAIL;
      end
    end
    for (int chain = 0; chain < chains; chain++) begin
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        pattern[chain].push_back(1'($urandom));
      end
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < chains; chain++) begin
        logic expected;
        scan_in[chain] = pattern[chain][cycle];
        if (cycle < length[chain]) begin
          if (scan_out[chain] !== 1'bx) begin
            early[chain]++;
            if (early[chain] <= 4) begin
              $display("chain %0d: known value %b at cycle %0d, before its length %0d",
                       chain, scan_out[chain], cycle, length[chain]);
            end
          end
          continue;
        end
        expected = pattern[chain][cycle - length[chain]] ^ invert[chain][0];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (errors[chain] <= 4) begin
            $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < chains; chain++) begin
      if (errors[chain] == 0 && early[chain] == 0) begin
        $display("SCAN PASS chain %0d length %0d polarity %s bits %0d", chain, length[chain],
                 invert[chain] ? "inverted" : "true", checked[chain]);
      end else begin
        $display("SCAN FAIL chain %0d length %0d errors %0d of %0d bits, %0d known before its length",
                 chain, length[chain], errors[chain], checked[chain], early[chain]);
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN FAIL %0d of %0d chains", failed, chains);
    end else begin
      $display("SCAN PASS %0d chains, %0d shift cycles", chains, cycles);
    end
    $finish;
  end

endmodule
