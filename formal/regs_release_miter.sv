// ============================================================================
// regs_release_miter.sv: 1.0 and 1.1 register blocks in one window
// ============================================================================

module regs_release_miter (
  input          reset_n_next,
  input          access_offered_next,
  input          access_write_next,
  input  [11:0]  access_address_next,
  input  [31:0]  access_write_data_next,
  input  [11:0]  sent_count_next,
  input  [7:0]   answer_allowed_next,
  input  [255:0] cfgbus_read_data_next
);

  // ==========================================================================
  // Clock and inputs
  // ==========================================================================

  reg         clk;
  reg         reset_n;
  reg         access_offered;
  reg         access_write;
  reg [11:0]  access_address;
  reg [31:0]  access_write_data;
  reg [11:0]  sent_count;
  reg [7:0]   answer_allowed;
  reg [255:0] cfgbus_read_data;

  always @($global_clock) begin
    clk <= !clk;
    if (clk) begin
      reset_n           <= reset_n_next;
      access_offered    <= access_offered_next;
      access_write      <= access_write_next;
      access_address    <= access_address_next;
      access_write_data <= access_write_data_next;
      sent_count        <= sent_count_next;
      answer_allowed    <= answer_allowed_next;
      cfgbus_read_data  <= cfgbus_read_data_next;
    end
  end

  // ==========================================================================
  // Both releases
  // ==========================================================================

  // window_old holds the 1.0 block (ilb_regs_old), window_new the 1.1 block;
  // both are copies of tools/release_window/ilb_regs_window.v.
  wire         reply_old, reply_new;
  wire [31:0]  data_old, data_new;
  wire [7:0]   select_old, select_new;
  wire [7:0]   write_old, write_new;
  wire [39:0]  address_old, address_new;
  wire [255:0] write_data_old, write_data_new;

  window_old u_old (
    .clk (clk), .reset_n (reset_n), .scan_en (1'b0), .access_offered (access_offered),
    .access_write (access_write), .access_address (access_address), .access_write_data (access_write_data),
    .reply_valid (reply_old), .reply_read_data (data_old), .sent_count (sent_count),
    .cfgbus_select (select_old), .cfgbus_write (write_old), .cfgbus_address (address_old),
    .cfgbus_write_data (write_data_old), .answer_allowed (answer_allowed), .cfgbus_read_data (cfgbus_read_data)
  );

  window_new u_new (
    .clk (clk), .reset_n (reset_n), .scan_en (1'b0), .access_offered (access_offered),
    .access_write (access_write), .access_address (access_address), .access_write_data (access_write_data),
    .reply_valid (reply_new), .reply_read_data (data_new), .sent_count (sent_count),
    .cfgbus_select (select_new), .cfgbus_write (write_new), .cfgbus_address (address_new),
    .cfgbus_write_data (write_data_new), .answer_allowed (answer_allowed), .cfgbus_read_data (cfgbus_read_data)
  );

  // ==========================================================================
  // Ports alike after the reset
  // ==========================================================================

  // Every flip-flop powers up at zero (the script sets it), the reset is held
  // for the first five cycles, and the ports are compared from the sixth on.
  reg [2:0] cycles;

  initial cycles = 3'd0;

  always @(posedge clk) begin
    if (cycles != 3'd6) begin
      cycles <= cycles + 3'd1;
    end
  end

  always @(*) begin
    if (cycles < 3'd5) begin
      assume (!reset_n);
    end
    if (cycles == 3'd6) begin
      assert ({reply_old, data_old, select_old, write_old, address_old, write_data_old} ==
              {reply_new, data_new, select_new, write_new, address_new, write_data_new});
    end
  end

endmodule
