// ------------------------------------------------------------------
// rx_front_end.sv
// Sample capture, crossing tracking and impulse handling
// ------------------------------------------------------------------

module rx_front_end #(
  parameter int PHASE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // AFE
  input  logic [11:0] afe_data,
  input  logic        afe_valid,
  input  logic        afe_zc,

  // Configuration
  input  logic [5:0]  cfg_positions,
  input  logic [11:0] cfg_clip_level,

  // Frame control
  input  logic [1:0]  buf_free,
  input  logic        parked,
  output logic        buf_claim,
  output logic        buf_claim_index,
  output logic        symbol_valid,
  output logic        symbol_buffer,
  output logic [4:0]  symbol_slot,
  output logic [5:0]  symbol_position,
  output logic        symbol_resync,
  output logic        symbol_erased,
  output logic        overrun,
  output logic        lock_lost,
  output logic        locked,
  output logic        crossing,

  // Symbol buffer
  output logic        sb_req,
  output logic [7:0]  sb_addr,
  output logic [31:0] sb_wdata
);

  // ------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------

  localparam logic [13:0] INDEX_MAX      = 14'h3FFF;
  localparam logic [13:0] PERIOD_RESET   = 14'd12000;
  localparam logic [8:0]  WINDOW_RESET   = 9'd234;
  localparam logic [8:0]  SYMBOL_LAST    = 9'd299;
  localparam logic [8:0]  WINDOW_FIRST   = 9'd22;
  localparam logic [8:0]  WINDOW_MIDDLE  = 9'd150;
  localparam logic [8:0]  WINDOW_LAST    = 9'd277;
  localparam logic [4:0]  SLOT_LAST      = 5'd31;

  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_MEASURE,
    STEP_APPLY,
    STEP_BOUND,
    STEP_DELAY,
    STEP_PROFILE,
    STEP_OUTPUT,
    STEP_HANDOVER,
    STEP_WRITE,
    STEP_EVENT
  } step_t;

  step_t       step;

  // Port registers
  logic [11:0] afe_data_q;
  logic        afe_valid_q;
  logic        afe_zc_q;

  // Current sample
  logic        sample_negative;
  logic        sample_minimum;
  logic [10:0] magnitude;
  logic        sample_zc;

  // Crossing tracking
  logic        started;
  logic        interval_known;
  logic        late_window;
  logic [1:0]  misses;
  logic [13:0] period;
  logic [8:0]  window;
  logic        above_lower;
  logic        below_upper;
  logic        at_prediction;
  logic        within_late;

  // Symbol grid and slots
  logic [13:0] sample_index;
  logic [8:0]  offset;
  logic [5:0]  position;
  logic [4:0]  slot;
  logic [8:0]  slot_count;
  logic        slot_end;
  logic [10:0] peak;

  // Window and buffer
  logic        claimed;
  logic        claim_index;
  logic        writing;
  logic        erased;
  logic        write_pending;
  logic [11:0] write_sample;

  // Profile ring
  logic        profile_rotate;
  logic        profile_update;
  logic [10:0] profile_head;
  logic [4:0]  profile_slot;

  // ------------------------------------------------------------------
  // Decisions
  // ------------------------------------------------------------------

  logic [11:0] sample;
  logic [13:0] lower;
  logic [14:0] upper;
  logic        write_final;
  logic        accept_free;
  logic        accept_window;
  logic        accept_late;
  logic        flywheel;
  logic        late_missed;
  logic        restart;
  logic        agree;
  logic [14:0] late_period;
  logic        slot_advance;
  logic        in_window;
  logic        window_start;
  logic        clip_hit;
  logic        blank;
  logic [11:0] clip_value;
  logic [11:0] processed;

  // Sample from sign and magnitude. -2048 has the magnitude 2047 of -2047,
  // so a flag of its own restores it.
  always_comb begin
    if (sample_minimum) begin
      sample = 12'h800;
    end else if (sample_negative) begin
      sample = 12'd0 - {1'b0, magnitude};
    end else begin
      sample = {1'b0, magnitude};
    end
  end

  // Acceptance bounds
  assign lower         = period - {5'd0, window};
  assign upper         = {1'b0, period} + {6'd0, window};

  // Crossing acceptance
  assign accept_free   = sample_zc && !locked;
  assign accept_window = sample_zc && locked && !late_window && above_lower && below_upper;
  assign accept_late   = sample_zc && locked && late_window && within_late;
  assign flywheel      = locked && !late_window && at_prediction && !accept_window;
  assign late_missed   = locked && late_window && !within_late;
  assign restart       = accept_free || accept_window || accept_late || flywheel;
  assign agree         = interval_known && above_lower && below_upper && (sample_index != INDEX_MAX);
  assign late_period   = {1'b0, period} + {1'b0, sample_index};

  // Slot of floor(period / 32) samples, where a length of 0 behaves as 1
  assign slot_advance  = ({1'b0, slot_count} + 10'd1) >= {1'b0, period[13:5]};

  // Window of the current position
  assign in_window     = started && (position < cfg_positions) && (offset >= WINDOW_FIRST) && (offset <= WINDOW_LAST);
  assign window_start  = in_window && (offset == WINDOW_FIRST);
  assign write_final   = write_pending && (sb_addr == 8'hFF);

  // Clip and blank
  assign clip_hit      = {1'b0, magnitude} > cfg_clip_level;
  assign blank         = clip_hit && ({1'b0, profile_head} > cfg_clip_level);
  assign clip_value    = sample_negative ? (12'd0 - cfg_clip_level) : cfg_clip_level;

  always_comb begin
    if (blank) begin
      processed = 12'd0;
    end else if (clip_hit) begin
      processed = clip_value;
    end else begin
      processed = sample;
    end
  end

  assign profile_update = (step == STEP_PROFILE) && slot_end;
  assign profile_rotate = (step == STEP_PROFILE) && (slot_end || (profile_slot != slot));

  // ------------------------------------------------------------------
  // Bank clock gates
  // ------------------------------------------------------------------

  logic        sample_capture;
  logic        sample_load;
  logic        track_load;
  logic        output_load;
  logic        sequence_load;
  logic        sample_clk;
  logic        track_clk;
  logic        output_clk;
  logic        sequence_clk;

  assign sample_capture = (step == STEP_IDLE) && afe_valid_q;

  // Every gate is open during reset. A simulation that starts in reset sees
  // no reset edge, so its registers take their reset values only on a clock.
  assign sample_load    = !rst_n || sample_capture || (step == STEP_APPLY);
  assign track_load     = !rst_n || (step == STEP_MEASURE) || (step == STEP_APPLY) || (step == STEP_BOUND);
  assign output_load    = !rst_n || profile_update || (step == STEP_OUTPUT);

  // symbol_valid and a park's overrun fall back while the sequencer is idle,
  // and a park drops a claim on any step, so these hold the gate open.
  assign sequence_load  = !rst_n || (step != STEP_IDLE) || afe_valid_q || symbol_valid || overrun ||
                          (parked && (claimed || writing));

  rx_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_load),
    .test_enable (test_enable),
    .gclk        (sample_clk)
  );

  rx_clock_gate u_track_gate (
    .clk         (clk),
    .enable      (track_load),
    .test_enable (test_enable),
    .gclk        (track_clk)
  );

  rx_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (test_enable),
    .gclk        (output_clk)
  );

  rx_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (sequence_load),
    .test_enable (test_enable),
    .gclk        (sequence_clk)
  );

  // ------------------------------------------------------------------
  // Port registers
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      afe_data_q  <= 12'd0;
      afe_valid_q <= 1'b0;
      afe_zc_q    <= 1'b0;
    end else begin
      afe_data_q  <= afe_data;
      afe_valid_q <= afe_valid;
      afe_zc_q    <= afe_zc;
    end
  end

  // ------------------------------------------------------------------
  // Sample sequencer
  // ------------------------------------------------------------------

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      step         <= STEP_IDLE;
      slot_end     <= 1'b0;
      claimed      <= 1'b0;
      writing      <= 1'b0;
      buf_claim    <= 1'b0;
      symbol_valid <= 1'b0;
      overrun      <= 1'b0;
      lock_lost    <= 1'b0;
      crossing     <= 1'b0;
      sb_req       <= 1'b0;
    end else begin
      buf_claim    <= 1'b0;
      symbol_valid <= 1'b0;
      overrun      <= 1'b0;
      lock_lost    <= 1'b0;
      crossing     <= 1'b0;
      sb_req       <= 1'b0;

      case (step)

        // Wait for a sample
        STEP_IDLE: begin
          if (afe_valid_q) begin
            step <= STEP_MEASURE;
          end
        end

        STEP_MEASURE: begin
          step <= STEP_APPLY;
        end

        // Crossing pulses and slot end
        STEP_APPLY: begin
          if (!started && !sample_zc) begin
            step <= STEP_IDLE;
          end else begin
            step <= STEP_BOUND;
          end

          if (late_missed && (misses == 2'd3)) begin
            lock_lost <= 1'b1;
          end

          if (restart) begin
            crossing <= 1'b1;
            slot_end <= started && !accept_late;
            writing  <= 1'b0;
          end else if (slot_advance && (slot != SLOT_LAST)) begin
            slot_end <= 1'b1;
          end
        end

        STEP_BOUND: begin
          step <= STEP_DELAY;
        end

        // A cycle with no work keeps the sample schedule
        STEP_DELAY: begin
          step <= STEP_PROFILE;
        end

        // Close the ended slot, then turn the ring to the current slot
        STEP_PROFILE: begin
          if (slot_end) begin
            slot_end <= 1'b0;
          end else if (profile_slot == slot) begin
            step <= STEP_OUTPUT;
          end
        end

        // Claim a buffer at the window start
        STEP_OUTPUT: begin
          if (window_start) begin
            if (parked) begin
              overrun <= 1'b1;
              writing <= 1'b0;
            end else if (claimed) begin
              writing <= 1'b1;
            end else if (buf_free != 2'b00) begin
              buf_claim <= 1'b1;
              claimed   <= 1'b1;
              writing   <= 1'b1;
            end else begin
              overrun <= 1'b1;
              writing <= 1'b0;
            end
          end
          step <= STEP_HANDOVER;
        end

        // One cycle for frame control to hand the claimed buffer over
        STEP_HANDOVER: begin
          step <= STEP_WRITE;
        end

        STEP_WRITE: begin
          if (write_pending && writing && !parked) begin
            sb_req <= 1'b1;
          end
          step <= STEP_EVENT;
        end

        // Window complete
        STEP_EVENT: begin
          if (write_final && writing && !parked) begin
            symbol_valid <= 1'b1;
            claimed      <= 1'b0;
            writing      <= 1'b0;
          end
          step <= STEP_IDLE;
        end

        default: begin
          step <= STEP_IDLE;
        end

      endcase

      // Parking drops the claim and the window in progress, which counts
      if (parked) begin
        claimed <= 1'b0;
        writing <= 1'b0;
        if (writing) begin
          overrun <= 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Sample capture and symbol grid
  // ------------------------------------------------------------------

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_negative <= 1'b0;
      sample_minimum  <= 1'b0;
      magnitude       <= 11'd0;
      sample_zc       <= 1'b0;
      sample_index    <= 14'd0;
      offset          <= 9'd0;
      position        <= 6'd0;
      slot            <= 5'd0;
      slot_count      <= 9'd0;
    end else begin
      if (sample_capture) begin
        sample_negative <= afe_data_q[11];
        sample_minimum  <= afe_data_q == 12'h800;
        sample_zc       <= afe_zc_q;
        if (afe_data_q == 12'h800) begin
          magnitude <= 11'h7FF;
        end else if (afe_data_q[11]) begin
          magnitude <= 11'(12'd0 - afe_data_q);
        end else begin
          magnitude <= afe_data_q[10:0];
        end
        sample_index <= (sample_index == INDEX_MAX) ? INDEX_MAX : sample_index + 14'd1;
      end

      if (step == STEP_APPLY) begin
        if (restart) begin
          sample_index <= 14'd0;
          offset       <= 9'd0;
          position     <= 6'd0;
          slot         <= 5'd0;
          slot_count   <= 9'd0;
        end else begin
          if (offset == SYMBOL_LAST) begin
            offset <= 9'd0;
            if (position != 6'h3F) begin
              position <= position + 6'd1;
            end
          end else begin
            offset <= offset + 9'd1;
          end
          if (slot_advance) begin
            slot_count <= 9'd0;
            if (slot != SLOT_LAST) begin
              slot <= slot + 5'd1;
            end
          end else begin
            slot_count <= slot_count + 9'd1;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Crossing tracking
  // ------------------------------------------------------------------

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      above_lower    <= 1'b0;
      below_upper    <= 1'b0;
      at_prediction  <= 1'b0;
      within_late    <= 1'b0;
      started        <= 1'b0;
      locked         <= 1'b0;
      interval_known <= 1'b0;
      late_window    <= 1'b0;
      misses         <= 2'd0;
      period         <= PERIOD_RESET;
      window         <= WINDOW_RESET;
    end else begin
      // Compare against the prediction
      if (step == STEP_MEASURE) begin
        above_lower   <= sample_index >= lower;
        below_upper   <= {1'b0, sample_index} <= upper;
        at_prediction <= sample_index >= period;
        within_late   <= sample_index <= {5'd0, window};
      end

      // Crossing and lock update
      if (step == STEP_APPLY) begin
        if (accept_free) begin
          started <= 1'b1;
        end
        if (accept_free && started) begin
          period         <= sample_index;
          interval_known <= 1'b1;
          if (agree) begin
            locked <= 1'b1;
          end
        end
        if (accept_window) begin
          period <= sample_index;
          misses <= 2'd0;
        end
        if (accept_late) begin
          period      <= late_period[14] ? INDEX_MAX : late_period[13:0];
          misses      <= 2'd0;
          late_window <= 1'b0;
        end
        if (flywheel) begin
          late_window <= 1'b1;
        end
        if (late_missed) begin
          late_window <= 1'b0;
          misses      <= misses + 2'd1;
          if (misses == 2'd3) begin
            locked         <= 1'b0;
            interval_known <= 1'b0;
          end
        end
      end

      // Acceptance window from the period
      if (step == STEP_BOUND) begin
        window <= 9'(({1'b0, period, 2'b00} + {3'b000, period}) >> 8);
      end
    end
  end

  // ------------------------------------------------------------------
  // Slot peak, clip or blank and buffer write
  // ------------------------------------------------------------------

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak          <= 11'd0;
      write_sample  <= 12'd0;
      write_pending <= 1'b0;
      sb_addr       <= 8'd0;
      symbol_slot   <= 5'd0;
      erased        <= 1'b0;
      claim_index   <= 1'b0;
    end else begin
      if (profile_update) begin
        peak <= 11'd0;
      end

      if (step == STEP_OUTPUT) begin
        if (magnitude > peak) begin
          peak <= magnitude;
        end
        write_sample  <= processed;
        write_pending <= in_window;
        sb_addr       <= 8'(offset - WINDOW_FIRST);
        if (in_window && (offset == WINDOW_MIDDLE)) begin
          symbol_slot <= slot;
        end

        if (window_start) begin
          erased <= blank;
          if (!parked && !claimed && (buf_free != 2'b00)) begin
            claim_index <= !buf_free[0];
          end
        end else if (in_window && blank) begin
          erased <= 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------

  assign buf_claim_index = claim_index;
  assign symbol_buffer   = claim_index;
  assign symbol_position = position;
  assign symbol_resync   = (position == 6'd0);
  assign symbol_erased   = erased;
  assign sb_wdata        = {write_sample[11], write_sample, 3'b000, 16'h0000};

  // ------------------------------------------------------------------
  // Profile
  // ------------------------------------------------------------------

  rx_front_end_profile u_profile (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .rotate      (profile_rotate),
    .update      (profile_update),
    .peak        (peak),
    .head        (profile_head),
    .head_slot   (profile_slot)
  );

endmodule
