// ------------------------------------------------------------------
// side_by_side.sv
// Reference design beside the bench's block, registers compared
// ------------------------------------------------------------------

module santee_rx_side_by_side;

  localparam int NAMES_SHOWN = 12;

  // ----------------------------------------------------------------
  // Reference design on the block's inputs
  // ----------------------------------------------------------------

  logic        s_axis_tready;
  logic [7:0]  m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [1:0]  m_axis_tid;
  logic        m_axis_tuser;
  logic        tdo;
  logic        tdo_en;
  logic [7:0]  scan_out;

  ref_santee_rx reference (
    .clk           (santee_rx_tb.dut.clk),
    .rst_n         (santee_rx_tb.dut.rst_n),
    .afe0_data     (santee_rx_tb.dut.afe0_data),
    .afe0_valid    (santee_rx_tb.dut.afe0_valid),
    .afe0_zc       (santee_rx_tb.dut.afe0_zc),
    .afe1_data     (santee_rx_tb.dut.afe1_data),
    .afe1_valid    (santee_rx_tb.dut.afe1_valid),
    .afe1_zc       (santee_rx_tb.dut.afe1_zc),
    .afe2_data     (santee_rx_tb.dut.afe2_data),
    .afe2_valid    (santee_rx_tb.dut.afe2_valid),
    .afe2_zc       (santee_rx_tb.dut.afe2_zc),
    .s_axis_tdata  (santee_rx_tb.dut.s_axis_tdata),
    .s_axis_tvalid (santee_rx_tb.dut.s_axis_tvalid),
    .s_axis_tlast  (santee_rx_tb.dut.s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (santee_rx_tb.dut.m_axis_tready),
    .tck           (santee_rx_tb.dut.tck),
    .tms           (santee_rx_tb.dut.tms),
    .tdi           (santee_rx_tb.dut.tdi),
    .trst_n        (santee_rx_tb.dut.trst_n),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .scan_en       (santee_rx_tb.dut.scan_en),
    .test_mode     (santee_rx_tb.dut.test_mode),
    .scan_in       (santee_rx_tb.dut.scan_in),
    .scan_out      (scan_out)
  );

  wire [31:0] work_outputs = {santee_rx_tb.dut.s_axis_tready,
                              santee_rx_tb.dut.m_axis_tdata,
                              santee_rx_tb.dut.m_axis_tvalid,
                              santee_rx_tb.dut.m_axis_tlast,
                              santee_rx_tb.dut.m_axis_tid,
                              santee_rx_tb.dut.m_axis_tuser,
                              santee_rx_tb.dut.tdo,
                              santee_rx_tb.dut.tdo_en,
                              santee_rx_tb.dut.scan_out,
                              6'd0};

  wire [31:0] reference_outputs = {s_axis_tready,
                                   m_axis_tdata,
                                   m_axis_tvalid,
                                   m_axis_tlast,
                                   m_axis_tid,
                                   m_axis_tuser,
                                   tdo,
                                   tdo_en,
                                   scan_out,
                                   6'd0};

  // ----------------------------------------------------------------
  // Differences
  // ----------------------------------------------------------------

  longint clk_samples       = 0;
  longint tck_samples       = 0;
  longint differing_samples = 0;
  longint output_samples    = 0;
  int     names_shown       = 0;
  string  first_difference  = "none";

  task automatic note_difference(input string clock_name, input string name, input string work_value,
                                 input string reference_value);
    longint sample;
    sample = clock_name == "clk" ? clk_samples : tck_samples;
    if (first_difference == "none")
      first_difference = $sformatf("%s cycle %0d %s", clock_name, sample, name);
    if (names_shown < NAMES_SHOWN) begin
      $display("SIDE BY SIDE DIFFERENCE %s cycle %0d (%0t): %s work %s reference %s",
               clock_name, sample, $realtime, name, work_value, reference_value);
      names_shown++;
    end
  endtask

  `include "side_by_side_registers.svh"

  // A sample is taken as a clock rises, before any register of either design
  // takes its new value, so it holds the state between two edges.
  task automatic sample_both(input string clock_name);
    if (registers_differ()) begin
      differing_samples++;
      if (names_shown < NAMES_SHOWN)
        name_differences(clock_name);
    end
    if (work_outputs !== reference_outputs) begin
      output_samples++;
      if (names_shown < NAMES_SHOWN)
        note_difference(clock_name, "outputs", $sformatf("%h", work_outputs), $sformatf("%h", reference_outputs));
    end
  endtask

  always @(posedge santee_rx_tb.dut.clk) begin
    clk_samples++;
    sample_both("clk");
  end

  always @(posedge santee_rx_tb.dut.tck) begin
    tck_samples++;
    sample_both("tck");
  end

  final begin
    $display("SIDE BY SIDE clk %0d tck %0d registers %0d bits %0d differences %0d outputs %0d first %s",
             clk_samples, tck_samples, REGISTERS, REGISTER_BITS, differing_samples, output_samples,
             first_difference);
  end

endmodule
