// ------------------------------------------------------------------
// rx_viterbi.sv
// Soft-decision K=7 rate-1/2 Viterbi decoder
// ------------------------------------------------------------------

module rx_viterbi
  import rx_pkg::*;
#(
  parameter int ACS_UNITS = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        job_valid,
  input  logic [1:0]  job_phase,
  input  logic        job_second,
  output logic        job_ready,
  output logic        busy,
  input  logic [4:0]  cfg_erase_threshold,

  output logic        rd_req,
  output logic [1:0]  rd_phase,
  output logic [11:0] rd_index,
  input  logic [3:0]  rd_value,
  output logic [2:0]  di_release,

  output logic        sv_req,
  output logic        sv_we,
  output logic [5:0]  sv_addr,
  output logic [63:0] sv_wdata,
  input  logic [63:0] sv_rdata,

  input  logic        cw_free,
  output logic        cw_wr_valid,
  output logic [7:0]  cw_wr_addr,
  output logic [7:0]  cw_wr_data,
  output logic        cw_wr_erased,
  output logic        cw_done,
  output logic [1:0]  cw_phase,
  output logic        cw_second
);

  // ------------------------------------------------------------------
  // Schedule constants
  // ------------------------------------------------------------------

  localparam int CYCLES      = 64 / ACS_UNITS;
  localparam int CYCLE_BITS  = $clog2(CYCLES);
  localparam int BUTTERFLIES = ACS_UNITS / 2;

  // Step k fetches the inputs of trellis step k, runs the ACS of step k-1 and writes the survivors of step k-2
  localparam logic [11:0] LAST_FETCH      = 12'd2045;
  localparam logic [11:0] LAST_ACS        = 12'd2046;
  localparam logic [11:0] LAST_WRITE      = 12'd2047;
  localparam logic [11:0] FIRST_SCAN      = 12'd49;
  localparam logic [11:0] LAST_SCAN       = 12'd2033;
  localparam logic [11:0] FIRST_TRACE     = 12'd50;
  localparam logic [11:0] LAST_TRACE      = 12'd2034;
  localparam logic [11:0] LAST_STEP       = 12'd2049;
  localparam logic [5:0]  TRACE_READS     = 6'd47;
  localparam logic [5:0]  TRACE_EMIT      = 6'd31;
  localparam logic [5:0]  FINAL_READS     = 6'd45;
  localparam logic [5:0]  FINAL_EMIT      = 6'd5;
  localparam logic [5:0]  FINAL_ADDRESS   = 6'd61;
  localparam logic [8:0]  METRIC_START    = 9'h1C0;

  // ------------------------------------------------------------------
  // Job control
  // ------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE  = 3'd0,
    RUN   = 3'd1,
    FLUSH = 3'd2,
    DRAIN = 3'd3,
    DONE  = 3'd4
  } job_state_t;

  job_state_t                  state;
  job_state_t                  state_next;
  logic [11:0]                 step;
  logic [11:0]                 step_next;
  logic [CYCLE_BITS-1:0]       cycle;
  logic [CYCLE_BITS-1:0]       cycle_next;
  logic                        job_start;
  logic                        last_written;

  logic                        trace_active;
  logic                        trace_final;
  logic [5:0]                  trace_count;
  logic [5:0]                  trace_address;
  logic                        trace_load;
  logic                        trace_issue;
  logic                        trace_done;

  assign job_ready = (state == IDLE) && cw_free;
  assign job_start = job_valid && job_ready;
  assign busy      = (state != IDLE);
  assign cw_done   = (state == DONE);

  always_comb begin
    state_next = state;
    step_next  = step;
    cycle_next = cycle;

    case (state)
      IDLE: begin
        if (job_start) begin
          state_next = RUN;
          step_next  = '0;
          cycle_next = '0;
        end
      end
      RUN: begin
        if (cycle == CYCLE_BITS'(CYCLES - 1)) begin
          cycle_next = '0;
          step_next  = step + 12'd1;
        end else begin
          cycle_next = cycle + CYCLE_BITS'(1);
        end
        if (trace_done && step == LAST_STEP) begin
          state_next = FLUSH;
        end
      end
      FLUSH: begin
        if (trace_done) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (last_written) begin
          state_next = DONE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      step      <= '0;
      cycle     <= '0;
      cw_phase  <= '0;
      cw_second <= 1'b0;
    end else begin
      state <= state_next;
      step  <= step_next;
      cycle <= cycle_next;
      if (job_start) begin
        cw_phase  <= job_phase;
        cw_second <= job_second;
      end
    end
  end

  assign rd_phase = cw_phase;

  // ------------------------------------------------------------------
  // Input fetch
  // ------------------------------------------------------------------

  logic       fetch_step;
  logic [3:0] first_value;
  logic       first_erased;
  logic       second_erased;
  logic [4:0] first_soft;
  logic [4:0] second_soft;
  logic [3:0] erased_count;
  logic [4:0] erased_total;
  logic [7:0] erased_flags;

  logic signed [4:0] branch_sum;
  logic signed [4:0] branch_difference;
  logic signed [4:0] branch_negative_sum;
  logic signed [4:0] branch_negative_difference;

  assign fetch_step = (state == RUN) && (step <= LAST_FETCH);

  // Requests leave from flops, so they are formed from the next step and cycle
  logic second_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req      <= 1'b0;
      second_read <= 1'b0;
    end else begin
      rd_req      <= (state_next == RUN) && (step_next <= LAST_FETCH) &&
                     (cycle_next == CYCLE_BITS'(CYCLES - 4) || cycle_next == CYCLE_BITS'(CYCLES - 3));
      second_read <= (cycle_next == CYCLE_BITS'(CYCLES - 3));
    end
  end

  assign rd_index = {step[10:0], second_read};

  always_ff @(posedge clk) begin
    if (fetch_step && cycle == CYCLE_BITS'(CYCLES - 2)) begin
      first_value <= rd_value;
    end
  end

  always_comb begin
    first_erased  = (first_value == SOFT_ERASED);
    second_erased = (rd_value == SOFT_ERASED);
    first_soft    = first_erased ? 5'd0 : {first_value[3], first_value};
    second_soft   = second_erased ? 5'd0 : {rd_value[3], rd_value};
    erased_total  = 5'(erased_count) + 5'(first_erased) + 5'(second_erased);
  end

  always_ff @(posedge clk) begin
    if (fetch_step && cycle == CYCLE_BITS'(CYCLES - 1)) begin
      branch_sum                 <= first_soft + second_soft;
      branch_difference          <= first_soft - second_soft;
      branch_negative_sum        <= -(first_soft + second_soft);
      branch_negative_difference <= second_soft - first_soft;
    end
  end

  // The count holds 14 at most, because it clears in every eighth step.
  // Eight flags suffice: byte j's flag is set in step 8j+7 and read by step 16(j/2)+65 at the latest
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      erased_count <= '0;
      erased_flags <= '0;
      di_release   <= '0;
    end else begin
      di_release <= '0;
      if (job_start) begin
        erased_count <= '0;
      end else if (fetch_step && cycle == CYCLE_BITS'(CYCLES - 1)) begin
        if (step[2:0] == 3'd7) begin
          erased_count               <= '0;
          erased_flags[step[5:3]]    <= (erased_total >= cfg_erase_threshold);
        end else begin
          erased_count <= erased_total[3:0];
        end
        if (step == LAST_FETCH) begin
          di_release[cw_phase] <= 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Add-compare-select
  // ------------------------------------------------------------------

  logic [63:0][8:0]                 metric;
  logic [31:24][8:0]                staging;
  logic [63:0]                      decision;
  logic                             acs_step;
  logic [ACS_UNITS-1:0][8:0]        unit_metric_zero;
  logic [ACS_UNITS-1:0][8:0]        unit_metric_one;
  logic [ACS_UNITS-1:0][4:0]        unit_branch;
  logic [ACS_UNITS-1:0][8:0]        unit_metric_new;
  logic [ACS_UNITS-1:0]             unit_decision;

  assign acs_step = (state == RUN) && (step != 12'd0) && (step <= LAST_ACS);

  // Expected c0 (133) and c1 (171) for register r, r[0] the newest input bit
  function automatic logic [1:0] expected_bits(input logic [6:0] register);
    return {^(register & 7'b1101101), ^(register & 7'b1001111)};
  endfunction

  // The two halves of the units trade states in cycles CYCLES / 2 and CYCLES / 2 + 1
  function automatic int unit_mask(input int c);
    return (c / 2 == CYCLES / 4) ? BUTTERFLIES : 0;
  endfunction

  function automatic int unit_state(input int u, input int c);
    return ACS_UNITS * c + (u ^ unit_mask(c));
  endfunction

  function automatic int state_unit(input int x);
    return (x % ACS_UNITS) ^ unit_mask(x / ACS_UNITS);
  endfunction

  // Step 1 reads the start metrics (state 0 at 0, the others at -64) in place of the registers, which a job
  // start therefore leaves as they are
  logic acs_first;

  assign acs_first = (step == 12'd1);

  always_comb begin
    for (int u = 0; u < ACS_UNITS; u++) begin
      unit_metric_zero[u] = '0;
      unit_metric_one[u]  = '0;
      unit_branch[u]      = '0;
      for (int c = 0; c < CYCLES; c++) begin
        if (cycle == CYCLE_BITS'(c)) begin
          if (!acs_first) begin
            unit_metric_zero[u] = metric[unit_state(u, c) / 2];
            unit_metric_one[u]  = metric[unit_state(u, c) / 2 + 32];
          end else begin
            unit_metric_zero[u] = (unit_state(u, c) / 2 == 0) ? 9'd0 : METRIC_START;
            unit_metric_one[u]  = METRIC_START;
          end
          case (expected_bits(7'(unit_state(u, c))))
            2'b00:   unit_branch[u] = branch_sum;
            2'b01:   unit_branch[u] = branch_difference;
            2'b10:   unit_branch[u] = branch_negative_difference;
            default: unit_branch[u] = branch_negative_sum;
          endcase
        end
      end
    end
  end

  for (genvar u = 0; u < ACS_UNITS; u++) begin : g_unit
    rx_viterbi_acs u_acs (
      .metric_zero (unit_metric_zero[u]),
      .metric_one  (unit_metric_one[u]),
      .branch      (unit_branch[u]),
      .metric_new  (unit_metric_new[u]),
      .decision    (unit_decision[u])
    );
  end

  // New state x below 32 comes out in cycle x / ACS_UNITS but may overwrite its old metric only in cycle
  // x / BUTTERFLIES. Until then it waits in the upper metric that its own unit writes in cycle CYCLES / 2 or
  // the next, once the units have read that metric. The trade of unit halves makes this possible up to state
  // 23, and states 24 to 31 wait in staging.
  function automatic int produced(input int x);
    return x / ACS_UNITS;
  endfunction

  function automatic int freed(input int x);
    return x / BUTTERFLIES;
  endfunction

  function automatic int waited(input int x);
    return (freed(x) > CYCLES / 2) ? freed(x) : CYCLES / 2;
  endfunction

  function automatic int slot(input int x);
    return ACS_UNITS * waited(x) + ((x % ACS_UNITS) ^ BUTTERFLIES);
  endfunction

  function automatic logic parked(input int x);
    return (waited(x) <= CYCLES / 2 + 1) && ((slot(x) - 32) / BUTTERFLIES <= produced(x));
  endfunction

  always_ff @(posedge clk) begin
    if (acs_step) begin
      for (int x = 0; x < 64; x++) begin
        if (cycle == CYCLE_BITS'(x / ACS_UNITS)) begin
          decision[x] <= unit_decision[state_unit(x)];
        end
      end

      // Upper states in place
      for (int x = 32; x < 64; x++) begin
        if (cycle == CYCLE_BITS'(x / ACS_UNITS)) begin
          metric[x] <= unit_metric_new[state_unit(x)];
        end
      end

      // Lower states, at once or after a wait
      for (int x = 0; x < 32; x++) begin
        if (produced(x) == freed(x)) begin
          if (cycle == CYCLE_BITS'(produced(x))) begin
            metric[x] <= unit_metric_new[state_unit(x)];
          end
        end else if (parked(x)) begin
          if (cycle == CYCLE_BITS'(produced(x))) begin
            metric[slot(x)] <= unit_metric_new[state_unit(x)];
          end
          if (cycle == CYCLE_BITS'(freed(x))) begin
            metric[x] <= metric[slot(x)];
          end
        end else begin
          if (cycle == CYCLE_BITS'(produced(x))) begin
            staging[x] <= unit_metric_new[state_unit(x)];
          end
          if (cycle == CYCLE_BITS'(freed(x))) begin
            metric[x] <= staging[x];
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Best state
  // ------------------------------------------------------------------

  logic                      scan_valid;
  logic [ACS_UNITS-1:0][8:0] scan_metric;
  logic [5:0]                best_state;

  assign scan_valid = (state == RUN) && (step[3:0] == 4'd1) && (step >= FIRST_SCAN) && (step <= LAST_SCAN);

  // The search sees the old metrics as the units read them, so in the cycles of the trade its entries come
  // in the order of the units
  always_comb begin
    for (int b = 0; b < BUTTERFLIES; b++) begin
      scan_metric[b]               = unit_metric_zero[2 * b];
      scan_metric[BUTTERFLIES + b] = unit_metric_one[2 * b];
    end
  end

  rx_viterbi_best #(
    .ACS_UNITS (ACS_UNITS)
  ) u_best (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_valid  (scan_valid),
    .cycle       (cycle),
    .scan_metric (scan_metric),
    .best_state  (best_state)
  );

  // ------------------------------------------------------------------
  // Traceback reads
  // ------------------------------------------------------------------

  assign trace_load  = (state == RUN) && (cycle == '0) && (step[3:0] == 4'd2) &&
                       (step >= FIRST_TRACE) && (step <= LAST_TRACE);
  logic trace_slot;

  if (CYCLES == 4) begin : g_slot_four
    assign trace_slot = (cycle != '0);
  end else begin : g_slot_wide
    assign trace_slot = (cycle != '0) && (cycle <= CYCLE_BITS'(3));
  end

  assign trace_issue = trace_active && (trace_final || trace_slot);
  assign trace_done  = trace_issue && (trace_count == (trace_final ? FINAL_READS : TRACE_READS) - 6'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_active  <= 1'b0;
      trace_final   <= 1'b0;
      trace_count   <= '0;
      trace_address <= '0;
    end else if (trace_load) begin
      trace_active  <= 1'b1;
      trace_final   <= 1'b0;
      trace_count   <= '0;
      trace_address <= step[5:0] - 6'd3;
    end else if (trace_done && state == RUN && step == LAST_STEP) begin
      trace_active  <= 1'b1;
      trace_final   <= 1'b1;
      trace_count   <= '0;
      trace_address <= FINAL_ADDRESS;
    end else if (trace_done) begin
      trace_active <= 1'b0;
      trace_final  <= 1'b0;
    end else if (trace_issue) begin
      trace_count   <= trace_count + 6'd1;
      trace_address <= trace_address - 6'd1;
    end
  end

  // Traceback m reads first in step 16m + 50, so the step gives its block number
  logic [6:0] trace_block;

  assign trace_block = step[10:4] - 7'd3;

  rx_viterbi_traceback u_traceback (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_issue   (trace_issue),
    .read_first   (trace_count == '0),
    .read_final   (trace_final),
    .read_emit    (trace_count >= (trace_final ? FINAL_EMIT : TRACE_EMIT)),
    .read_last    (trace_final && trace_done),
    .sv_rdata     (sv_rdata),
    .best_state   (best_state),
    .block        (trace_block),
    .erased_flags (erased_flags),
    .cw_wr_valid  (cw_wr_valid),
    .cw_wr_addr   (cw_wr_addr),
    .cw_wr_data   (cw_wr_data),
    .cw_wr_erased (cw_wr_erased),
    .last_written (last_written)
  );

  // ------------------------------------------------------------------
  // Survivor RAM port
  // ------------------------------------------------------------------

  logic       survivor_write;
  logic [5:0] survivor_address;

  assign survivor_write   = (state == RUN) && (cycle == '0) && (step >= 12'd2) && (step <= LAST_WRITE);
  assign survivor_address = step[5:0] - 6'd2;

  assign sv_req   = survivor_write || trace_issue;
  assign sv_we    = survivor_write;
  assign sv_addr  = survivor_write ? survivor_address : trace_address;
  assign sv_wdata = decision;

endmodule
