// ============================================================================
// ilb_crc32.v: CRC-32 of a 128-bit flow key
// ============================================================================

module ilb_crc32 #(
  parameter WIDTH = 32
) (
  input  [127:0]     key,
  output [WIDTH-1:0] crc
);

  // Reflected CRC-32 (polynomial 0x04C11DB7) with initial value and final
  // inversion as zlib computes it. Bit i of the key is the i-th bit on the
  // line, so byte 0 is key[7:0], least significant bit first.
  localparam [31:0] POLYNOMIAL = 32'hEDB88320;

  // The bit-serial form unrolls into an XOR chain 128 gates deep, which
  // synthesis does not rebalance. Each output bit is instead the parity of
  // a fixed subset of key bits, found here by running the register on
  // symbols: every remainder bit is held as {constant, 128-bit key mask}.
  function [128:0] crc_term;
    input integer output_bit;
    integer          step;
    integer          position;
    reg [32*129-1:0] remainder;
    reg [128:0]      feedback;
    begin
      for (position = 0; position < 32; position = position + 1) begin
        remainder[129*position +: 129] = {1'b1, 128'd0};
      end
      for (step = 0; step < 128; step = step + 1) begin
        feedback = remainder[128:0] ^ ({1'b0, 128'd1} << step);
        for (position = 0; position < 31; position = position + 1) begin
          remainder[129*position +: 129] = remainder[129*(position+1) +: 129] ^ (POLYNOMIAL[position] ? feedback : 129'd0);
        end
        remainder[129*31 +: 129] = POLYNOMIAL[31] ? feedback : 129'd0;
      end
      crc_term = remainder[129*output_bit +: 129] ^ {1'b1, 128'd0};
    end
  endfunction

  // one parity tree per output bit
  genvar output_index;

  generate
    for (output_index = 0; output_index < WIDTH; output_index = output_index + 1) begin : parity
      localparam [128:0] TERM = crc_term(output_index);
      assign crc[output_index] = TERM[128] ^ (^(key & TERM[127:0]));
    end
  endgenerate

endmodule
