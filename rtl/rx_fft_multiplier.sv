// ------------------------------------------------------------------
// rx_fft_multiplier.sv
// Signed multiplier with registered half-width partial products
// ------------------------------------------------------------------

module rx_fft_multiplier #(
  parameter int X_WIDTH = 17,
  parameter int Y_WIDTH = 14
) (
  input  logic                                               clk,
  input  logic signed [X_WIDTH-1:0]                          x,
  input  logic signed [Y_WIDTH-1:0]                          y,
  output logic signed [X_WIDTH+Y_WIDTH/2:0]                  partial_low,
  output logic signed [X_WIDTH+Y_WIDTH-Y_WIDTH/2-1:0]        partial_high
);

  localparam int LOW_WIDTH    = Y_WIDTH / 2;
  localparam int HIGH_WIDTH   = Y_WIDTH - LOW_WIDTH;
  localparam int LOW_PRODUCT  = X_WIDTH + LOW_WIDTH + 1;
  localparam int HIGH_PRODUCT = X_WIDTH + HIGH_WIDTH;

  logic signed [LOW_WIDTH:0]    y_low;
  logic signed [HIGH_WIDTH-1:0] y_high;

  // x * y = partial_high * 2^LOW_WIDTH + partial_low; the sum is left to the user
  assign y_low  = {1'b0, y[LOW_WIDTH-1:0]};
  assign y_high = y[Y_WIDTH-1:LOW_WIDTH];

  always_ff @(posedge clk) begin
    partial_low  <= LOW_PRODUCT'(x) * LOW_PRODUCT'(y_low);
    partial_high <= HIGH_PRODUCT'(x) * HIGH_PRODUCT'(y_high);
  end

endmodule
