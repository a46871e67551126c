// ------------------------------------------------------------------
// rx_config.sv
// Configuration packet decoder, registers and event counters
// ------------------------------------------------------------------

module rx_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Configuration stream
  input  logic [7:0]  s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  // Read responses to the output stream
  output logic        resp_valid,
  input  logic        resp_ready,
  input  logic        resp_held,
  output logic [7:0]  resp_data,
  output logic        resp_last,

  // Settings
  output logic [2:0]  cfg_phase_enable,
  output logic [5:0]  cfg_positions,
  output logic [11:0] cfg_clip_level,
  output logic [11:0] cfg_noise_init,
  output logic [4:0]  cfg_erase_threshold,
  output logic        cfg_noise_init_write,

  // Events and status
  input  logic [2:0]  overrun,
  input  logic [2:0]  frame_start,
  input  logic [2:0]  header_error,
  input  logic [2:0]  uncorrectable,
  input  logic [2:0]  locked,
  input  logic [2:0]  in_frame,
  input  logic        parked
);

  localparam logic [7:0]  COMMAND_WRITE        = 8'h01;
  localparam logic [7:0]  COMMAND_READ         = 8'h02;

  localparam logic [7:0]  ADDRESS_ID           = 8'h00;
  localparam logic [7:0]  ADDRESS_CONTROL      = 8'h01;
  localparam logic [7:0]  ADDRESS_POSITIONS    = 8'h02;
  localparam logic [7:0]  ADDRESS_CLIP_LEVEL   = 8'h03;
  localparam logic [7:0]  ADDRESS_NOISE_INIT   = 8'h04;
  localparam logic [7:0]  ADDRESS_ERASE        = 8'h05;
  localparam logic [7:0]  ADDRESS_OVERRUNS     = 8'h10;
  localparam logic [7:0]  ADDRESS_FRAMES       = 8'h14;
  localparam logic [7:0]  ADDRESS_HEADER_ERROR = 8'h18;
  localparam logic [7:0]  ADDRESS_UNCORRECT    = 8'h1C;
  localparam logic [7:0]  ADDRESS_BAD_PACKETS  = 8'h20;
  localparam logic [7:0]  ADDRESS_STATUS       = 8'h21;

  localparam logic [15:0] BLOCK_ID             = 16'h5A17;
  localparam logic [2:0]  RESET_PHASE_ENABLE   = 3'b111;
  localparam logic [5:0]  RESET_POSITIONS      = 6'd39;
  localparam logic [11:0] RESET_CLIP_LEVEL     = 12'd1600;
  localparam logic [11:0] RESET_NOISE_INIT     = 12'd64;
  localparam logic [4:0]  RESET_ERASE          = 5'd6;

  logic [7:0]  port_data;
  logic        port_valid;
  logic        port_last;
  logic        ready_taken;
  logic        beat;
  logic        packet_closing;

  logic [2:0]  byte_count;
  logic        command_write;
  logic        command_read;
  logic [7:0]  address;
  logic [3:0]  data_high;
  logic        packet_end;
  logic        write_packet;
  logic        read_packet;
  logic        bad_packet;
  logic        decode_load;
  logic        decode_clk;

  logic [7:0]  read_address;
  logic [15:0] read_value;
  logic        response_pending;
  logic        response_pending_next;
  logic [1:0]  response_index;
  logic [7:0]  response_address;
  logic [15:0] response_value;
  logic        response_load;
  logic        response_clk;

  logic [15:0] overruns       [3];
  logic [15:0] frames         [3];
  logic [15:0] header_errors  [3];
  logic [15:0] uncorrectables [3];
  logic [15:0] bad_packets;

  // ------------------------------------------------------------------
  // Port registers
  // ------------------------------------------------------------------

  // The stream inputs go straight into flops. A byte counts as taken when
  // tvalid was high while the registered tready was high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data     <= '0;
      port_valid    <= 1'b0;
      port_last     <= 1'b0;
      ready_taken   <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      port_data     <= s_axis_tdata;
      port_valid    <= s_axis_tvalid;
      port_last     <= s_axis_tlast;
      ready_taken   <= s_axis_tready;
      s_axis_tready <= ~response_pending_next & ~resp_held & ~packet_closing;
    end
  end

  assign beat = port_valid & ready_taken;

  // tready drops for one cycle after every packet's last byte, because the
  // packet is decoded a cycle later. A read then keeps it low until the
  // response's last byte is offered on m_axis, also while that byte waits
  // in the output stream's skid register (resp_held).
  assign packet_closing = s_axis_tvalid & s_axis_tready & s_axis_tlast;

  // ------------------------------------------------------------------
  // Packet decoder
  // ------------------------------------------------------------------

  assign packet_end   = beat && port_last;
  assign write_packet = packet_end && command_write && (byte_count == 3'd3);
  assign read_packet  = packet_end && command_read && (byte_count == 3'd1);
  assign bad_packet   = packet_end && !write_packet && !read_packet;

  // Decoder clock runs only for bytes taken
  assign decode_load = beat;

  // Gates are open during reset. A simulation that starts in reset sees no
  // reset edge, so registers take their reset values only on a clock.
  rx_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (decode_load | ~rst_n),
    .test_enable (test_enable),
    .gclk        (decode_clk)
  );

  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count    <= '0;
      command_write <= 1'b0;
      command_read  <= 1'b0;
      address       <= '0;
      data_high     <= '0;
    end else begin
      if (port_last) begin
        byte_count <= '0;
      end else if (byte_count != 3'd4) begin
        byte_count <= byte_count + 3'd1;
      end

      // Only the kind of command is kept
      case (byte_count)
        3'd0: begin
          command_write <= port_data == COMMAND_WRITE;
          command_read  <= port_data == COMMAND_READ;
        end
        3'd1:    address   <= port_data;
        3'd2:    data_high <= port_data[3:0];
        default: ;
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------------

  // The settings stay on the free-running clock with their hold
  // multiplexers. The ZC_INVERT change adds its bit to this block and finds
  // the CONTROL write enable at the phase-enable bits' next-state gates.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_phase_enable    <= RESET_PHASE_ENABLE;
      cfg_positions       <= RESET_POSITIONS;
      cfg_clip_level      <= RESET_CLIP_LEVEL;
      cfg_noise_init      <= RESET_NOISE_INIT;
      cfg_erase_threshold <= RESET_ERASE;
    end else if (write_packet) begin
      case (address)
        ADDRESS_CONTROL:    cfg_phase_enable    <= port_data[2:0];
        ADDRESS_POSITIONS:  cfg_positions       <= port_data[5:0];
        ADDRESS_CLIP_LEVEL: cfg_clip_level      <= {data_high, port_data};
        ADDRESS_NOISE_INIT: cfg_noise_init      <= {data_high, port_data};
        ADDRESS_ERASE:      cfg_erase_threshold <= port_data[4:0];
        default: ;
      endcase
    end
  end

  // Pulse after the new value is in place, so frame control refills the
  // noise maps with it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_noise_init_write <= 1'b0;
    end else begin
      cfg_noise_init_write <= write_packet && (address == ADDRESS_NOISE_INIT);
    end
  end

  // ------------------------------------------------------------------
  // Event counters
  // ------------------------------------------------------------------

  for (genvar p = 0; p < 3; p++) begin : g_phase
    rx_config_counter u_overruns (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .increment   (overrun[p]),
      .count       (overruns[p])
    );

    rx_config_counter u_frames (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .increment   (frame_start[p]),
      .count       (frames[p])
    );

    rx_config_counter u_header_errors (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .increment   (header_error[p]),
      .count       (header_errors[p])
    );

    rx_config_counter u_uncorrectable (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .increment   (uncorrectable[p]),
      .count       (uncorrectables[p])
    );
  end

  rx_config_counter u_bad_packets (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .increment   (bad_packet),
    .count       (bad_packets)
  );

  // ------------------------------------------------------------------
  // Register read
  // ------------------------------------------------------------------

  assign read_address = port_data;

  always_comb begin
    read_value = 16'h0000;
    case (read_address)
      ADDRESS_ID:                read_value = BLOCK_ID;
      ADDRESS_CONTROL:           read_value = {13'b0, cfg_phase_enable};
      ADDRESS_POSITIONS:         read_value = {10'b0, cfg_positions};
      ADDRESS_CLIP_LEVEL:        read_value = {4'b0, cfg_clip_level};
      ADDRESS_NOISE_INIT:        read_value = {4'b0, cfg_noise_init};
      ADDRESS_ERASE:             read_value = {11'b0, cfg_erase_threshold};
      ADDRESS_OVERRUNS:          read_value = overruns[0];
      ADDRESS_OVERRUNS + 1:      read_value = overruns[1];
      ADDRESS_OVERRUNS + 2:      read_value = overruns[2];
      ADDRESS_FRAMES:            read_value = frames[0];
      ADDRESS_FRAMES + 1:        read_value = frames[1];
      ADDRESS_FRAMES + 2:        read_value = frames[2];
      ADDRESS_HEADER_ERROR:      read_value = header_errors[0];
      ADDRESS_HEADER_ERROR + 1:  read_value = header_errors[1];
      ADDRESS_HEADER_ERROR + 2:  read_value = header_errors[2];
      ADDRESS_UNCORRECT:         read_value = uncorrectables[0];
      ADDRESS_UNCORRECT + 1:     read_value = uncorrectables[1];
      ADDRESS_UNCORRECT + 2:     read_value = uncorrectables[2];
      ADDRESS_BAD_PACKETS:       read_value = bad_packets;
      ADDRESS_STATUS:            read_value = {7'b0, parked, 1'b0, in_frame, 1'b0, locked};
      default: ;
    endcase
  end

  // ------------------------------------------------------------------
  // Read response
  // ------------------------------------------------------------------

  assign response_pending_next = read_packet || (response_pending && !(resp_ready && resp_last));

  // response_value keeps its hold multiplexer on the free-running clock,
  // because the ZC_INVERT change rewires the read value at that gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_pending <= 1'b0;
      response_value   <= '0;
    end else begin
      response_pending <= response_pending_next;
      if (read_packet) begin
        response_value <= read_value;
      end
    end
  end

  // Index and address move only with a read or a response byte
  assign response_load = read_packet || (resp_valid && resp_ready);

  rx_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load | ~rst_n),
    .test_enable (test_enable),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_index   <= '0;
      response_address <= '0;
    end else begin
      if (read_packet) begin
        response_index   <= '0;
        response_address <= read_address;
      end else begin
        response_index <= response_index + 2'd1;
      end
    end
  end

  assign resp_valid = response_pending;
  assign resp_last  = (response_index == 2'd2);

  always_comb begin
    case (response_index)
      2'd0:    resp_data = response_address;
      2'd1:    resp_data = response_value[15:8];
      default: resp_data = response_value[7:0];
    endcase
  end

endmodule
