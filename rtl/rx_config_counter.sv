// ------------------------------------------------------------------
// rx_config_counter.sv
// Saturating 16-bit event counter
// ------------------------------------------------------------------

module rx_config_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        increment,
  output logic [15:0] count
);

  logic count_load;
  logic count_clk;

  assign count_load = increment && (count != 16'hFFFF);

  // Gates are open during reset. A simulation that starts in reset sees no
  // reset edge, so registers take their reset values only on a clock.
  rx_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load | ~rst_n),
    .test_enable (test_enable),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 16'd1;
    end
  end

endmodule
