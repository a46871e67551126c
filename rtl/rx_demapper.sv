// ------------------------------------------------------------------
// rx_demapper.sv
// Differential demapper with sync, header and noise weighting
// ------------------------------------------------------------------

module rx_demapper
  import rx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Jobs
  input  logic        job_valid,
  input  logic [1:0]  job_kind,
  input  logic [1:0]  job_phase,
  input  logic        job_buffer,
  input  logic [4:0]  job_slot,
  input  logic        job_erased,
  input  logic [1:0]  job_modulation,
  input  logic [5:0]  job_symbol_index,
  output logic        job_ready,
  output logic        result_valid,
  output logic [1:0]  result_phase,
  output logic        result_sync_found,
  output logic        result_header_ok,
  output logic [1:0]  result_modulation,
  output logic        result_blocks,
  output logic        busy,

  // Noise-map fill
  input  logic        init_valid,
  input  logic [11:0] cfg_noise_init,
  output logic        init_done,

  // Symbol buffer port
  output logic        dm_req,
  output logic [7:0]  dm_addr,
  output logic [1:0]  dm_phase,
  output logic        dm_buffer,
  input  logic [31:0] dm_rdata,

  // Noise maps
  output logic [2:0]  nm_req,
  output logic        nm_we,
  output logic [8:0]  nm_addr,
  output logic [63:0] nm_wdata,
  input  logic [63:0] nm_rdata_p0,
  input  logic [63:0] nm_rdata_p1,
  input  logic [63:0] nm_rdata_p2,

  // Soft values
  output logic        soft_valid,
  output logic [1:0]  soft_phase,
  output logic [11:0] soft_position,
  output logic [3:0]  soft_value
);

  // First 144 PRBS7 bits (x^7 + x^6 + 1, seed all ones), b0 of carrier c at bit 2c and b1 at bit 2c + 1
  localparam logic [143:0] SYNC_PATTERN = 144'h1820_7f54_cee9_637b_5b24_70be_5734_4f14_3040;

  localparam int CARRIERS = 72;

  // Smallest E at which SEARCH may find the sync
  localparam logic [26:0] SYNC_ENERGY_MIN = 27'd128;

  // Decided points in Q10
  localparam logic signed [15:0] POINT_AXIS  = 16'sd1024;
  localparam logic signed [15:0] POINT_QPSK  = 16'sd724;
  localparam logic signed [15:0] POINT_NEAR  = 16'sd946;
  localparam logic signed [15:0] POINT_FAR   = 16'sd392;

  // ------------------------------------------------------------------
  // Job control
  // ------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FINISH,
    FILL
  } state_t;

  state_t      state;
  logic [1:0]  kind;
  logic [4:0]  slot;
  logic        erased;
  logic [1:0]  modulation;
  logic        init_pending;
  logic [8:0]  fill_addr;
  logic [2:0]  slot_cycle;
  logic [6:0]  launched;
  logic [13:0] position;
  logic [13:0] symbol_base;
  logic [13:0] first_position;

  // Carrier pipeline: stage 0 reads, 1 forms z, 2 derotates, 3 decides, 4 weights
  logic [4:0]       stage_valid;
  logic [4:0][6:0]  stage_carrier;
  logic [6:0]       next_carrier;

  logic        accept;
  logic        data_job;
  logic        noise_job;
  logic        correlation_job;
  logic        run_end;
  logic [2:0]  phase_select;

  assign job_ready = (state == IDLE) && !init_pending;
  assign accept    = job_valid && job_ready;
  assign busy      = (state != IDLE) || init_pending;
  assign soft_phase = dm_phase;

  assign data_job        = (kind == JOB_DATA);
  assign noise_job       = data_job && !erased;
  assign correlation_job = (kind == JOB_SEARCH) || (kind == JOB_SYNC);
  assign phase_select = 3'b001 << dm_phase;
  assign run_end      = (slot_cycle == 3'd4) && (stage_valid[3:0] == 4'd0);

  // Header carriers go i, i+24, i+48 so each header bit sums three neighbours in time
  assign next_carrier = (kind == JOB_HEADER && stage_carrier[0] >= 7'd48) ? stage_carrier[0] - 7'd47 :
                        (kind == JOB_HEADER) ? stage_carrier[0] + 7'd24 :
                        stage_carrier[0] + 7'd1;

  // Position of value 0: symbol_index * 72 * bits per carrier
  assign symbol_base    = (14'(job_symbol_index) << 6) + (14'(job_symbol_index) << 3);
  assign first_position = (job_modulation == MOD_D8PSK) ? symbol_base + (symbol_base << 1) :
                          (job_modulation == MOD_DQPSK) ? symbol_base << 1 :
                          symbol_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      kind          <= JOB_SEARCH;
      dm_phase      <= 2'd0;
      dm_buffer     <= 1'b0;
      slot          <= 5'd0;
      erased        <= 1'b0;
      modulation    <= 2'd0;
      init_pending  <= 1'b0;
      init_done     <= 1'b0;
      fill_addr     <= 9'd0;
      slot_cycle    <= 3'd0;
      launched        <= 7'd0;
      stage_valid   <= 5'd0;
      stage_carrier <= '0;
    end else begin
      init_done <= 1'b0;

      if (init_valid) begin
        init_pending <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (accept) begin
            state            <= RUN;
            kind             <= job_kind;
            dm_phase         <= job_phase;
            dm_buffer        <= job_buffer;
            slot             <= job_slot;
            erased           <= job_erased;
            modulation       <= job_modulation;
            slot_cycle       <= 3'd0;
            launched           <= 7'd1;
            stage_valid      <= 5'b00001;
            stage_carrier[0] <= 7'd0;
          end else if (init_pending) begin
            state        <= FILL;
            init_pending <= init_valid;
            fill_addr    <= 9'd0;
          end
        end

        RUN: begin
          slot_cycle <= slot_cycle + 3'd1;
          if (slot_cycle == 3'd4) begin
            slot_cycle       <= 3'd0;
            stage_valid      <= {stage_valid[3:0], launched < 7'(CARRIERS)};
            stage_carrier    <= {stage_carrier[3:0], next_carrier};
            launched           <= (launched < 7'(CARRIERS)) ? launched + 7'd1 : launched;
          end
          if (run_end) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          if (finish_last) begin
            state <= IDLE;
          end
        end

        default: begin
          fill_addr <= fill_addr + 9'd1;
          if (fill_addr == 9'd511) begin
            state     <= IDLE;
            init_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Symbol reads, bins k - 1 and k of carrier k - 9
  // ------------------------------------------------------------------

  logic [7:0] bin;

  assign bin = 8'(stage_carrier[0]) + ((slot_cycle == 3'd0) ? 8'd8 : 8'd9);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_req  <= 1'b0;
      dm_addr <= 8'd0;
    end else begin
      dm_req  <= (state == RUN) && stage_valid[0] && (slot_cycle <= 3'd1);
      dm_addr <= bit_reverse(bin);
    end
  end

  logic signed [15:0] previous_re;
  logic signed [15:0] previous_im;
  logic signed [15:0] current_re;
  logic signed [15:0] current_im;

  always_ff @(posedge clk) begin
    if (slot_cycle == 3'd3) begin
      previous_re <= dm_rdata[31:16];
      previous_im <= dm_rdata[15:0];
    end
    if (slot_cycle == 3'd4) begin
      current_re <= dm_rdata[31:16];
      current_im <= dm_rdata[15:0];
    end
  end

  // ------------------------------------------------------------------
  // Shared multipliers
  // ------------------------------------------------------------------

  // Cycles 0 and 1 form z of stage 1, cycles 4 and 2 derotate stages 1 and 2, and cycle 3
  // takes the noise of stage 3. A sum of products is ready two cycles after its operands.

  logic signed [19:0] differential_re;
  logic signed [19:0] differential_im;
  logic signed [19:0] derotated_re;
  logic signed [19:0] derotated_im;
  logic signed [19:0] decision_re;
  logic               decision_b2;
  logic signed [20:0] magnitude_difference;
  logic signed [15:0] point_re;
  logic signed [15:0] point_im;
  logic signed [10:0] rotation_re;
  logic signed [10:0] rotation_im;
  logic [2:0][10:0]   phase_rotation_re;
  logic [2:0][10:0]   phase_rotation_im;

  logic signed [19:0] x0;
  logic signed [19:0] x1;
  logic signed [15:0] y0;
  logic signed [15:0] y1;
  logic signed [28:0] partial_low0;
  logic signed [27:0] partial_high0;
  logic signed [28:0] partial_low1;
  logic signed [27:0] partial_high1;
  logic               difference;
  logic signed [32:0] high0;
  logic signed [32:0] low0;
  logic signed [32:0] high1;
  logic signed [32:0] low1;
  logic signed [32:0] pair_sum;
  logic signed [26:0] combined;
  logic signed [22:0] error;

  always_comb begin
    case (dm_phase)
      2'd1: begin
        rotation_re = phase_rotation_re[1];
        rotation_im = phase_rotation_im[1];
      end
      2'd2: begin
        rotation_re = phase_rotation_re[2];
        rotation_im = phase_rotation_im[2];
      end
      default: begin
        rotation_re = phase_rotation_re[0];
        rotation_im = phase_rotation_im[0];
      end
    endcase
  end

  always_comb begin
    case (slot_cycle)
      3'd0: begin
        x0 = 20'(current_re);
        y0 = previous_re;
        x1 = 20'(current_im);
        y1 = previous_im;
      end
      3'd1: begin
        x0 = 20'(current_im);
        y0 = previous_re;
        x1 = 20'(current_re);
        y1 = previous_im;
      end
      3'd2: begin
        x0 = differential_im;
        y0 = 16'(rotation_re);
        x1 = differential_re;
        y1 = 16'(rotation_im);
      end
      3'd3: begin
        x0 = derotated_im;
        y0 = point_re;
        x1 = decision_re;
        y1 = point_im;
      end
      default: begin
        x0 = differential_re;
        y0 = 16'(rotation_re);
        x1 = differential_im;
        y1 = 16'(rotation_im);
      end
    endcase
  end

  rx_fft_multiplier #(
    .X_WIDTH (20),
    .Y_WIDTH (16)
  ) u_multiplier0 (
    .clk          (clk),
    .x            (x0),
    .y            (y0),
    .partial_low  (partial_low0),
    .partial_high (partial_high0)
  );

  rx_fft_multiplier #(
    .X_WIDTH (20),
    .Y_WIDTH (16)
  ) u_multiplier1 (
    .clk          (clk),
    .x            (x1),
    .y            (y1),
    .partial_low  (partial_low1),
    .partial_high (partial_high1)
  );

  // Every sum and difference of two products fits 33 bits, so the partial
  // products are added modulo 2^33, and bits 5:0 only carry into the rest.
  // A difference inverts both terms of the second product and adds 2. The
  // sum is registered a cycle before its use on cycles 1 and 2, so it adds
  // on RUN cycles 0 and 1. slot_cycle stays 0 outside RUN.
  assign difference = !((state == RUN) && (slot_cycle <= 3'd1));
  assign high0      = {partial_high0[24:0], 8'd0};
  assign low0       = 33'(partial_low0);
  assign high1      = {partial_high1[24:0], 8'd0} ^ {33{difference}};
  assign low1       = 33'(partial_low1) ^ {33{difference}};
  assign pair_sum   = high0 + low0 + high1 + low1 + {31'd0, difference, 1'b0};

  always_ff @(posedge clk) begin
    combined <= pair_sum[32:6];
  end

  assign error = combined[26:4];

  // ------------------------------------------------------------------
  // z, z' and the noise sample
  // ------------------------------------------------------------------

  logic [11:0] noise_sample;

  always_ff @(posedge clk) begin
    case (slot_cycle)
      3'd2:    differential_re <= saturate(combined);
      3'd3:    differential_im <= saturate(combined);
      3'd1:    derotated_re    <= saturate(combined >>> 4);
      3'd4:    derotated_im    <= saturate(combined >>> 4);
      default: ;
    endcase
  end

  // Noise of stage 4, taken on cycle 0
  assign noise_sample = (error > 23'sd4095 || error < -23'sd4095) ? 12'd4095 :
                        (error < 0) ? 12'(-error) : 12'(error);

  // ------------------------------------------------------------------
  // Sync correlation (stage 2)
  // ------------------------------------------------------------------

  logic               sync_b0;
  logic               sync_b1;
  logic               accumulate;
  logic               serial_shift;
  logic               normalise_shift;
  logic               swap;
  logic               invert_first;
  logic               invert_second;
  logic               extend_first;
  logic               extend_second;
  logic        [19:0] first;
  logic        [19:0] second;
  logic        [27:0] accumulator;
  logic        [27:0] accumulated;
  logic signed [27:0] correlation_re;
  logic signed [27:0] correlation_im;
  logic        [26:0] energy;

  // Pattern bits of the carrier that enters stage 2
  always_ff @(posedge clk) begin
    if (slot_cycle == 3'd4) begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (stage_carrier[1] == 7'(c)) begin
          sync_b0 <= SYNC_PATTERN[2 * c];
          sync_b1 <= SYNC_PATTERN[2 * c + 1];
        end
      end
    end
  end

  // z of stage 2 stays in place until cycle 2, so one adder takes r.re on
  // cycle 0, r.im on cycle 1 and E on cycle 2. r gains z * conj(s) for
  // s = (1 - 2 b0) + j (1 - 2 b1), and E the magnitudes of z. Each negation
  // is an inverted term plus a carry-in.
  assign swap          = (slot_cycle == 3'd1);
  assign invert_first  = (slot_cycle == 3'd2) ? differential_re[19] : sync_b0;
  assign invert_second = (slot_cycle == 3'd2) ? differential_im[19] :
                         (slot_cycle == 3'd1) ? !sync_b1 :
                         sync_b1;
  assign first         = (swap ? differential_im : differential_re) ^ {20{invert_first}};
  assign second        = (swap ? differential_re : differential_im) ^ {20{invert_second}};
  assign accumulator   = (slot_cycle == 3'd2) ? 28'(energy) :
                         (slot_cycle == 3'd1) ? correlation_im :
                         correlation_re;

  // Correlation terms extend their sign, magnitudes extend with zeros
  assign extend_first  = (slot_cycle != 3'd2) && first[19];
  assign extend_second = (slot_cycle != 3'd2) && second[19];
  assign accumulated   = accumulator + {{8{extend_first}}, first} + {{8{extend_second}}, second} +
                         28'(invert_first) + 28'(invert_second);

  assign accumulate = (state == RUN) && correlation_job && stage_valid[2] && (slot_cycle <= 3'd2);

  always_ff @(posedge clk) begin
    if (accept) begin
      correlation_re <= 28'sd0;
      correlation_im <= 28'sd0;
      energy         <= 27'd0;
    end else if (accumulate) begin
      case (slot_cycle)
        3'd0:    correlation_re <= accumulated;
        3'd1:    correlation_im <= accumulated;
        default: energy         <= accumulated[26:0];
      endcase
    end else if (serial_shift) begin
      correlation_re <= {correlation_re[0], correlation_re[27:1]};
      correlation_im <= {correlation_im[0], correlation_im[27:1]};
      energy         <= energy >> 1;
    end else if (normalise_shift) begin
      correlation_re <= correlation_re >>> 1;
      correlation_im <= correlation_im >>> 1;
    end else if (data_job && slot_cycle == 3'd4) begin
      // Metrics of the carrier that enters stage 4
      correlation_re[19:0] <= decision_re;
      correlation_im[19:0] <= derotated_im;
      energy[20:0]         <= magnitude_difference;
    end
  end

  // ------------------------------------------------------------------
  // Decision and header (stage 3)
  // ------------------------------------------------------------------

  logic        [6:0]  header_carrier;
  logic        [6:0]  header_index;
  logic signed [21:0] header_sum;
  logic signed [21:0] header_sum_next;
  logic               header_bit;
  logic        [7:0]  crc;
  logic               crc_error;
  logic        [2:0]  header_field;

  // z'.im of stage 3 stays in derotated_im until cycle 4
  assign magnitude_difference = 21'(magnitude(decision_re)) - 21'(magnitude(derotated_im));

  always_ff @(posedge clk) begin
    if (slot_cycle == 3'd0) begin
      decision_re <= derotated_re;
    end
    if (slot_cycle == 3'd1) begin
      decision_b2 <= magnitude_difference[20];
    end
  end

  // Decided point: b0 = re < 0, b1 = im < 0, b2 = |re| < |im|
  always_comb begin
    case (modulation)
      MOD_DQPSK: begin
        point_re = decision_re[19] ? -POINT_QPSK : POINT_QPSK;
        point_im = derotated_im[19] ? -POINT_QPSK : POINT_QPSK;
      end
      MOD_D8PSK: begin
        point_re = decision_b2 ? POINT_FAR : POINT_NEAR;
        point_im = decision_b2 ? POINT_NEAR : POINT_FAR;
        if (decision_re[19]) begin
          point_re = -point_re;
        end
        if (derotated_im[19]) begin
          point_im = -point_im;
        end
      end
      default: begin
        point_re = decision_re[19] ? -POINT_AXIS : POINT_AXIS;
        point_im = 16'sd0;
      end
    endcase
  end

  assign header_carrier  = stage_carrier[3];
  assign header_sum_next = (header_carrier < 7'd24) ? 22'(derotated_re) : header_sum + 22'(derotated_re);
  assign header_bit      = header_sum[21];
  assign header_index    = header_carrier - 7'd48;

  always_ff @(posedge clk) begin
    if (accept) begin
      crc          <= 8'd0;
      crc_error    <= 1'b0;
      header_field <= 3'd0;
    end else if (state == RUN && slot_cycle == 3'd0 && stage_valid[3] && kind == JOB_HEADER) begin
      header_sum <= header_sum_next;
    end else if (state == RUN && slot_cycle == 3'd1 && stage_valid[3] && kind == JOB_HEADER) begin
      if (header_carrier >= 7'd48 && header_index < 7'd16) begin
        crc <= {crc[6:0], 1'b0} ^ ((crc[7] ^ header_bit) ? 8'h07 : 8'h00);
        if (header_index < 7'd3) begin
          header_field[header_index[1:0]] <= header_bit;
        end
      end else if (header_carrier >= 7'd48) begin
        // Received CRC bits come LSB first, so compare against bit 0 and shift
        crc_error <= crc_error | (header_bit ^ crc[0]);
        crc       <= crc >> 1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Noise update and soft values (stage 4)
  // ------------------------------------------------------------------

  logic        [6:0]  weight_carrier;
  logic        [2:0]  entry;
  logic        [3:0]  word;
  logic               word_fetch;
  logic        [3:0]  fetch_word;
  logic               word_store;
  logic        [59:0] noise_word;
  logic        [11:0] noise_old;
  logic signed [12:0] noise_delta;
  logic signed [12:0] noise_step;
  logic        [11:0] noise_filtered;
  logic        [11:0] noise_new;
  logic               noise_first;
  logic        [11:0] noise_level;
  logic        [11:0] level_prior;
  logic signed [12:0] level_delta;
  logic signed [12:0] level_step;
  logic        [11:0] level_new;
  logic        [3:0]  weight_shift;
  logic signed [19:0] metric_re;
  logic signed [19:0] metric_im;
  logic signed [20:0] metric_m2;
  logic signed [20:0] metric;
  logic signed [20:0] weighted;
  logic [63:0]        noise_rdata;

  assign weight_carrier = stage_carrier[4];
  assign entry          = 3'(weight_carrier % 7'd5);
  assign word           = 4'(weight_carrier / 7'd5);

  // Word 0 is fetched while carrier 0 decides, word w + 1 while the last carrier of word w weights
  assign word_fetch = (state == RUN) && noise_job &&
                      ((stage_valid[4] && entry == 3'd4) || (stage_valid[3] && stage_carrier[3] == 7'd0));
  assign fetch_word = (stage_valid[4] && entry == 3'd4) ? word + 4'd1 : 4'd0;
  assign word_store = (state == RUN) && noise_job && stage_valid[4] &&
                      (entry == 3'd4 || weight_carrier == 7'(CARRIERS - 1));

  assign noise_rdata = (dm_phase == 2'd1) ? nm_rdata_p1 :
                       (dm_phase == 2'd2) ? nm_rdata_p2 :
                       nm_rdata_p0;

  assign noise_old      = noise_word[12 * entry +: 12];
  assign noise_delta    = 13'(noise_sample) - 13'(noise_old);
  assign noise_step     = noise_delta >>> 3;
  assign noise_filtered = 12'(13'(noise_old) + noise_step);

  // First update after a fill: level across the carriers, from carrier 0's estimate
  assign level_prior = (weight_carrier == 7'd0) ? noise_old : noise_level;
  assign level_delta = 13'(noise_sample) - 13'(level_prior);
  assign level_step  = level_delta >>> 2;
  assign level_new   = 12'(13'(level_prior) + level_step);

  assign noise_new = (noise_first && level_new < noise_filtered) ? level_new : noise_filtered;

  always_ff @(posedge clk) begin
    if (slot_cycle == 3'd0 && noise_job && stage_valid[4]) begin
      noise_level <= level_new;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_cycle == 3'd3 && word_fetch) begin
      noise_word  <= noise_rdata[59:0];
      noise_first <= noise_rdata[60];
    end else if (slot_cycle == 3'd0 && noise_job && stage_valid[4]) begin
      // Each entry is written at a constant offset. Yosys turns a variable-offset
      // part-select write into a select at a negative base, which Verilator misreads.
      for (int e = 0; e < 5; e++) begin
        if (entry == 3'(e)) begin
          noise_word[12 * e +: 12] <= noise_new;
        end
      end
      weight_shift <= (bit_length(noise_new) > 4'd2) ? bit_length(noise_new) - 4'd2 : 4'd0;
    end
  end

  // Only SEARCH and SYNC jobs correlate, so DATA jobs keep the metrics in the
  // correlation and energy registers
  assign metric_re = correlation_re[19:0];
  assign metric_im = correlation_im[19:0];
  assign metric_m2 = energy[20:0];

  assign metric   = (slot_cycle == 3'd2) ? 21'(metric_re) :
                    (slot_cycle == 3'd3) ? 21'(metric_im) :
                    metric_m2;
  assign weighted = metric >>> weight_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_valid    <= 1'b0;
      soft_position <= 12'd0;
      soft_value    <= 4'd0;
      position      <= 14'd0;
    end else begin
      soft_valid <= 1'b0;
      if (accept) begin
        position <= first_position;
      end else if (state == RUN && data_job && stage_valid[4] && slot_cycle >= 3'd2 &&
                   slot_cycle - 3'd2 < 3'(modulation)) begin
        soft_valid    <= (position[13:12] == 2'd0);
        soft_position <= position[11:0];
        position      <= position + 14'd1;
        if (erased) begin
          soft_value <= SOFT_ERASED;
        end else if (weighted > 21'sd7) begin
          soft_value <= 4'sd7;
        end else if (weighted < -21'sd7) begin
          soft_value <= -4'sd7;
        end else begin
          soft_value <= weighted[3:0];
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Noise-map requests
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nm_req  <= 3'd0;
      nm_we   <= 1'b0;
      nm_addr <= 9'd0;
    end else begin
      nm_req <= 3'd0;
      nm_we  <= 1'b0;
      if (state == FILL) begin
        nm_req  <= 3'b111;
        nm_we   <= 1'b1;
        nm_addr <= fill_addr;
      end else if (slot_cycle == 3'd0 && word_fetch) begin
        nm_req  <= phase_select;
        nm_addr <= {slot, fetch_word};
      end else if (slot_cycle == 3'd2 && word_store) begin
        nm_req  <= phase_select;
        nm_we   <= 1'b1;
        nm_addr <= {slot, word};
      end
    end
  end

  logic [59:0] write_word;
  logic        write_first;

  assign nm_wdata = {3'd0, write_first, write_word};

  always_ff @(posedge clk) begin
    if (state == FILL) begin
      write_word  <= {5{cfg_noise_init}};
      write_first <= 1'b1;
    end else if (slot_cycle == 3'd2 && word_store) begin
      write_word  <= noise_word;
      write_first <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Job end: sync decision, rotation estimate, results
  // ------------------------------------------------------------------

  // 4 |r.re| + 4 |r.im| - 3 E is formed a bit a cycle, LSB first, while the
  // correlation rotates once round and the energy shifts out. The rotation
  // estimate then shifts right one bit a cycle until both parts fit 11 bits.
  // E is compared with its floor before it starts to shift out.

  logic [5:0]  finish_count;
  logic        normalising;
  logic        finish_last;
  logic        rotation_fits;
  logic        sign_re;
  logic        sign_im;
  logic        serial_re;
  logic        serial_im;
  logic        serial_energy;
  logic        magnitude_re_bit;
  logic        magnitude_im_bit;
  logic        sum_bit;
  logic        triple_bit;
  logic        difference_bit;
  logic        inverted_triple;
  logic        carry_magnitude_re;
  logic        carry_magnitude_im;
  logic        carry_sum;
  logic        carry_triple;
  logic        carry_difference;
  logic [1:0]  sum_delay;
  logic        energy_delay;
  logic        difference_nonzero;
  logic        sticky_re;
  logic        sticky_im;
  logic        energy_floor_met;
  logic        sync_found;

  assign serial_shift    = (state == FINISH) && correlation_job && !normalising && (finish_count < 6'd28);
  assign normalise_shift = (state == FINISH) && normalising && !rotation_fits;
  assign rotation_fits   = fits_rotation(correlation_re, sticky_re) && fits_rotation(correlation_im, sticky_im);
  assign finish_last     = (state == FINISH) && (correlation_job ? normalising && rotation_fits :
                                                                   finish_count == 6'd2);

  assign serial_re        = (finish_count < 6'd28) ? correlation_re[0] : sign_re;
  assign serial_im        = (finish_count < 6'd28) ? correlation_im[0] : sign_im;
  assign serial_energy    = (finish_count < 6'd27) ? energy[0] : 1'b0;
  assign magnitude_re_bit = serial_re ^ sign_re ^ carry_magnitude_re;
  assign magnitude_im_bit = serial_im ^ sign_im ^ carry_magnitude_im;
  assign sum_bit          = magnitude_re_bit ^ magnitude_im_bit ^ carry_sum;
  assign triple_bit       = serial_energy ^ energy_delay ^ carry_triple;
  assign inverted_triple  = !triple_bit;
  assign difference_bit   = sum_delay[1] ^ inverted_triple ^ carry_difference;

  always_ff @(posedge clk) begin
    if (state != FINISH) begin
      finish_count       <= 6'd0;
      normalising        <= 1'b0;
      sign_re            <= correlation_re[27];
      sign_im            <= correlation_im[27];
      carry_magnitude_re <= correlation_re[27];
      carry_magnitude_im <= correlation_im[27];
      carry_sum          <= 1'b0;
      carry_triple       <= 1'b0;
      carry_difference   <= 1'b1;
      sum_delay          <= 2'd0;
      energy_delay       <= 1'b0;
      difference_nonzero <= 1'b0;
      sticky_re          <= 1'b0;
      sticky_im          <= 1'b0;
      energy_floor_met   <= (energy >= SYNC_ENERGY_MIN);
    end else if (!normalising) begin
      finish_count       <= finish_count + 6'd1;
      carry_magnitude_re <= (serial_re ^ sign_re) & carry_magnitude_re;
      carry_magnitude_im <= (serial_im ^ sign_im) & carry_magnitude_im;
      carry_sum          <= majority(magnitude_re_bit, magnitude_im_bit, carry_sum);
      carry_triple       <= majority(serial_energy, energy_delay, carry_triple);
      carry_difference   <= majority(sum_delay[1], inverted_triple, carry_difference);
      sum_delay          <= {sum_delay[0], sum_bit};
      energy_delay       <= serial_energy;
      difference_nonzero <= difference_nonzero | difference_bit;
      if (finish_count == 6'd31) begin
        normalising <= 1'b1;
        sync_found  <= !difference_bit && difference_nonzero && energy_floor_met;
      end
    end else if (normalise_shift) begin
      sticky_re <= sticky_re | correlation_re[0];
      sticky_im <= sticky_im | correlation_im[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid      <= 1'b0;
      result_phase      <= 2'd0;
      result_sync_found <= 1'b0;
      result_header_ok  <= 1'b0;
      result_modulation <= 2'd0;
      result_blocks     <= 1'b0;
      phase_rotation_re <= '0;
      phase_rotation_im <= '0;
    end else begin
      result_valid <= 1'b0;
      if (finish_last) begin
        result_valid      <= 1'b1;
        result_phase      <= dm_phase;
        result_sync_found <= (kind == JOB_SEARCH) && sync_found;
        result_header_ok  <= (kind == JOB_HEADER) && !crc_error && (header_field[1:0] != 2'd0);
        result_modulation <= header_field[1:0];
        result_blocks     <= header_field[2];
        for (int p = 0; p < 3; p++) begin
          if ((kind == JOB_SEARCH || kind == JOB_SYNC) && dm_phase == 2'(p)) begin
            phase_rotation_re[p] <= correlation_re[10:0];
            phase_rotation_im[p] <= correlation_im[10:0];
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Arithmetic functions
  // ------------------------------------------------------------------

  function automatic logic signed [19:0] saturate(input logic signed [26:0] value);
    if (value > 27'sd524287) begin
      saturate = 20'sh7ffff;
    end else if (value < -27'sd524288) begin
      saturate = 20'sh80000;
    end else begin
      saturate = value[19:0];
    end
  endfunction

  function automatic logic [19:0] magnitude(input logic signed [19:0] value);
    magnitude = value[19] ? 20'(-value) : 20'(value);
  endfunction

  function automatic logic majority(input logic a, input logic b, input logic c);
    majority = (a & b) | (a & c) | (b & c);
  endfunction

  // |x| < 1024 * 2^k after k shifts: x >>> k lies in -1024..1023, and is not
  // -1024 with nothing but zeros shifted out
  function automatic logic fits_rotation(input logic signed [27:0] value, input logic sticky);
    logic all_equal;
    all_equal     = (value[27:10] == '0) || (value[27:10] == '1);
    fits_rotation = all_equal && !(value[27:10] == '1 && value[9:0] == '0 && !sticky);
  endfunction

  function automatic logic [7:0] bit_reverse(input logic [7:0] value);
    for (int i = 0; i < 8; i++) begin
      bit_reverse[i] = value[7 - i];
    end
  endfunction

  function automatic logic [3:0] bit_length(input logic [11:0] value);
    bit_length = 4'd0;
    for (int i = 0; i < 12; i++) begin
      if (value[i]) begin
        bit_length = 4'(i + 1);
      end
    end
  endfunction

endmodule
