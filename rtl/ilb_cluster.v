// ============================================================================
// ilb_cluster.v: cluster top with eight port groups
// ============================================================================

module ilb_cluster (
  input           clk_core,
  input           rst_core_n,
  input           clk_cfg,
  input           rst_cfg_n,

  // lanes
  input  [15:0]   lane_valid,
  output [15:0]   lane_ready,
  input  [2047:0] lane_descriptor,
  input  [2047:0] lane_key,

  // pipes
  input  [3:0]    pipe_ready,
  input  [47:0]   pipe_occupancy,
  output [15:0]   pipe_valid,
  output [2047:0] pipe_bus,

  // register port
  input           cfg_req,
  input           cfg_write,
  input  [11:0]   cfg_address,
  input  [31:0]   cfg_write_data,
  output          cfg_ack,
  output [31:0]   cfg_read_data,

  // test
  input           scan_en,
  input  [7:0]    scan_in,
  output [7:0]    scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  wire [7:0] group_reset_n;
  wire       selector_reset_n;
  wire       scheduler_reset_n;
  wire       gather_reset_n;
  wire       regs_reset_n;
  wire       cfg_reset_n;
  wire       handshake_reset_n;

  ilb_reset u_reset (
    .clk_core          (clk_core),
    .clk_cfg           (clk_cfg),
    .rst_core_n        (rst_core_n),
    .rst_cfg_n         (rst_cfg_n),
    .group_reset_n     (group_reset_n),
    .selector_reset_n  (selector_reset_n),
    .scheduler_reset_n (scheduler_reset_n),
    .gather_reset_n    (gather_reset_n),
    .regs_reset_n      (regs_reset_n),
    .cfg_reset_n       (cfg_reset_n),
    .handshake_reset_n (handshake_reset_n)
  );

  // ==========================================================================
  // Port groups
  // ==========================================================================

  wire [15:0]   grant_used;
  wire [31:0]   grant_used_pipe;
  wire [31:0]   grant_pipe;
  wire [15:0]   queue_push_valid;
  wire [31:0]   queue_push_pipe;
  wire [15:0]   queue_pop_valid;
  wire [31:0]   queue_pop_pipe;
  wire [15:0]   egress_valid;
  wire [2047:0] egress_descriptor;
  wire [15:0]   egress_new_flowlet;
  wire [7:0]    cfgbus_select;
  wire [7:0]    cfgbus_write;
  wire [39:0]   cfgbus_address;
  wire [255:0]  cfgbus_write_data;
  wire [7:0]    cfgbus_read_valid;
  wire [255:0]  cfgbus_read_data;
  wire [31:0]   group_scan_in;
  wire [31:0]   group_scan_out;

  // Chains 0 to 3 pass through the partitions from west to east
  assign group_scan_in[3:0] = scan_in[3:0];

  ilb_port_group u_group0 (
    .clk_core           (clk_core),
    .rst_core_n         (group_reset_n[0]),
    .lane_valid         (lane_valid[1:0]),
    .lane_ready         (lane_ready[1:0]),
    .lane_descriptor    (lane_descriptor[255:0]),
    .lane_key           (lane_key[255:0]),
    .grant_pipe         (grant_pipe[3:0]),
    .grant_used         (grant_used[1:0]),
    .grant_used_pipe    (grant_used_pipe[3:0]),
    .queue_push_valid   (queue_push_valid[1:0]),
    .queue_push_pipe    (queue_push_pipe[3:0]),
    .queue_pop_valid    (queue_pop_valid[1:0]),
    .queue_pop_pipe     (queue_pop_pipe[3:0]),
    .egress_valid       (egress_valid[1:0]),
    .egress_descriptor  (egress_descriptor[255:0]),
    .egress_new_flowlet (egress_new_flowlet[1:0]),
    .cfgbus_select      (cfgbus_select[0]),
    .cfgbus_write       (cfgbus_write[0]),
    .cfgbus_address     (cfgbus_address[4:0]),
    .cfgbus_write_data  (cfgbus_write_data[31:0]),
    .cfgbus_read_valid  (cfgbus_read_valid[0]),
    .cfgbus_read_data   (cfgbus_read_data[31:0]),
    .scan_en            (scan_en),
    .scan_in            (group_scan_in[3:0]),
    .scan_out           (group_scan_out[3:0])
  );

  ilb_port_group u_group1 (
    .clk_core           (clk_core),
    .rst_core_n         (group_reset_n[1]),
    .lane_valid         (lane_valid[3:2]),
    .lane_ready         (lane_ready[3:2]),
    .lane_descriptor    (lane_descriptor[511:256]),
    .lane_key           (lane_key[511:256]),
    .grant_pipe         (grant_pipe[7:4]),
    .grant_used         (grant_used[3:2]),
    .grant_used_pipe    (grant_used_pipe[7:4]),
    .queue_push_valid   (queue_push_valid[3:2]),
    .queue_push_pipe    (queue_push_pipe[7:4]),
    .queue_pop_valid    (queue_pop_valid[3:2]),
    .queue_pop_pipe     (queue_pop_pipe[7:4]),
    .egress_valid       (egress_valid[3:2]),
    .egress_descriptor  (egress_descriptor[511:256]),
    .egress_new_flowlet (egress_new_flowlet[3:2]),
    .cfgbus_select      (cfgbus_select[1]),
    .cfgbus_write       (cfgbus_write[1]),
    .cfgbus_address     (cfgbus_address[9:5]),
    .cfgbus_write_data  (cfgbus_write_data[63:32]),
    .cfgbus_read_valid  (cfgbus_read_valid[1]),
    .cfgbus_read_data   (cfgbus_read_data[63:32]),
    .scan_en            (scan_en),
    .scan_in            (group_scan_in[7:4]),
    .scan_out           (group_scan_out[7:4])
  );

  ilb_port_group u_group2 (
    .clk_core           (clk_core),
    .rst_core_n         (group_reset_n[2]),
    .lane_valid         (lane_valid[5:4]),
    .lane_ready         (lane_ready[5:4]),
    .lane_descriptor    (lane_descriptor[767:512]),
    .lane_key           (lane_key[767:512]),
    .grant_pipe         (grant_pipe[11:8]),
    .grant_used         (grant_used[5:4]),
    .grant_used_pipe    (grant_used_pipe[11:8]),
    .queue_push_valid   (queue_push_valid[5:4]),
    .queue_push_pipe    (queue_push_pipe[11:8]),
    .queue_pop_valid    (queue_pop_valid[5:4]),
    .queue_pop_pipe     (queue_pop_pipe[11:8]),
    .egress_valid       (egress_valid[5:4]),
    .egress_descriptor  (egress_descriptor[767:512]),
    .egress_new_flowlet (egress_new_flowlet[5:4]),
    .cfgbus_select      (cfgbus_select[2]),
    .cfgbus_write       (cfgbus_write[2]),
    .cfgbus_address     (cfgbus_address[14:10]),
    .cfgbus_write_data  (cfgbus_write_data[95:64]),
    .cfgbus_read_valid  (cfgbus_read_valid[2]),
    .cfgbus_read_data   (cfgbus_read_data[95:64]),
    .scan_en            (scan_en),
    .scan_in            (group_scan_in[11:8]),
    .scan_out           (group_scan_out[11:8])
  );

  ilb_port_group u_group3 (
    .clk_core           (clk_core),
    .rst_core_n         (group_reset_n[3]),
    .lane_valid         (lane_valid[7:6]),
    .lane_ready         (lane_ready[7:6]),
    .lane_descriptor    (lane_descriptor[1023:768]),
    .lane_key           (lane_key[1023:768]),
    .grant_pipe         (grant_pipe[15:12]),
    .grant_used         (grant_used[7:6]),
    .grant_used_pipe    (grant_used_pipe[15:12]),
    .queue_push_valid   (queue_push_valid[7:6]),
    .queue_push_pipe    (queue_push_pipe[15:12]),
    .queue_pop_valid    (queue_pop_valid[7:6]),
    .queue_pop_pipe     (queue_pop_pipe[15:12]),
    .egress_valid       (egress_valid[7:6]),
    .egress_descriptor  (egress_descriptor[1023:768]),
    .egress_new_flowlet (egress_new_flowlet[7:6]),
    .cfgbus_select      (cfgbus_select[3]),
    .cfgbus_write       (cfgbus_write[3]),
    .cfgbus_address     (cfgbus_address[19:15]),
    .cfgbus_write_data  (cfgbus_write_data[127:96]),
    .cfgbus_read_valid  (cfgbus_read_valid[3]),
    .cfgbus_read_data   (cfgbus_read_data[127:96]),
    .scan_en            (scan_en),
    .scan_in            (group_scan_in[15:12]),
    .scan_out           (group_scan_out[15:12])
  );

  ilb_port_group u_group4 (
    .clk_core           (clk_core),
    .rst_core_n         (group_reset_n[4]),
    .lane_valid         (lane_valid[9:8]),
    .lane_ready         (lane_ready[9:8]),
    .lane_descriptor    (lane_descriptor[1279:1024]),
    .lane_key           (lane_key[1279:1024]),
    .grant_pipe         (grant_pipe[19:16]),
    .grant_used         (grant_used[9:8]),
    .grant_used_pipe    (grant_used_pipe[19:16]),
    .queue_push_valid   (queue_push_valid[9:8]),
    .queue_push_pipe    (queue_push_pipe[19:16]),
    .queue_pop_valid    (queue_pop_valid[9:8]),
    .queue_pop_pipe     (queue_pop_pipe[19:16]),
    .egress_valid       (egress_valid[9:8]),
    .egress_descriptor  (egress_descriptor[1279:1024]),
    .egress_new_flowlet (egress_new_flowlet[9:8]),
    .cfgbus_select      (cfgbus_select[4]),
    .cfgbus_write       (cfgbus_write[4]),
    .cfgbus_address     (cfgbus_address[24:20]),
    .cfgbus_write_data  (cfgbus_write_data[159:128]),
    .cfgbus_read_valid  (cfgbus_read_valid[4]),
    .cfgbus_read_data   (cfgbus_read_data[159:128]),
    .scan_en            (scan_en),
    .scan_in            (group_scan_in[19:16]),
    .scan_out           (group_scan_out[19:16])
  );

  ilb_port_group u_group5 (
    .clk_core           (clk_core),
    .rst_core_n         (group_reset_n[5]),
    .lane_valid         (lane_valid[11:10]),
    .lane_ready         (lane_ready[11:10]),
    .lane_descriptor    (lane_descriptor[1535:1280]),
    .lane_key           (lane_key[1535:1280]),
    .grant_pipe         (grant_pipe[23:20]),
    .grant_used         (grant_used[11:10]),
    .grant_used_pipe    (grant_used_pipe[23:20]),
    .queue_push_valid   (queue_push_valid[11:10]),
    .queue_push_pipe    (queue_push_pipe[23:20]),
    .queue_pop_valid    (queue_pop_valid[11:10]),
    .queue_pop_pipe     (queue_pop_pipe[23:20]),
    .egress_valid       (egress_valid[11:10]),
    .egress_descriptor  (egress_descriptor[1535:1280]),
    .egress_new_flowlet (egress_new_flowlet[11:10]),
    .cfgbus_select      (cfgbus_select[5]),
    .cfgbus_write       (cfgbus_write[5]),
    .cfgbus_address     (cfgbus_address[29:25]),
    .cfgbus_write_data  (cfgbus_write_data[191:160]),
    .cfgbus_read_valid  (cfgbus_read_valid[5]),
    .cfgbus_read_data   (cfgbus_read_data[191:160]),
    .scan_en            (scan_en),
    .scan_in            (group_scan_in[23:20]),
    .scan_out           (group_scan_out[23:20])
  );

  ilb_port_group u_group6 (
    .clk_core           (clk_core),
    .rst_core_n         (group_reset_n[6]),
    .lane_valid         (lane_valid[13:12]),
    .lane_ready         (lane_ready[13:12]),
    .lane_descriptor    (lane_descriptor[1791:1536]),
    .lane_key           (lane_key[1791:1536]),
    .grant_pipe         (grant_pipe[27:24]),
    .grant_used         (grant_used[13:12]),
    .grant_used_pipe    (grant_used_pipe[27:24]),
    .queue_push_valid   (queue_push_valid[13:12]),
    .queue_push_pipe    (queue_push_pipe[27:24]),
    .queue_pop_valid    (queue_pop_valid[13:12]),
    .queue_pop_pipe     (queue_pop_pipe[27:24]),
    .egress_valid       (egress_valid[13:12]),
    .egress_descriptor  (egress_descriptor[1791:1536]),
    .egress_new_flowlet (egress_new_flowlet[13:12]),
    .cfgbus_select      (cfgbus_select[6]),
    .cfgbus_write       (cfgbus_write[6]),
    .cfgbus_address     (cfgbus_address[34:30]),
    .cfgbus_write_data  (cfgbus_write_data[223:192]),
    .cfgbus_read_valid  (cfgbus_read_valid[6]),
    .cfgbus_read_data   (cfgbus_read_data[223:192]),
    .scan_en            (scan_en),
    .scan_in            (group_scan_in[27:24]),
    .scan_out           (group_scan_out[27:24])
  );

  ilb_port_group u_group7 (
    .clk_core           (clk_core),
    .rst_core_n         (group_reset_n[7]),
    .lane_valid         (lane_valid[15:14]),
    .lane_ready         (lane_ready[15:14]),
    .lane_descriptor    (lane_descriptor[2047:1792]),
    .lane_key           (lane_key[2047:1792]),
    .grant_pipe         (grant_pipe[31:28]),
    .grant_used         (grant_used[15:14]),
    .grant_used_pipe    (grant_used_pipe[31:28]),
    .queue_push_valid   (queue_push_valid[15:14]),
    .queue_push_pipe    (queue_push_pipe[31:28]),
    .queue_pop_valid    (queue_pop_valid[15:14]),
    .queue_pop_pipe     (queue_pop_pipe[31:28]),
    .egress_valid       (egress_valid[15:14]),
    .egress_descriptor  (egress_descriptor[2047:1792]),
    .egress_new_flowlet (egress_new_flowlet[15:14]),
    .cfgbus_select      (cfgbus_select[7]),
    .cfgbus_write       (cfgbus_write[7]),
    .cfgbus_address     (cfgbus_address[39:35]),
    .cfgbus_write_data  (cfgbus_write_data[255:224]),
    .cfgbus_read_valid  (cfgbus_read_valid[7]),
    .cfgbus_read_data   (cfgbus_read_data[255:224]),
    .scan_en            (scan_en),
    .scan_in            (group_scan_in[31:28]),
    .scan_out           (group_scan_out[31:28])
  );

  // Lockup latches between partitions
  // The partitions' clock trees differ in insertion delay. A latch that is
  // open while clk_core is low at each hop makes the next partition capture
  // half a cycle later, which covers that skew.
  genvar chain;
  genvar hop;
  generate
    for (chain = 0; chain < 4; chain = chain + 1) begin : gen_lockup_chain
      for (hop = 1; hop < 8; hop = hop + 1) begin : gen_lockup_hop
        ilb_lockup u_lockup (
          .clk (clk_core),
          .d   (group_scan_out[4 * (hop - 1) + chain]),
          .q   (group_scan_in[4 * hop + chain])
        );
      end
    end
  endgenerate

  // The flow stitches the top's own chains 4 to 7
  assign scan_out[3:0] = group_scan_out[31:28];
  assign scan_out[7:4] = 4'd0;

  // ==========================================================================
  // Selector and packer
  // ==========================================================================

  wire [15:0] slot_valid;
  wire [31:0] slot_pipe;
  wire [31:0] slot_number;
  wire [11:0] sent_new_count;
  wire [11:0] sent_count;

  ilb_selector u_selector (
    .clk             (clk_core),
    .reset_n         (selector_reset_n),
    .scan_en         (scan_en),
    .pipe_occupancy  (pipe_occupancy),
    .grant_used      (grant_used),
    .grant_used_pipe (grant_used_pipe),
    .sent_new_count  (sent_new_count),
    .grant_pipe      (grant_pipe)
  );

  ilb_scheduler u_scheduler (
    .clk              (clk_core),
    .reset_n          (scheduler_reset_n),
    .scan_en          (scan_en),
    .queue_push_valid (queue_push_valid),
    .queue_push_pipe  (queue_push_pipe),
    .pipe_ready       (pipe_ready),
    .queue_pop_valid  (queue_pop_valid),
    .queue_pop_pipe   (queue_pop_pipe),
    .slot_valid       (slot_valid),
    .slot_pipe        (slot_pipe),
    .slot_number      (slot_number)
  );

  ilb_gather u_gather (
    .clk                (clk_core),
    .reset_n            (gather_reset_n),
    .scan_en            (scan_en),
    .egress_valid       (egress_valid),
    .egress_descriptor  (egress_descriptor),
    .egress_new_flowlet (egress_new_flowlet),
    .slot_valid         (slot_valid),
    .slot_pipe          (slot_pipe),
    .slot_number        (slot_number),
    .pipe_valid         (pipe_valid),
    .pipe_bus           (pipe_bus),
    .sent_new_count     (sent_new_count),
    .sent_count         (sent_count)
  );

  // ==========================================================================
  // Register port and registers
  // ==========================================================================

  wire        access_valid;
  wire        access_write;
  wire [11:0] access_address;
  wire [31:0] access_write_data;
  wire        reply_valid;
  wire [31:0] reply_read_data;

  ilb_cfg_port u_cfg_port (
    .clk_cfg           (clk_cfg),
    .cfg_reset_n       (cfg_reset_n),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_address       (cfg_address),
    .cfg_write_data    (cfg_write_data),
    .cfg_ack           (cfg_ack),
    .cfg_read_data     (cfg_read_data),
    .clk_core          (clk_core),
    .core_reset_n      (regs_reset_n),
    .handshake_reset_n (handshake_reset_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .reply_valid       (reply_valid),
    .reply_read_data   (reply_read_data),
    .scan_en           (scan_en)
  );

  ilb_regs u_regs (
    .clk               (clk_core),
    .reset_n           (regs_reset_n),
    .scan_en           (scan_en),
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
    .cfgbus_read_valid (cfgbus_read_valid),
    .cfgbus_read_data  (cfgbus_read_data)
  );

endmodule
