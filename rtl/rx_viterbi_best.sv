// ------------------------------------------------------------------
// rx_viterbi_best.sv
// Pipelined search for the best path metric
// ------------------------------------------------------------------

module rx_viterbi_best #(
  parameter int ACS_UNITS = 16
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_valid,
  input  logic [5-$clog2(ACS_UNITS):0] cycle,
  input  logic [ACS_UNITS-1:0][8:0]    scan_metric,
  output logic [5:0]                   best_state
);

  localparam int GROUPS     = ACS_UNITS / 4;
  localparam int LOCAL_BITS = $clog2(ACS_UNITS);
  localparam int CYCLE_BITS = 6 - LOCAL_BITS;
  localparam int CYCLES     = 64 / ACS_UNITS;
  localparam int TRADE_BIT  = LOCAL_BITS - 2;

  // b wins over a only when strictly larger, so ties keep the earlier entry
  function automatic logic larger(input logic [8:0] b, input logic [8:0] a);
    logic [8:0] difference;
    difference = a - b;
    return difference[8];
  endfunction

  // The units trade halves in cycles CYCLES / 2 and CYCLES / 2 + 1, which inverts bit TRADE_BIT of an entry
  // against its state. The compare that decides that bit then gives ties to the later entry and inverts it back.
  function automatic logic traded(input logic [CYCLE_BITS-1:0] scan_cycle);
    return (scan_cycle >> 1) == CYCLE_BITS'(CYCLES / 4);
  endfunction

  function automatic logic wins(input logic [8:0] b, input logic [8:0] a, input logic flip);
    return larger(b, a) || (flip && (b == a));
  endfunction

  // ------------------------------------------------------------------
  // Stage A: groups of four
  // ------------------------------------------------------------------

  // Entry u below ACS_UNITS / 2 is state ACS_UNITS / 2 * cycle + u, and the entries above it add 32
  logic                   a_trade;
  logic [GROUPS-1:0][8:0] group_metric;
  logic [GROUPS-1:0][1:0] group_index;

  assign a_trade = (TRADE_BIT == 1) && traded(cycle);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [8:0] low_metric;
      logic [8:0] high_metric;
      logic [1:0] low_index;
      logic [1:0] high_index;

      low_index  = larger(scan_metric[4*g+1], scan_metric[4*g]) ? 2'd1 : 2'd0;
      high_index = larger(scan_metric[4*g+3], scan_metric[4*g+2]) ? 2'd3 : 2'd2;
      low_metric  = scan_metric[4*g + 32'(low_index)];
      high_metric = scan_metric[4*g + 32'(high_index)];

      if (wins(high_metric, low_metric, a_trade)) begin
        group_metric[g] = high_metric;
        group_index[g]  = high_index ^ {a_trade, 1'b0};
      end else begin
        group_metric[g] = low_metric;
        group_index[g]  = low_index ^ {a_trade, 1'b0};
      end
    end
  end

  logic                   a_valid;
  logic [GROUPS-1:0][8:0] a_metric;
  logic [GROUPS-1:0][1:0] a_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= scan_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_valid) begin
      a_metric <= group_metric;
      a_index  <= group_index;
    end
  end

  // ------------------------------------------------------------------
  // Stage B: across the groups
  // ------------------------------------------------------------------

  logic [CYCLE_BITS-1:0]             a_cycle;
  logic [GROUPS-1:0][8:0]            tree_metric;
  logic [GROUPS-1:0][LOCAL_BITS-1:0] tree_index;

  // The cycle advances every cycle of a scan, so stage A holds the metrics read one cycle ago
  assign a_cycle = cycle - CYCLE_BITS'(1);

  always_comb begin
    int level;
    logic flip;

    tree_metric = a_metric;
    for (int g = 0; g < GROUPS; g++) begin
      tree_index[g] = {(LOCAL_BITS - 2)'(g), a_index[g]};
    end
    level = 2;
    for (int width = GROUPS; width > 1; width = width / 2) begin
      flip = (TRADE_BIT == level) && traded(a_cycle);
      for (int e = 0; e < width / 2; e++) begin
        if (wins(tree_metric[2*e+1], tree_metric[2*e], flip)) begin
          tree_metric[e] = tree_metric[2*e+1];
          tree_index[e]  = tree_index[2*e+1] ^ (LOCAL_BITS'(flip) << level);
        end else begin
          tree_metric[e] = tree_metric[2*e];
          tree_index[e]  = tree_index[2*e] ^ (LOCAL_BITS'(flip) << level);
        end
      end
      level = level + 1;
    end
  end

  logic                  b_valid;
  logic [8:0]            b_metric;
  logic [LOCAL_BITS-1:0] b_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_metric <= tree_metric[0];
      b_index  <= tree_index[0];
    end
  end

  // ------------------------------------------------------------------
  // Stage C: running best over the step
  // ------------------------------------------------------------------

  logic [CYCLE_BITS-1:0] b_cycle;
  logic [5:0]            b_state;
  logic [8:0]            best_metric;
  logic                  b_wins;

  assign b_cycle = a_cycle - CYCLE_BITS'(1);
  assign b_state = {b_index[LOCAL_BITS-1], b_cycle, b_index[LOCAL_BITS-2:0]};

  // Lower states of a later cycle still come before the upper states of an earlier one
  assign b_wins = (b_cycle == '0) || larger(b_metric, best_metric) ||
                  ((b_metric == best_metric) && !b_state[5] && best_state[5]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_metric <= '0;
      best_state  <= '0;
    end else if (b_valid && b_wins) begin
      best_metric <= b_metric;
      best_state  <= b_state;
    end
  end

endmodule
