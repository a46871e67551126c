// ------------------------------------------------------------------
// port_trace.sv
// Digest of the block's outputs in a bench run
// ------------------------------------------------------------------

module santee_rx_port_trace;

  localparam logic [63:0] PRIME = 64'h0000_0100_0000_01b3;

  logic [63:0] clk_digest = 64'hcbf2_9ce4_8422_2325;
  logic [63:0] tck_digest = 64'hcbf2_9ce4_8422_2325;
  longint      clk_samples = 0;
  longint      tck_samples = 0;
  longint      unknown_samples = 0;
  longint      stream_bytes = 0;

  wire [31:0] clk_outputs = {santee_rx_tb.dut.s_axis_tready,
                             santee_rx_tb.dut.m_axis_tdata,
                             santee_rx_tb.dut.m_axis_tvalid,
                             santee_rx_tb.dut.m_axis_tlast,
                             santee_rx_tb.dut.m_axis_tid,
                             santee_rx_tb.dut.m_axis_tuser,
                             santee_rx_tb.dut.scan_out,
                             santee_rx_tb.dut.m_axis_tready,
                             7'd0};

  wire [1:0] tck_outputs = {santee_rx_tb.dut.tdo,
                            santee_rx_tb.dut.tdo_en};

  // Unknown samples are counted, not folded, so that both views stay comparable
  always @(posedge santee_rx_tb.dut.clk) begin
    clk_samples++;
    if ($isunknown(clk_outputs)) begin
      unknown_samples++;
    end else begin
      clk_digest = (clk_digest ^ 64'(clk_outputs)) * PRIME;
      if (santee_rx_tb.dut.m_axis_tvalid && santee_rx_tb.dut.m_axis_tready) begin
        stream_bytes++;
      end
    end
  end

  always @(posedge santee_rx_tb.dut.tck) begin
    tck_samples++;
    if ($isunknown(tck_outputs)) begin
      unknown_samples++;
    end else begin
      tck_digest = (tck_digest ^ 64'(tck_outputs)) * PRIME;
    end
  end

  final begin
    $display("PORT TRACE clk %0d tck %0d unknown %0d bytes %0d digest %016h %016h",
             clk_samples, tck_samples, unknown_samples, stream_bytes, clk_digest, tck_digest);
  end

endmodule
