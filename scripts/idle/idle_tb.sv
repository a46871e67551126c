`timescale 1ns / 1ps

// ------------------------------------------------------------------
// idle_tb.sv
// Idle receiver bench for the power activity
// ------------------------------------------------------------------

module idle_tb;

  // ----------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------

  localparam real    PERIOD_NS      = 8.333;
  localparam longint SAMPLE_CYCLES  = 100;
  localparam longint STROBE_STAGGER = 33;
  localparam longint RESET_CYCLES   = 20;
  localparam longint AFE_START      = 200;

  // 50 Hz mains: 12,000 samples a half cycle, phase crossings a third of a
  // half cycle apart, first pulse of phase 0 on sample 101
  localparam longint HALF_CYCLE     = 12000;
  localparam longint PHASE_SPACING  = HALF_CYCLE / 3;
  localparam longint FIRST_PULSE    = 101;

  // Idle noise of the test cases, in LSB
  localparam int     NOISE_SIGMA    = 20;

  // Every phase locks on its third pulse, phase 2 last. The lock is read
  // back a little later and the window opens on the next pulse of phase 0.
  localparam longint STATUS_SAMPLE  = FIRST_PULSE + 2 * PHASE_SPACING + 2 * HALF_CYCLE + 300;
  localparam longint WINDOW_SAMPLE  = FIRST_PULSE + 3 * HALF_CYCLE;

  localparam logic [7:0] REG_FRAMES        = 8'h14;
  localparam logic [7:0] REG_HEADER_ERRORS = 8'h18;
  localparam logic [7:0] REG_STATUS        = 8'h21;

  // ----------------------------------------------------------------
  // Block
  // ----------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic [11:0] afe_data  [3];
  logic        afe_valid [3];
  logic        afe_zc    [3];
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

  santee_rx dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .afe0_data     (afe_data[0]),
    .afe0_valid    (afe_valid[0]),
    .afe0_zc       (afe_zc[0]),
    .afe1_data     (afe_data[1]),
    .afe1_valid    (afe_valid[1]),
    .afe1_zc       (afe_zc[1]),
    .afe2_data     (afe_data[2]),
    .afe2_valid    (afe_valid[2]),
    .afe2_zc       (afe_zc[2]),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .trst_n        (trst_n),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // ----------------------------------------------------------------
  // Run state
  // ----------------------------------------------------------------

  longint      cycle;
  longint      window_cycles;
  longint      window_start;
  longint      window_end;
  realtime     window_start_ns;
  bit          measuring;
  string       counts_file;
  longint      sample [3];
  logic [31:0] random_state;

  function automatic logic [31:0] random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Sum of twelve uniform 12-bit draws, which has a deviation of 4,096
  function automatic logic [11:0] noise_sample();
    longint sum;
    sum = 0;
    for (int i = 0; i < 12; i++)
      sum += longint'(random_next() & 32'hFFF);
    sum = ((sum - 24570) * NOISE_SIGMA) >>> 12;
    if (sum > 2047)
      sum = 2047;
    if (sum < -2048)
      sum = -2048;
    return 12'(sum);
  endfunction

  function automatic bit crossing(input int phase, input longint index);
    longint first;
    first = FIRST_PULSE + PHASE_SPACING * phase;
    return index >= first && (index - first) % HALF_CYCLE == 0;
  endfunction

  task automatic fail(input string message);
    $display("idle bench: FAIL: %s", message);
    $finish;
  endtask

  // ----------------------------------------------------------------
  // AFE strobes
  // ----------------------------------------------------------------

  // Inputs change at the falling edge, because the block samples them on
  // gated clocks that rise a delta after clk.
  always @(negedge clk) begin
    for (int p = 0; p < 3; p++) begin
      afe_valid[p] = 1'b0;
      afe_zc[p]    = 1'b0;
      if (cycle >= AFE_START + STROBE_STAGGER * p
          && (cycle - AFE_START - STROBE_STAGGER * p) % SAMPLE_CYCLES == 0) begin
        afe_valid[p] = 1'b1;
        afe_data[p]  = noise_sample();
        afe_zc[p]    = crossing(p, sample[p]);
        if (p == 0 && afe_zc[p]) begin
          $display("idle bench: pulse of phase 0 on sample %0d, cycle %0d", sample[p], cycle);
          $fflush;
        end
        sample[p]++;
      end
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk)
    if (measuring && m_axis_tvalid === 1'b1)
      fail($sformatf("m_axis_tvalid at cycle %0d inside the window", cycle));

  // ----------------------------------------------------------------
  // Net activity
  // ----------------------------------------------------------------

  // Every net of the block is read a quarter period after each edge of
  // clk, where the zero-delay netlist has settled. A change between two
  // reads is one toggle, and the high time is counted in half periods.
  // This holds while every net changes only at an edge of clk, as here
  // with tck held low and no reset in the window.
  idle_net_words nets ();

  longint      toggles [`IDLE_NETS];
  longint      high    [`IDLE_NETS];
  longint      rise    [`IDLE_NETS];
  logic [63:0] last    [`IDLE_WORDS];
  longint      reads;

  task automatic read_nets();
    logic [63:0] value;
    logic [63:0] changed;
    int          index;

    for (int w = 0; w < `IDLE_WORDS; w++) begin
      value   = nets.word[w];
      changed = reads == 0 ? value : value ^ last[w];
      while (changed != 0) begin
        index = 64 * w + $countones((changed & -changed) - 64'd1);
        if (reads > 0)
          toggles[index]++;
        if (value[index % 64])
          rise[index] = reads;
        else
          high[index] += reads - rise[index];
        changed &= changed - 64'd1;
      end
      last[w] = value;
    end
    reads++;
  endtask

  task automatic write_counts();
    int file;

    for (int w = 0; w < `IDLE_WORDS; w++)
      for (int b = 0; b < 64; b++)
        if (last[w][b] && 64 * w + b < `IDLE_NETS)
          high[64 * w + b] += reads - rise[64 * w + b];
    file = $fopen(counts_file, "w");
    if (file == 0)
      fail($sformatf("cannot write %s", counts_file));
    $fdisplay(file, "reads %0d", reads);
    for (int i = 0; i < `IDLE_NETS; i++)
      $fdisplay(file, "%0d %0d", toggles[i], high[i]);
    $fclose(file);
  endtask

  // ----------------------------------------------------------------
  // Configuration read
  // ----------------------------------------------------------------

  // Both streams are looked at mid-cycle, where the block's outputs are
  // settled, and a transfer takes place at the next rising edge
  task automatic send_byte(input logic [7:0] data, input logic last);
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tdata  = data;
    s_axis_tlast  = last;
    while (s_axis_tready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
  endtask

  task automatic read_register(input logic [7:0] address, output logic [15:0] value);
    logic [7:0] response [3];
    int         count;
    longint     limit;

    send_byte(8'h02, 1'b0);
    send_byte(address, 1'b1);
    count = 0;
    limit = cycle + 1000;
    while (count < 3) begin
      if (cycle > limit)
        fail($sformatf("no response to the read of 0x%02x", address));
      if (m_axis_tvalid === 1'b1) begin
        response[count] = m_axis_tdata;
        if (m_axis_tid !== 2'd3 || m_axis_tlast !== (count == 2))
          fail($sformatf("response byte %0d has tid %0d and tlast %b", count, m_axis_tid, m_axis_tlast));
        count++;
      end
      @(negedge clk);
    end
    if (response[0] !== address)
      fail($sformatf("response names 0x%02x for a read of 0x%02x", response[0], address));
    value = {response[1], response[2]};
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  initial begin
    logic [15:0] status;

    if (!$value$plusargs("half_cycles=%d", window_cycles))
      window_cycles = 1;
    window_cycles = window_cycles * HALF_CYCLE * SAMPLE_CYCLES;
    if (!$value$plusargs("counts=%s", counts_file))
      counts_file = "counts.txt";

    random_state  = 32'h1D1E_5EED;
    cycle         = 0;
    measuring     = 1'b0;
    sample        = '{0, 0, 0};
    afe_data      = '{12'd0, 12'd0, 12'd0};
    afe_valid     = '{1'b0, 1'b0, 1'b0};
    afe_zc        = '{1'b0, 1'b0, 1'b0};
    s_axis_tdata  = 8'd0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    m_axis_tready = 1'b1;
    tck           = 1'b0;
    tms           = 1'b1;
    tdi           = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = 8'd0;
    rst_n         = 1'b0;
    trst_n        = 1'b0;

    // Resets. CONTROL resets to 0x0007, so every phase is enabled without
    // a configuration write, and the TAP stays idle with tck low.
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n  = 1'b1;
    trst_n = 1'b1;

    // Lock of every phase, read once before the window
    wait (sample[0] == STATUS_SAMPLE);
    read_register(REG_STATUS, status);
    $display("idle bench: STATUS 0x%04x at cycle %0d", status, cycle);
    if (status[2:0] !== 3'b111)
      fail($sformatf("phases locked %b, expected 111", status[2:0]));
    if (status[6:4] !== 3'b000)
      fail($sformatf("phases inside a frame %b, expected 000", status[6:4]));
    if (status[8] !== 1'b0)
      fail("units parked");

    // Window of whole half cycles, opened just ahead of a pulse of phase 0
    wait (sample[0] == WINDOW_SAMPLE);
    for (int i = 0; i < `IDLE_NETS; i++) begin
      toggles[i] = 0;
      high[i]    = 0;
      rise[i]    = 0;
    end
    reads     = 0;
    measuring = 1'b1;
    @(posedge clk);
    window_start    = cycle;
    window_start_ns = $realtime;
    repeat (window_cycles) begin
      #(PERIOD_NS / 4.0);
      read_nets();
      @(negedge clk);
      #(PERIOD_NS / 4.0);
      read_nets();
      @(posedge clk);
    end
    measuring  = 1'b0;
    window_end = cycle;
    write_counts();
    $display("idle bench: window of %0d cycles from %0.3f ns to %0.3f ns, %0d reads", window_end - window_start,
             window_start_ns, $realtime, reads);

    // Counters after the window, where the reads no longer count. A
    // header error is a sync found in the noise, which idle allows.
    for (int p = 0; p < 3; p++) begin
      logic [15:0] frames;
      logic [15:0] header_errors;
      read_register(REG_FRAMES + 8'(p), frames);
      read_register(REG_HEADER_ERRORS + 8'(p), header_errors);
      $display("idle bench: phase %0d FRAMES %0d HEADER_ERRORS %0d", p, frames, header_errors);
      if (frames != 0)
        fail($sformatf("phase %0d received %0d frames", p, frames));
    end
    $display("IDLE BENCH PASS");
    $finish;
  end

endmodule
