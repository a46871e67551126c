`timescale 1ns / 1ps

// ------------------------------------------------------------------
// scan_shift_tb.sv
// Scan shift through every chain of the layout netlist
// ------------------------------------------------------------------

module scan_shift_tb;

  localparam int  CHAINS      = 8;
  localparam int  MAX_LENGTH  = 4096;
  localparam int  CHECK_BITS  = 512;
  localparam real CLK_HALF_NS = 25.0;
  localparam int  MAX_REPORTS = 20;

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

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  // ----------------------------------------------------------------
  // Chain lengths from the netlist
  // ----------------------------------------------------------------

  int length [CHAINS];
  bit invert [CHAINS];
  int longest;

  task automatic read_chains();
    int value;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "chain %0d length %0d is out of range", chain, length[chain]);
      end
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), value));
      invert[chain] = (value != 0);
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Patterns
  // ----------------------------------------------------------------

  // PRBS15 (x^15 + x^14 + 1), another seed for every chain, so that no
  // shift of one chain's pattern matches within the checked window
  logic [14:0] prbs [CHAINS];
  logic        sent [CHAINS][MAX_LENGTH + CHECK_BITS];
  logic        seen [CHAINS][MAX_LENGTH + CHECK_BITS];

  function automatic logic [14:0] prbs_next(logic [14:0] state);
    return {state[13:0], state[14] ^ state[13]};
  endfunction

  // ----------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------

  int errors;
  int cycles;

  initial begin
    rst_n         = 1'b1;
    afe0_data     = '0;
    afe0_valid    = 1'b0;
    afe0_zc       = 1'b0;
    afe1_data     = '0;
    afe1_valid    = 1'b0;
    afe1_zc       = 1'b0;
    afe2_data     = '0;
    afe2_valid    = 1'b0;
    afe2_zc       = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    m_axis_tready = 1'b0;
    tck           = 1'b0;
    tms           = 1'b1;
    tdi           = 1'b0;
    trst_n        = 1'b0;
    scan_en       = 1'b1;
    test_mode     = 1'b1;
    scan_in       = '0;
    errors        = 0;

    read_chains();
    cycles = longest + CHECK_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      prbs[chain] = 15'(chain + 1);
    end

    // One bit a chain before each rising edge, the output read first
    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = prbs[chain][14];
        scan_in[chain]     = prbs[chain][14];
        prbs[chain]        = prbs_next(prbs[chain]);
      end
      @(negedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end

    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

  // ----------------------------------------------------------------
  // Check
  // ----------------------------------------------------------------

  function automatic bit window_matches(int chain, int lag);
    for (int bit_index = 0; bit_index < CHECK_BITS; bit_index++) begin
      if (seen[chain][lag + bit_index] !== (sent[chain][bit_index] ^ invert[chain])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_chain(int chain);
    int found;
    if (window_matches(chain, length[chain])) begin
      $display("scan shift: chain %0d returns %0d bits after %0d cycles", chain, CHECK_BITS, length[chain]);
      return;
    end
    errors++;
    found = -1;
    for (int lag = 0; lag + CHECK_BITS <= cycles && found < 0; lag++) begin
      if (window_matches(chain, lag)) begin
        found = lag;
      end
    end
    if (found >= 0) begin
      $error("chain %0d returns the pattern after %0d cycles, not %0d", chain, found, length[chain]);
    end else begin
      $error("chain %0d never returns the pattern (length %0d)", chain, length[chain]);
    end
  endtask

endmodule
