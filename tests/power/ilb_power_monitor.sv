// ============================================================================
// ilb_power_monitor.sv: register file enables against their accesses
// ============================================================================

`timescale 1ns / 1ps

module ilb_power_monitor (
  input       clk,
  input       lane_clk,
  input [3:0] table_read_enable,
  input [3:0] table_write_enable,
  input [1:0] buffer_read_enable,
  input [1:0] buffer_write_enable,
  input       stage2_valid,
  input [1:0] stage2_bank,
  input       stage3_valid,
  input [1:0] stage3_bank,
  input       forwarded,
  input       init_active,
  input       write_pending,
  input [1:0] write_bank,
  input       stage1_valid,
  input       pop_valid,
  input       pop_queue_valid,
  input       read_stage_valid,
  input       lane_idle,
  input       bist_active,
  input       bist_table_read_enable,
  input       bist_table_write_enable,
  input       bist_buffer_read_enable,
  input       bist_buffer_write_enable
);

  // ==========================================================================
  // Cycle count and window
  // ==========================================================================

  real    window_from_ns = -1.0;
  real    window_to_ns = -1.0;
  longint cycle = 0;
  longint window_cycles = 0;

  initial begin
    void'($value$plusargs("window_from_ns=%f", window_from_ns));
    void'($value$plusargs("window_to_ns=%f", window_to_ns));
  end

  function automatic bit in_window();
    return ($realtime / 1ns >= window_from_ns) && ($realtime / 1ns < window_to_ns);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_window()) window_cycles <= window_cycles + 1;
  end

  // ==========================================================================
  // Counts, macros 0-3 table banks, 4-5 buffer halves
  // ==========================================================================

  longint reads [0:5];
  longint writes [0:5];
  longint window_reads [0:5];
  longint window_writes [0:5];
  longint bist_reads [0:5];
  longint bist_writes [0:5];
  longint reads_used = 0;
  longint reads_forwarded = 0;
  longint reads_unused = 0;
  longint reads_unowned = 0;
  longint writes_unowned = 0;
  longint idle_enables = 0;
  longint pending_read_cycle [0:5];

  initial begin
    for (int index = 0; index < 6; index++) begin
      reads[index] = 0;
      writes[index] = 0;
      window_reads[index] = 0;
      window_writes[index] = 0;
      bist_reads[index] = 0;
      bist_writes[index] = 0;
      pending_read_cycle[index] = -1;
    end
  end

  // ==========================================================================
  // Checks at every edge of the macros' clock
  // ==========================================================================

  // Signals are sampled before the edge, as the macros see them. A read is
  // used when the register behind the macro loads its data at the next edge
  // (stage 4 for a table bank, the egress stage for the buffer). A table read
  // whose set has a younger word in flight is performed but its data is
  // replaced by that word; it is counted apart.
  always @(posedge lane_clk) begin
    logic [5:0] read_enable;
    logic [5:0] write_enable;
    read_enable = {buffer_read_enable, table_read_enable};
    write_enable = {buffer_write_enable, table_write_enable};

    // reads of the previous cycle meet their consumers
    for (int index = 0; index < 6; index++) begin
      if (pending_read_cycle[index] >= 0) begin
        if (pending_read_cycle[index] == cycle - 1 && index < 4 && stage3_valid && stage3_bank == index[1:0]) begin
          if (forwarded) reads_forwarded++;
          else reads_used++;
        end else if (pending_read_cycle[index] == cycle - 1 && index >= 4 && read_stage_valid) begin
          reads_used++;
        end else begin
          reads_unused++;
          $display("POWER SRAM unused read: %m macro %0d cycle %0d", index, pending_read_cycle[index]);
        end
        pending_read_cycle[index] = -1;
      end
    end

    for (int index = 0; index < 6; index++) begin
      if (read_enable[index]) begin
        reads[index]++;
        if (in_window()) window_reads[index]++;
        if (bist_active) begin
          bist_reads[index]++;
          if (!(index < 4 ? bist_table_read_enable : bist_buffer_read_enable)) reads_unowned++;
        end else if (index < 4 ? !(stage2_valid && stage2_bank == index[1:0]) : !(pop_valid && pop_queue_valid)) begin
          reads_unowned++;
          $display("POWER SRAM read without access: %m macro %0d cycle %0d", index, cycle);
        end else begin
          pending_read_cycle[index] = cycle;
        end
      end

      if (write_enable[index]) begin
        writes[index]++;
        if (in_window()) window_writes[index]++;
        if (bist_active) begin
          bist_writes[index]++;
          if (!(index < 4 ? bist_table_write_enable : bist_buffer_write_enable)) writes_unowned++;
        end else if (index < 4 ? !(init_active || (write_pending && write_bank == index[1:0])) : !stage1_valid) begin
          writes_unowned++;
          $display("POWER SRAM write without access: %m macro %0d cycle %0d", index, cycle);
        end
      end
    end

    if ((|read_enable || |write_enable) && lane_idle && !init_active && !bist_active) begin
      idle_enables++;
      $display("POWER SRAM enable in an idle lane: %m cycle %0d", cycle);
    end
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  final begin
    for (int index = 0; index < 6; index++) begin
      $display("POWER SRAM %m macro %0d reads %0d writes %0d bist_reads %0d bist_writes %0d window_reads %0d window_writes %0d window_cycles %0d cycles %0d",
               index, reads[index], writes[index], bist_reads[index], bist_writes[index],
               window_reads[index], window_writes[index], window_cycles, cycle);
    end
    $display("POWER SRAM_CHECK %m used %0d forwarded %0d unused %0d unowned_reads %0d unowned_writes %0d idle_enables %0d",
             reads_used, reads_forwarded, reads_unused, reads_unowned, writes_unowned, idle_enables);
  end

endmodule
