`timescale 1ns / 1ps

// ------------------------------------------------------------------
// reset_check_tb.sv
// Four-state check of the control outputs after reset
// ------------------------------------------------------------------

module reset_check_tb;

  localparam real CLK_HALF_NS   = 4.1665;
  localparam real TCK_HALF_NS   = 25.0;
  localparam int  RESET_CYCLES  = 8;
  localparam int  RUN_CYCLES    = 1000;
  localparam int  MAX_REPORTS   = 20;

  // ----------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic [11:0] afe0_data;
  logic        afe0_valid;
  logic        afe0_zc;
  logic [11:0] afe1_data;
  logic        afe1_valid;
  logic        afe1_zc;
  logic [11:0] afe2_data;
  logic        afe2_valid;
  logic        afe2_zc;
  logic [7:0]  s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic [7:0]  m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [1:0]  m_axis_tid;
  logic        m_axis_tuser;
  logic        m_axis_tready;
  logic        tck;
  logic        tms;
  logic        tdi;
  logic        trst_n;
  logic        tdo;
  logic        tdo_en;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  santee_rx dut (.*);

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  initial begin
    tck = 1'b0;
    forever #(TCK_HALF_NS) tck = ~tck;
  end

  // ----------------------------------------------------------------
  // Output check
  // ----------------------------------------------------------------

  int reports;
  int unknown_samples;

  task automatic check_output(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      unknown_samples++;
      if (reports < MAX_REPORTS) begin
        reports++;
        $error("%s is %b at %0t", name, value, $realtime);
      end
    end
  endtask

  task automatic check_outputs();
    check_output("s_axis_tready", {7'd0, s_axis_tready});
    check_output("m_axis_tvalid", {7'd0, m_axis_tvalid});
    check_output("m_axis_tlast",  {7'd0, m_axis_tlast});
    check_output("m_axis_tid",    {6'd0, m_axis_tid});
    check_output("m_axis_tuser",  {7'd0, m_axis_tuser});
    check_output("tdo_en",        {7'd0, tdo_en});
    check_output("tdo",           {7'd0, tdo});
    check_output("scan_out",      scan_out);
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  // Both resets start high and fall after 1 ns, so every flop sees an
  // asserting edge and none is reset by the start of time alone.
  initial begin
    rst_n           = 1'b1;
    trst_n          = 1'b1;
    afe0_data       = '0;
    afe0_valid      = 1'b0;
    afe0_zc         = 1'b0;
    afe1_data       = '0;
    afe1_valid      = 1'b0;
    afe1_zc         = 1'b0;
    afe2_data       = '0;
    afe2_valid      = 1'b0;
    afe2_zc         = 1'b0;
    s_axis_tdata    = '0;
    s_axis_tvalid   = 1'b0;
    s_axis_tlast    = 1'b0;
    m_axis_tready   = 1'b1;
    tms             = 1'b1;
    tdi             = 1'b0;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = '0;
    reports         = 0;
    unknown_samples = 0;
    $timeformat(-9, 1, " ns", 12);

    #1;
    rst_n  = 1'b0;
    trst_n = 1'b0;

    // During reset
    repeat (RESET_CYCLES) @(negedge clk);
    check_outputs();

    // Release and run
    rst_n  = 1'b1;
    trst_n = 1'b1;
    repeat (RUN_CYCLES) begin
      @(negedge clk);
      check_outputs();
    end

    if (unknown_samples == 0) begin
      $display("reset check: every control output known from reset through %0d cycles", RUN_CYCLES);
      $display("RESET CHECK PASS");
    end else begin
      $display("reset check: %0d unknown output samples", unknown_samples);
      $display("RESET CHECK FAIL");
    end
    $finish;
  end

endmodule
