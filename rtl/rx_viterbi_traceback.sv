// ------------------------------------------------------------------
// rx_viterbi_traceback.sv
// Survivor traceback and decoded byte assembly
// ------------------------------------------------------------------

module rx_viterbi_traceback (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        read_issue,
  input  logic        read_first,
  input  logic        read_final,
  input  logic        read_emit,
  input  logic        read_last,
  input  logic [63:0] sv_rdata,
  input  logic [5:0]  best_state,
  input  logic [6:0]  block,
  input  logic [7:0]  erased_flags,

  output logic        cw_wr_valid,
  output logic [7:0]  cw_wr_addr,
  output logic [7:0]  cw_wr_data,
  output logic        cw_wr_erased,
  output logic        last_written
);

  // ------------------------------------------------------------------
  // Read pipeline, matching the two-cycle survivor RAM latency
  // ------------------------------------------------------------------

  logic [1:0] pipe_valid;
  logic [1:0] pipe_first;
  logic [1:0] pipe_final;
  logic [1:0] pipe_emit;
  logic [1:0] pipe_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_first <= '0;
      pipe_final <= '0;
      pipe_emit  <= '0;
      pipe_last  <= '0;
    end else begin
      pipe_valid <= {pipe_valid[0], read_issue};
      pipe_first <= {pipe_first[0], read_first};
      pipe_final <= {pipe_final[0], read_final};
      pipe_emit  <= {pipe_emit[0], read_emit};
      pipe_last  <= {pipe_last[0], read_last};
    end
  end

  // ------------------------------------------------------------------
  // Trace one step back
  // ------------------------------------------------------------------

  logic [5:0] trace_state;
  logic [5:0] current_state;
  logic       decided_bit;

  always_comb begin
    if (!pipe_first[1]) begin
      current_state = trace_state;
    end else if (pipe_final[1]) begin
      current_state = 6'd0;
    end else begin
      current_state = best_state;
    end

    // The state one step earlier keeps bits 5:1 as its bits 4:0, so its newest bit is bit 1 here
    decided_bit = current_state[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_state <= '0;
    end else if (pipe_valid[1]) begin
      trace_state <= {sv_rdata[current_state], current_state[5:1]};
    end
  end

  // ------------------------------------------------------------------
  // Byte assembly
  // ------------------------------------------------------------------

  logic [2:0] bit_count;
  logic [7:0] byte_address;
  logic [6:0] byte_shift;
  logic       byte_ready;

  // Bits arrive newest first, so each byte fills from the LSB end and its last bit is the MSB
  assign byte_ready = pipe_valid[1] && pipe_emit[1] && bit_count == 3'd7;

  // The first read of each traceback sets the count and the address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count    <= '0;
      byte_address <= '0;
    end else if (pipe_valid[1]) begin
      if (pipe_first[1]) begin
        bit_count <= '0;
        if (pipe_final[1]) begin
          byte_address <= 8'd254;
        end else begin
          byte_address <= {block, 1'b1};
        end
      end else if (pipe_emit[1]) begin
        bit_count <= bit_count + 3'd1;
        if (byte_ready) begin
          byte_address <= byte_address - 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_valid[1] && pipe_emit[1]) begin
      byte_shift <= {decided_bit, byte_shift[6:1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cw_wr_valid  <= 1'b0;
      cw_wr_addr   <= '0;
      cw_wr_data   <= '0;
      cw_wr_erased <= 1'b0;
      last_written <= 1'b0;
    end else begin
      cw_wr_valid  <= byte_ready;
      last_written <= byte_ready && pipe_last[1];
      if (byte_ready) begin
        cw_wr_addr   <= byte_address;
        cw_wr_data   <= {decided_bit, byte_shift};
        cw_wr_erased <= erased_flags[byte_address[2:0]];
      end
    end
  end

endmodule
