// ------------------------------------------------------------------
// rx_rs_decoder_syndromes.sv
// Syndrome and evaluator register ring
// ------------------------------------------------------------------

module rx_rs_decoder_syndromes (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            clear,
  input  logic            absorb,
  input  logic [7:0]      absorb_byte,
  input  logic            rotate,
  input  logic            insert,
  input  logic            insert_last,
  input  logic [7:0]      insert_value,

  output logic [15:0][7:0] ring,
  output logic [7:0]      scaled_sum,
  output logic            all_zero
);

  localparam logic [7:0] ALPHA_POWER [16] = '{
    8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80,
    8'h1D, 8'h3A, 8'h74, 8'hE8, 8'hCD, 8'h87, 8'h13, 8'h26
  };

  logic [15:0][7:0] scaled;

  // ------------------------------------------------------------------
  // Entry j times alpha^j
  // ------------------------------------------------------------------

  for (genvar j = 0; j < 16; j++) begin : g_scale
    rx_rs_decoder_gf_multiply u_scale (
      .a       (ring[j]),
      .b       (ALPHA_POWER[j]),
      .product (scaled[j])
    );
  end

  always_comb begin
    scaled_sum = '0;
    for (int j = 0; j < 16; j++) begin
      scaled_sum = scaled_sum ^ scaled[j];
    end
  end

  assign all_zero = (ring == '0);

  // ------------------------------------------------------------------
  // Ring
  // ------------------------------------------------------------------

  // Absorb is Horner's step for the syndromes and, with a zero byte, the
  // Chien step for the evaluator. Rotate moves the syndrome that lines up
  // with the locator's constant term one place on. Insert replaces that
  // syndrome with the finished evaluator coefficient and turns the ring back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring <= '0;
    end else if (clear) begin
      ring <= '0;
    end else if (absorb) begin
      for (int j = 0; j < 16; j++) begin
        ring[j] <= scaled[j] ^ absorb_byte;
      end
    end else if (rotate) begin
      for (int j = 0; j < 16; j++) begin
        ring[j] <= ring[(j + 1) % 16];
      end
    end else if (insert && insert_last) begin
      ring[0] <= insert_value;
    end else if (insert) begin
      ring[0] <= ring[15];
      ring[1] <= insert_value;
      for (int j = 2; j < 16; j++) begin
        ring[j] <= ring[j - 1];
      end
    end
  end

endmodule
