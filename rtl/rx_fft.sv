// ------------------------------------------------------------------
// rx_fft.sv
// 256-point radix-2 in-place FFT on a symbol buffer
// ------------------------------------------------------------------

module rx_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Jobs
  input  logic        job_valid,
  input  logic [1:0]  job_phase,
  input  logic        job_buffer,
  input  logic        job_urgent,
  output logic        job_ready,
  output logic        done_valid,
  output logic [1:0]  done_phase,
  output logic        done_buffer,
  output logic        busy,

  // Symbol buffer port
  output logic        fft_req,
  output logic        fft_we,
  output logic [7:0]  fft_addr,
  output logic [31:0] fft_wdata,
  output logic [1:0]  fft_phase,
  output logic        fft_buffer,
  input  logic [31:0] fft_rdata
);

  // ------------------------------------------------------------------
  // Job context
  // ------------------------------------------------------------------

  logic        running;
  logic        current_urgent;
  logic [2:0]  stage;
  logic [7:0]  butterfly;
  logic [1:0]  slot_phase;

  logic        suspended;
  logic [1:0]  suspended_phase;
  logic        suspended_buffer;
  logic [2:0]  suspended_stage;
  logic [7:0]  suspended_butterfly;

  logic        accept;
  logic        resume;
  logic        yield_request;
  logic        stage_launched;
  logic        drained;
  logic        stage_end;
  logic        launch;

  // Butterflies in flight: entry 0 is read in this slot, entry 1 writes A', entry 3 writes B'
  logic [3:0]       entry_valid;
  logic [3:0][7:0]  entry_addr;

  logic [7:0]  span;
  logic [7:0]  low_mask;
  logic [7:0]  launch_addr;

  assign job_ready     = !running && (!suspended || job_urgent);
  assign accept        = job_valid && job_ready;
  assign resume        = !running && suspended && !accept;
  assign yield_request = running && !current_urgent && !suspended && job_valid && job_urgent;
  assign busy          = running || suspended;

  assign span          = 8'd128 >> stage;
  assign low_mask      = span - 8'd1;
  assign launch_addr    = ((butterfly & ~low_mask) << 1) | (butterfly & low_mask);

  assign stage_launched = butterfly[7];
  assign launch         = running && (slot_phase == 2'd0) && !stage_launched && !yield_request;

  // A stage may end once its last B' write is under way, so the next stage reads only written data
  assign drained       = (slot_phase == 2'd3) && !entry_valid[0] && !entry_valid[1] && !entry_valid[2];
  assign stage_end     = running && drained && stage_launched;

  // ------------------------------------------------------------------
  // Bank clocks
  // ------------------------------------------------------------------

  logic job_load;
  logic drain_load;
  logic entry_load;
  logic write_load;
  logic a_load;
  logic b_load;
  logic difference_load;
  logic lower_load;
  logic job_clk;
  logic drain_clk;
  logic entry_clk;
  logic write_clk;
  logic a_clk;
  logic b_clk;
  logic difference_clk;
  logic lower_clk;

  // The counters step in phase 0 and at a stage end, and take a job only
  // while the transform is not running
  assign job_load        = !running || (slot_phase == 2'd0) || ((slot_phase == 2'd3) && stage_launched);
  assign drain_load      = drained;
  assign entry_load      = running && (slot_phase[1] == slot_phase[0]);
  assign write_load      = slot_phase[1];
  assign a_load          = (slot_phase == 2'd3);
  assign b_load          = (slot_phase == 2'd0);
  assign difference_load = (slot_phase == 2'd1);
  assign lower_load      = (slot_phase == 2'd2);

  // The gates of registers with a reset are open during reset, because a
  // simulation that starts in reset sees no reset edge and its registers then
  // take their reset values only on a clock.
  rx_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_load | ~rst_n),
    .test_enable (test_enable),
    .gclk        (job_clk)
  );

  rx_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_load | ~rst_n),
    .test_enable (test_enable),
    .gclk        (drain_clk)
  );

  rx_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_load | ~rst_n),
    .test_enable (test_enable),
    .gclk        (entry_clk)
  );

  rx_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (test_enable),
    .gclk        (write_clk)
  );

  rx_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (a_load),
    .test_enable (test_enable),
    .gclk        (a_clk)
  );

  rx_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (b_load),
    .test_enable (test_enable),
    .gclk        (b_clk)
  );

  rx_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (difference_load),
    .test_enable (test_enable),
    .gclk        (difference_clk)
  );

  rx_clock_gate u_lower_gate (
    .clk         (clk),
    .enable      (lower_load),
    .test_enable (test_enable),
    .gclk        (lower_clk)
  );

  // ------------------------------------------------------------------
  // Job sequence
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running    <= 1'b0;
      slot_phase <= 2'd0;
      suspended  <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      done_valid <= 1'b0;

      if (accept) begin
        running    <= 1'b1;
        slot_phase <= 2'd0;
      end else if (resume) begin
        running    <= 1'b1;
        slot_phase <= 2'd0;
        suspended  <= 1'b0;
      end else if (running) begin
        slot_phase <= slot_phase + 2'd1;

        // Job end
        if (stage_end && stage == 3'd7) begin
          running    <= 1'b0;
          done_valid <= 1'b1;
        end

        // Park for an urgent job
        if (drained && yield_request && !(stage_end && stage == 3'd7)) begin
          running   <= 1'b0;
          suspended <= 1'b1;
        end
      end
    end
  end

  // Job, stage and butterfly
  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_urgent <= 1'b0;
      fft_phase      <= 2'd0;
      fft_buffer     <= 1'b0;
      stage          <= 3'd0;
      butterfly      <= 8'd0;
    end else if (accept) begin
      current_urgent <= job_urgent;
      fft_phase      <= job_phase;
      fft_buffer     <= job_buffer;
      stage          <= 3'd0;
      butterfly      <= 8'd0;
    end else if (resume) begin
      current_urgent <= 1'b0;
      fft_phase      <= suspended_phase;
      fft_buffer     <= suspended_buffer;
      stage          <= suspended_stage;
      butterfly      <= suspended_butterfly;
    end else if (running) begin
      if (launch) begin
        butterfly <= butterfly + 8'd1;
      end

      if (stage_end && stage != 3'd7) begin
        stage     <= stage + 3'd1;
        butterfly <= 8'd0;
      end
    end
  end

  // Job end and park
  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      suspended_phase     <= 2'd0;
      suspended_buffer    <= 1'b0;
      suspended_stage     <= 3'd0;
      suspended_butterfly <= 8'd0;
      done_phase          <= 2'd0;
      done_buffer         <= 1'b0;
    end else begin
      if (stage_end && stage == 3'd7) begin
        done_phase  <= fft_phase;
        done_buffer <= fft_buffer;
      end

      // Park a sync-search transform for an urgent job
      if (drained && yield_request && !(stage_end && stage == 3'd7)) begin
        suspended_phase     <= fft_phase;
        suspended_buffer    <= fft_buffer;
        suspended_stage     <= stage_end ? stage + 3'd1 : stage;
        suspended_butterfly <= stage_end ? 8'd0 : butterfly;
      end
    end
  end

  // ------------------------------------------------------------------
  // Butterfly pipeline and memory requests
  // ------------------------------------------------------------------

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [16:0] diff_re;
  logic signed [16:0] diff_im;
  logic signed [13:0] twiddle_re;
  logic signed [13:0] sine;
  logic [6:0]         twiddle_index;
  logic [12:0]        cos_magnitude;
  logic [12:0]        sin_magnitude;
  logic               cos_negative;
  logic signed [16:0] multiplier_x;
  logic signed [13:0] multiplier_y;
  logic signed [24:0] partial_low;
  logic signed [23:0] partial_high;
  logic        [18:0] sum_low;
  logic signed [16:0] sum_high;
  logic signed [17:0] rounded;
  logic signed [15:0] lower_re;
  logic signed [15:0] lower_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_req  <= 1'b0;
      fft_we   <= 1'b0;
      fft_addr <= 8'd0;
    end else begin
      fft_req <= 1'b0;
      fft_we  <= 1'b0;

      if (running) begin
        case (slot_phase)
          2'd0: begin
            fft_req  <= launch;
            fft_addr <= launch_addr;
          end
          2'd1: begin
            fft_req  <= entry_valid[0];
            fft_addr <= entry_addr[0] | span;
          end
          2'd2: begin
            fft_req  <= entry_valid[3];
            fft_we   <= 1'b1;
            fft_addr <= entry_addr[3] | span;
          end
          default: begin
            fft_req  <= entry_valid[1];
            fft_we   <= 1'b1;
            fft_addr <= entry_addr[1];
          end
        endcase
      end
    end
  end

  // Launch in phase 0, advance in phase 3
  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 4'd0;
      entry_addr  <= '0;
    end else if (slot_phase == 2'd0) begin
      entry_valid[0] <= launch;
      entry_addr[0]  <= launch_addr;
    end else begin
      entry_valid <= {entry_valid[2:0], 1'b0};
      entry_addr  <= {entry_addr[2:0], 8'd0};
    end
  end

  // Write data: B' of entry 3 in phase 2, A' of entry 1 in phase 3. The
  // operands of A' hold from phase 1 until a is loaded at this same edge.
  always_ff @(posedge write_clk) begin
    if (slot_phase[0]) begin
      fft_wdata <= {half_sum(a_re, b_re), half_sum(a_im, b_im)};
    end else begin
      fft_wdata <= {lower_re, lower_im};
    end
  end

  // Operand a and the twiddle index in phase 3
  always_ff @(posedge a_clk) begin
    a_re          <= fft_rdata[31:16];
    a_im          <= fft_rdata[15:0];
    twiddle_index <= 7'(entry_addr[0] << stage);
  end

  // Operand b and B'.im in phase 0
  always_ff @(posedge b_clk) begin
    b_re     <= fft_rdata[31:16];
    b_im     <= fft_rdata[15:0];
    lower_im <= saturate(rounded, sum_low[15:13]);
  end

  // The table loads with the differences in phase 1 and feeds the
  // multiplier operands until the next phase 1
  rx_fft_twiddle u_twiddle (
    .clk           (difference_clk),
    .index         (twiddle_index),
    .cos_magnitude (cos_magnitude),
    .sin_magnitude (sin_magnitude),
    .cos_negative  (cos_negative)
  );

  assign twiddle_re = cos_negative ? -14'(cos_magnitude) : 14'(cos_magnitude);
  assign sine       = 14'(sin_magnitude);

  always_ff @(posedge difference_clk) begin
    diff_re <= 17'(a_re) - 17'(b_re);
    diff_im <= 17'(a_im) - 17'(b_im);
  end

  // Operands are registered one cycle ahead. The imaginary twiddle is
  // -sine, so re takes diff.im * sine and both sums only add.
  always_ff @(posedge clk) begin
    case (slot_phase)
      2'd2: begin
        multiplier_x <= diff_re;
        multiplier_y <= twiddle_re;
      end
      2'd3: begin
        multiplier_x <= diff_im;
        multiplier_y <= sine;
      end
      2'd0: begin
        multiplier_x <= diff_re;
        multiplier_y <= -sine;
      end
      default: begin
        multiplier_x <= diff_im;
        multiplier_y <= twiddle_re;
      end
    endcase
  end

  rx_fft_multiplier #(
    .X_WIDTH (17),
    .Y_WIDTH (14)
  ) u_multiplier (
    .clk          (clk),
    .x            (multiplier_x),
    .y            (multiplier_y),
    .partial_low  (partial_low),
    .partial_high (partial_high)
  );

  // Sums of two products, split at bit 16 with the carry left for the next cycle
  always_ff @(posedge clk) begin
    if (slot_phase == 2'd0 || slot_phase == 2'd2) begin
      sum_low  <= 19'd4096 + low_part(partial_low[15:0], partial_high[8:0]);
      sum_high <= high_part(partial_low, partial_high);
    end else begin
      sum_low  <= sum_low + low_part(partial_low[15:0], partial_high[8:0]);
      sum_high <= sum_high + high_part(partial_low, partial_high);
    end
  end

  assign rounded = 18'(sum_high) + 18'(sum_low[18:16]);

  // B'.re in phase 2
  always_ff @(posedge lower_clk) begin
    lower_re <= saturate(rounded, sum_low[15:13]);
  end

  // Product = partial_high * 2^LOW + partial_low, as 2^16 * high part + low part
  function automatic logic [18:0] low_part(input logic [15:0] low, input logic [8:0] high);
    low_part = 19'(low) + 19'({high, 7'd0});
  endfunction

  function automatic logic signed [16:0] high_part(input logic signed [24:0] low, input logic signed [23:0] high);
    high_part = 17'(low >>> 16) + 17'(high >>> 9);
  endfunction

  // (a + b + 1) >>> 1 always fits 16 bits, so A' needs no clamp
  function automatic logic signed [15:0] half_sum(input logic signed [15:0] a, input logic signed [15:0] b);
    logic signed [16:0] sum;
    sum      = 17'(a) + 17'(b) + 17'sd1;
    half_sum = 16'(sum >>> 1);
  endfunction

  // (sum >>> 13) fits 16 bits exactly when its part above bit 16 lies in -4096..4095
  function automatic logic signed [15:0] saturate(input logic signed [17:0] high, input logic [2:0] low);
    if (high > 18'sd4095) begin
      saturate = 16'sh7fff;
    end else if (high < -18'sd4096) begin
      saturate = 16'sh8000;
    end else begin
      saturate = {high[12:0], low};
    end
  endfunction

endmodule
