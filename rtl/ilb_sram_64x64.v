// ============================================================================
// ilb_sram_64x64.v: 64x64 register file with BIST multiplexer
// ============================================================================

module ilb_sram_64x64 (
  input         clk,
  input         read_enable,
  input  [5:0]  read_address,
  output [63:0] read_data,
  input         write_enable,
  input  [5:0]  write_address,
  input  [63:0] write_data,
  input         bist_active,
  input         bist_read_enable,
  input  [5:0]  bist_read_address,
  input         bist_write_enable,
  input  [5:0]  bist_write_address,
  input  [63:0] bist_write_data
);

  // BIST multiplexer
  wire        macro_read_enable;
  wire [5:0]  macro_read_address;
  wire        macro_write_enable;
  wire [5:0]  macro_write_address;
  wire [63:0] macro_write_data;

  assign macro_read_enable = bist_active ? bist_read_enable : read_enable;
  assign macro_read_address = bist_active ? bist_read_address : read_address;
  assign macro_write_enable = bist_active ? bist_write_enable : write_enable;
  assign macro_write_address = bist_active ? bist_write_address : write_address;
  assign macro_write_data = bist_active ? bist_write_data : write_data;

  // macro
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (macro_read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (macro_write_enable),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
