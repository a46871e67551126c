// ------------------------------------------------------------------
// rx_viterbi_best.sv
// Pipelined search for the best path metric
// ------------------------------------------------------------------

module rx_viterbi_best #(
  parameter int ACS_UNITS = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_valid,
  input  logic                      scan_first,
  input  logic [5:0]                scan_base,
  input  logic [ACS_UNITS-1:0][8:0] scan_metric,
  output logic [5:0]                best_state
);

  localparam int GROUPS     = ACS_UNITS / 4;
  localparam int LOCAL_BITS = $clog2(ACS_UNITS);

  // b wins over a only when strictly larger, so ties keep the smaller state
  function automatic logic larger(input logic [8:0] b, input logic [8:0] a);
    logic [8:0] difference;
    difference = a - b;
    return difference[8];
  endfunction

  // ------------------------------------------------------------------
  // Stage A: groups of four
  // ------------------------------------------------------------------

  logic [GROUPS-1:0][8:0] group_metric;
  logic [GROUPS-1:0][1:0] group_index;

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

      if (larger(high_metric, low_metric)) begin
        group_metric[g] = high_metric;
        group_index[g]  = high_index;
      end else begin
        group_metric[g] = low_metric;
        group_index[g]  = low_index;
      end
    end
  end

  logic                              a_valid;
  logic                              a_first;
  logic [5-LOCAL_BITS:0]             a_group;
  logic [GROUPS-1:0][8:0]            a_metric;
  logic [GROUPS-1:0][1:0]            a_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_first <= 1'b0;
    end else begin
      a_valid <= scan_valid;
      a_first <= scan_first;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_valid) begin
      a_group  <= scan_base[5:LOCAL_BITS];
      a_metric <= group_metric;
      a_index  <= group_index;
    end
  end

  // ------------------------------------------------------------------
  // Stage B: across the groups
  // ------------------------------------------------------------------

  logic [GROUPS-1:0][8:0]            tree_metric;
  logic [GROUPS-1:0][LOCAL_BITS-1:0] tree_state;

  always_comb begin
    tree_metric = a_metric;
    for (int g = 0; g < GROUPS; g++) begin
      tree_state[g] = {(LOCAL_BITS - 2)'(g), a_index[g]};
    end
    for (int width = GROUPS; width > 1; width = width / 2) begin
      for (int e = 0; e < width / 2; e++) begin
        if (larger(tree_metric[2*e+1], tree_metric[2*e])) begin
          tree_metric[e] = tree_metric[2*e+1];
          tree_state[e]  = tree_state[2*e+1];
        end else begin
          tree_metric[e] = tree_metric[2*e];
          tree_state[e]  = tree_state[2*e];
        end
      end
    end
  end

  logic       b_valid;
  logic       b_first;
  logic [8:0] b_metric;
  logic [5:0] b_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_first <= 1'b0;
    end else begin
      b_valid <= a_valid;
      b_first <= a_first;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_metric <= tree_metric[0];
      b_state  <= {a_group, tree_state[0]};
    end
  end

  // ------------------------------------------------------------------
  // Stage C: running best over the step
  // ------------------------------------------------------------------

  logic [8:0] best_metric;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_metric <= '0;
      best_state  <= '0;
    end else if (b_valid && (b_first || larger(b_metric, best_metric))) begin
      best_metric <= b_metric;
      best_state  <= b_state;
    end
  end

endmodule
