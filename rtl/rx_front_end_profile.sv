// ------------------------------------------------------------------
// rx_front_end_profile.sv
// Impulse profile of 32 noise slots, kept as a ring
// ------------------------------------------------------------------

module rx_front_end_profile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        rotate,
  input  logic        update,
  input  logic [10:0] peak,
  output logic [10:0] head,
  output logic [4:0]  head_slot
);

  logic               ring_clk;
  logic [31:0][10:0]  level;
  logic signed [11:0] distance;
  logic [10:0]        moved;
  logic [10:0]        tail;

  // A level moves toward peaks of at most 2047 and starts at 0, so 11 bits
  // hold every value of the 12-bit profile.
  assign head     = level[0];
  assign distance = $signed({1'b0, peak}) - $signed({1'b0, level[0]});
  assign moved    = 11'($signed({1'b0, level[0]}) + (distance >>> 2));
  assign tail     = update ? moved : level[0];

  // The ring only clocks when it turns, so its 352 flops need no hold mux
  rx_clock_gate u_gate (
    .clk         (clk),
    .enable      (rotate),
    .test_enable (test_enable),
    .gclk        (ring_clk)
  );

  // The head holds the level of head_slot, and every turn brings the next
  // slot to the head, so no read multiplexer is needed
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      level     <= '0;
      head_slot <= 5'd0;
    end else begin
      level     <= {tail, level[31:1]};
      head_slot <= head_slot + 5'd1;
    end
  end

endmodule
