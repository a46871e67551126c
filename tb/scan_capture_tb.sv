`timescale 1ns / 1ps

// ------------------------------------------------------------------
// scan_capture_tb.sv
// Scan capture of a layout netlist with clock gate faults
// ------------------------------------------------------------------

module scan_capture_tb;

  localparam int  CHAINS       = 8;
  localparam int  MAX_LENGTH   = 4096;
  localparam int  MAX_PATTERNS = 4096;
  localparam int  MAX_GATES    = 1024;
  localparam int  SPARSE       = 64;
  localparam real CLK_HALF_NS  = 25.0;
  localparam real SCAN_EN_NS   = 10.0;

  // Macro contents that memory BIST leaves (the stripes background of
  // its last element) and the noise-map refill after it (five copies of
  // the reset NOISE_INIT, 64, with the first-update flag set)
  localparam logic [63:0] STRIPES    = {32{2'b01}};
  localparam logic [63:0] NOISE_FILL = {3'b000, 1'b1, {5{12'd64}}};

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
  // Run settings
  // ----------------------------------------------------------------

  int    length [CHAINS];
  bit    invert [CHAINS];
  int    longest;
  int    patterns;
  string response_name;
  string reference_name;
  string result_name;
  string directed_name;
  bit    directed [string];
  int    place;

  // Read by every clock gate wrapper; a wrapper whose index is selected
  // counts itself in injected
  int    fault_gate  = -1;
  int    fault_value = 0;
  int    injected    = 0;

  // Capture edges that reached each gate, by the value of its own enable
  int    enable_low     [MAX_GATES];
  int    enable_high    [MAX_GATES];
  int    enable_unknown [MAX_GATES];
  int    gates_seen     = 0;

  task automatic read_settings();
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
    if (!$value$plusargs("patterns=%d", patterns) || patterns < 1 || patterns > MAX_PATTERNS) begin
      $fatal(1, "no pattern count in 1 to %0d given", MAX_PATTERNS);
    end
    if (!$value$plusargs("result=%s", result_name)) begin
      $fatal(1, "no result file given");
    end
    if (!$value$plusargs("response=%s", response_name)) begin
      response_name = "";
    end
    if (!$value$plusargs("reference=%s", reference_name)) begin
      reference_name = "";
    end
    void'($value$plusargs("fault_gate=%d", fault_gate));
    void'($value$plusargs("fault_value=%d", fault_value));
    if (!$value$plusargs("directed=%s", directed_name)) begin
      $fatal(1, "no directed pattern file given");
    end
    read_directed();
  endtask

  // Directed bits: pattern, chain, place from scan_out, scan_in value
  task automatic read_directed();
    int file;
    int pattern;
    int chain;
    int place;
    int value;
    file = $fopen(directed_name, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", directed_name);
    end
    while ($fscanf(file, "%d %d %d %d", pattern, chain, place, value) == 4) begin
      directed[$sformatf("%0d %0d %0d", pattern, chain, place)] = value[0];
    end
    $fclose(file);
  endtask

  // ----------------------------------------------------------------
  // Macro preload
  // ----------------------------------------------------------------

  // The tester runs memory BIST of all five controllers and waits for
  // the noise-map refill before it enters scan. The kit's models start
  // as x, so the bench loads that state, output registers included,
  // which hold the last BIST read.
  task automatic preload_macros();
    for (int word = 0; word < 256; word++) begin
      dut.\u_sb_p0_a.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = STRIPES[31:0];
      dut.\u_sb_p0_b.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = STRIPES[31:0];
      dut.\u_sb_p1_a.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = STRIPES[31:0];
      dut.\u_sb_p1_b.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = STRIPES[31:0];
      dut.\u_sb_p2_a.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = STRIPES[31:0];
      dut.\u_sb_p2_b.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = STRIPES[31:0];
      dut.\u_rs_0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word]    = STRIPES[15:0];
      dut.\u_rs_1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word]    = STRIPES[15:0];
    end
    for (int word = 0; word < 512; word++) begin
      dut.\u_nm_p0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = NOISE_FILL;
      dut.\u_nm_p1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = NOISE_FILL;
      dut.\u_nm_p2.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = NOISE_FILL;
      dut.\u_di_p0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = STRIPES[31:0];
      dut.\u_di_p1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = STRIPES[31:0];
      dut.\u_di_p2.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = STRIPES[31:0];
    end
    for (int word = 0; word < 64; word++) begin
      dut.\u_sv.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = STRIPES;
    end

    dut.\u_sb_p0_a.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = STRIPES[31:0];
    dut.\u_sb_p0_b.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = STRIPES[31:0];
    dut.\u_sb_p1_a.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = STRIPES[31:0];
    dut.\u_sb_p1_b.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = STRIPES[31:0];
    dut.\u_sb_p2_a.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = STRIPES[31:0];
    dut.\u_sb_p2_b.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r = STRIPES[31:0];
    dut.\u_rs_0.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r    = STRIPES[15:0];
    dut.\u_rs_1.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r    = STRIPES[15:0];
    dut.\u_nm_p0.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r   = STRIPES;
    dut.\u_nm_p1.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r   = STRIPES;
    dut.\u_nm_p2.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r   = STRIPES;
    dut.\u_di_p0.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r   = STRIPES[31:0];
    dut.\u_di_p1.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r   = STRIPES[31:0];
    dut.\u_di_p2.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r   = STRIPES[31:0];
    dut.\u_sv.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r      = STRIPES;
  endtask

  // ----------------------------------------------------------------
  // Patterns
  // ----------------------------------------------------------------

  // PRBS31 (x^31 + x^28 + 1), seeded apart for every chain
  logic [30:0] prbs [CHAINS];

  function automatic logic [30:0] prbs_next(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // The last patterns set one bit in eight, so that enables that need a
  // sequencer at rest and several flags low come up at 0
  function automatic logic next_bit(int chain, bit sparse);
    logic value;
    value       = prbs[chain][30];
    prbs[chain] = prbs_next(prbs[chain]);
    if (sparse) begin
      repeat (2) begin
        value       = value & prbs[chain][30];
        prbs[chain] = prbs_next(prbs[chain]);
      end
    end
    return value;
  endfunction

  // Bits in shift order, the first shifted at index 0
  logic loaded  [CHAINS][MAX_LENGTH];
  logic loading [CHAINS][MAX_LENGTH];
  logic seen    [CHAINS][MAX_LENGTH];

  // ----------------------------------------------------------------
  // Response check
  // ----------------------------------------------------------------

  int unloaded;
  int changed;
  int unknown;
  int masked;
  int faulty_unknown;
  int detecting;
  int first_detecting;
  int response_file;
  int reference_file;
  int result_file;

  // A chain of length L keeps the last L bits of a load, so the bit
  // unloaded at shift d left the flop loaded at shift longest - L + d
  task automatic check_response(int pattern);
    bit    differs;
    string reference_line;
    byte   expected;
    differs = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (reference_file != 0) begin
        if ($fscanf(reference_file, "%s", reference_line) != 1 || reference_line.len() != length[chain]) begin
          $fatal(1, "reference has no line for pattern %0d chain %0d", pattern, chain);
        end
      end
      for (int position = 0; position < length[chain]; position++) begin
        logic value;
        value = seen[chain][position];
        unloaded++;
        if ($isunknown(value)) begin
          unknown++;
        end else if (value !== (loaded[chain][longest - length[chain] + position] ^ invert[chain])) begin
          changed++;
        end
        if (response_file != 0) begin
          $fwrite(response_file, "%b", value);
        end
        if (reference_file != 0) begin
          expected = reference_line[position];
          if (expected != "0" && expected != "1") begin
            masked++;
          end else if ($isunknown(value)) begin
            faulty_unknown++;
          end else if (value != (expected == "1")) begin
            differs = 1'b1;
          end
        end
      end
      if (response_file != 0) begin
        $fwrite(response_file, "\n");
      end
    end
    if (differs) begin
      detecting++;
      if (first_detecting < 0) begin
        first_detecting = pattern;
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Tester sequence
  // ----------------------------------------------------------------

  task automatic capture();
    @(posedge clk);
    #(SCAN_EN_NS) scan_en = 1'b0;
    @(posedge clk);
    #(SCAN_EN_NS) scan_en = 1'b1;
  endtask

  initial begin
    rst_n         = 1'b0;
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
    m_axis_tready = 1'b1;
    tck           = 1'b0;
    tms           = 1'b1;
    tdi           = 1'b0;
    trst_n        = 1'b0;
    scan_en       = 1'b1;
    test_mode     = 1'b1;
    scan_in       = '0;

    read_settings();
    preload_macros();
    unloaded        = 0;
    changed         = 0;
    unknown         = 0;
    masked          = 0;
    faulty_unknown  = 0;
    detecting       = 0;
    first_detecting = -1;
    response_file   = 0;
    reference_file  = 0;
    if (response_name != "") begin
      response_file = $fopen(response_name, "w");
      if (response_file == 0) begin
        $fatal(1, "cannot write %s", response_name);
      end
    end
    if (reference_name != "") begin
      reference_file = $fopen(reference_name, "r");
      if (reference_file == 0) begin
        $fatal(1, "cannot read %s", reference_name);
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      prbs[chain] = 31'h2F6B_1D47 ^ (31'(chain + 1) << 11);
    end

    // Flush with rst_n low before the first load. The reset flops hold and
    // the flops without reset fill from the chain, so no macro sees an
    // unknown enable, which the kit's model ignores but a part may take as
    // a write.
    for (int cycle = 0; cycle < longest; cycle++) begin
      @(negedge clk);
    end
    @(posedge clk);
    #(SCAN_EN_NS) rst_n = 1'b1;

    // Each window loads pattern p while it unloads the response of p - 1
    for (int window = 0; window <= patterns; window++) begin
      for (int cycle = 0; cycle < longest; cycle++) begin
        @(negedge clk);
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (cycle < length[chain]) begin
            seen[chain][cycle] = scan_out[chain];
          end
          if (window < patterns) begin
            loading[chain][cycle] = next_bit(chain, window >= patterns - SPARSE);
            place = cycle - (longest - length[chain]);
            if (directed.exists($sformatf("%0d %0d %0d", window, chain, place))) begin
              loading[chain][cycle] = directed[$sformatf("%0d %0d %0d", window, chain, place)];
            end
            scan_in[chain]        = loading[chain][cycle];
          end else begin
            scan_in[chain] = 1'b0;
          end
        end
      end
      if (window > 0) begin
        check_response(window - 1);
      end
      loaded = loading;
      if (window < patterns) begin
        capture();
      end
    end

    // Result line, read by the check script
    result_file = $fopen(result_name, "w");
    if (result_file == 0) begin
      $fatal(1, "cannot write %s", result_name);
    end
    $fwrite(result_file, "gate %0d value %0d injected %0d patterns %0d unloaded %0d changed %0d unknown %0d",
            fault_gate, fault_value, injected, patterns, unloaded, changed, unknown);
    $fwrite(result_file, " masked %0d faulty_unknown %0d detecting %0d first %0d\n",
            masked, faulty_unknown, detecting, first_detecting);
    for (int gate = 0; gate < gates_seen; gate++) begin
      $fwrite(result_file, "enable %0d low %0d high %0d unknown %0d\n",
              gate, enable_low[gate], enable_high[gate], enable_unknown[gate]);
    end
    $fclose(result_file);
    if (response_file != 0) begin
      $fclose(response_file);
    end
    if (reference_file != 0) begin
      $fclose(reference_file);
    end
    $display("scan capture run: gate %0d value %0d, %0d bits unloaded, %0d unknown, %0d patterns detecting",
             fault_gate, fault_value, unloaded, unknown, detecting);
    $finish;
  end

endmodule

// ------------------------------------------------------------------
// Clock gate with its enable forced when its index is selected
// ------------------------------------------------------------------

module scan_capture_gate #(
  parameter int INDEX = 0
) (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  wire selected = (scan_capture_tb.fault_gate == INDEX);
  wire enable   = selected ? (scan_capture_tb.fault_value != 0) : GATE;

  initial begin
    #1;
    if (selected) begin
      scan_capture_tb.injected++;
    end
    if (INDEX >= scan_capture_tb.gates_seen) begin
      scan_capture_tb.gates_seen = INDEX + 1;
    end
  end

  // A rising clock with the test enable low is a capture edge that
  // reached this gate through the gates above it
  always @(posedge CLK) begin
    if (SCE === 1'b0) begin
      if (GATE === 1'b1) begin
        scan_capture_tb.enable_high[INDEX]++;
      end else if (GATE === 1'b0) begin
        scan_capture_tb.enable_low[INDEX]++;
      end else begin
        scan_capture_tb.enable_unknown[INDEX]++;
      end
    end
  end

  sg13g2_slgcp_1 u_cell (
    .GCLK (GCLK),
    .GATE (enable),
    .CLK  (CLK),
    .SCE  (SCE)
  );

endmodule
