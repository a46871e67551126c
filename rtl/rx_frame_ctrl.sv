// ------------------------------------------------------------------
// rx_frame_ctrl.sv
// Frame states, symbol buffers and shared-unit job dispatch
// ------------------------------------------------------------------

module rx_frame_ctrl
  import rx_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,

  // Configuration
  input  logic [2:0]      cfg_phase_enable,
  input  logic [5:0]      cfg_positions,
  input  logic            cfg_noise_init_write,

  // Front ends
  input  logic [2:0]      buf_claim,
  input  logic [2:0]      buf_claim_index,
  input  logic [2:0]      symbol_valid,
  input  logic [2:0]      symbol_buffer,
  input  logic [2:0][4:0] symbol_slot,
  input  logic [2:0][5:0] symbol_position,
  input  logic [2:0]      symbol_resync,
  input  logic [2:0]      symbol_erased,
  input  logic [2:0]      fe_overrun,
  input  logic [2:0]      lock_lost,
  input  logic [2:0]      locked,
  output logic [2:0][1:0] buf_free,
  output logic            parked,

  // Symbol buffer owners, index 2 * phase + buffer
  output logic [5:0][1:0] sb_owner,

  // FFT
  output logic            fft_job_valid,
  output logic [1:0]      fft_job_phase,
  output logic            fft_job_buffer,
  output logic            fft_job_urgent,
  input  logic            fft_job_ready,
  input  logic            fft_done_valid,
  input  logic [1:0]      fft_done_phase,
  input  logic            fft_done_buffer,
  input  logic            fft_busy,

  // Demapper
  output logic            dm_job_valid,
  output logic [1:0]      dm_job_kind,
  output logic [1:0]      dm_job_phase,
  output logic            dm_job_buffer,
  output logic [4:0]      dm_job_slot,
  output logic            dm_job_erased,
  output logic [1:0]      dm_job_modulation,
  output logic [5:0]      dm_job_symbol_index,
  input  logic            dm_job_ready,
  input  logic            dm_result_valid,
  input  logic            dm_result_sync_found,
  input  logic            dm_result_header_ok,
  input  logic [1:0]      dm_result_modulation,
  input  logic            dm_result_blocks,
  input  logic            dm_busy,
  output logic            init_valid,
  input  logic            init_done,

  // Deinterleaver
  input  logic [2:0]      di_free,
  input  logic [2:0]      di_overrun,
  output logic [2:0]      block_start,
  output logic [2:0]      block_done,

  // Viterbi and RS decoder
  output logic            vit_job_valid,
  output logic [1:0]      vit_job_phase,
  output logic            vit_job_second,
  input  logic            vit_job_ready,
  input  logic            vit_busy,
  input  logic            rs_busy,

  // Memory BIST
  input  logic [4:0]      bist_park_req,
  output logic            bist_park_ack,

  // Status and events
  output logic [2:0]      frame_start,
  output logic [2:0]      header_error,
  output logic [2:0]      overrun,
  output logic [2:0]      in_frame,
  output logic [2:0]      status_locked,
  output logic            bist_parked
);

  // ------------------------------------------------------------------
  // Codes
  // ------------------------------------------------------------------

  localparam logic [2:0] BUFFER_FREE        = 3'd0;
  localparam logic [2:0] BUFFER_FILLING     = 3'd1;
  localparam logic [2:0] BUFFER_FULL        = 3'd2;
  localparam logic [2:0] BUFFER_FFT         = 3'd3;
  localparam logic [2:0] BUFFER_TRANSFORMED = 3'd4;
  localparam logic [2:0] BUFFER_DEMAP       = 3'd5;

  localparam logic [1:0] FRAME_SEARCH       = 2'd0;
  localparam logic [1:0] FRAME_HEADER       = 2'd1;
  localparam logic [1:0] FRAME_DATA         = 2'd2;

  localparam logic [2:0] CTRL_INIT          = 3'd0;
  localparam logic [2:0] CTRL_FILL          = 3'd1;
  localparam logic [2:0] CTRL_RUN           = 3'd2;
  localparam logic [2:0] CTRL_DRAIN         = 3'd3;
  localparam logic [2:0] CTRL_PARKED        = 3'd4;

  localparam logic [1:0] RELEASE_NONE       = 2'd0;
  localparam logic [1:0] RELEASE_HANDED     = 2'd1;
  localparam logic [1:0] RELEASE_TAKEN      = 2'd2;

  // ------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------

  // Buffers
  logic [5:0][2:0] buffer_state;
  logic [5:0][4:0] buffer_slot;
  logic [5:0][5:0] buffer_position;
  logic [5:0]      buffer_resync;
  logic [5:0]      buffer_erased;
  logic [5:0]      buffer_gap;
  logic [2:0]      window_lost;
  logic [2:0]      oldest;

  // Frames
  logic [2:0][1:0] frame_state;
  logic [2:0][5:0] next_position;
  logic [2:0][1:0] modulation;
  logic [2:0]      two_blocks;
  logic [2:0]      second_block;
  logic [2:0][5:0] data_count;
  logic [2:0][1:0] release_state;

  // Demapper job offered and in flight
  logic            offer_valid;
  logic [5:0]      offer_successor;
  logic            dm_pending;
  logic [1:0]      dm_pending_phase;
  logic            dm_pending_buffer;
  logic [1:0]      dm_pending_kind;
  logic            dm_pending_live;

  // Viterbi queue, one entry a phase at most
  logic [2:0][2:0] vit_queue;
  logic [1:0]      vit_count;
  logic            vit_push;
  logic [2:0]      vit_push_entry;

  // Deinterleaver drops, checked once a data symbol
  logic [2:0]      di_dropped;
  logic [2:0]      di_check_valid;
  logic [1:0]      di_check_phase;
  logic [2:0]      di_retry;

  // Init and park
  logic [2:0]      ctrl;
  logic [1:0]      drain_count;
  logic            fill_request;

  // ------------------------------------------------------------------
  // Events
  // ------------------------------------------------------------------

  logic [2:0]      claim_event;
  logic [2:0]      symbol_event;
  logic [2:0]      lost_event;
  logic [5:0]      complete;
  logic            running;
  logic            transforming;
  logic            fft_accept;
  logic            dm_accept;
  logic            vit_accept;
  logic            units_idle;
  logic            park_free;

  // Events of a front end whose clock is stopped can stay asserted, so they
  // count only while the phase is enabled
  assign claim_event  = buf_claim & cfg_phase_enable;
  assign symbol_event = symbol_valid & cfg_phase_enable;
  assign lost_event   = lock_lost & cfg_phase_enable;

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      complete[b] = (buffer_state[b] != BUFFER_FREE) && (buffer_state[b] != BUFFER_FILLING);
    end
  end

  assign running      = (ctrl == CTRL_RUN) && !fill_request;
  assign transforming = !parked && ((ctrl == CTRL_RUN) || (ctrl == CTRL_INIT) || (ctrl == CTRL_FILL));
  assign fft_accept   = fft_job_valid && fft_job_ready;
  assign dm_accept    = dm_job_valid && dm_job_ready;
  assign vit_accept   = vit_job_valid && vit_job_ready;
  assign units_idle   = !fft_busy && !dm_busy && !dm_pending && !vit_busy && !rs_busy
                        && !vit_push && (vit_count == 2'd0);
  assign park_free    = (ctrl == CTRL_DRAIN) && (drain_count == 2'd3) && units_idle && (bist_park_req != 5'd0);

  // ------------------------------------------------------------------
  // Per-phase view
  // ------------------------------------------------------------------

  logic [2:0]      head_buffer;
  logic [2:0][2:0] head_state;
  logic [2:0][5:0] head_position;
  logic [2:0][5:0] successor;
  logic [2:0][1:0] head_kind;
  logic [2:0]      dm_candidate;
  logic [2:0]      fft_candidate;
  logic [2:0]      fft_buffer;
  logic [2:0]      dispatch;
  logic [2:0]      values_dropped;
  logic [2:0]      result;
  logic [2:0]      block_end;
  logic [2:0][5:0] block_symbols;

  always_comb begin
    for (int p = 0; p < 3; p++) begin

      // The oldest complete symbol of the phase is demapped next
      head_buffer[p]   = oldest[p];
      head_state[p]    = buffer_state[2 * p + 32'(oldest[p])];
      head_position[p] = buffer_position[2 * p + 32'(oldest[p])];
      successor[p]     = ((head_position[p] + 6'd1) >= cfg_positions) ? 6'd0 : head_position[p] + 6'd1;

      // Kind from the frame state. A symbol off the expected position, or the
      // first after a dropped window, drops the frame.
      if ((frame_state[p] == FRAME_SEARCH) || (head_position[p] != next_position[p])
          || buffer_gap[2 * p + 32'(oldest[p])]) begin
        head_kind[p] = JOB_SEARCH;
      end else if (buffer_resync[2 * p + 32'(oldest[p])]) begin
        head_kind[p] = JOB_SYNC;
      end else if (frame_state[p] == FRAME_HEADER) begin
        head_kind[p] = JOB_HEADER;
      end else begin
        head_kind[p] = JOB_DATA;
      end

      // The first data symbol of a block waits in its buffer until the
      // Viterbi decoder has released the phase's previous block
      dm_candidate[p] = (head_state[p] == BUFFER_TRANSFORMED)
                        && !((head_kind[p] == JOB_DATA) && (data_count[p] == 6'd0)
                             && (release_state[p] != RELEASE_NONE));

      fft_buffer[p]    = (head_state[p] == BUFFER_FULL) ? oldest[p] : !oldest[p];
      fft_candidate[p] = buffer_state[2 * p + 32'(fft_buffer[p])] == BUFFER_FULL;

      dispatch[p] = dm_accept && (dm_job_phase == 2'(p));

      // A job's last value leaves the demapper at least three cycles before its
      // result and its drop pulse two cycles later, so di_dropped holds every
      // drop of the job at the result
      values_dropped[p] = dm_result_valid && dm_pending && (dm_pending_phase == 2'(p))
                          && (dm_pending_kind == JOB_DATA) && di_dropped[p];

      result[p] = dm_result_valid && dm_pending && dm_pending_live && (dm_pending_phase == 2'(p)) && !lost_event[p]
                  && !values_dropped[p];

      case (modulation[p])
        MOD_DBPSK: block_symbols[p] = 6'd57;
        MOD_DQPSK: block_symbols[p] = 6'd29;
        default:   block_symbols[p] = 6'd19;
      endcase
      block_end[p] = (data_count[p] + 6'd1) == block_symbols[p];
    end
  end

  // ------------------------------------------------------------------
  // Job choice
  // ------------------------------------------------------------------

  // FFT: phases inside a frame first, then by phase number
  always_comb begin
    fft_job_valid  = 1'b0;
    fft_job_phase  = 2'd0;
    fft_job_buffer = 1'b0;
    fft_job_urgent = 1'b0;
    for (int p = 2; p >= 0; p--) begin
      if (fft_candidate[p] && !in_frame[p]) begin
        fft_job_valid  = transforming;
        fft_job_phase  = 2'(p);
        fft_job_buffer = fft_buffer[p];
        fft_job_urgent = 1'b0;
      end
    end
    for (int p = 2; p >= 0; p--) begin
      if (fft_candidate[p] && in_frame[p]) begin
        fft_job_valid  = transforming;
        fft_job_phase  = 2'(p);
        fft_job_buffer = fft_buffer[p];
        fft_job_urgent = 1'b1;
      end
    end
  end

  // Demapper: phases inside a frame first, then by phase number
  logic            choice_valid;
  logic [1:0]      choice_phase;
  logic            choice_lost;

  always_comb begin
    choice_valid = 1'b0;
    choice_phase = 2'd0;
    for (int p = 2; p >= 0; p--) begin
      if (dm_candidate[p] && !in_frame[p]) begin
        choice_valid = 1'b1;
        choice_phase = 2'(p);
      end
    end
    for (int p = 2; p >= 0; p--) begin
      if (dm_candidate[p] && in_frame[p]) begin
        choice_valid = 1'b1;
        choice_phase = 2'(p);
      end
    end
    choice_lost = |(lost_event & (3'b001 << choice_phase));
  end

  // The offer is registered to cut the path from the buffer states through
  // the choice into the frame state. It is void when chosen while a result,
  // a lost lock or a dispatch could change that state in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid         <= 1'b0;
      dm_job_phase        <= 2'd0;
      dm_job_buffer       <= 1'b0;
      dm_job_kind         <= JOB_SEARCH;
      dm_job_slot         <= 5'd0;
      dm_job_erased       <= 1'b0;
      dm_job_modulation   <= 2'd0;
      dm_job_symbol_index <= 6'd0;
      offer_successor     <= 6'd0;
    end else begin
      offer_valid <= choice_valid && !dm_pending && !dm_accept && !choice_lost;
      for (int p = 0; p < 3; p++) begin
        if (choice_phase == 2'(p)) begin
          dm_job_phase        <= 2'(p);
          dm_job_buffer       <= head_buffer[p];
          dm_job_kind         <= head_kind[p];
          dm_job_slot         <= buffer_slot[2 * p + 32'(oldest[p])];
          dm_job_erased       <= buffer_erased[2 * p + 32'(oldest[p])] && (head_kind[p] == JOB_DATA);
          dm_job_modulation   <= modulation[p];
          dm_job_symbol_index <= data_count[p];
          offer_successor     <= successor[p];
        end
      end
    end
  end

  assign dm_job_valid = offer_valid && running && !dm_pending;

  // ------------------------------------------------------------------
  // Buffers
  // ------------------------------------------------------------------

  logic [5:0] symbol_stored;
  logic       symbol_load;
  logic       symbol_clk;
  logic [5:0] buffer_moved;
  logic       buffer_load;
  logic       buffer_clk;

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      symbol_stored[b] = symbol_event[b / 2] && (symbol_buffer[b / 2] == b[0]) && (buffer_state[b] == BUFFER_FILLING);
    end
  end

  // Symbol details load once a symbol
  assign symbol_load = |symbol_stored;

  // Gates are open during reset. A simulation that starts in reset sees no
  // reset edge, so registers take their reset values only on a clock.
  rx_clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (symbol_load | ~rst_n),
    .test_enable (test_enable),
    .gclk        (symbol_clk)
  );

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_slot     <= '0;
      buffer_position <= '0;
      buffer_resync   <= '0;
      buffer_erased   <= '0;
      buffer_gap      <= '0;
    end else begin
      for (int b = 0; b < 6; b++) begin
        if (symbol_stored[b]) begin
          buffer_slot[b]     <= symbol_slot[b / 2];
          buffer_position[b] <= symbol_position[b / 2];
          buffer_resync[b]   <= symbol_resync[b / 2];
          buffer_erased[b]   <= symbol_erased[b / 2];
          buffer_gap[b]      <= window_lost[b / 2];
        end
      end
    end
  end

  // A stopped unit holds its done strobe, so the FFT's counts only while
  // its buffer is still in the FFT state. Accepted jobs always name a
  // buffer, so fft_accept and dm_accept stand for all six.
  always_comb begin
    for (int b = 0; b < 6; b++) begin
      buffer_moved[b] = (claim_event[b / 2] && (buf_claim_index[b / 2] == b[0]) && (buffer_state[b] == BUFFER_FREE))
                        || (parked && (buffer_state[b] == BUFFER_FILLING))
                        || symbol_stored[b]
                        || (fft_done_valid && ({fft_done_phase, fft_done_buffer} == 3'(b))
                            && (buffer_state[b] == BUFFER_FFT))
                        || (dm_result_valid && dm_pending && ({dm_pending_phase, dm_pending_buffer} == 3'(b)));
    end
  end

  assign buffer_load = (|buffer_moved) || fft_accept || dm_accept || park_free;

  rx_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_load | ~rst_n),
    .test_enable (test_enable),
    .gclk        (buffer_clk)
  );

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_state <= '0;
      oldest       <= '0;
    end else begin
      for (int b = 0; b < 6; b++) begin
        if (claim_event[b / 2] && (buf_claim_index[b / 2] == b[0]) && (buffer_state[b] == BUFFER_FREE)) begin
          buffer_state[b] <= BUFFER_FILLING;
        end

        // A parked front end drops its claim, so the buffer is free again
        if (parked && (buffer_state[b] == BUFFER_FILLING)) begin
          buffer_state[b] <= BUFFER_FREE;
        end

        if (symbol_stored[b]) begin
          buffer_state[b] <= BUFFER_FULL;
          oldest[b / 2]   <= complete[b ^ 1] ? !b[0] : b[0];
        end

        if (fft_accept && ({fft_job_phase, fft_job_buffer} == 3'(b))) begin
          buffer_state[b] <= BUFFER_FFT;
        end

        if (fft_done_valid && ({fft_done_phase, fft_done_buffer} == 3'(b)) && (buffer_state[b] == BUFFER_FFT)) begin
          buffer_state[b] <= BUFFER_TRANSFORMED;
        end

        if (dm_accept && ({dm_job_phase, dm_job_buffer} == 3'(b))) begin
          buffer_state[b] <= BUFFER_DEMAP;
        end

        if (dm_result_valid && dm_pending && ({dm_pending_phase, dm_pending_buffer} == 3'(b))) begin
          buffer_state[b] <= BUFFER_FREE;
          if (oldest[b / 2] == b[0]) begin
            oldest[b / 2] <= !b[0];
          end
        end

        // Symbols still held when BIST takes over are lost
        if (park_free) begin
          buffer_state[b] <= BUFFER_FREE;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      case (buffer_state[b])
        BUFFER_FILLING: sb_owner[b] = OWNER_FRONT_END;
        BUFFER_FFT:     sb_owner[b] = OWNER_FFT;
        BUFFER_DEMAP:   sb_owner[b] = OWNER_DEMAPPER;
        default:        sb_owner[b] = OWNER_NONE;
      endcase
    end
    for (int p = 0; p < 3; p++) begin
      buf_free[p][0] = buffer_state[2 * p] == BUFFER_FREE;
      buf_free[p][1] = buffer_state[2 * p + 1] == BUFFER_FREE;
    end
  end

  // ------------------------------------------------------------------
  // Demapper job in flight
  // ------------------------------------------------------------------

  logic pending_clk;

  rx_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (dm_accept | ~rst_n),
    .test_enable (test_enable),
    .gclk        (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_pending_phase  <= 2'd0;
      dm_pending_buffer <= 1'b0;
      dm_pending_kind   <= JOB_SEARCH;
    end else begin
      dm_pending_phase  <= dm_job_phase;
      dm_pending_buffer <= dm_job_buffer;
      dm_pending_kind   <= dm_job_kind;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_pending      <= 1'b0;
      dm_pending_live <= 1'b0;
    end else begin
      if (dm_accept) begin
        dm_pending      <= 1'b1;
        dm_pending_live <= !(|(lost_event & (3'b001 << dm_job_phase)));
      end else if (dm_result_valid) begin
        dm_pending <= 1'b0;
      end

      // A lost lock also voids the result of the phase's job in flight
      if (dm_pending && (|(lost_event & (3'b001 << dm_pending_phase)))) begin
        dm_pending_live <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Frames
  // ------------------------------------------------------------------

  // Events and block releases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_state <= '0;
      block_start   <= '0;
      block_done    <= '0;
      frame_start   <= '0;
      header_error  <= '0;
    end else begin
      block_start  <= '0;
      block_done   <= '0;
      frame_start  <= '0;
      header_error <= '0;

      for (int p = 0; p < 3; p++) begin

        // A handed block counts as released once di_free has fallen and risen
        if ((release_state[p] == RELEASE_HANDED) && !di_free[p]) begin
          release_state[p] <= RELEASE_TAKEN;
        end
        if ((release_state[p] == RELEASE_TAKEN) && di_free[p]) begin
          release_state[p] <= RELEASE_NONE;
        end

        if (dispatch[p] && (dm_job_kind == JOB_DATA) && (data_count[p] == 6'd0)) begin
          block_start[p] <= 1'b1;
        end

        if (result[p]) begin
          case (dm_pending_kind)
            JOB_HEADER: begin
              if (dm_result_header_ok) begin
                frame_start[p] <= 1'b1;
              end else begin
                header_error[p] <= 1'b1;
              end
            end
            JOB_DATA: begin
              if (block_end[p]) begin
                block_done[p]    <= 1'b1;
                release_state[p] <= RELEASE_HANDED;
              end
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // Frame state and header fields move only with a dispatch, a result,
  // dropped values, a lost lock or a park
  logic frame_load;
  logic frame_clk;

  assign frame_load = (|dispatch) || (|result) || (|values_dropped) || (|lost_event) || park_free;

  rx_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_load | ~rst_n),
    .test_enable (test_enable),
    .gclk        (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state   <= '0;
      next_position <= '0;
      modulation    <= '0;
      two_blocks    <= '0;
      second_block  <= '0;
      data_count    <= '0;
    end else begin
      for (int p = 0; p < 3; p++) begin

        // Dispatch
        if (dispatch[p]) begin
          next_position[p] <= offer_successor;
          if (dm_job_kind == JOB_SEARCH) begin
            frame_state[p] <= FRAME_SEARCH;
          end
        end

        // Result
        if (result[p]) begin
          case (dm_pending_kind)
            JOB_SEARCH: begin
              if (dm_result_sync_found) begin
                frame_state[p] <= FRAME_HEADER;
              end
            end
            JOB_HEADER: begin
              if (dm_result_header_ok) begin
                frame_state[p]  <= FRAME_DATA;
                modulation[p]   <= dm_result_modulation;
                two_blocks[p]   <= dm_result_blocks;
                second_block[p] <= 1'b0;
                data_count[p]   <= 6'd0;
              end else begin
                frame_state[p] <= FRAME_SEARCH;
              end
            end
            JOB_DATA: begin
              if (block_end[p]) begin
                data_count[p]   <= 6'd0;
                second_block[p] <= 1'b1;
                if (second_block[p] || !two_blocks[p]) begin
                  frame_state[p] <= FRAME_SEARCH;
                end
              end else begin
                data_count[p] <= data_count[p] + 6'd1;
              end
            end
            default: begin
            end
          endcase
        end

        // A lost lock, a data symbol with dropped values or BIST drops the frame
        if (lost_event[p] || values_dropped[p] || park_free) begin
          frame_state[p] <= FRAME_SEARCH;
          data_count[p]  <= 6'd0;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Viterbi queue
  // ------------------------------------------------------------------

  logic       vit_complete;
  logic       pending_second;

  always_comb begin
    vit_complete   = 1'b0;
    pending_second = 1'b0;
    for (int p = 0; p < 3; p++) begin
      if (result[p] && (dm_pending_kind == JOB_DATA) && block_end[p]) begin
        vit_complete = 1'b1;
      end
      if (dm_pending_phase == 2'(p)) begin
        pending_second = second_block[p];
      end
    end
  end

  assign vit_job_valid  = vit_count != 2'd0;
  assign vit_job_phase  = vit_queue[0][2:1];
  assign vit_job_second = vit_queue[0][0];

  // The job enters the queue one cycle after block_done, so the
  // deinterleaver sees the block complete before the decoder starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vit_push       <= 1'b0;
      vit_push_entry <= 3'd0;
    end else begin
      vit_push       <= vit_complete;
      vit_push_entry <= {dm_pending_phase, pending_second};
    end
  end

  // The count changes only with a push or an accept, so it shares the
  // queue's gate
  logic queue_load;
  logic queue_clk;

  assign queue_load = vit_push || vit_accept;

  rx_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_load | ~rst_n),
    .test_enable (test_enable),
    .gclk        (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      vit_queue <= '0;
      vit_count <= 2'd0;
    end else begin
      if (vit_accept) begin
        vit_queue[0] <= vit_queue[1];
        vit_queue[1] <= vit_queue[2];
      end
      if (vit_push) begin
        vit_queue[vit_count - 2'(vit_accept)] <= vit_push_entry;
      end
      vit_count <= vit_count + 2'(vit_push) - 2'(vit_accept);
    end
  end

  // ------------------------------------------------------------------
  // Noise-map fill and BIST park
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_valid <= 1'b0;
    end else begin
      init_valid <= (ctrl == CTRL_INIT) && !dm_busy && !dm_pending;
    end
  end

  // Running with no request, the controller holds
  logic ctrl_load;
  logic ctrl_clk;

  assign ctrl_load = (ctrl != CTRL_RUN) || (bist_park_req != 5'd0) || fill_request || cfg_noise_init_write;

  rx_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (ctrl_load | ~rst_n),
    .test_enable (test_enable),
    .gclk        (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl          <= CTRL_INIT;
      drain_count   <= 2'd0;
      fill_request  <= 1'b0;
      parked        <= 1'b0;
      bist_park_ack <= 1'b0;
      bist_parked   <= 1'b0;
    end else begin
      if (cfg_noise_init_write) begin
        fill_request <= 1'b1;
      end

      case (ctrl)
        CTRL_INIT: begin
          if (!dm_busy && !dm_pending) begin
            fill_request <= 1'b0;
            ctrl         <= CTRL_FILL;
          end
        end
        CTRL_FILL: begin
          if (init_done) begin
            parked      <= 1'b0;
            bist_parked <= 1'b0;
            ctrl        <= CTRL_RUN;
          end
        end
        CTRL_RUN: begin
          if (bist_park_req != 5'd0) begin
            parked      <= 1'b1;
            drain_count <= 2'd0;
            ctrl        <= CTRL_DRAIN;
          end else if (fill_request) begin
            ctrl <= CTRL_INIT;
          end
        end
        CTRL_DRAIN: begin
          if (drain_count != 2'd3) begin
            drain_count <= drain_count + 2'd1;
          end
          if (bist_park_req == 5'd0) begin
            parked <= 1'b0;
            ctrl   <= CTRL_RUN;
          end else if (park_free) begin
            bist_park_ack <= 1'b1;
            bist_parked   <= 1'b1;
            ctrl          <= CTRL_PARKED;
          end
        end
        CTRL_PARKED: begin
          if (bist_park_req == 5'd0) begin
            bist_park_ack <= 1'b0;
            ctrl          <= CTRL_INIT;
          end
        end
        default: begin
          ctrl <= CTRL_INIT;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Status and overruns
  // ------------------------------------------------------------------

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      in_frame[p] = frame_state[p] != FRAME_SEARCH;
    end
  end

  assign status_locked = locked;

  // A search symbol of a phase outside a frame that finds no buffer is
  // dropped without counting, since sync search may skip a symbol
  logic [2:0] window_dropped;

  assign window_dropped = fe_overrun & cfg_phase_enable & (in_frame | {3{parked}});

  // Every dropped window marks the phase's next symbol, inside a frame or not,
  // because a loss of POSITIONS windows keeps the positions in step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_lost <= '0;
    end else begin
      for (int p = 0; p < 3; p++) begin
        if (fe_overrun[p] && cfg_phase_enable[p]) begin
          window_lost[p] <= 1'b1;
        end else if (symbol_stored[2 * p] || symbol_stored[2 * p + 1]) begin
          window_lost[p] <= 1'b0;
        end
      end
    end
  end

  // The deinterleaver pulses once a dropped value. Its pulses of one data
  // symbol are gathered and checked three cycles after the result, which is
  // before the next data symbol of that phase can send values. A check that
  // meets a dropped window waits one cycle, so both are counted. The next
  // demapper job starts two cycles after a result at the earliest, so the
  // phase of the job in flight one cycle before the check is still the
  // phase of the result.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      di_dropped     <= '0;
      di_check_valid <= '0;
      di_check_phase <= '0;
      di_retry       <= '0;
      overrun        <= '0;
    end else begin
      di_check_valid <= {di_check_valid[1:0], dm_result_valid && dm_pending && (dm_pending_kind == JOB_DATA)};
      di_check_phase <= dm_pending_phase;
      di_retry       <= '0;
      overrun        <= window_dropped;

      for (int p = 0; p < 3; p++) begin
        if ((di_retry[p] || (di_check_valid[2] && (di_check_phase == 2'(p)))) && di_dropped[p]) begin
          if (window_dropped[p]) begin
            di_retry[p] <= 1'b1;
          end else begin
            overrun[p]    <= 1'b1;
            di_dropped[p] <= 1'b0;
          end
        end
        if (di_overrun[p]) begin
          di_dropped[p] <= 1'b1;
        end
      end
    end
  end

endmodule
