// ------------------------------------------------------------------
// rx_tap.sv
// IEEE 1149.1 TAP controller with IDCODE and IJTAG access
// ------------------------------------------------------------------

module rx_tap (
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic tdo_en,

  // IJTAG network
  input  logic ijtag_tdo,
  output logic ijtag_capture,
  output logic ijtag_shift,
  output logic ijtag_update,
  output logic tap_reset
);

  // ------------------------------------------------------------------
  // Instructions and identification
  // ------------------------------------------------------------------

  localparam logic [3:0]  INSTR_IDCODE       = 4'b0001;
  localparam logic [3:0]  INSTR_IJTAG_ACCESS = 4'b1000;
  localparam logic [3:0]  IR_CAPTURE         = 4'b0001;
  localparam logic [31:0] IDCODE             = 32'h0A5E_E14B;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'd0,
    RUN_TEST_IDLE    = 4'd1,
    SELECT_DR        = 4'd2,
    CAPTURE_DR       = 4'd3,
    SHIFT_DR         = 4'd4,
    EXIT1_DR         = 4'd5,
    PAUSE_DR         = 4'd6,
    EXIT2_DR         = 4'd7,
    UPDATE_DR        = 4'd8,
    SELECT_IR        = 4'd9,
    CAPTURE_IR       = 4'd10,
    SHIFT_IR         = 4'd11,
    EXIT1_IR         = 4'd12,
    PAUSE_IR         = 4'd13,
    EXIT2_IR         = 4'd14,
    UPDATE_IR        = 4'd15
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction_shift;
  logic [3:0]  instruction;
  logic [31:0] idcode_shift;
  logic        bypass_bit;
  logic        idcode_selected;
  logic        ijtag_selected;
  logic        data_out;

  // ------------------------------------------------------------------
  // State machine
  // ------------------------------------------------------------------

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
    endcase
  end

  // The tester holds TMS high while trst_n rises, so the first tck edge
  // after reset may reach the state machine without a synchronizer.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ------------------------------------------------------------------
  // Instruction register
  // ------------------------------------------------------------------

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // Updates take effect at the rising edge that leaves Update-IR or
  // Update-DR, half a cycle after the falling edge of IEEE 1149.1. Nothing
  // outside the tck domain sees the difference, and only tdo then needs
  // the falling edge.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= INSTR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  assign idcode_selected = (instruction == INSTR_IDCODE);
  assign ijtag_selected  = (instruction == INSTR_IJTAG_ACCESS);

  // ------------------------------------------------------------------
  // Identification and bypass registers
  // ------------------------------------------------------------------

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      idcode_shift <= IDCODE;
    end else if (idcode_selected && state == CAPTURE_DR) begin
      idcode_shift <= IDCODE;
    end else if (idcode_selected && state == SHIFT_DR) begin
      idcode_shift <= {tdi, idcode_shift[31:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bypass_bit <= 1'b0;
    end else if (state == CAPTURE_DR) begin
      bypass_bit <= 1'b0;
    end else if (state == SHIFT_DR) begin
      bypass_bit <= tdi;
    end
  end

  // ------------------------------------------------------------------
  // IJTAG strobes
  // ------------------------------------------------------------------

  assign ijtag_capture = ijtag_selected & (state == CAPTURE_DR);
  assign ijtag_shift   = ijtag_selected & (state == SHIFT_DR);
  assign ijtag_update  = ijtag_selected & (state == UPDATE_DR);
  assign tap_reset     = (state == TEST_LOGIC_RESET);

  // ------------------------------------------------------------------
  // Test data output
  // ------------------------------------------------------------------

  always_comb begin
    if (idcode_selected) begin
      data_out = idcode_shift[0];
    end else if (ijtag_selected) begin
      data_out = ijtag_tdo;
    end else begin
      data_out = bypass_bit;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo    <= (state == SHIFT_IR) ? instruction_shift[0] : data_out;
      tdo_en <= (state == SHIFT_IR) | (state == SHIFT_DR);
    end
  end

endmodule
