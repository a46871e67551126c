// ------------------------------------------------------------------
// rx_rs_decoder_gf_multiply.sv
// GF(256) multiplier, field polynomial 0x11D
// ------------------------------------------------------------------

module rx_rs_decoder_gf_multiply (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  logic [14:0] partial;
  logic [14:0] reduced;

  // Carry-less product
  always_comb begin
    partial = '0;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        partial[i + j] = partial[i + j] ^ (a[i] & b[j]);
      end
    end
  end

  // Reduction modulo x^8 + x^4 + x^3 + x^2 + 1
  always_comb begin
    reduced = partial;
    for (int k = 14; k >= 8; k--) begin
      if (reduced[k]) begin
        reduced[k - 8 +: 9] = reduced[k - 8 +: 9] ^ 9'h11D;
      end
    end
  end

  assign product = reduced[7:0];

endmodule
