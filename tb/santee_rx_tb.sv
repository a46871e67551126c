`timescale 1ns / 1ps

// ------------------------------------------------------------------
// santee_rx_tb.sv
// Self-checking top-level testbench of santee_rx
// ------------------------------------------------------------------

module santee_rx_tb;

  // ----------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------

  localparam int     MAX_SAMPLES    = 49152;
  localparam int     MAX_EXPECTED   = 4096;
  localparam int     CODEWORD_BYTES = 239;
  localparam longint SAMPLE_CYCLES  = 100;
  localparam longint STROBE_STAGGER = 33;
  localparam longint AFE_START      = 2000;
  localparam longint DRAIN_CYCLES   = 80000;
  localparam int     MAX_ERRORS     = 20;
  localparam real    TCK_HALF_NS    = 25.0;

  // Registers
  localparam logic [7:0] REG_ID              = 8'h00;
  localparam logic [7:0] REG_CONTROL         = 8'h01;
  localparam logic [7:0] REG_POSITIONS       = 8'h02;
  localparam logic [7:0] REG_CLIP_LEVEL      = 8'h03;
  localparam logic [7:0] REG_NOISE_INIT      = 8'h04;
  localparam logic [7:0] REG_ERASE_THRESHOLD = 8'h05;
  localparam logic [7:0] REG_OVERRUNS        = 8'h10;
  localparam logic [7:0] REG_FRAMES          = 8'h14;
  localparam logic [7:0] REG_HEADER_ERRORS   = 8'h18;
  localparam logic [7:0] REG_UNCORRECTABLE   = 8'h1C;
  localparam logic [7:0] REG_BAD_PACKETS     = 8'h20;
  localparam logic [7:0] REG_STATUS          = 8'h21;

  // TAP
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_IJTAG_ACCESS = 4'b1000;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;
  localparam logic [31:0] IDCODE          = 32'h0A5E_E14B;

  // Output ready modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL  = 2;

  // ----------------------------------------------------------------
  // Clock, reset and block ports
  // ----------------------------------------------------------------

  real         period_ns;
  logic        clk;
  logic        rst_n;
  longint      cycle;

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
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ----------------------------------------------------------------
  // Error reporting and watchdog
  // ----------------------------------------------------------------

  string  test_name;
  int     errors;
  longint watchdog_cycles;

  task automatic error(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
      $finish;
    end
  endtask

  // Coarse waits keep the sequences from waking every cycle
  task automatic wait_cycles(input longint count);
    #(count * period_ns);
  endtask

  longint wait_limit;
  logic   wait_expired;

  task automatic set_wait_limit(input longint count);
    wait_limit   = cycle + count;
    wait_expired = 1'b0;
  endtask

  // Pseudo-random numbers, identical in every simulator
  logic [31:0] random_state;

  function automatic logic [31:0] random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // ----------------------------------------------------------------
  // Test case data
  // ----------------------------------------------------------------

  logic [31:0] params       [16];
  logic [15:0] afe0_samples [MAX_SAMPLES];
  logic [15:0] afe1_samples [MAX_SAMPLES];
  logic [15:0] afe2_samples [MAX_SAMPLES];
  logic [15:0] expect_file  [3 * MAX_EXPECTED + 1];
  logic [15:0] expected     [3][MAX_EXPECTED];
  int          expected_count [3];
  int          sample_count;
  logic        rotate_phases;

  task automatic load_case(input string name);
    string directory;
    int    entry;
    int    phase;

    directory = {"tests/cases/", name, "/"};
    for (int i = 0; i < 16; i++)
      params[i] = 32'hDEAD_BEEF;
    for (int i = 0; i <= 3 * MAX_EXPECTED; i++)
      expect_file[i] = 16'hEEEE;
    $readmemh({directory, "params.mem"}, params);
    $readmemh({directory, "afe0.mem"}, afe0_samples);
    $readmemh({directory, "afe1.mem"}, afe1_samples);
    $readmemh({directory, "afe2.mem"}, afe2_samples);
    $readmemh({directory, "expect.mem"}, expect_file);

    if (params[0] === 32'hDEAD_BEEF || params[0] == 0 || params[0] > MAX_SAMPLES) begin
      $display("ERROR: case %s has no usable params.mem", name);
      $display("BENCH FAIL: case files");
      $finish;
    end
    sample_count = int'(params[0]);

    // Case phase p on port (p + 2) % 3, so a case's faults also reach the port-0 logic
    if (rotate_phases) begin
      for (int n = 0; n < sample_count; n++) begin
        logic [15:0] word;
        word            = afe0_samples[n];
        afe0_samples[n] = afe1_samples[n];
        afe1_samples[n] = afe2_samples[n];
        afe2_samples[n] = word;
      end
      {params[3], params[4], params[5]} = {params[4], params[5], params[3]};
    end

    // Split the expected bytes by phase
    for (int p = 0; p < 3; p++)
      expected_count[p] = 0;
    entry = 0;
    while (expect_file[entry] !== 16'hFFFF) begin
      if (expect_file[entry] === 16'hEEEE || entry == 3 * MAX_EXPECTED) begin
        $display("ERROR: case %s: expect.mem has no end mark", name);
        $display("BENCH FAIL: case files");
        $finish;
      end
      phase = int'(expect_file[entry][9:8]);
      if (phase > 2)
        error($sformatf("expect.mem entry %0d names phase 3", entry));
      else begin
        if (rotate_phases)
          phase = (phase + 2) % 3;
        expected[phase][expected_count[phase]] = expect_file[entry];
        expected_count[phase]++;
      end
      entry++;
    end
    $display("case %s: %0d samples, expected bytes %0d %0d %0d", name, sample_count,
             expected_count[0], expected_count[1], expected_count[2]);
    load_timing(directory, name);
  endtask

  function automatic logic [15:0] sample_word(input int phase, input int index);
    if (index >= sample_count)
      return 16'h0000;
    case (phase)
      0:       return afe0_samples[index];
      1:       return afe1_samples[index];
      default: return afe2_samples[index];
    endcase
  endfunction

  // ----------------------------------------------------------------
  // AFE drivers
  // ----------------------------------------------------------------

  // Phase p strobes 33*p cycles after phase 0, so coincident grids in a case stay within one sample.
  logic   afe_running;
  longint afe_start_cycle;
  int     afe_countdown [3];
  int     afe_next [3];
  int     latency_sample;
  int     latency_phase;
  longint latency_start_cycle;
  int     sample_index;

  task automatic start_afe();
    for (int p = 0; p < 3; p++) begin
      afe_countdown[p] = int'(AFE_START + STROBE_STAGGER * p);
      afe_next[p]      = 0;
    end
    sample_index    = 0;
    afe_start_cycle = cycle + AFE_START + 1;
    afe_running     = 1'b1;
  endtask

  // Driven at the falling edge, so the strobe is sampled at the next rising edge, cycle + 1. Inputs must not change
  // at the rising edge, because the block samples them on gated clocks that rise a delta later.
  task automatic drive_afe();
    logic [15:0] word;
    for (int p = 0; p < 3; p++) begin
      afe_valid[p] = 1'b0;
      if (afe_running) begin
        if (afe_countdown[p] == 0) begin
          word = sample_word(p, afe_next[p]);
          afe_valid[p] = 1'b1;
          afe_data[p]  = word[11:0];
          afe_zc[p]    = word[12];
          if (p == latency_phase && afe_next[p] == latency_sample)
            latency_start_cycle = cycle + 1;
          if (p == 0)
            sample_index = afe_next[p];
          timing_strobe(p, afe_next[p]);
          afe_next[p]++;
          afe_countdown[p] = int'(SAMPLE_CYCLES) - 1;
        end else begin
          afe_countdown[p]--;
        end
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Output stream driver and checker
  // ----------------------------------------------------------------

  int         ready_mode;
  int         ready_percent;

  task automatic drive_ready();
    case (ready_mode)
      READY_ALWAYS: m_axis_tready = 1'b1;
      READY_RANDOM: m_axis_tready = (random_next() % 100) < ready_percent;
      default:      m_axis_tready = 1'b0;
    endcase
  endtask

  logic        packet_open;
  logic [1:0]  packet_tid;
  int          packet_bytes;
  logic        packet_block_one;
  int          expected_index [3];
  int          received [3];
  int          codeword_packets;
  logic [7:0]  response_bytes [3];
  logic [7:0]  response_address;
  logic [15:0] response_data;
  int          responses;
  logic        read_waiting;
  logic        response_tail_offered;
  logic        response_tail;
  int          config_bytes;
  logic        config_read;
  logic        read_outstanding;
  int          codewords_before_response;
  longint      latency_end_cycle;
  logic        stalled;
  logic [11:0] stalled_payload;
  int          release_edges;

  task automatic take_codeword_byte(input int phase);
    logic [15:0] word;
    logic        user_expected;

    if (!packet_open) begin
      packet_open      = 1'b1;
      packet_tid       = m_axis_tid;
      packet_bytes     = 0;
      packet_block_one = expected_index[phase] + CODEWORD_BYTES < expected_count[phase]
                         && expected[phase][expected_index[phase] + CODEWORD_BYTES][13] === 1'b1;
    end else if (packet_tid != m_axis_tid) begin
      error($sformatf("tid changed from %0d to %0d inside a packet", packet_tid, m_axis_tid));
    end

    if (expected_index[phase] >= expected_count[phase]) begin
      error($sformatf("phase %0d: byte %02x beyond the %0d expected", phase, m_axis_tdata, expected_count[phase]));
    end else begin
      word          = expected[phase][expected_index[phase]];
      user_expected = word[13] | (word[14] & word[12]);
      if (m_axis_tdata !== word[7:0])
        error($sformatf("phase %0d byte %0d: %02x, expected %02x", phase, expected_index[phase],
                        m_axis_tdata, word[7:0]));
      if (m_axis_tlast !== word[12])
        error($sformatf("phase %0d byte %0d: tlast %b, expected %b", phase, expected_index[phase],
                        m_axis_tlast, word[12]));
      if (m_axis_tuser !== user_expected)
        error($sformatf("phase %0d byte %0d: tuser %b, expected %b", phase, expected_index[phase],
                        m_axis_tuser, user_expected));
      expected_index[phase]++;
      if (phase == latency_phase && expected_index[phase] == expected_count[phase])
        latency_end_cycle = cycle;
    end
    received[phase]++;
    packet_bytes++;

    if (m_axis_tlast === 1'b1) begin
      if (packet_bytes != CODEWORD_BYTES)
        error($sformatf("phase %0d packet of %0d bytes", phase, packet_bytes));
      timing_check(phase, (expected_index[phase] - 1) / CODEWORD_BYTES);
      packet_open = 1'b0;
      codeword_packets++;
      if (read_waiting)
        codewords_before_response++;
    end else if (packet_bytes >= CODEWORD_BYTES) begin
      error($sformatf("phase %0d: no tlast on byte %0d", phase, packet_bytes));
    end
  endtask

  task automatic take_response_byte();
    if (!packet_open) begin
      packet_open  = 1'b1;
      packet_tid   = 2'd3;
      packet_bytes = 0;
    end else if (packet_tid != 2'd3) begin
      error($sformatf("read response inside a phase %0d packet", packet_tid));
    end
    if (m_axis_tuser !== 1'b0)
      error("tuser set in a read response");
    if (packet_bytes < 3)
      response_bytes[packet_bytes] = m_axis_tdata;
    packet_bytes++;

    if (m_axis_tlast === 1'b1) begin
      if (packet_bytes != 3)
        error($sformatf("read response of %0d bytes", packet_bytes));
      if (!read_waiting)
        error("read response without a read");
      if (codewords_before_response > 1)
        error($sformatf("read response waited behind %0d codewords", codewords_before_response));
      response_address = response_bytes[0];
      response_data    = {response_bytes[1], response_bytes[2]};
      read_waiting     = 1'b0;
      packet_open      = 1'b0;
      responses++;
    end else if (packet_bytes >= 3) begin
      error("read response without tlast on byte 2");
    end
  endtask

  // A packet cut by rst_n is dropped by both ends, so its remaining expected bytes are skipped.
  task automatic drop_cut_packet();
    if (packet_open && packet_tid != 2'd3) begin
      int phase;
      phase = int'(packet_tid);
      while (expected_index[phase] < expected_count[phase]
             && expected[phase][expected_index[phase]][12] !== 1'b1)
        expected_index[phase]++;
      if (expected_index[phase] < expected_count[phase])
        expected_index[phase]++;
      $display("cycle %0d: rst_n cut a phase %0d packet after %0d bytes", cycle, phase, packet_bytes);
    end
    packet_open  = 1'b0;
    read_waiting = 1'b0;
    stalled      = 1'b0;
  endtask

  task automatic check_streams();
    if (!rst_n) begin
      if (release_edges > 0)
        drop_cut_packet();
      release_edges    = 0;
      config_bytes     = 0;
      read_outstanding = 1'b0;
    end else if (release_edges < 1000) begin
      release_edges++;
    end

    // Reset rule: no transfer while the logic behind a port is in reset. The synchronizer releases the core at the
    // second edge after rst_n rises and s_axis_tready rises at the third, which the check at edge 4 sees.
    if (cycle > 2 && (!rst_n || release_edges <= 3)) begin
      if (s_axis_tready !== 1'b0)
        error("s_axis_tready not low in reset");
      if (m_axis_tvalid !== 1'b0)
        error("m_axis_tvalid not low in reset");
    end
    if (rst_n && release_edges == 4 && s_axis_tready !== 1'b1)
      error("s_axis_tready not high at the third edge after rst_n");

    if (rst_n && release_edges > 2) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid}))
        error("unknown stream control output");
      timing_count_held();

      // Payload held while valid and not ready
      if (stalled) begin
        if (m_axis_tvalid !== 1'b1)
          error("m_axis_tvalid withdrawn before the handshake");
        else if ({m_axis_tdata, m_axis_tlast, m_axis_tid, m_axis_tuser} !== stalled_payload)
          error("m_axis payload changed while not ready");
      end
      stalled         = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
      stalled_payload = {m_axis_tdata, m_axis_tlast, m_axis_tid, m_axis_tuser};

      response_tail = m_axis_tvalid === 1'b1 && m_axis_tid === 2'd3 && m_axis_tlast === 1'b1;
      if (response_tail)
        response_tail_offered = 1'b1;

      // After a read's last transfer s_axis_tready is low until the response's last byte is first offered, and
      // high in that cycle. A read is reported once.
      if (read_outstanding) begin
        if (response_tail) begin
          if (s_axis_tready !== 1'b1)
            error("s_axis_tready not high when the last byte of the read response is offered");
          read_outstanding = 1'b0;
        end else if (s_axis_tready !== 1'b0) begin
          error("s_axis_tready high before the last byte of the read response is offered");
          read_outstanding = 1'b0;
        end
      end
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
        if (config_bytes == 0)
          config_read = s_axis_tdata === 8'h02;
        config_bytes++;
        if (s_axis_tlast === 1'b1) begin
          read_outstanding = config_read && config_bytes == 2;
          config_bytes     = 0;
        end
      end

      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        if (m_axis_tid === 2'd3)
          take_response_byte();
        else if ($isunknown(m_axis_tid))
          error("m_axis_tid unknown");
        else
          take_codeword_byte(int'(m_axis_tid));
      end
    end
  endtask

  // Per-cycle bench work, in one process to keep the simulation fast
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle == watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog expired in %s", cycle, test_name);
      $display("BENCH FAIL: watchdog");
      $finish;
    end
    if (cycle == wait_limit)
      wait_expired = 1'b1;
    check_streams();
  end

  always @(negedge clk) begin
    drive_afe();
    drive_ready();
  end

  // ----------------------------------------------------------------
  // Output timing against the schedule bounds
  // ----------------------------------------------------------------

  // timing.mem holds seven words a codeword: section (0 as written, 1 with the phases rotated), port, codeword of
  // that port, earliest and latest cycle of the last byte's handshake, the cycle from which the bound depends on
  // the traffic, and a flag for a bound that holds only at its earliest end. Cycles count from the first strobe
  // of AFE port 0.
  localparam int TIMING_FIELDS    = 7;
  localparam int TIMING_CODEWORDS = 16;
  localparam int TIMING_RECORDS   = 3 * 2 * TIMING_CODEWORDS;
  localparam int DISRUPTIONS      = 4;

  logic [31:0] timing_file [TIMING_FIELDS * TIMING_RECORDS + 1];
  longint      timing_earliest [3][TIMING_CODEWORDS];
  longint      timing_latest   [3][TIMING_CODEWORDS];
  longint      timing_cone     [3][TIMING_CODEWORDS];
  logic        timing_loose    [3][TIMING_CODEWORDS];
  int          timing_bounds   [3];
  string       timing_case;
  longint      timing_origin;
  longint      timing_held;
  logic        timing_ready_before;
  int          timing_checked;
  int          timing_skipped;
  longint      timing_earliest_margin;
  longint      timing_latest_margin;
  longint      disruption_begin [DISRUPTIONS];
  longint      disruption_end   [DISRUPTIONS];
  int          disruptions;

  task automatic load_timing(input string directory, input string name);
    int entry;
    int port;
    int codeword;

    for (int i = 0; i <= TIMING_FIELDS * TIMING_RECORDS; i++)
      timing_file[i] = 32'hEEEE_EEEE;
    $readmemh({directory, "timing.mem"}, timing_file);
    for (int p = 0; p < 3; p++)
      timing_bounds[p] = 0;

    entry = 0;
    while (timing_file[entry] !== 32'hFFFF_FFFF) begin
      if (timing_file[entry] === 32'hEEEE_EEEE || entry >= TIMING_FIELDS * TIMING_RECORDS) begin
        $display("ERROR: case %s: timing.mem missing or without an end mark", name);
        $display("BENCH FAIL: case files");
        $finish;
      end
      port     = int'(timing_file[entry + 1]);
      codeword = int'(timing_file[entry + 2]);
      if (timing_file[entry] == 32'(rotate_phases) && port < 3 && codeword < TIMING_CODEWORDS) begin
        timing_earliest[port][codeword] = longint'(timing_file[entry + 3]);
        timing_latest[port][codeword]   = longint'(timing_file[entry + 4]);
        timing_cone[port][codeword]     = longint'(timing_file[entry + 5]);
        timing_loose[port][codeword]    = timing_file[entry + 6][0];
        timing_bounds[port]++;
      end
      entry += TIMING_FIELDS;
    end

    for (int p = 0; p < 3; p++)
      if (timing_bounds[p] * CODEWORD_BYTES != expected_count[p]) begin
        $display("ERROR: case %s: timing.mem bounds %0d codewords of phase %0d, expect.mem %0d", name,
                 timing_bounds[p], p, expected_count[p] / CODEWORD_BYTES);
        $display("BENCH FAIL: case files");
        $finish;
      end

    timing_case            = name;
    timing_origin          = -1;
    timing_held            = 0;
    timing_ready_before    = 1'b1;
    timing_checked         = 0;
    timing_skipped         = 0;
    timing_earliest_margin = -1;
    timing_latest_margin   = -1;
    disruptions            = 0;
  endtask

  task automatic timing_strobe(input int phase, input int index);
    if (phase == 0 && index == 0)
      timing_origin = cycle + 1;
  endtask

  // A stalled output delays every later codeword by at most one cycle. The ready input is registered, so the
  // cycle after a low one counts too.
  task automatic timing_count_held();
    if ((m_axis_tready !== 1'b1 || !timing_ready_before) && (m_axis_tvalid === 1'b1 || packet_open))
      timing_held++;
    timing_ready_before = m_axis_tready === 1'b1;
  endtask

  task automatic disruption_start();
    if (disruptions < DISRUPTIONS) begin
      disruption_begin[disruptions] = cycle;
      disruption_end[disruptions]   = -1;
      disruptions++;
    end
  endtask

  task automatic disruption_stop();
    if (disruptions > 0)
      disruption_end[disruptions - 1] = cycle;
  endtask

  // A codeword whose bound depends on traffic that a reset or a park removed is not timed.
  function automatic bit disrupted(input longint from_cycle, input longint to_cycle);
    for (int i = 0; i < disruptions; i++)
      if (disruption_begin[i] <= to_cycle && (disruption_end[i] == -1 || disruption_end[i] >= from_cycle))
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic timing_check(input int phase, input int codeword);
    longint time_seen;
    longint latest;
    string  kind;

    if (codeword >= timing_bounds[phase] || timing_origin < 0) begin
      error($sformatf("phase %0d codeword %0d has no output time bound", phase, codeword));
      return;
    end
    time_seen = cycle - timing_origin;
    latest    = timing_latest[phase][codeword] + timing_held;
    if (disrupted(timing_origin + timing_cone[phase][codeword], cycle)) begin
      timing_skipped++;
      $display("timing phase %0d codeword %0d: cycle %0d, not timed after a reset or park", phase, codeword,
               time_seen);
      return;
    end
    timing_checked++;
    kind = timing_loose[phase][codeword] ? ", earliest only" : "";
    $display("timing phase %0d codeword %0d: cycle %0d, bound %0d to %0d%s, held %0d", phase, codeword, time_seen,
             timing_earliest[phase][codeword], timing_latest[phase][codeword], kind, timing_held);
    if (time_seen < timing_earliest[phase][codeword])
      error($sformatf("phase %0d codeword %0d: last byte at cycle %0d, %0d cycles before its earliest %0d", phase,
                      codeword, time_seen, timing_earliest[phase][codeword] - time_seen,
                      timing_earliest[phase][codeword]));
    if (!timing_loose[phase][codeword] && time_seen > latest)
      error($sformatf("phase %0d codeword %0d: last byte at cycle %0d, %0d cycles after its latest %0d", phase,
                      codeword, time_seen, time_seen - latest, latest));
    if (timing_earliest_margin < 0 || time_seen - timing_earliest[phase][codeword] < timing_earliest_margin)
      timing_earliest_margin = time_seen - timing_earliest[phase][codeword];
    if (!timing_loose[phase][codeword] && (timing_latest_margin < 0 || latest - time_seen < timing_latest_margin))
      timing_latest_margin = latest - time_seen;
  endtask

  task automatic timing_report();
    $display("timing %s: %0d codewords, earliest margin %0d, latest margin %0d, %0d not timed, %0d cycles held",
             timing_case, timing_checked, timing_earliest_margin, timing_latest_margin, timing_skipped,
             timing_held);
  endtask

  // ----------------------------------------------------------------
  // Configuration stream
  // ----------------------------------------------------------------

  // Bytes go out in order data[7:0], data[15:8], ...; a gap percentage inserts idle cycles between bytes.
  int s_axis_gap_percent;

  task automatic send_bytes(input logic [63:0] data, input int length, input bit end_packet);
    for (int i = 0; i < length; i++) begin
      @(negedge clk);
      while (s_axis_gap_percent > 0 && (random_next() % 100) < s_axis_gap_percent) begin
        s_axis_tvalid = 1'b0;
        @(negedge clk);
      end
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = data[8 * i +: 8];
      s_axis_tlast  = end_packet && i == length - 1;
      do
        @(posedge clk);
      while (s_axis_tready !== 1'b1 || !rst_n);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
  endtask

  task automatic register_write(input logic [7:0] address, input logic [15:0] value);
    send_bytes({32'h0, value[7:0], value[15:8], address, 8'h01}, 4, 1'b1);
  endtask

  // Cycle of the edge that took the last read packet's final byte. The register is read in the cycle after it.
  longint read_taken_cycle;

  task automatic register_read(input logic [7:0] address, output logic [15:0] value);
    int     count;
    longint limit;

    count = responses;
    send_bytes({48'h0, address, 8'h02}, 2, 1'b1);
    read_taken_cycle          = cycle;
    read_waiting              = 1'b1;
    codewords_before_response = 0;
    limit = cycle + 20000;
    while (responses == count && cycle < limit)
      @(posedge clk);
    if (responses == count) begin
      error($sformatf("no response to the read of 0x%02x", address));
      value = 16'hXXXX;
    end else begin
      if (response_address !== address)
        error($sformatf("response names 0x%02x for a read of 0x%02x", response_address, address));
      value = response_data;
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] value);
    logic [15:0] data;
    register_read(address, data);
    if (data !== value)
      error($sformatf("register 0x%02x reads 0x%04x, expected 0x%04x", address, data, value));
  endtask

  // ----------------------------------------------------------------
  // TAP
  // ----------------------------------------------------------------

  // tdo is sampled just before the rising edge of tck, and tdo_en with it in the shift states.
  task automatic tck_cycle(input logic tms_value, input logic tdi_value, input bit shifting, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF_NS);
    tdo_value = tdo;
    if (shifting && tdo_en !== 1'b1)
      error("tdo_en low in a shift state");
    if (!shifting && tdo_en !== 1'b0)
      error("tdo_en high outside the shift states");
    tck = 1'b1;
    #(TCK_HALF_NS);
    tck = 1'b0;
  endtask

  task automatic tap_moves(input logic [15:0] path, input int length);
    logic unused;
    for (int i = 0; i < length; i++)
      tck_cycle(path[i], 1'b0, 1'b0, unused);
  endtask

  task automatic tap_test_reset();
    tms    = 1'b1;
    trst_n = 1'b0;
    #(4 * TCK_HALF_NS);
    trst_n = 1'b1;
    #(TCK_HALF_NS);
  endtask

  task automatic tap_reset_to_idle();
    tap_test_reset();
    tap_moves(16'b0, 1);
  endtask

  // From Run-Test/Idle through Shift-DR and back to Run-Test/Idle
  task automatic tap_shift_dr(input logic [255:0] data_in, input int length, output logic [255:0] data_out);
    logic bit_out;
    data_out = '0;
    tap_moves(16'b001, 3);
    for (int i = 0; i < length; i++) begin
      tck_cycle(i == length - 1, data_in[i], 1'b1, bit_out);
      data_out[i] = bit_out;
    end
    tap_moves(16'b01, 2);
  endtask

  task automatic tap_load_ir(input logic [3:0] code, output logic [3:0] captured);
    logic bit_out;
    tap_moves(16'b0011, 4);
    for (int i = 0; i < 4; i++) begin
      tck_cycle(i == 3, code[i], 1'b1, bit_out);
      captured[i] = bit_out;
    end
    tap_moves(16'b01, 2);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap_load_ir(code, captured);
    if (captured !== IR_IDCODE)
      error($sformatf("Capture-IR gave %b, expected 0001", captured));
  endtask

  // Length of the selected data register: a single 1 shifted in ahead of zeros leaves last at that position
  task automatic tap_dr_length(output int length);
    logic [255:0] data_out;
    tap_shift_dr(256'h1, 200, data_out);
    length = -1;
    for (int i = 1; i < 200; i++)
      if (data_out[i] === 1'b1)
        length = i;
  endtask

  task automatic check_idcode_after_test_reset();
    logic [255:0] data_out;
    logic         bit_out;

    // TMS 0, 1, 0, 0 from the first rising edge of tck after trst_n
    tap_moves(16'b0010, 4);
    for (int i = 0; i < 32; i++) begin
      tck_cycle(i == 31, 1'b0, 1'b1, bit_out);
      data_out[i] = bit_out;
    end
    tap_moves(16'b01, 2);
    if (data_out[31:0] !== IDCODE)
      error($sformatf("IDCODE after trst_n reads %08x", data_out[31:0]));
  endtask

  // ----------------------------------------------------------------
  // IJTAG network and memory BIST
  // ----------------------------------------------------------------

  // Controllers in SIB order from tdi: sb, nm, di, rs, sv
  localparam int CONTROLLERS  = 5;
  localparam int TDR_START    = 0;
  localparam int TDR_INJECT   = 1;
  localparam int TDR_COUPLING = 2;
  localparam int TDR_DONE     = 3;
  localparam int TDR_FAIL     = 4;

  // Park, then 20 x 2^AW + 7 cycles per instance: 30,762 for the longest controller
  localparam longint BIST_LIMIT = 60000;

  function automatic int instances(input int controller);
    case (controller)
      0:       return 6;
      1:       return 3;
      2:       return 3;
      3:       return 2;
      default: return 1;
    endcase
  endfunction

  function automatic int tdr_length(input int controller);
    return TDR_FAIL + instances(controller);
  endfunction

  // Network state as last written: open SIBs and the TDR contents
  logic [CONTROLLERS-1:0] sib_open;
  logic [CONTROLLERS-1:0] sib_captured;
  logic [15:0]            tdr_value [CONTROLLERS];
  logic [15:0]            tdr_captured [CONTROLLERS];
  longint                 bist_start_cycle;

  // One pass through the network. From the tdo end each segment is the controller's TDR (while its SIB is open)
  // followed by the SIB bit, sv first. The SIB bits shifted in are the new open states.
  task automatic ijtag_scan(input logic [CONTROLLERS-1:0] sib_next);
    logic [255:0] data_in;
    logic [255:0] data_out;
    int           position;

    data_in  = '0;
    position = 0;
    for (int c = CONTROLLERS - 1; c >= 0; c--) begin
      if (sib_open[c]) begin
        for (int i = 0; i < tdr_length(c); i++)
          data_in[position + i] = tdr_value[c][i];
        position += tdr_length(c);
      end
      data_in[position] = sib_next[c];
      position++;
    end
    tap_shift_dr(data_in, position, data_out);

    position = 0;
    sib_captured = '0;
    for (int c = CONTROLLERS - 1; c >= 0; c--) begin
      if (sib_open[c]) begin
        tdr_captured[c] = '0;
        for (int i = 0; i < tdr_length(c); i++)
          tdr_captured[c][i] = data_out[position + i];
        position += tdr_length(c);
      end
      sib_captured[c] = data_out[position];
      position++;
    end
    if (sib_captured !== sib_open)
      error($sformatf("SIBs captured %b while open %b", sib_captured, sib_open));
    sib_open = sib_next;
  endtask

  task automatic ijtag_reset_model();
    sib_open = '0;
    for (int c = 0; c < CONTROLLERS; c++)
      tdr_value[c] = '0;
  endtask

  // Opens the SIBs of the given controllers and sets their start and inject bits
  task automatic bist_start(input logic [CONTROLLERS-1:0] controllers, input logic [CONTROLLERS-1:0] inject,
                            input logic [CONTROLLERS-1:0] coupling);
    tap_instruction(IR_IJTAG_ACCESS);
    ijtag_scan(controllers);
    for (int c = 0; c < CONTROLLERS; c++)
      if (controllers[c]) begin
        tdr_value[c][TDR_START]    = 1'b1;
        tdr_value[c][TDR_INJECT]   = inject[c];
        tdr_value[c][TDR_COUPLING] = coupling[c];
      end
    ijtag_scan(controllers);
    bist_start_cycle = cycle;
  endtask

  // Polls until every started controller shows done, then checks its fail bits against the expected ones. A
  // controller that is not done within the limit ends the run, because every later step would wait for it too.
  task automatic bist_finish(input logic [CONTROLLERS-1:0] controllers, input logic [15:0] fails [CONTROLLERS]);
    logic [CONTROLLERS-1:0] done;

    done = '0;
    while ((done & controllers) != controllers && cycle < bist_start_cycle + BIST_LIMIT) begin
      wait_cycles(3000);
      ijtag_scan(controllers);
      for (int c = 0; c < CONTROLLERS; c++)
        if (controllers[c]) begin
          done[c] = tdr_captured[c][TDR_DONE] === 1'b1;
          if (tdr_captured[c][2:0] !== tdr_value[c][2:0])
            error($sformatf("BIST controller %0d control bits capture %b, written %b", c, tdr_captured[c][2:0],
                            tdr_value[c][2:0]));
        end
    end
    for (int c = 0; c < CONTROLLERS; c++)
      if (controllers[c]) begin
        logic [15:0] fail_bits;
        fail_bits = (tdr_captured[c] >> TDR_FAIL) & ((16'h1 << instances(c)) - 16'h1);
        if (!done[c])
          error($sformatf("BIST controller %0d not done %0d cycles after its start", c, BIST_LIMIT));
        else if (fail_bits !== fails[c])
          error($sformatf("BIST controller %0d fail bits %b, expected %b", c, fail_bits, fails[c]));
        tdr_value[c] = '0;
      end
    if ((done & controllers) != controllers) begin
      $display("BENCH FAIL: BIST not done in %s", test_name);
      $finish;
    end
    ijtag_scan(controllers);
    ijtag_scan('0);
  endtask

  task automatic wait_parked(input logic state);
    logic [15:0] value;
    longint      limit;
    limit = cycle + 200000;
    value = state ? 16'h0 : 16'h100;
    while (value[8] !== state && cycle < limit) begin
      wait_cycles(500);
      register_read(REG_STATUS, value);
    end
    if (value[8] !== state)
      error($sformatf("STATUS parked bit never became %b", state));
  endtask

  // Survivor RAM test from the park to done, and the noise-map fill after done
  localparam longint SV_TEST_CYCLES    = 1287;
  localparam longint FILL_CYCLES       = 512;
  localparam longint RELEASE_ALLOWANCE = 64;

  // The survivor RAM's controller runs alone while STATUS is read back to back from before its start. The park lies
  // after the last read of STATUS[8] at 0, and done follows the park by the test time. Every read up to the earliest
  // done plus the fill must show the units parked, and the first read at 0 after them must come soon after the
  // latest done plus the fill.
  task automatic bist_parked_span();
    logic [15:0] value;
    logic [15:0] fails [CONTROLLERS];
    longint      limit;
    longint      last_clear;
    longint      first_set;
    longint      released;
    longint      done_earliest;
    longint      done_latest;

    for (int c = 0; c < CONTROLLERS; c++)
      fails[c] = '0;
    last_clear = -1;
    first_set  = -1;
    released   = -1;
    limit      = cycle + BIST_LIMIT;

    fork
      bist_start(5'b10000, 5'b00000, 5'b00000);
      while (released < 0 && cycle < limit) begin
        register_read(REG_STATUS, value);
        if (value[8] !== 1'b1 && first_set < 0)
          last_clear = read_taken_cycle;
        else if (value[8] === 1'b1 && first_set < 0)
          first_set = read_taken_cycle;
        else if (value[8] !== 1'b1)
          released = read_taken_cycle;
      end
    join

    if (last_clear < 0 || first_set < 0) begin
      error($sformatf("STATUS[8] not seen to rise after the survivor BIST start (last 0 at %0d, first 1 at %0d)",
                      last_clear, first_set));
    end else if (released < 0) begin
      error("STATUS[8] still set long after the survivor BIST's done");
    end else begin
      done_earliest = last_clear + SV_TEST_CYCLES;
      done_latest   = first_set + SV_TEST_CYCLES;
      $display("parked span: park after cycle %0d, STATUS[8] 0 at cycle %0d, %0d cycles after the earliest done",
               last_clear, released, released - done_earliest);
      if (released < done_earliest + FILL_CYCLES)
        error($sformatf("STATUS[8] read 0 at most %0d cycles after done, before the %0d-cycle refill had ended",
                        released - done_earliest, FILL_CYCLES));
      if (released > done_latest + FILL_CYCLES + RELEASE_ALLOWANCE)
        error($sformatf("STATUS[8] first read 0 at least %0d cycles after done, over %0d after the refill",
                        released - done_latest, RELEASE_ALLOWANCE));
    end
    bist_finish(5'b10000, fails);
  endtask

  // ----------------------------------------------------------------
  // Block set-up
  // ----------------------------------------------------------------

  logic [15:0] positions_value;
  logic [15:0] clip_level_value;
  logic [15:0] erase_threshold_value;
  logic [15:0] noise_init_value;

  task automatic reset_block();
    afe_running = 1'b0;
    @(negedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    repeat (20)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (4)
      @(negedge clk);
  endtask

  task automatic configure_case();
    positions_value       = params[8]  != 0 ? params[8][15:0]  : 16'd39;
    clip_level_value      = params[9]  != 0 ? params[9][15:0]  : 16'd1600;
    erase_threshold_value = params[10] != 0 ? params[10][15:0] : 16'd6;
    noise_init_value      = params[11] != 0 ? params[11][15:0] : 16'd64;
    if (params[11] != 0)
      register_write(REG_NOISE_INIT, noise_init_value);
    if (params[8] != 0)
      register_write(REG_POSITIONS, positions_value);
    if (params[9] != 0)
      register_write(REG_CLIP_LEVEL, clip_level_value);
    if (params[10] != 0)
      register_write(REG_ERASE_THRESHOLD, erase_threshold_value);
    expect_register(REG_POSITIONS, positions_value);
    expect_register(REG_CLIP_LEVEL, clip_level_value);
    expect_register(REG_ERASE_THRESHOLD, erase_threshold_value);
    expect_register(REG_NOISE_INIT, noise_init_value);
  endtask

  task automatic start_case(input string name);
    load_case(name);
    for (int p = 0; p < 3; p++) begin
      expected_index[p] = 0;
      received[p]       = 0;
    end
    latency_phase       = params[1] == 32'hFFFF_FFFF ? -1 : int'(params[2]);
    latency_sample      = int'(params[1]);
    latency_start_cycle = -1;
    latency_end_cycle   = -1;
    reset_block();
    start_afe();
    configure_case();
    watchdog_cycles = afe_start_cycle + longint'(sample_count) * SAMPLE_CYCLES + 3 * DRAIN_CYCLES;
    if (cycle >= afe_start_cycle)
      error("configuration not done before the first sample");
  endtask

  function automatic bit all_received();
    for (int p = 0; p < 3; p++)
      if (expected_index[p] < expected_count[p])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_sample(input int index);
    longint target;
    target = afe_start_cycle + longint'(index) * SAMPLE_CYCLES;
    if (target > cycle)
      wait_cycles(target - cycle);
  endtask

  // After the last sample, wait for every expected byte, then some more for unexpected ones.
  task automatic finish_case();
    longint limit;
    wait_sample(sample_count + 1);
    limit = cycle + DRAIN_CYCLES;
    while (!all_received() && cycle < limit)
      wait_cycles(500);
    wait_cycles(2000);
    for (int p = 0; p < 3; p++)
      if (expected_index[p] < expected_count[p])
        error($sformatf("phase %0d: %0d of %0d expected bytes received", p, expected_index[p],
                        expected_count[p]));
  endtask

  // Counter values before a mid-run rst_n, added to the values read at the end
  logic [15:0] counter_base [32];

  task automatic clear_counter_base();
    for (int i = 0; i < 32; i++)
      counter_base[i] = 16'h0;
  endtask

  task automatic snapshot_counters();
    logic [15:0] value;
    for (int i = 0; i < 16; i++)
      if (i % 4 != 3) begin
        register_read(REG_OVERRUNS + 8'(i), value);
        counter_base[i] = value;
      end
  endtask

  task automatic read_counter_sum(input logic [7:0] base, output int sum, output int by_phase [3]);
    logic [15:0] value;
    sum = 0;
    for (int p = 0; p < 3; p++) begin
      register_read(base + 8'(p), value);
      by_phase[p] = int'(value) + int'(counter_base[5'(base - REG_OVERRUNS + 8'(p))]);
      sum += by_phase[p];
    end
  endtask

  // overrun_rule: 0 = must equal the case's count (params[15], zero unless the case stalls the output), 1 = print
  // the figure (the limits hold it at zero), 2 = report only
  task automatic check_counters(input int overrun_rule);
    int sum;
    int by_phase [3];

    read_counter_sum(REG_FRAMES, sum, by_phase);
    for (int p = 0; p < 3; p++)
      if (by_phase[p] != int'(params[3 + p]))
        error($sformatf("FRAMES %0d is %0d, expected %0d", p, by_phase[p], params[3 + p]));
    read_counter_sum(REG_HEADER_ERRORS, sum, by_phase);
    if (sum != int'(params[6]))
      error($sformatf("HEADER_ERRORS sum %0d, expected %0d", sum, params[6]));
    read_counter_sum(REG_UNCORRECTABLE, sum, by_phase);
    if (sum != int'(params[7]))
      error($sformatf("UNCORRECTABLE sum %0d, expected %0d", sum, params[7]));
    read_counter_sum(REG_OVERRUNS, sum, by_phase);
    $display("overruns by phase: %0d %0d %0d", by_phase[0], by_phase[1], by_phase[2]);
    if (overrun_rule == 1)
      $display("FIGURE overrun_symbols %0d", sum);
    if (overrun_rule == 0 && sum != int'(params[15]))
      error($sformatf("%0d symbols overrun, expected %0d", sum, params[15]));
    expect_register(REG_BAD_PACKETS, 16'h0);
    if (scan_out !== 8'h00)
      error($sformatf("scan_out %b in functional mode", scan_out));
    timing_report();
  endtask

  // ----------------------------------------------------------------
  // Activity during a case
  // ----------------------------------------------------------------

  logic monitor_stop;

  // Reads STATUS and the packet's frame counter whenever a codeword packet is open, so every read response meets
  // a codeword packet and every counter read can race its update. The first codeword of a two-block frame leaves
  // while the second block is still arriving, so its phase must read as inside a frame.
  task automatic monitor_case();
    int          phase;
    logic        in_frame;
    logic [15:0] value;
    logic [15:0] frames_seen [3];

    for (int p = 0; p < 3; p++)
      frames_seen[p] = 0;
    while (!monitor_stop) begin
      wait (monitor_stop || (packet_open && packet_tid != 2'd3));
      if (!monitor_stop) begin
        phase    = int'(packet_tid);
        in_frame = packet_block_one;
        register_read(REG_STATUS, value);
        if ((value & 16'hFE88) != 0)
          error($sformatf("STATUS reserved bits set: %04x", value));
        if (in_frame && value[4 + phase] !== 1'b1)
          error($sformatf("STATUS %04x: phase %0d not in frame during its second block", value, phase));
        register_read(REG_FRAMES + 8'(phase), value);
        if (value < frames_seen[phase] || 32'(value) > params[3 + phase])
          error($sformatf("FRAMES %0d went from %0d to %0d", phase, frames_seen[phase], value));
        frames_seen[phase] = value;
      end
    end
  endtask

  task automatic finish_monitored_case();
    monitor_stop = 1'b0;
    fork
      monitor_case();
      begin
        finish_case();
        monitor_stop = 1'b1;
      end
    join
  endtask

  // ----------------------------------------------------------------
  // Runs with frames
  // ----------------------------------------------------------------

  task automatic run_frames(input string name, input bit monitor, input int overrun_rule);
    start_case(name);
    if (monitor)
      finish_monitored_case();
    else
      finish_case();
    check_counters(overrun_rule);
  endtask

  // Random m_axis_tready with long stalls now and then. Codewords wait in the RS buffers and symbols in their
  // buffers, so no symbol may be lost.
  task automatic run_backpressure(input string name);
    ready_mode    = READY_RANDOM;
    ready_percent = 30;
    start_case(name);
    fork
      finish_monitored_case();
      begin
        while (!monitor_stop) begin
          wait_cycles(40000);
          ready_mode = READY_STALL;
          wait_cycles(3000);
          ready_mode = READY_RANDOM;
        end
      end
    join
    ready_mode = READY_ALWAYS;
    check_counters(0);
  endtask

  // m_axis_tready low from before the first sample until the case's stall ends (params[13]). The buffers of one
  // phase fill, and the windows that the case names are dropped and counted.
  task automatic run_stall(input string name);
    start_case(name);
    ready_mode = READY_STALL;
    fork
      finish_monitored_case();
      begin
        wait_sample(int'(params[13]));
        ready_mode = READY_ALWAYS;
      end
    join
    check_counters(0);
  endtask

  task automatic run_latency();
    start_case("latency");
    finish_case();
    if (latency_phase < 0 || latency_start_cycle < 0 || latency_end_cycle < 0)
      error("latency not measured");
    else
      $display("FIGURE latency_cycles %0d", latency_end_cycle - latency_start_cycle);
    check_counters(1);
  endtask

  task automatic wait_frames(input int phase, input int count);
    logic [15:0] value;
    longint      limit;
    limit = cycle + longint'(sample_count) * SAMPLE_CYCLES;
    value = 0;
    while (int'(value) < count && cycle < limit) begin
      wait_cycles(5000);
      register_read(REG_FRAMES + 8'(phase), value);
    end
    if (int'(value) < count)
      error($sformatf("phase %0d never reached %0d frames", phase, count));
  endtask

  // BIST in traffic: a full noise-map run, which leaves the March background in the maps
  task automatic bist_in_traffic();
    logic [15:0] no_fails [CONTROLLERS];
    for (int c = 0; c < CONTROLLERS; c++)
      no_fails[c] = '0;
    tap_reset_to_idle();
    ijtag_reset_model();
    bist_start(5'b00010, 5'b00000, 5'b00000);
    wait_parked(1'b1);
    bist_finish(5'b00010, no_fails);
    wait_parked(1'b0);
  endtask

  // All five controllers aborted by trst_n while each is inside its March elements (the survivor RAM's takes 1,287
  // cycles). It comes after the mid-run rst_n, which would otherwise hide a macro left on its BIST port, and the
  // frames after it must decode with every macro back on its functional port and the noise maps refilled.
  task automatic bist_abort_in_traffic();
    tap_reset_to_idle();
    ijtag_reset_model();
    bist_start(5'b11111, 5'b00000, 5'b00000);
    wait_parked(1'b1);
    wait_cycles(500);
    tap_test_reset();
    ijtag_reset_model();
    wait_parked(1'b0);
  endtask

  // Frame A of phase 0 ends well before the second crossing, and the frames after that crossing must decode.
  // rst_n alone cuts frame A's output packet and a configuration packet while the TAP shifts through BYPASS, and a
  // write is offered in the first cycle after rst_n. The full BIST runs where the case allows (params[12]), else in
  // the gap after the reset, and the aborted one always runs in that gap. trst_n alone then interrupts an IDCODE
  // shift while the next frames arrive.
  task automatic run_resets();
    logic [255:0] pattern;
    logic [255:0] shifted;
    logic         bit_out;

    start_case("resets");
    clear_counter_base();
    if (params[12] != 0) begin
      wait_sample(int'(params[12]));
      disruption_start();
      bist_in_traffic();
      disruption_stop();
    end
    wait_frames(0, 1);
    snapshot_counters();
    tap_reset_to_idle();
    tap_instruction(IR_BYPASS);

    // rst_n cuts an output packet and a configuration packet
    set_wait_limit(longint'(sample_count) * SAMPLE_CYCLES);
    wait (wait_expired || (packet_open && packet_tid == 2'd0 && packet_bytes >= 100));
    if (!(packet_open && packet_tid == 2'd0))
      error("no phase 0 packet to cut");
    disruption_start();
    ready_mode = READY_STALL;
    send_bytes({48'h0, REG_CLIP_LEVEL, 8'h01}, 2, 1'b0);
    wait_cycles(20);
    pattern = {8{32'hC3A5_0F96}};
    fork
      tap_shift_dr(pattern, 64, shifted);
      begin
        @(negedge clk);
        #(period_ns * 0.2);
        rst_n         = 1'b0;
        s_axis_tvalid = 1'b0;
        ready_mode    = READY_ALWAYS;
        repeat (60)
          @(negedge clk);
        rst_n         = 1'b1;
        s_axis_tvalid = 1'b1;
        s_axis_tdata  = 8'h01;
        s_axis_tlast  = 1'b0;
        do
          @(posedge clk);
        while (s_axis_tready !== 1'b1);
        send_bytes({40'h0, 8'h07, 8'h00, REG_ERASE_THRESHOLD}, 3, 1'b1);
      end
    join
    if (shifted[63:1] !== pattern[62:0] || shifted[0] !== 1'b0)
      error("BYPASS shift disturbed by rst_n");
    expect_register(REG_ERASE_THRESHOLD, 16'd7);
    expect_register(REG_BAD_PACKETS, 16'd0);
    register_write(REG_ERASE_THRESHOLD, erase_threshold_value);
    configure_case();
    if (params[12] == 0)
      bist_in_traffic();
    bist_abort_in_traffic();
    disruption_stop();
    if (sample_index >= 12000)
      error("resets and BIST not over before the second crossing");

    // trst_n in the middle of an IDCODE shift, then TMS 0, 1, 0, 0 at once
    wait_sample(12000 + 3000);
    tap_reset_to_idle();
    tap_instruction(IR_IDCODE);
    tap_moves(16'b001, 3);
    for (int i = 0; i < 10; i++)
      tck_cycle(1'b0, 1'b0, 1'b1, bit_out);
    tap_test_reset();
    check_idcode_after_test_reset();

    finish_case();
    check_counters(2);
  endtask

  // ----------------------------------------------------------------
  // Configuration run
  // ----------------------------------------------------------------

  function automatic logic [15:0] reset_value(input logic [7:0] address);
    case (address)
      REG_ID:              return 16'h5A17;
      REG_CONTROL:         return 16'h0007;
      REG_POSITIONS:       return 16'd39;
      REG_CLIP_LEVEL:      return 16'd1600;
      REG_NOISE_INIT:      return 16'd64;
      REG_ERASE_THRESHOLD: return 16'd6;
      default:             return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] write_mask(input logic [7:0] address);
    case (address)
      REG_CONTROL:         return 16'h0007;
      REG_POSITIONS:       return 16'h003F;
      REG_CLIP_LEVEL:      return 16'h0FFF;
      REG_NOISE_INIT:      return 16'h0FFF;
      REG_ERASE_THRESHOLD: return 16'h001F;
      default:             return 16'h0000;
    endcase
  endfunction

  task automatic run_config();
    logic [15:0] value;
    logic [15:0] patterns [4];
    int          bad;
    int          count;
    longint      limit;
    int          first_step;
    int          tail_step;
    int          rise_step;

    reset_block();
    watchdog_cycles = cycle + 2000000;

    // Reset values of the whole address space
    for (int a = 0; a < 256; a++)
      expect_register(8'(a), reset_value(8'(a)));

    // Writable bits, reserved bits and read-only registers
    patterns = '{16'hFFFF, 16'hA5A5, 16'h5A5A, 16'h0000};
    for (int i = 0; i < 4; i++)
      for (int a = 0; a < 64; a++) begin
        if (write_mask(8'(a)) != 0 || a == 0 || a == 'h21 || a == 'h13 || a == 'h3F) begin
          register_write(8'(a), patterns[i]);
          expect_register(8'(a), write_mask(8'(a)) != 0 ? patterns[i] & write_mask(8'(a)) : reset_value(8'(a)));
        end
      end
    for (int a = 0; a < 8; a++)
      if (write_mask(8'(a)) != 0)
        register_write(8'(a), reset_value(8'(a)));
    for (int a = 0; a < 64; a++)
      expect_register(8'(a), reset_value(8'(a)));

    // Write and read of one register in back-to-back packets
    expect_register(REG_CLIP_LEVEL, 16'd1600);
    register_write(REG_CLIP_LEVEL, 16'h0123);
    expect_register(REG_CLIP_LEVEL, 16'h0123);

    // Bad packets, each followed at once by a read of the counter
    bad = 0;
    send_bytes(64'h03, 1, 1'b1);
    bad++;
    expect_register(REG_BAD_PACKETS, 16'(bad));
    send_bytes({40'h0, 8'h00, REG_POSITIONS, 8'h01}, 3, 1'b1);
    bad++;
    expect_register(REG_BAD_PACKETS, 16'(bad));
    send_bytes({24'h0, 8'h06, 8'h05, 8'h00, REG_POSITIONS, 8'h01}, 5, 1'b1);
    bad++;
    expect_register(REG_BAD_PACKETS, 16'(bad));
    expect_register(REG_POSITIONS, 16'd39);
    count = responses;
    send_bytes(64'h02, 1, 1'b1);
    bad++;
    send_bytes({40'h0, 8'h00, REG_ID, 8'h02}, 3, 1'b1);
    bad++;
    send_bytes({32'h0, 8'h00, 8'h00, 8'h00, 8'h00}, 4, 1'b1);
    bad++;
    send_bytes({48'h0, 8'h01, 8'hFF}, 2, 1'b1);
    bad++;
    repeat (100)
      @(posedge clk);
    if (responses != count)
      error("a bad read packet was answered");
    expect_register(REG_BAD_PACKETS, 16'(bad));

    // s_axis_tready stays low while a read response waits
    ready_mode = READY_STALL;
    send_bytes({48'h0, REG_ID, 8'h02}, 2, 1'b1);
    read_waiting              = 1'b1;
    codewords_before_response = 0;
    count = responses;
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tdata  = 8'h01;
    s_axis_tlast  = 1'b0;
    repeat (300) begin
      @(posedge clk);
      if (s_axis_tready === 1'b1)
        error("s_axis_tready high while a read response waits");
    end
    response_tail_offered = 1'b0;
    ready_mode = READY_ALWAYS;
    limit = cycle + 1000;
    do
      @(posedge clk);
    while (s_axis_tready !== 1'b1 && cycle < limit);
    #(period_ns * 0.1);
    if (!response_tail_offered)
      error("s_axis_tready rose before the last byte of the waiting read response");
    if (responses != count + 1 || response_address !== REG_ID || response_data !== 16'h5A17)
      error($sformatf("waiting read answered %02x %04x", response_address, response_data));
    send_bytes({40'h0, 8'h2A, 8'h00, REG_NOISE_INIT}, 3, 1'b1);
    expect_register(REG_NOISE_INIT, 16'h002A);

    // Stalls of 1 to 20 cycles after the first response byte
    // m_axis_tready is high while byte 0 is offered and then low for the stall. The command byte of a second read
    // waits on s_axis from the first read's last transfer on, so it is taken in the cycle in which s_axis_tready
    // rises, which must be the cycle in which the response's last byte is first offered.
    for (int length = 1; length <= 20; length++) begin
      value = 16'h0800 | 16'(length * 37);
      register_write(REG_CLIP_LEVEL, value);
      count = responses;
      send_bytes({48'h0, REG_CLIP_LEVEL, 8'h02}, 2, 1'b1);
      read_waiting              = 1'b1;
      codewords_before_response = 0;
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = 8'h02;
      s_axis_tlast  = 1'b0;
      first_step = 0;
      tail_step  = 0;
      rise_step  = 0;
      for (int step = 1; step <= 100 && rise_step == 0; step++) begin
        @(posedge clk);
        if (m_axis_tvalid === 1'b1 && m_axis_tid === 2'd3) begin
          if (first_step == 0) begin
            first_step = step;
            if (m_axis_tready !== 1'b1)
              error("m_axis_tready not high while response byte 0 is offered");
            ready_mode = READY_STALL;
          end
          if (tail_step == 0 && m_axis_tlast === 1'b1)
            tail_step = step;
        end
        if (first_step != 0 && step == first_step + length)
          ready_mode = READY_ALWAYS;
        if (s_axis_tready === 1'b1)
          rise_step = step;
      end
      @(negedge clk);
      s_axis_tvalid = 1'b0;
      ready_mode    = READY_ALWAYS;
      if (rise_step == 0)
        error($sformatf("stall of %0d: s_axis_tready stays low", length));
      else if (tail_step == 0 || rise_step < tail_step)
        error($sformatf("stall of %0d: s_axis_tready high %0d cycles after response byte 0, before the last byte",
                        length, rise_step - first_step));
      else if (rise_step > tail_step)
        error($sformatf("stall of %0d: s_axis_tready rises %0d cycles after the last response byte",
                        length, rise_step - tail_step));

      // Response to the first read, then the second read, a read of ID
      limit = cycle + 200;
      while (responses == count && cycle < limit)
        @(posedge clk);
      #(period_ns * 0.1);
      if (responses != count + 1)
        error($sformatf("stall of %0d: %0d responses to the first read", length, responses - count));
      else if (response_address !== REG_CLIP_LEVEL || response_data !== value)
        error($sformatf("stall of %0d: response %02x %04x, expected %02x %04x", length, response_address,
                        response_data, REG_CLIP_LEVEL, value));
      read_waiting              = 1'b1;
      codewords_before_response = 0;
      send_bytes({56'h0, REG_ID}, 1, 1'b1);
      limit = cycle + 200;
      while (responses == count + 1 && cycle < limit)
        @(posedge clk);
      #(period_ns * 0.1);
      if (responses != count + 2 || response_address !== REG_ID || response_data !== 16'h5A17)
        error($sformatf("stall of %0d: second read answered %02x %04x", length, response_address, response_data));
    end
    register_write(REG_CLIP_LEVEL, 16'd1600);

    // Random traffic on both streams
    s_axis_gap_percent = 40;
    ready_mode         = READY_RANDOM;
    ready_percent      = 50;
    for (int i = 0; i < 40; i++) begin
      value = 16'(random_next());
      register_write(REG_CLIP_LEVEL, value);
      expect_register(REG_CLIP_LEVEL, value & 16'h0FFF);
    end
    s_axis_gap_percent = 0;
    ready_mode         = READY_ALWAYS;
    register_write(REG_CLIP_LEVEL, 16'd1600);
    register_write(REG_NOISE_INIT, 16'd64);

    // Phase enables and lock status, with a crossing every 100 samples on every phase
    sample_count = 1000;
    for (int n = 0; n < sample_count; n++) begin
      afe0_samples[n] = n % 100 == 50 ? 16'h1000 : 16'h0000;
      afe1_samples[n] = afe0_samples[n];
      afe2_samples[n] = afe0_samples[n];
    end
    register_write(REG_CONTROL, 16'h0005);
    start_afe();
    wait_sample(450);
    expect_register(REG_STATUS, 16'h0005);
    register_write(REG_CONTROL, 16'h0007);
    wait_sample(950);
    expect_register(REG_STATUS, 16'h0007);
    afe_running = 1'b0;

    // Saturation of a counter
    for (int i = bad; i < 65540; i++)
      send_bytes(64'h03, 1, 1'b1);
    expect_register(REG_BAD_PACKETS, 16'hFFFF);

    // rst_n clears the counters, registers and lock state
    reset_block();
    expect_register(REG_BAD_PACKETS, 16'h0000);
    expect_register(REG_CLIP_LEVEL, 16'd1600);
    expect_register(REG_STATUS, 16'h0000);
  endtask

  // ----------------------------------------------------------------
  // TAP run
  // ----------------------------------------------------------------

  task automatic run_tap();
    logic [255:0] data_out;
    logic [255:0] pattern;
    int           length;
    logic [15:0]  fails [CONTROLLERS];

    reset_block();
    watchdog_cycles = cycle + 3000000;

    // IDCODE straight after trst_n, then after Test-Logic-Reset by TMS
    tap_test_reset();
    check_idcode_after_test_reset();
    tap_moves(16'h1F, 5);
    tap_moves(16'h0, 1);
    tap_shift_dr(256'h0, 32, data_out);
    if (data_out[31:0] !== IDCODE)
      error($sformatf("IDCODE after Test-Logic-Reset reads %08x", data_out[31:0]));

    // Instruction codes
    for (int code = 0; code < 16; code++) begin
      tap_instruction(4'(code));
      tap_dr_length(length);
      case (4'(code))
        IR_IDCODE:       if (length != 32) error($sformatf("IDCODE register of %0d bits", length));
        IR_IJTAG_ACCESS: if (length != 5)  error($sformatf("closed IJTAG network of %0d bits", length));
        default:         if (length != 1)  error($sformatf("code %b selects %0d bits, not BYPASS", code, length));
      endcase
    end

    // BYPASS captures 0 and delays by one bit
    tap_instruction(IR_BYPASS);
    pattern = {8{32'h96F0_3CA5}};
    tap_shift_dr(pattern, 100, data_out);
    if (data_out[0] !== 1'b0 || data_out[99:1] !== pattern[98:0])
      error("BYPASS data wrong");

    // IJTAG network with every SIB closed
    tap_instruction(IR_IJTAG_ACCESS);
    tap_shift_dr(256'h0, 5, data_out);
    if (data_out[4:0] !== 5'b0)
      error($sformatf("closed SIBs capture %b", data_out[4:0]));

    // Every SIB opened alone gives the length of its TDR
    ijtag_reset_model();
    for (int c = 0; c < CONTROLLERS; c++) begin
      logic [CONTROLLERS-1:0] one;
      one = 5'(1 << c);
      ijtag_scan(one);
      tap_dr_length(length);
      if (length != 5 + tdr_length(c))
        error($sformatf("network with SIB %0d open has %0d bits", c, length));
      ijtag_reset_model();
      tap_reset_to_idle();
      tap_instruction(IR_IJTAG_ACCESS);
    end

    // The units stay parked through the refill after done
    bist_parked_span();

    // Every controller passes, all started together
    for (int c = 0; c < CONTROLLERS; c++)
      fails[c] = '0;
    bist_start(5'b11111, 5'b00000, 5'b00000);
    bist_finish(5'b11111, fails);

    // An injected compare fault, an injected coupling fault and both together fail the first instance of each
    // controller and no other, and a clean run after them passes again
    for (int c = 0; c < CONTROLLERS; c++)
      fails[c] = 16'h1;
    bist_start(5'b11111, 5'b11111, 5'b00000);
    bist_finish(5'b11111, fails);
    bist_start(5'b11111, 5'b00000, 5'b11111);
    bist_finish(5'b11111, fails);
    bist_start(5'b11111, 5'b11111, 5'b11111);
    bist_finish(5'b11111, fails);
    for (int c = 0; c < CONTROLLERS; c++)
      fails[c] = '0;
    bist_start(5'b11111, 5'b00000, 5'b00000);
    bist_finish(5'b11111, fails);

    // rst_n alone stops a running test, which starts again only after its start bit is cleared and set
    bist_start(5'b10000, 5'b00000, 5'b00000);
    wait_cycles(100);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (20)
      @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(3000);
    ijtag_scan(5'b10000);
    if (tdr_captured[4][TDR_START] !== 1'b1 || tdr_captured[4][TDR_DONE] !== 1'b0 || tdr_captured[4][TDR_FAIL] !== 1'b0)
      error($sformatf("survivor BIST after rst_n: TDR %b, expected start only", tdr_captured[4][4:0]));
    tdr_value[4][TDR_START] = 1'b0;
    ijtag_scan(5'b10000);
    tdr_value[4][TDR_START] = 1'b1;
    ijtag_scan(5'b10000);
    bist_start_cycle = cycle;
    bist_finish(5'b10000, fails);

    // Nothing left parked or counted
    expect_register(REG_STATUS, 16'h0000);
    expect_register(REG_OVERRUNS, 16'h0000);
  endtask

  // ----------------------------------------------------------------
  // BIST power run
  // ----------------------------------------------------------------

  // All five controllers start in one Update-DR after the reset. The window opens once STATUS shows the units
  // parked, plus the cycles of the macro switch, and closes at the last scan start before a done bit is seen. A done
  // bit reaches Capture-DR through its synchronizer, so that scan start is earlier than any controller's end.
  task automatic run_bistpower();
    logic [15:0]            value;
    logic [15:0]            fails [CONTROLLERS];
    logic [CONTROLLERS-1:0] done;
    realtime                from_ns;
    realtime                to_ns;
    realtime                scan_ns;

    reset_block();
    watchdog_cycles = cycle + 200000;
    tap_reset_to_idle();
    ijtag_reset_model();
    tap_instruction(IR_IJTAG_ACCESS);
    ijtag_scan(5'b11111);
    for (int c = 0; c < CONTROLLERS; c++)
      tdr_value[c][TDR_START] = 1'b1;
    ijtag_scan(5'b11111);
    bist_start_cycle = cycle;

    // All five parked and switched
    value = 16'h0;
    while (value[8] !== 1'b1 && cycle < bist_start_cycle + 2000)
      register_read(REG_STATUS, value);
    if (value[8] !== 1'b1)
      error("STATUS parked bit not set after the start of all five controllers");
    wait_cycles(8);
    from_ns = $realtime;

    // Scans back to back until the first done bit
    done  = '0;
    to_ns = from_ns;
    while (done == '0 && cycle < bist_start_cycle + BIST_LIMIT) begin
      scan_ns = $realtime;
      ijtag_scan(5'b11111);
      for (int c = 0; c < CONTROLLERS; c++)
        done[c] = tdr_captured[c][TDR_DONE] === 1'b1;
      if (done == '0)
        to_ns = scan_ns;
    end
    if (done != 5'b10000)
      error($sformatf("controllers %b done first, expected the survivor RAM's alone", done));
    if (to_ns <= from_ns)
      error("no scan saw all five controllers running");
    $display("FIGURE bist_from_ns %0d", longint'(from_ns));
    $display("FIGURE bist_to_ns %0d", longint'(to_ns));

    // Every controller passes
    for (int c = 0; c < CONTROLLERS; c++)
      fails[c] = '0;
    bist_finish(5'b11111, fails);
    wait_parked(1'b0);
  endtask

  // ----------------------------------------------------------------
  // Run selection
  // ----------------------------------------------------------------

  initial begin
    cycle              = 0;
    errors             = 0;
    watchdog_cycles    = 5000000;
    random_state       = 32'h1357_9BDF;
    rst_n              = 1'b0;
    trst_n             = 1'b0;
    tck                = 1'b0;
    tms                = 1'b1;
    tdi                = 1'b0;
    scan_en            = 1'b0;
    test_mode          = 1'b0;
    scan_in            = 8'h00;
    s_axis_tvalid      = 1'b0;
    s_axis_tdata       = 8'h00;
    s_axis_tlast       = 1'b0;
    s_axis_gap_percent = 0;
    ready_mode         = READY_ALWAYS;
    ready_percent      = 100;
    afe_running        = 1'b0;
    afe_start_cycle    = 0;
    latency_phase      = -1;
    sample_index       = 0;
    packet_open        = 1'b0;
    packet_tid         = 2'd0;
    packet_bytes       = 0;
    packet_block_one   = 1'b0;
    codeword_packets   = 0;
    responses          = 0;
    read_waiting       = 1'b0;
    monitor_stop       = 1'b1;
    rotate_phases      = 1'b0;
    wait_limit         = -1;
    wait_expired       = 1'b0;
    response_tail_offered = 1'b0;
    response_tail      = 1'b0;
    config_bytes       = 0;
    config_read        = 1'b0;
    read_outstanding   = 1'b0;
    stalled            = 1'b0;
    release_edges      = 0;
    for (int p = 0; p < 3; p++) begin
      afe_data[p]       = 12'h000;
      afe_valid[p]      = 1'b0;
      afe_zc[p]         = 1'b0;
      expected_count[p] = 0;
      expected_index[p] = 0;
      received[p]       = 0;
    end
    clear_counter_base();
    ijtag_reset_model();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "modulations";
    #(10.0);
    trst_n = 1'b1;

    case (test_name)
      "modulations": begin
        rotate_phases = 1'b1;
        run_frames("modulations", 1'b1, 0);
      end
      "workload":     run_frames("workload", 1'b0, 1);
      "latency": begin
        run_latency();
        run_stall("stall_overrun");
      end
      "resets":       run_resets();
      "rslimits": begin
        run_backpressure("rslimits");
        run_frames("erasure_limit", 1'b0, 0);
        run_frames("dropped_flags", 1'b0, 0);
      end
      "mains": begin
        run_frames("mains50", 1'b1, 0);
        run_frames("mains60", 1'b1, 0);
        run_frames("low_snr", 1'b1, 0);
        run_frames("quiet_line", 1'b1, 0);
      end
      "crossings":    run_frames("crossing_reject", 1'b1, 0);
      "config":       run_config();
      "tap":          run_tap();
      "bistpower":    run_bistpower();
      default: begin
        if (test_name.substr(0, 4) == "case=")
          run_frames(test_name.substr(5, test_name.len() - 1), 1'b1, 2);
        else
          error({"unknown test ", test_name});
      end
    endcase

    $display("%s: %0d cycles", test_name, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    $finish;
  end

endmodule
