// ------------------------------------------------------------------
// rx_deinterleaver.sv
// Per-phase soft-value block store and Viterbi read port
// ------------------------------------------------------------------

module rx_deinterleaver (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             soft_valid,
  input  logic [1:0]       soft_phase,
  input  logic [11:0]      soft_position,
  input  logic [3:0]       soft_value,

  input  logic [2:0]       block_start,
  input  logic [2:0]       block_done,
  input  logic [2:0]       di_release,
  output logic [2:0]       di_free,
  output logic [2:0]       overrun,

  input  logic             rd_req,
  input  logic [1:0]       rd_phase,
  input  logic [11:0]      rd_index,
  output logic [3:0]       rd_value,

  output logic [2:0]       di_req,
  output logic [2:0]       di_we,
  output logic [2:0][8:0]  di_addr,
  output logic [31:0]      di_wdata,
  input  logic [2:0][31:0] di_rdata
);

  // ------------------------------------------------------------------
  // Block states
  // ------------------------------------------------------------------

  typedef enum logic [1:0] {
    FREE     = 2'd0,
    FILLING  = 2'd1,
    FULL     = 2'd2,
    DECODING = 2'd3
  } block_state_t;

  block_state_t [2:0] state;

  // ------------------------------------------------------------------
  // Arrival registers
  // ------------------------------------------------------------------

  logic        in_valid;
  logic [1:0]  in_phase;
  logic [11:0] in_position;
  logic [3:0]  in_value;
  logic [2:0]  in_block_start;
  logic [2:0]  in_block_done;
  logic        arrival_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid       <= 1'b0;
      in_block_start <= '0;
      in_block_done  <= '0;
    end else begin
      in_valid       <= soft_valid;
      in_block_start <= block_start;
      in_block_done  <= block_done;
    end
  end

  // Value registers load only with a soft value. The gate is also open
  // during reset, because a simulation that starts in reset sees no reset
  // edge and its registers take their reset values only on a clock.
  rx_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (soft_valid | ~rst_n),
    .test_enable (test_enable),
    .gclk        (arrival_clk)
  );

  always_ff @(posedge arrival_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_phase <= 2'd0;
    end else begin
      in_phase <= soft_phase;
    end
  end

  // The gate opens in reset too, so the registers without reset keep
  // their load condition
  always_ff @(posedge arrival_clk) begin
    if (soft_valid) begin
      in_position <= soft_position;
      in_value    <= soft_value;
    end
  end

  // ------------------------------------------------------------------
  // Write side
  // ------------------------------------------------------------------

  logic [2:0]      writable;
  logic [2:0]      write_phase;
  logic [2:0]      accepted;
  logic            word_write;
  logic [6:0][3:0] pack;
  logic            pack_load;
  logic            pack_clk;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      writable[p]    = (state[p] == FREE) || (state[p] == FILLING);
      write_phase[p] = in_valid && (in_phase == 2'(p));
    end
    accepted   = write_phase & writable;
    word_write = (|accepted) && (in_position[2:0] == 3'd7);
  end

  // The eighth value of a word goes straight to memory
  assign pack_load = in_valid && (in_position[2:0] != 3'd7);

  rx_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (pack_load),
    .test_enable (test_enable),
    .gclk        (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    pack[in_position[2:0]] <= in_value;
  end

  assign di_wdata = {in_value, pack};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= '0;
    end else begin
      overrun <= write_phase & ~writable;
    end
  end

  // ------------------------------------------------------------------
  // State per phase
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= {3{FREE}};
    end else begin
      for (int p = 0; p < 3; p++) begin
        case (state[p])
          FREE: begin
            if (in_block_start[p] || accepted[p]) begin
              state[p] <= FILLING;
            end
          end
          FILLING: begin
            if (in_block_done[p]) begin
              state[p] <= FULL;
            end
          end
          FULL: begin
            if (di_release[p]) begin
              state[p] <= FREE;
            end else if (rd_req && rd_phase == 2'(p)) begin
              state[p] <= DECODING;
            end
          end
          default: begin
            if (di_release[p]) begin
              state[p] <= FREE;
            end
          end
        endcase
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      di_free[p] = (state[p] == FREE);
    end
  end

  // ------------------------------------------------------------------
  // Memory requests
  // ------------------------------------------------------------------

  // Coded index i sits at t = 64 * (i mod 64) + i div 64, so word t div 8 and nibble t mod 8 are bit fields of i
  logic [8:0] read_word;
  logic [2:0] read_nibble;

  assign read_word   = {rd_index[5:0], rd_index[11:9]};
  assign read_nibble = rd_index[8:6];

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      if (word_write && accepted[p]) begin
        di_req[p]  = 1'b1;
        di_we[p]   = 1'b1;
        di_addr[p] = in_position[11:3];
      end else begin
        di_req[p]  = rd_req && rd_phase == 2'(p);
        di_we[p]   = 1'b0;
        di_addr[p] = read_word;
      end
    end
  end

  // ------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------

  logic [1:0][1:0] read_phase_pipe;
  logic [1:0][2:0] read_nibble_pipe;
  logic [31:0]     read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_phase_pipe  <= '0;
      read_nibble_pipe <= '0;
    end else begin
      read_phase_pipe  <= {read_phase_pipe[0], rd_phase};
      read_nibble_pipe <= {read_nibble_pipe[0], read_nibble};
    end
  end

  always_comb begin
    case (read_phase_pipe[1])
      2'd0:    read_data = di_rdata[0];
      2'd1:    read_data = di_rdata[1];
      default: read_data = di_rdata[2];
    endcase
    rd_value = read_data[4 * read_nibble_pipe[1] +: 4];
  end

endmodule
