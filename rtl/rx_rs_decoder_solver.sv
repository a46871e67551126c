// ------------------------------------------------------------------
// rx_rs_decoder_solver.sv
// Key equation solver, Chien search and Forney values
// ------------------------------------------------------------------

module rx_rs_decoder_solver (
  input  logic       clk,
  input  logic       rst_n,

  // Read pass
  input  logic       clear,
  input  logic       absorb,
  input  logic [7:0] absorb_byte,
  input  logic       absorb_erased,
  input  logic       drop_flags,
  output logic [4:0] erasures,
  output logic       syndrome_zero,

  // Key equation
  input  logic       solve_start,
  output logic       solved,
  output logic [4:0] length,

  // Chien search and Forney
  input  logic       chien_step,
  input  logic       forney_multiply,
  output logic       root,
  output logic [7:0] error_value
);

  localparam logic [7:0] ALPHA_POWER [15] = '{
    8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80,
    8'h1D, 8'h3A, 8'h74, 8'hE8, 8'hCD, 8'h87, 8'h13
  };

  typedef enum logic [2:0] {
    IDLE,
    ROTATE,
    DELTA,
    QUOTIENT,
    UPDATE,
    OMEGA
  } state_t;

  state_t            state;
  logic [3:0]        step;
  logic [3:0]        omega_index;
  logic [1:0]        pass;
  logic [1:0]        last_pass;
  logic              final_pass;
  logic [7:0]        locator   [1:14];
  logic              previous_constant;
  logic [7:0]        previous  [1:13];
  logic [7:0]        scaled    [0:14];
  logic [7:0]        delta_inverse;
  logic [7:0]        accumulator;
  logic [7:0]        quotient;
  logic              change;
  logic [7:0]        omega;
  logic [7:0]        odd;
  logic [7:0]        inverse_in;
  logic [7:0]        inverse_out;
  logic [7:0]        lambda_sum;
  logic [7:0]        lambda_odd;
  logic [7:0]        bank_a    [4];
  logic [7:0]        bank_b    [4];
  logic [7:0]        bank_p    [4];
  logic [7:0]        pass_sum;
  logic              locator_step;
  logic              rotate;
  logic              insert;
  logic [15:0][7:0]  ring;
  logic [7:0]        ring_sum;
  logic [5:0]        twice_length;
  logic [5:0]        span;

  // ------------------------------------------------------------------
  // Syndromes and evaluator
  // ------------------------------------------------------------------

  rx_rs_decoder_syndromes u_syndromes (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .absorb       (absorb | chien_step),
    .absorb_byte  (absorb ? absorb_byte : 8'h00),
    .rotate       (rotate),
    .insert       (insert),
    .insert_last  (omega_index == 4'd0),
    .insert_value (pass_sum),
    .ring         (ring),
    .scaled_sum   (ring_sum),
    .all_zero     (syndrome_zero)
  );

  // ------------------------------------------------------------------
  // Locator scaling
  // ------------------------------------------------------------------

  // Coefficient i is kept times alpha^(-i*(254-b)) during the read pass, so
  // adding the root of erased byte b needs no general multiplier.
  assign scaled[0] = 8'h01;

  for (genvar i = 1; i <= 14; i++) begin : g_scale
    rx_rs_decoder_gf_multiply u_scale (
      .a       (locator[i]),
      .b       (ALPHA_POWER[i]),
      .product (scaled[i])
    );
  end

  always_comb begin
    lambda_sum = 8'h01;
    lambda_odd = 8'h00;
    for (int i = 1; i <= 14; i++) begin
      lambda_sum = lambda_sum ^ scaled[i];
      if (i % 2 == 1) begin
        lambda_odd = lambda_odd ^ scaled[i];
      end
    end
  end

  assign locator_step = absorb | chien_step;

  // ------------------------------------------------------------------
  // Multiplier bank
  // ------------------------------------------------------------------

  // Pass p puts multiplier m on coefficient i = 4p+m+1, whose syndrome sits
  // at ring place 16-i. Passes stop at the highest coefficient that can be
  // nonzero, which is L for the locator and r+1 for the update. Coefficients
  // 15 and 16 are left out, because a locator that needs them fails the span
  // rule. They read as 0, so passes and cycles stay as for 16 coefficients.
  for (genvar m = 0; m < 4; m++) begin : g_bank
    logic [7:0] lambda_pick;
    logic [7:0] syndrome_pick;
    logic [7:0] previous_pick;
    logic [7:0] lambda_last;
    logic [7:0] previous_first;
    logic [7:0] previous_last;
    logic [4:0] index;

    assign index = {1'b0, pass, 2'b00} + 5'(m + 1);

    if (m == 0) begin : g_constant
      assign previous_first = {7'b0, previous_constant};
    end else begin : g_entry
      assign previous_first = previous[m];
    end

    if (m < 2) begin : g_last
      assign lambda_last   = locator[m + 13];
      assign previous_last = previous[m + 12];
    end else begin : g_absent
      assign lambda_last   = 8'h00;
      assign previous_last = 8'h00;
    end

    always_comb begin
      case (pass)
        2'd0: begin
          lambda_pick   = locator[m + 1];
          syndrome_pick = ring[15 - m];
          previous_pick = previous_first;
        end
        2'd1: begin
          lambda_pick   = locator[m + 5];
          syndrome_pick = ring[11 - m];
          previous_pick = previous[m + 4];
        end
        2'd2: begin
          lambda_pick   = locator[m + 9];
          syndrome_pick = ring[7 - m];
          previous_pick = previous[m + 8];
        end
        default: begin
          lambda_pick   = lambda_last;
          syndrome_pick = ring[(3 - m + 16) % 16];
          previous_pick = previous_last;
        end
      endcase
    end

    always_comb begin
      bank_a[m] = 8'h00;
      bank_b[m] = 8'h00;
      case (state)
        DELTA: begin
          bank_a[m] = lambda_pick;
          bank_b[m] = syndrome_pick;
        end
        OMEGA: begin
          bank_a[m] = (index <= {1'b0, omega_index}) ? lambda_pick : 8'h00;
          bank_b[m] = syndrome_pick;
        end
        UPDATE: begin
          bank_a[m] = quotient;
          bank_b[m] = previous_pick;
        end
        QUOTIENT: begin
          if (m == 0) begin
            bank_a[m] = accumulator;
            bank_b[m] = delta_inverse;
          end
        end
        // Forney value. Odd holds from its Chien step until the error value
        // is written, so its inverse is taken in this cycle and not kept.
        default: begin
          if (m == 0) begin
            bank_a[m] = omega;
            bank_b[m] = inverse_out;
          end
        end
      endcase
    end

    rx_rs_decoder_gf_multiply u_multiply (
      .a       (bank_a[m]),
      .b       (bank_b[m]),
      .product (bank_p[m])
    );
  end

  assign pass_sum = ((pass == 2'd0) ? ring[0] : accumulator) ^ bank_p[0] ^ bank_p[1] ^ bank_p[2] ^ bank_p[3];

  // ------------------------------------------------------------------
  // Inverse
  // ------------------------------------------------------------------

  assign inverse_in = (state == UPDATE) ? accumulator : odd;

  rx_rs_decoder_gf_inverse u_inverse (
    .value   (inverse_in),
    .inverse (inverse_out)
  );

  // ------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------

  always_comb begin
    case (state)
      DELTA:   last_pass = (length == 5'd0) ? 2'd0 : 2'((length - 5'd1) >> 2);
      OMEGA:   last_pass = (omega_index == 4'd0) ? 2'd0 : 2'((omega_index - 4'd1) >> 2);
      default: last_pass = 2'd0;
    endcase
  end

  // OMEGA counts step up from 0, so the evaluator index counts down from 15
  assign omega_index  = ~step;
  assign final_pass   = (pass == last_pass);
  assign twice_length = {length, 1'b0};
  assign span         = 6'(step) + 6'(erasures);
  assign rotate       = ((state == ROTATE) || ((state == UPDATE) && (pass == 2'd0))) && (step != 4'd15);
  assign insert       = (state == OMEGA) && final_pass;
  assign solved       = insert && (omega_index == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step  <= '0;
      pass  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (solve_start) begin
            step  <= '0;
            pass  <= '0;
            state <= (erasures != 5'd0) ? ROTATE : DELTA;
          end
        end
        ROTATE: begin
          step <= step + 4'd1;
          if (step == 4'd15) begin
            state <= OMEGA;
          end else if (5'(step) + 5'd1 >= erasures) begin
            state <= DELTA;
          end
        end
        DELTA: begin
          if (final_pass) begin
            state <= QUOTIENT;
          end else begin
            pass <= pass + 2'd1;
          end
        end
        QUOTIENT: begin
          pass  <= step[3:2];
          state <= UPDATE;
        end
        UPDATE: begin
          if (pass != 2'd0) begin
            pass <= pass - 2'd1;
          end else begin
            step <= step + 4'd1;
            if (step == 4'd15) begin
              state <= OMEGA;
            end else begin
              state <= DELTA;
            end
          end
        end
        OMEGA: begin
          if (!final_pass) begin
            pass <= pass + 2'd1;
          end else begin
            pass <= '0;
            step <= step + 4'd1;
            if (omega_index == 4'd0) begin
              state <= IDLE;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Discrepancy and length
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator   <= '0;
      quotient      <= '0;
      change        <= 1'b0;
      length        <= '0;
      delta_inverse <= '0;
    end else begin
      if ((state == DELTA) || (state == OMEGA)) begin
        accumulator <= pass_sum;
      end

      if (state == QUOTIENT) begin
        quotient <= bank_p[0];
        change   <= (accumulator != 8'h00) && (twice_length <= span);
      end

      if ((state == IDLE) && solve_start) begin
        length        <= erasures;
        delta_inverse <= 8'h01;
      end else if ((state == UPDATE) && (pass == 2'd0) && change) begin
        length        <= 5'(span + 6'd1 - 6'(length));
        delta_inverse <= inverse_out;
      end
    end
  end

  // ------------------------------------------------------------------
  // Locator and previous locator
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      erasures <= '0;
      for (int i = 1; i <= 14; i++) begin
        locator[i] <= '0;
      end
    end else if (clear || drop_flags) begin
      erasures <= '0;
      for (int i = 1; i <= 14; i++) begin
        locator[i] <= '0;
      end
    end else if (locator_step) begin
      if (absorb && absorb_erased && (erasures != 5'd17)) begin
        erasures <= erasures + 5'd1;
      end
      for (int i = 1; i <= 14; i++) begin
        locator[i] <= scaled[i] ^ ((absorb && absorb_erased) ? scaled[i - 1] : 8'h00);
      end
    end else if (state == UPDATE) begin
      for (int i = 1; i <= 14; i++) begin
        if (2'((i - 1) / 4) == pass) begin
          locator[i] <= locator[i] ^ bank_p[(i - 1) % 4];
        end
      end
    end
  end

  // Update passes run from the highest down, so each pass reads the entries
  // of the previous locator that the passes before it left unchanged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_constant <= 1'b0;
      for (int i = 1; i < 14; i++) begin
        previous[i] <= '0;
      end
    end else if ((state == IDLE) && solve_start) begin
      previous_constant <= 1'b1;
      for (int i = 1; i < 14; i++) begin
        previous[i] <= locator[i];
      end
    end else if (state == UPDATE) begin
      for (int i = 2; i < 14; i++) begin
        if (2'((i - 1) / 4) == pass) begin
          previous[i] <= change ? locator[i] : previous[i - 1];
        end
      end
      if (pass == 2'd0) begin
        previous[1]       <= change ? locator[1] : {7'b0, previous_constant};
        previous_constant <= change;
      end
    end
  end

  // ------------------------------------------------------------------
  // Chien search and Forney
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root        <= 1'b0;
      omega       <= '0;
      odd         <= '0;
      error_value <= '0;
    end else begin
      if (clear) begin
        root <= 1'b0;
      end else if (chien_step) begin
        root  <= (lambda_sum == 8'h00);
        omega <= ring_sum;
        odd   <= lambda_odd;
      end

      if (forney_multiply) begin
        error_value <= bank_p[0];
      end
    end
  end

endmodule
