// ------------------------------------------------------------------
// rx_sram_512x64.sv
// 512x64 single-port SRAM with BIST port and read register
// ------------------------------------------------------------------

module rx_sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Functional port
  input  logic        req,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  // BIST port
  input  logic        bist_sel,
  output logic        bist_ready,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  logic        bist_en;
  logic        switch_idle;
  logic        func_enable;
  logic        bist_enable;
  logic        func_write;
  logic        func_read;
  logic        bist_write;
  logic        bist_read;
  logic        read_issued;
  logic        read_pending;
  logic        read_clk;
  logic [63:0] macro_dout;

  // ------------------------------------------------------------------
  // Mode switch
  // ------------------------------------------------------------------

  // A_BIST_EN follows bist_sel one cycle late. The macro allows no access
  // in the cycle before and after a change, so requests are dropped in the
  // cycle bist_sel differs from A_BIST_EN and in the cycle after the switch.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en     <= 1'b0;
      switch_idle <= 1'b0;
    end else begin
      bist_en     <= bist_sel;
      switch_idle <= bist_sel ^ bist_en;
    end
  end

  assign func_enable = req & ~bist_sel & ~bist_en & ~switch_idle;
  assign bist_enable = bist_req & bist_sel & bist_en & ~switch_idle;
  assign bist_ready  = bist_en ^ switch_idle;

  // ------------------------------------------------------------------
  // Macro
  // ------------------------------------------------------------------

  // Write and read enables stay low while the port is idle, because the
  // macro draws clock power whenever either of them is high, even with
  // its memory enable low.
  assign func_write = func_enable & we;
  assign func_read  = func_enable & ~we;
  assign bist_write = bist_enable & bist_we;
  assign bist_read  = bist_enable & ~bist_we;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (func_enable),
    .A_WEN       (func_write),
    .A_REN       (func_read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({64{1'b1}})
  );

  // ------------------------------------------------------------------
  // Read register
  // ------------------------------------------------------------------

  assign read_issued = func_read | bist_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_issued;
    end
  end

  // Gates are open during reset. A simulation that starts in reset sees no
  // reset edge, so registers take their reset values only on a clock.
  rx_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending | ~rst_n),
    .test_enable (test_enable),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= macro_dout;
    end
  end

endmodule
