// ------------------------------------------------------------------
// rx_out_stream.sv
// Output stream arbiter and port register stage
// ------------------------------------------------------------------

module rx_out_stream (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,

  // Codewords from the RS decoder
  input  logic       rs_valid,
  output logic       rs_ready,
  input  logic [7:0] rs_data,
  input  logic       rs_last,
  input  logic [1:0] rs_phase,
  input  logic       rs_second,
  input  logic       rs_uncorrectable,

  // Read responses from the register file
  input  logic       resp_valid,
  output logic       resp_ready,
  output logic       resp_held,
  input  logic [7:0] resp_data,
  input  logic       resp_last,

  // Output stream
  output logic [7:0] m_axis_tdata,
  output logic       m_axis_tvalid,
  output logic       m_axis_tlast,
  output logic [1:0] m_axis_tid,
  output logic       m_axis_tuser,
  input  logic       m_axis_tready
);

  localparam logic       SOURCE_RS       = 1'b0;
  localparam logic       SOURCE_RESPONSE = 1'b1;
  localparam logic [1:0] RESPONSE_ID     = 2'd3;

  typedef struct packed {
    logic [7:0] data;
    logic       last;
    logic [1:0] id;
    logic       user;
  } beat_t;

  logic  in_packet;
  logic  current_source;
  logic  previous_source;
  logic  source;
  logic  rs_first;
  logic  stage_ready;
  logic  take;
  beat_t beat;
  beat_t output_beat;
  beat_t skid_beat;
  logic  skid_valid;
  logic  port_stall;
  logic  skid_response_last;
  logic  beat_load;
  logic  beat_clk;

  // ------------------------------------------------------------------
  // Round robin at packet boundaries
  // ------------------------------------------------------------------

  always_comb begin
    if (in_packet) begin
      source = current_source;
    end else if (rs_valid && resp_valid) begin
      source = ~previous_source;
    end else begin
      source = resp_valid ? SOURCE_RESPONSE : SOURCE_RS;
    end
  end

  assign stage_ready = ~skid_valid;
  assign rs_ready    = stage_ready && (source == SOURCE_RS);
  assign resp_ready  = stage_ready && (source == SOURCE_RESPONSE);
  assign take        = (rs_valid && rs_ready) || (resp_valid && resp_ready);

  always_comb begin
    if (source == SOURCE_RS) begin
      beat.data = rs_data;
      beat.last = rs_last;
      beat.id   = rs_phase;
      beat.user = (rs_second && rs_first) || (rs_uncorrectable && rs_last);
    end else begin
      beat.data = resp_data;
      beat.last = resp_last;
      beat.id   = RESPONSE_ID;
      beat.user = 1'b0;
    end
  end

  // Arbiter, output and skid registers load only with a beat taken or a
  // skid beat moving on. m_axis_tready stays out of the enable to keep the
  // gate off the input path, so the conditions below still apply.
  assign beat_load = take || skid_valid;

  // Gates are open during reset. A simulation that starts in reset sees no
  // reset edge, so registers take their reset values only on a clock.
  rx_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load | ~rst_n),
    .test_enable (test_enable),
    .gclk        (beat_clk)
  );

  // Reset state counts the RS decoder as the last sender, so a read response
  // wins the first tie.
  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet       <= 1'b0;
      current_source  <= SOURCE_RS;
      previous_source <= SOURCE_RS;
      rs_first        <= 1'b1;
    end else if (take) begin
      in_packet      <= ~beat.last;
      current_source <= source;
      if (beat.last) begin
        previous_source <= source;
      end
      if (source == SOURCE_RS) begin
        rs_first <= rs_last;
      end
    end
  end

  // ------------------------------------------------------------------
  // Port stage
  // ------------------------------------------------------------------

  // m_axis_tready only steers the output and skid registers. The arbiter
  // sees the registered skid flag, so a beat taken while the port stalls
  // waits in the skid register and none is lost or sent twice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      skid_valid    <= 1'b0;
    end else if (!m_axis_tvalid || m_axis_tready) begin
      if (skid_valid) begin
        m_axis_tvalid <= 1'b1;
        skid_valid    <= 1'b0;
      end else begin
        m_axis_tvalid <= take;
      end
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_beat <= '0;
      skid_beat   <= '0;
    end else if (!m_axis_tvalid || m_axis_tready) begin
      if (skid_valid) begin
        output_beat <= skid_beat;
      end else if (take) begin
        output_beat <= beat;
      end
    end else if (take) begin
      skid_beat <= beat;
    end
  end

  // A response's last byte taken while the port stalls is not offered yet.
  // resp_held is high when it will still wait in the skid register in the
  // next cycle, so the configuration stream stays closed until the offer.
  assign port_stall         = m_axis_tvalid && !m_axis_tready;
  assign skid_response_last = skid_valid && skid_beat.last && (skid_beat.id == RESPONSE_ID);
  assign resp_held          = port_stall && (skid_response_last || (resp_valid && resp_ready && resp_last));

  assign m_axis_tdata = output_beat.data;
  assign m_axis_tlast = output_beat.last;
  assign m_axis_tid   = output_beat.id;
  assign m_axis_tuser = output_beat.user;

endmodule
