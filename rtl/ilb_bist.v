// ============================================================================
// ilb_bist.v: March C- memory BIST controller
// ============================================================================

module ilb_bist #(
  parameter LANES = 2
) (
  input                    clk,
  input                    reset_n,

  // BIST_CONTROL access
  input                    control_write,
  input  [31:0]            control_write_data,
  output [31:0]            control_value,
  output [31:0]            status_value,

  // drain condition
  input  [LANES-1:0]       lane_idle,

  // memory control, shared by every memory
  output reg               bist_hold,
  output reg               bist_active,
  output reg               table_read_enable,
  output reg               buffer_read_enable,
  output reg [6:0]         read_address,
  output reg               table_write_enable,
  output reg               buffer_write_enable,
  output reg [6:0]         write_address,
  output reg               pattern,
  output     [6*LANES-1:0] inject,
  output reg               compare_table,
  output reg               compare_buffer,
  output reg               expected,
  input  [6*LANES-1:0]     mismatch,

  // clock enable
  output                   busy
);

  localparam STATE_IDLE    = 2'd0;
  localparam STATE_WAITING = 2'd1;
  localparam STATE_RUNNING = 2'd2;

  // March C- elements
  localparam ELEMENT_UP_W0      = 3'd0;
  localparam ELEMENT_UP_R0_W1   = 3'd1;
  localparam ELEMENT_UP_R1_W0   = 3'd2;
  localparam ELEMENT_DOWN_R0_W1 = 3'd3;
  localparam ELEMENT_DOWN_R1_W0 = 3'd4;
  localparam ELEMENT_UP_R0      = 3'd5;
  localparam ELEMENT_FINISH     = 3'd6;

  reg [1:0]         state;
  reg               start;
  reg               inject_enable;
  reg [3:0]         inject_memory;
  reg               done;
  reg [6*LANES-1:0] fail_memory;
  reg [2:0]         element;
  reg [7:0]         step;

  // ==========================================================================
  // Register view
  // ==========================================================================

  wire start_request = control_write && control_write_data[0] && (state == STATE_IDLE);

  assign control_value = {20'd0, inject_memory, 3'd0, inject_enable, 3'd0, start};
  // Failures gather while the test runs and show only once it is done.
  wire [6*LANES-1:0] fail_reported = done ? fail_memory : {6*LANES{1'b0}};

  assign status_value = {4'd0, {(12-6*LANES){1'b0}}, fail_reported, 12'd0, |fail_reported, done, state == STATE_RUNNING, state == STATE_WAITING};
  assign busy = (state != STATE_IDLE);

  // control fields, held while a test waits or runs
  always @(posedge clk) begin
    if (!reset_n) begin
      inject_enable <= 1'b0;
      inject_memory <= 4'd0;
    end else if (control_write && state == STATE_IDLE) begin
      inject_enable <= control_write_data[4];
      inject_memory <= control_write_data[11:8];
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Each element takes 128 address steps and one idle step. The idle step
  // keeps the last write of an element, which lags its read by a cycle, off
  // the first read of the next element where the direction turns.
  wire       last_step = (step == 8'd128);
  wire       address_step = !step[7];
  wire       descending = (element == ELEMENT_DOWN_R0_W1) || (element == ELEMENT_DOWN_R1_W0);
  wire [6:0] step_address = descending ? ~step[6:0] : step[6:0];
  wire       element_reads = (element != ELEMENT_UP_W0) && (element != ELEMENT_FINISH);
  wire       element_writes = (element != ELEMENT_UP_R0) && (element != ELEMENT_FINISH);
  wire       element_read_value = (element == ELEMENT_UP_R1_W0) || (element == ELEMENT_DOWN_R1_W0);
  wire       element_write_value = (element == ELEMENT_UP_R0_W1) || (element == ELEMENT_DOWN_R0_W1);
  wire       running = (state == STATE_RUNNING);
  wire       step_reads = running && address_step && element_reads;
  wire       step_writes = running && address_step && element_writes;

  always @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      start <= 1'b0;
      done <= 1'b0;
      element <= ELEMENT_UP_W0;
      step <= 8'd0;
      bist_hold <= 1'b0;
      bist_active <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start_request) begin
            state <= STATE_WAITING;
            start <= 1'b1;
            done <= 1'b0;
            bist_hold <= 1'b1;
          end
        end

        STATE_WAITING: begin
          if (&lane_idle) begin
            state <= STATE_RUNNING;
            element <= ELEMENT_UP_W0;
            step <= 8'd0;
            bist_active <= 1'b1;
          end
        end

        STATE_RUNNING: begin
          if (last_step) begin
            step <= 8'd0;
            element <= element + 3'd1;
          end else begin
            step <= step + 8'd1;
          end

          // the last read is compared in the first finishing cycle
          if (element == ELEMENT_FINISH) begin
            state <= STATE_IDLE;
            start <= 1'b0;
            done <= 1'b1;
            bist_hold <= 1'b0;
            bist_active <= 1'b0;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Memory control
  // ==========================================================================

  // The write of a step follows its read by one cycle, so a read never meets
  // a write of the same word in one cycle.
  reg       write_pending_table;
  reg       write_pending_buffer;
  reg [6:0] write_pending_address;
  reg       write_pending_pattern;
  reg       write_pending_inject;
  reg       inject_step;
  reg       read_value;

  always @(posedge clk) begin
    if (!reset_n) begin
      table_read_enable <= 1'b0;
      buffer_read_enable <= 1'b0;
      read_address <= 7'd0;
      write_pending_table <= 1'b0;
      write_pending_buffer <= 1'b0;
      write_pending_address <= 7'd0;
      write_pending_pattern <= 1'b0;
      write_pending_inject <= 1'b0;
      table_write_enable <= 1'b0;
      buffer_write_enable <= 1'b0;
      write_address <= 7'd0;
      pattern <= 1'b0;
      inject_step <= 1'b0;
    end else begin
      table_read_enable <= step_reads;
      buffer_read_enable <= step_reads && !step_address[6];
      read_address <= step_address;

      write_pending_table <= step_writes;
      write_pending_buffer <= step_writes && !step_address[6];
      write_pending_address <= step_address;
      write_pending_pattern <= element_write_value;
      write_pending_inject <= inject_enable && (element == ELEMENT_UP_W0);

      table_write_enable <= write_pending_table;
      buffer_write_enable <= write_pending_buffer;
      write_address <= write_pending_address;
      pattern <= write_pending_pattern;
      inject_step <= write_pending_inject;
    end
  end

  // every word of the first element, bit 0 inverted in one memory
  genvar memory;

  generate
    for (memory = 0; memory < 6 * LANES; memory = memory + 1) begin : inject_select
      assign inject[memory] = inject_step && (inject_memory == memory);
    end
  endgenerate

  // ==========================================================================
  // Result
  // ==========================================================================

  // read data arrives in the cycle after the read enable
  always @(posedge clk) begin
    if (!reset_n) begin
      compare_table <= 1'b0;
      compare_buffer <= 1'b0;
      read_value <= 1'b0;
      expected <= 1'b0;
    end else begin
      compare_table <= table_read_enable;
      compare_buffer <= buffer_read_enable;
      read_value <= element_read_value;
      expected <= read_value;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      fail_memory <= {6*LANES{1'b0}};
    end else if (start_request) begin
      fail_memory <= {6*LANES{1'b0}};
    end else begin
      fail_memory <= fail_memory | mismatch;
    end
  end

endmodule
