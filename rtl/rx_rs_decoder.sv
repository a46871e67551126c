// ------------------------------------------------------------------
// rx_rs_decoder.sv
// RS(255,239) errors-and-erasures decoder with ping-pong buffers
// ------------------------------------------------------------------

module rx_rs_decoder (
  input  logic                 clk,
  input  logic                 rst_n,

  // Codeword write port
  output logic                 cw_free,
  input  logic                 cw_wr_valid,
  input  logic [7:0]           cw_wr_addr,
  input  logic [7:0]           cw_wr_data,
  input  logic                 cw_wr_erased,
  input  logic                 cw_done,
  input  logic [1:0]           cw_phase,
  input  logic                 cw_second,

  // Decoded bytes
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [7:0]           out_data,
  output logic                 out_last,
  output logic [1:0]           out_phase,
  output logic                 out_second,
  output logic                 out_uncorrectable,
  output logic [2:0]           uncorrectable,
  output logic                 busy,

  // Codeword buffers u_rs_0 and u_rs_1
  output logic [1:0]           rs_req,
  output logic [1:0]           rs_we,
  output logic [1:0][7:0]      rs_addr,
  output logic [1:0][15:0]     rs_wdata,
  input  logic [1:0][15:0]     rs_rdata
);

  localparam logic [7:0] LAST_BYTE    = 8'd254;
  localparam logic [7:0] LAST_PAYLOAD = 8'd238;
  localparam logic [4:0] FLAG_LIMIT   = 5'd14;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    DECIDE,
    SOLVE,
    CHIEN,
    VERDICT,
    OUTPUT
  } state_t;

  state_t           state;
  logic [7:0]       address;
  logic             requests_done;
  logic [1:0]       pipe_valid;
  logic [1:0]       pipe_last;
  logic [1:0]       fix_stage;
  logic             chien_fresh;
  logic [3:0]       roots;
  logic             check_locator;
  logic             apply;
  logic             failed;
  logic             erasure_overflow;
  logic             drop_flags;
  logic             errors_only;
  logic             retry;
  logic [5:0]       span_limit;
  logic             over_span;

  logic [1:0]       full;
  logic             write_index;
  logic             decode_index;
  logic [1:0]       buffer_phase [2];
  logic [1:0]       buffer_second;
  logic             write_accept;
  logic             done_accept;
  logic             release_buffer;

  logic             read_request;
  logic             fix_read;
  logic             fix_write;
  logic [7:0]       fix_address;
  logic             engine_req;
  logic             engine_we;
  logic [7:0]       engine_addr;
  logic [15:0]      engine_wdata;
  logic [15:0]      engine_rdata;

  logic             clear;
  logic             absorb;
  logic             solve_start;
  logic             solved;
  logic             chien_step;
  logic             forney_multiply;
  logic             root;
  logic             root_seen;
  logic [4:0]       erasures;
  logic [4:0]       length;
  logic             syndrome_zero;
  logic [7:0]       error_value;

  logic [7:0]       fifo_data [4];
  logic [3:0]       fifo_last;
  logic [1:0]       fifo_head;
  logic [1:0]       fifo_tail;
  logic [2:0]       fifo_count;
  logic [2:0]       in_flight;
  logic             push;
  logic             pop;

  // ------------------------------------------------------------------
  // Ping-pong buffers
  // ------------------------------------------------------------------

  assign cw_free        = ~full[write_index];
  assign write_accept   = cw_wr_valid & cw_free;
  assign done_accept    = cw_done & cw_free;
  assign release_buffer = pop & out_last;
  assign busy           = |full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full            <= '0;
      write_index     <= 1'b0;
      decode_index    <= 1'b0;
      buffer_phase[0] <= '0;
      buffer_phase[1] <= '0;
      buffer_second   <= '0;
    end else begin
      if (done_accept) begin
        full[write_index]          <= 1'b1;
        buffer_phase[write_index]  <= cw_phase;
        buffer_second[write_index] <= cw_second;
        write_index                <= ~write_index;
      end

      if (release_buffer) begin
        full[decode_index] <= 1'b0;
        decode_index       <= ~decode_index;
      end
    end
  end

  // ------------------------------------------------------------------
  // Buffer requests
  // ------------------------------------------------------------------

  // A full buffer belongs to the decoder, the write buffer to the Viterbi
  // decoder. Both full means the write buffer is the one being decoded.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (full[k] && (decode_index == 1'(k))) begin
        rs_req[k]   = engine_req;
        rs_we[k]    = engine_we;
        rs_addr[k]  = engine_addr;
        rs_wdata[k] = engine_wdata;
      end else begin
        rs_req[k]   = write_accept && (write_index == 1'(k));
        rs_we[k]    = 1'b1;
        rs_addr[k]  = cw_wr_addr;
        rs_wdata[k] = {7'b0, cw_wr_erased, cw_wr_data};
      end
    end
  end

  assign engine_rdata = rs_rdata[decode_index];

  // ------------------------------------------------------------------
  // Decoder requests
  // ------------------------------------------------------------------

  // The Chien search writes each error value into bits 15:8 of its byte's
  // word, which the Viterbi decoder left 0. The output pass adds them only
  // after the verdict, so an uncorrectable codeword leaves as received.
  assign in_flight    = 3'(pipe_valid[0]) + 3'(pipe_valid[1]);
  assign read_request = !requests_done
                        && ((state == READ) || ((state == OUTPUT) && (fifo_count + in_flight < 3'd4)));
  assign root_seen    = chien_fresh && root;
  assign fix_read     = (state == CHIEN) && (fix_stage == 2'd0) && root_seen;
  assign fix_write    = (state == CHIEN) && (fix_stage == 2'd2);
  assign fix_address  = address - 8'd1;

  assign engine_req   = read_request || fix_read || fix_write;
  assign engine_we    = fix_write;
  assign engine_addr  = (fix_read || fix_write) ? fix_address : address;
  assign engine_wdata = {error_value, engine_rdata[7:0]};

  // ------------------------------------------------------------------
  // Solver
  // ------------------------------------------------------------------

  // More than 14 flags are dropped in a first DECIDE cycle, and the second
  // decides on the syndromes alone, so the codeword is decoded errors-only.
  assign erasure_overflow = (erasures > FLAG_LIMIT);
  assign drop_flags       = (state == DECIDE) && erasure_overflow;
  assign clear            = (state == IDLE) && full[decode_index];
  assign absorb           = (state == READ) && pipe_valid[1];
  assign solve_start      = (state == DECIDE) && !erasure_overflow && !syndrome_zero;
  assign chien_step       = ((state == CHIEN) && (address != 8'd255)
                            && (((fix_stage == 2'd0) && !root_seen) || (fix_stage == 2'd2)))
                            || ((state == OUTPUT) && pipe_valid[0]);
  assign forney_multiply  = (state == CHIEN) && (fix_stage == 2'd1);

  rx_rs_decoder_solver u_solver (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .absorb          (absorb),
    .absorb_byte     (engine_rdata[7:0]),
    .absorb_erased   (engine_rdata[8] && !errors_only),
    .drop_flags      (drop_flags),
    .erasures        (erasures),
    .syndrome_zero   (syndrome_zero),
    .solve_start     (solve_start),
    .solved          (solved),
    .length          (length),
    .chien_step      (chien_step),
    .forney_multiply (forney_multiply),
    .root            (root),
    .error_value     (error_value)
  );

  // ------------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------------

  // A flagged decoding leaves two syndromes as a check, because with all 16
  // spent on flags and errors it accepts almost any word. When it fails, the
  // codeword is read again with its flags masked and decoded errors-only.
  // The solver keeps locator coefficients 1 to 14, so the search finds at
  // most 14 roots. A locator of degree 15 or 16 lies over every span limit
  // and fails by its degree, whatever the search of its truncated form finds.
  assign span_limit = (erasures != 5'd0) ? 6'(erasures) + 6'(FLAG_LIMIT) : 6'd16;
  assign over_span  = (6'({length, 1'b0}) > span_limit);
  assign failed     = check_locator && ((5'(roots) != length) || over_span);
  assign retry      = failed && (erasures != 5'd0);

  // ------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= IDLE;
      address           <= '0;
      requests_done        <= 1'b0;
      pipe_valid        <= '0;
      pipe_last         <= '0;
      fix_stage         <= '0;
      chien_fresh       <= 1'b0;
      roots             <= '0;
      check_locator     <= 1'b0;
      errors_only       <= 1'b0;
      apply             <= 1'b0;
      out_uncorrectable <= 1'b0;
      uncorrectable     <= '0;
    end else begin
      pipe_valid    <= {pipe_valid[0], read_request};
      pipe_last     <= {pipe_last[0], (address == ((state == READ) ? LAST_BYTE : LAST_PAYLOAD))};
      chien_fresh   <= chien_step;
      uncorrectable <= '0;

      if (read_request) begin
        address    <= address + 8'd1;
        requests_done <= (address == ((state == READ) ? LAST_BYTE : LAST_PAYLOAD));
      end

      case (state)
        IDLE: begin
          if (full[decode_index]) begin
            address    <= '0;
            requests_done <= 1'b0;
            state      <= READ;
          end
        end
        READ: begin
          if (absorb && pipe_last[1]) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          check_locator <= solve_start;
          address       <= '0;
          roots         <= '0;
          fix_stage     <= '0;
          if (!erasure_overflow) begin
            state <= solve_start ? SOLVE : VERDICT;
          end
        end
        SOLVE: begin
          if (solved) begin
            state <= CHIEN;
          end
        end
        CHIEN: begin
          if (chien_step) begin
            address <= address + 8'd1;
          end
          case (fix_stage)
            2'd0: begin
              if (root_seen) begin
                fix_stage <= 2'd1;
              end else if (address == 8'd255) begin
                state <= VERDICT;
              end
            end
            2'd1: begin
              fix_stage <= 2'd2;
            end
            default: begin
              fix_stage <= 2'd0;
              roots     <= roots + 4'd1;
            end
          endcase
        end
        VERDICT: begin
          address       <= '0;
          requests_done <= 1'b0;
          errors_only   <= retry;
          if (retry) begin
            state <= IDLE;
          end else begin
            out_uncorrectable <= failed;
            apply             <= check_locator && !failed;
            if (failed) begin
              uncorrectable[buffer_phase[decode_index]] <= 1'b1;
            end
            state <= OUTPUT;
          end
        end
        OUTPUT: begin
          if (release_buffer) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Output queue
  // ------------------------------------------------------------------

  // Reads are requested only while the queue can take every read in flight,
  // so the two-cycle RAM latency never overruns it.
  assign push       = (state == OUTPUT) && pipe_valid[1];
  assign pop        = out_valid && out_ready;
  assign out_valid  = (fifo_count != 3'd0);
  assign out_data   = fifo_data[fifo_head];
  assign out_last   = fifo_last[fifo_head];
  assign out_phase  = buffer_phase[decode_index];
  assign out_second = buffer_second[decode_index];

  // Each output read steps the Chien search one cycle later, so root holds
  // the verdict of the byte being pushed. The 255 steps of CHIEN left the
  // search back at its start. Only bytes at a root take bits 15:8, because
  // a flag that errors-only decoding dropped stays in bit 8 of its word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_head  <= '0;
      fifo_tail  <= '0;
      fifo_count <= '0;
      fifo_last  <= '0;
      for (int k = 0; k < 4; k++) begin
        fifo_data[k] <= '0;
      end
    end else begin
      if (push) begin
        fifo_data[fifo_tail] <= engine_rdata[7:0] ^ ((apply && root) ? engine_rdata[15:8] : 8'h00);
        fifo_last[fifo_tail] <= pipe_last[1];
        fifo_tail            <= fifo_tail + 2'd1;
      end

      if (pop) begin
        fifo_head <= fifo_head + 2'd1;
      end

      fifo_count <= fifo_count + 3'(push) - 3'(pop);
    end
  end

endmodule
