// ------------------------------------------------------------------
// rx_mbist.sv
// March C- memory BIST controller, one instance at a time
// ------------------------------------------------------------------

module rx_mbist #(
  parameter int ADDR_WIDTH = 8,
  parameter int DATA_WIDTH = 32,
  parameter int INSTANCES  = 1
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_enable,

  // Segment data register, tck domain
  input  logic                                 start,
  input  logic                                 inject,
  input  logic                                 inject_coupling,
  output logic                                 done,
  output logic [INSTANCES-1:0]                 fail,

  // Frame control
  output logic                                 bist_park_req,
  input  logic                                 bist_park_ack,
  output logic                                 bist_running,

  // Wrapper BIST ports
  output logic [INSTANCES-1:0]                 bist_sel,
  input  logic [INSTANCES-1:0]                 bist_ready,
  output logic                                 bist_req,
  output logic                                 bist_we,
  output logic [ADDR_WIDTH-1:0]                bist_addr,
  output logic [DATA_WIDTH-1:0]                bist_wdata,
  input  logic [INSTANCES-1:0][DATA_WIDTH-1:0] rdata
);

  localparam logic [INSTANCES-1:0]  FIRST_INSTANCE = INSTANCES'(1);
  localparam logic [2:0]            LAST_ELEMENT   = 3'd5;
  localparam logic [DATA_WIDTH-1:0] STRIPES        = {(DATA_WIDTH / 2){2'b01}};

  typedef enum logic [2:0] {
    IDLE  = 3'd0,
    PARK  = 3'd1,
    ENTER = 3'd2,
    RUN   = 3'd3,
    DRAIN = 3'd4,
    EXIT  = 3'd5,
    DONE  = 3'd6
  } mbist_state_t;

  mbist_state_t          state;
  logic                  start_clk;
  logic [1:0]            start_settle;
  logic                  start_armed;
  logic                  inject_clk;
  logic                  inject_coupling_clk;
  logic [INSTANCES-1:0]  current;
  logic                  current_ready;
  logic                  exit_settle;
  logic [2:0]            element;
  logic                  background;
  logic [ADDR_WIDTH-1:0] step;
  logic                  second_op;
  logic                  single_op;
  logic                  last_op;
  logic                  last_step;
  logic                  descending;
  logic                  op_write;
  logic                  op_bit;
  logic                  data_bit;
  logic                  data_stripes;
  logic                  read_d1;
  logic                  read_d2;
  logic                  expect_d1;
  logic                  expect_d2;
  logic                  stripes_d1;
  logic                  stripes_d2;
  logic [DATA_WIDTH-1:0] write_word;
  logic [DATA_WIDTH-1:0] expect_word;
  logic [INSTANCES-1:0]  mismatch;
  logic                  waiting;
  logic                  controller_load;
  logic                  controller_clk;

  // ------------------------------------------------------------------
  // Control from the tck domain
  // ------------------------------------------------------------------

  rx_sync u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start),
    .q     (start_clk)
  );

  rx_sync u_inject_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (inject),
    .q     (inject_clk)
  );

  rx_sync u_inject_coupling_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (inject_coupling),
    .q     (inject_coupling_clk)
  );

  // ------------------------------------------------------------------
  // Controller clock
  // ------------------------------------------------------------------

  // The gate closes only while the controller waits in IDLE for start or
  // in DONE for its release. Nothing else can change there, because a test
  // leaves RUN through at least two EXIT cycles, which empty the request and
  // compare pipeline. It stays open until start is armed after a reset.
  assign waiting = ((state == IDLE) & ~start_clk) | ((state == DONE) & start_clk);

  assign controller_load = ~start_armed | ~waiting;

  // Gates are open during reset. A simulation that starts in reset sees no
  // reset edge, so registers take their reset values only on a clock.
  rx_clock_gate u_controller_gate (
    .clk         (clk),
    .enable      (controller_load | ~rst_n),
    .test_enable (test_enable),
    .gclk        (controller_clk)
  );

  // A start bit left high through rst_n must not restart the test, so a
  // test begins only after start has been seen low since the reset. The
  // synchronizer reads low for two cycles after the reset whatever start
  // is, so those cycles are skipped.
  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_settle <= '0;
      start_armed  <= 1'b0;
    end else begin
      start_settle <= {start_settle[0], 1'b1};
      if (start_settle[1] && !start_clk) begin
        start_armed <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // March C- element decode
  // ------------------------------------------------------------------

  // Elements 0 to 5: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
  // down r0. Writes in odd elements write the inverted background, reads
  // in even ones expect it. The six elements run first with the solid
  // background (0 = all zeros) and then with the stripes (0 = 0101...01).
  assign single_op  = (element == 3'd0) | (element == LAST_ELEMENT);
  assign last_op    = single_op | second_op;
  assign last_step  = &step;
  assign descending = (element >= 3'd3);
  assign op_write   = (element == 3'd0) | second_op;
  assign op_bit     = op_write ? element[0] : ~element[0];

  // ------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------

  assign current_ready = |(bist_ready & current);

  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      current       <= '0;
      exit_settle   <= 1'b0;
      element       <= '0;
      background    <= 1'b0;
      step          <= '0;
      second_op     <= 1'b0;
      bist_park_req <= 1'b0;
      bist_sel      <= '0;
      done          <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_clk && start_armed) begin
            state         <= PARK;
            current       <= FIRST_INSTANCE;
            bist_park_req <= 1'b1;
          end
        end

        PARK: begin
          if (!start_clk) begin
            state         <= IDLE;
            bist_park_req <= 1'b0;
          end else if (bist_park_ack) begin
            state    <= ENTER;
            bist_sel <= current;
          end
        end

        ENTER: begin
          if (!start_clk) begin
            state       <= EXIT;
            exit_settle <= 1'b1;
            bist_sel    <= '0;
          end else if (current_ready) begin
            state      <= RUN;
            element    <= '0;
            background <= 1'b0;
            step       <= '0;
            second_op  <= 1'b0;
          end
        end

        RUN: begin
          if (!start_clk) begin
            state       <= EXIT;
            exit_settle <= 1'b1;
            bist_sel    <= '0;
          end else if (!last_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            step      <= step + 1'b1;
            if (last_step && element == LAST_ELEMENT) begin
              element    <= '0;
              background <= 1'b1;
              if (background) begin
                state <= DRAIN;
              end
            end else if (last_step) begin
              element <= element + 1'b1;
            end
          end
        end

        DRAIN: begin
          state       <= EXIT;
          exit_settle <= 1'b1;
          bist_sel    <= '0;
        end

        // bist_ready stays low in the first cycle of a switch that was
        // cut short, so it is only trusted from the second exit cycle on.
        EXIT: begin
          exit_settle <= 1'b0;
          if (!exit_settle && !current_ready) begin
            if (!start_clk) begin
              state         <= IDLE;
              bist_park_req <= 1'b0;
            end else if (current[INSTANCES-1]) begin
              state         <= DONE;
              bist_park_req <= 1'b0;
              done          <= 1'b1;
            end else begin
              state    <= ENTER;
              current  <= INSTANCES'({current, 1'b0});
              bist_sel <= INSTANCES'({current, 1'b0});
            end
          end
        end

        DONE: begin
          if (!start_clk) begin
            state <= IDLE;
            done  <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign bist_running = bist_park_req;

  // ------------------------------------------------------------------
  // Memory requests
  // ------------------------------------------------------------------

  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_req     <= 1'b0;
      bist_we      <= 1'b0;
      bist_addr    <= '0;
      data_bit     <= 1'b0;
      data_stripes <= 1'b0;
    end else begin
      bist_req <= (state == RUN) & start_clk;
      if (state == RUN) begin
        bist_we      <= op_write;
        bist_addr    <= descending ? ~step : step;
        data_bit     <= op_bit;
        data_stripes <= background;
      end
    end
  end

  assign write_word = (STRIPES & {DATA_WIDTH{data_stripes}}) ^ {DATA_WIDTH{data_bit}};

  // A set inject_coupling bit copies bit 1 into bit 0 of every word written
  // to the first instance. Solid words hide this, so only the stripes fail.
  assign bist_wdata[DATA_WIDTH-1:1] = write_word[DATA_WIDTH-1:1];
  assign bist_wdata[0]              = (inject_coupling_clk & current[0]) ? write_word[1] : write_word[0];

  // ------------------------------------------------------------------
  // Comparators
  // ------------------------------------------------------------------

  // Read data arrives in the wrapper's register two cycles after the
  // request. The current instance only moves on after the exit switch,
  // which is later than its last compare.
  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_d1    <= 1'b0;
      read_d2    <= 1'b0;
      expect_d1  <= 1'b0;
      expect_d2  <= 1'b0;
      stripes_d1 <= 1'b0;
      stripes_d2 <= 1'b0;
    end else begin
      read_d1    <= bist_req & ~bist_we;
      read_d2    <= read_d1;
      expect_d1  <= data_bit;
      expect_d2  <= expect_d1;
      stripes_d1 <= data_stripes;
      stripes_d2 <= stripes_d1;
    end
  end

  assign expect_word = (STRIPES & {DATA_WIDTH{stripes_d2}}) ^ {DATA_WIDTH{expect_d2}};

  // A set inject bit inverts bit 0 of the first instance's expected word,
  // so a good run must end with that fail bit alone set.
  for (genvar instance_index = 0; instance_index < INSTANCES; instance_index++) begin : g_compare
    logic [DATA_WIDTH-1:0] expect_instance;

    assign expect_instance[DATA_WIDTH-1:1] = expect_word[DATA_WIDTH-1:1];
    assign expect_instance[0]              = (instance_index == 0) ? (expect_word[0] ^ inject_clk) : expect_word[0];

    assign mismatch[instance_index] = read_d2
                                    & current[instance_index]
                                    & (|(rdata[instance_index] ^ expect_instance));
  end

  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (state == IDLE && start_clk && start_armed) begin
      fail <= '0;
    end else begin
      fail <= fail | mismatch;
    end
  end

endmodule
