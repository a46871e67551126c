// ------------------------------------------------------------------
// rx_sram_512x32.sv
// 512x32 single-port SRAM with BIST port and read register
// ------------------------------------------------------------------

module rx_sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,

  // Functional port
  input  logic        req,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  // BIST port
  input  logic        bist_sel,
  output logic        bist_ready,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_wdata
);

  logic        bist_en;
  logic        switch_idle;
  logic        func_enable;
  logic        bist_enable;
  logic        read_issued;
  logic        read_pending;
  logic [31:0] macro_dout;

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

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (func_enable),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_enable),
    .A_BIST_WEN  (bist_we),
    .A_BIST_REN  (~bist_we),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({32{1'b1}})
  );

  // ------------------------------------------------------------------
  // Read register
  // ------------------------------------------------------------------

  assign read_issued = (func_enable & ~we) | (bist_enable & ~bist_we);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_issued;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else if (read_pending) begin
      rdata <= macro_dout;
    end
  end

endmodule
