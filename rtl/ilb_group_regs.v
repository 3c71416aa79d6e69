// ============================================================================
// ilb_group_regs.v: partition registers and lane counters
// ============================================================================

module ilb_group_regs #(
  parameter LANES = 2
) (
  input                  clk,
  input                  reset_n,

  // registered register-bus access
  input                  access_valid,
  input                  access_write,
  input  [4:0]           access_address,
  input  [31:0]          access_write_data,
  output reg             read_valid,
  output reg [31:0]      read_data,

  // configuration
  output reg [12:0]      gap,
  output reg [3:0]       tick_shift,
  output reg [LANES-1:0] lane_enable,

  // BIST_CONTROL and BIST_STATUS
  output                 bist_control_write,
  input  [31:0]          bist_control_value,
  input  [31:0]          bist_status_value,

  // counted events, one bit per lane
  input  [LANES-1:0]     count_accepted,
  input  [LANES-1:0]     count_new,
  input  [LANES-1:0]     count_eviction
);

  localparam ADDRESS_BIST_CONTROL = 5'h00;
  localparam ADDRESS_BIST_STATUS  = 5'h01;
  localparam ADDRESS_GAP_COPY     = 5'h02;
  localparam ADDRESS_TICK_COPY    = 5'h03;
  localparam ADDRESS_LANE_ENABLE  = 5'h04;

  genvar lane;

  wire write_access = access_valid && access_write;
  wire read_access = access_valid && !access_write;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  assign bist_control_write = write_access && (access_address == ADDRESS_BIST_CONTROL);

  always @(posedge clk) begin
    if (!reset_n) begin
      gap <= 13'h0100;
      tick_shift <= 4'd8;
      lane_enable <= {LANES{1'b1}};
    end else if (write_access) begin
      if (access_address == ADDRESS_GAP_COPY) begin
        gap <= access_write_data[12:0];
      end

      if (access_address == ADDRESS_TICK_COPY) begin
        tick_shift <= access_write_data[3:0];
      end

      if (access_address == ADDRESS_LANE_ENABLE) begin
        lane_enable <= access_write_data[LANES-1:0];
      end
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // counter 3*l+0 accepted, 3*l+1 new flowlets, 3*l+2 evictions
  wire [64*3*LANES-1:0] counter_value;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_counters
      ilb_counter64 u_accepted (
        .clk       (clk),
        .reset_n   (reset_n),
        .increment (count_accepted[lane]),
        .value     (counter_value[64*(3*lane+0)+63:64*(3*lane+0)])
      );

      ilb_counter64 u_new (
        .clk       (clk),
        .reset_n   (reset_n),
        .increment (count_new[lane]),
        .value     (counter_value[64*(3*lane+1)+63:64*(3*lane+1)])
      );

      ilb_counter64 u_evictions (
        .clk       (clk),
        .reset_n   (reset_n),
        .increment (count_eviction[lane]),
        .value     (counter_value[64*(3*lane+2)+63:64*(3*lane+2)])
      );
    end
  endgenerate

  // ==========================================================================
  // Read path
  // ==========================================================================

  // Counters sit at 0x08 + 8*lane + 2*counter, low half at the even address.
  wire [1:0]    counter_lane = access_address[4:3] - 2'd1;
  wire [1:0]    counter_kind = access_address[2:1];
  wire          counter_address = (access_address[4:3] != 2'd0) && ({1'b0, counter_lane} < LANES) && (counter_kind != 2'd3);
  wire          counter_high = access_address[0];
  wire [3:0]    counter_index = (4'd3 * {2'b00, counter_lane}) + {2'b00, counter_kind};
  wire [1023:0] counter_table = {{(1024-64*3*LANES){1'b0}}, counter_value};
  wire [63:0]   selected_counter = counter_table[64*counter_index +: 64];

  reg [31:0] snapshot;

  always @(posedge clk) begin
    if (!reset_n) begin
      snapshot <= 32'd0;
    end else if (read_access && counter_address && !counter_high) begin
      snapshot <= selected_counter[63:32];
    end
  end

  reg [31:0] register_value;

  always @(*) begin
    register_value = 32'd0;
    case (access_address)
      ADDRESS_BIST_CONTROL: register_value = bist_control_value;
      ADDRESS_BIST_STATUS:  register_value = bist_status_value;
      ADDRESS_GAP_COPY:     register_value = {19'd0, gap};
      ADDRESS_TICK_COPY:    register_value = {28'd0, tick_shift};
      ADDRESS_LANE_ENABLE:  register_value = {{(32-LANES){1'b0}}, lane_enable};
      default: begin
        if (counter_address) begin
          register_value = counter_high ? snapshot : selected_counter[31:0];
        end
      end
    endcase
  end

  // answer every access two cycles after the select at the pins
  always @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_data <= 32'd0;
    end else begin
      read_valid <= access_valid;
      read_data <= read_access ? register_value : 32'd0;
    end
  end

endmodule
