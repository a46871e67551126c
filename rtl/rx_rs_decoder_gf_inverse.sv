// ------------------------------------------------------------------
// rx_rs_decoder_gf_inverse.sv
// GF(256) multiplicative inverse over GF(16) pairs
// ------------------------------------------------------------------

module rx_rs_decoder_gf_inverse (
  input  logic [7:0] value,
  output logic [7:0] inverse
);

  // A byte maps to a pair h*y + l of GF(16) elements (x^4 + x + 1), with
  // y^2 = y + 8. The maps are linear: entry k is the image of bit k.
  localparam logic [7:0] TO_PAIR [8] = '{
    8'h01, 8'h21, 8'h47, 8'h2B, 8'h3D, 8'hC8, 8'h4F, 8'h13
  };

  localparam logic [7:0] FROM_PAIR [8] = '{
    8'h01, 8'h4E, 8'h99, 8'h44, 8'hCF, 8'h03, 8'hD2, 8'hB6
  };

  localparam logic [3:0] PAIR_CONSTANT = 4'h8;

  // 0 maps to 0. Only a failed locator asks for it, and its verdict
  // discards the result.
  localparam logic [3:0] SMALL_INVERSE [16] = '{
    4'h0, 4'h1, 4'h9, 4'hE, 4'hD, 4'hB, 4'h7, 4'h6,
    4'hF, 4'h2, 4'hC, 4'h5, 4'hA, 4'h4, 4'h3, 4'h8
  };

  function automatic logic [3:0] multiply(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] partial;
    partial = '0;
    for (int i = 0; i < 4; i++) begin
      if (b[i]) begin
        partial = partial ^ (7'(a) << i);
      end
    end
    for (int k = 6; k >= 4; k--) begin
      if (partial[k]) begin
        partial = partial ^ (7'(5'b10011) << (k - 4));
      end
    end
    return partial[3:0];
  endfunction

  logic [7:0] pair;
  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] norm;
  logic [3:0] norm_inverse;
  logic [7:0] pair_inverse;

  // ------------------------------------------------------------------
  // To pair and back
  // ------------------------------------------------------------------

  always_comb begin
    pair = '0;
    for (int k = 0; k < 8; k++) begin
      if (value[k]) begin
        pair = pair ^ TO_PAIR[k];
      end
    end
  end

  always_comb begin
    inverse = '0;
    for (int k = 0; k < 8; k++) begin
      if (pair_inverse[k]) begin
        inverse = inverse ^ FROM_PAIR[k];
      end
    end
  end

  // ------------------------------------------------------------------
  // Pair inverse
  // ------------------------------------------------------------------

  // (h*y + l) * (h*y + h + l) is the norm h^2*8 + h*l + l^2, in GF(16)
  assign high         = pair[7:4];
  assign low          = pair[3:0];
  assign norm         = multiply(multiply(high, high), PAIR_CONSTANT) ^ multiply(high, low) ^ multiply(low, low);
  assign norm_inverse = SMALL_INVERSE[norm];
  assign pair_inverse = {multiply(high, norm_inverse), multiply(high ^ low, norm_inverse)};

endmodule
