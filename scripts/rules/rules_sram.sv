// ------------------------------------------------------------------
// rules_sram.sv
// Macro enable and read gate rules of one SRAM wrapper
// ------------------------------------------------------------------

// Rules of the santee-rx specification on the wrappers, each read at the
// macro's pins and at the read register's gated clock:
//
//   access   Section 5 (single-port macros) and section 8 (the March elements
//            run one operation a cycle): a port never raises its write and
//            read enables together.
//   enable   Section 6.2 (macro enables): a wrapper drives a port's write and
//            read enables only together with that port's macro enable.
//   gate     Section 6.1 (u_read_gate opens on read_pending, a functional or
//            BIST read in the cycle before), with section 6.1's opening while
//            the reset is asserted and section 6.2's test enable: the gate
//            opens at an edge exactly when the edge before took a read.

module rules_sram (
  input logic clk,
  input logic rst_n,
  input logic test_enable,
  input logic macro_enable,
  input logic write_enable,
  input logic read_enable,
  input logic bist_macro_enable,
  input logic bist_write_enable,
  input logic bist_read_enable,
  input logic read_clock
);

  localparam int REPORT_LIMIT = 3;

  longint cycle = 0;
  realtime edge_time = -1.0;
  realtime open_time = -1.0;

  // Read and reset at the last two edges
  logic read_now = 1'b0;
  logic read_before = 1'b0;
  logic exempt_now = 1'b1;
  logic exempt_before = 1'b1;

  longint access_checked = 0;
  longint access_failures = 0;
  longint enable_checked = 0;
  longint enable_failures = 0;
  longint gate_checked = 0;
  longint gate_failures = 0;

  string instance_name;

  initial instance_name = $sformatf("%m");

  function automatic void report(string assertion, longint count, string message);
    if (count <= REPORT_LIMIT)
      $display("RULE 3 FAIL: %s: %s: %s at cycle %0d (%.1f ns)", instance_name, assertion, message, cycle, $realtime);
  endfunction

  // The gated clock rises in the same time step as clk, so its edges are
  // stamped here and judged at the falling edge, when both have settled
  always @(posedge read_clock)
    open_time = $realtime;

  always @(posedge clk) begin
    logic functional_used;
    logic bist_used;

    cycle++;
    edge_time = $realtime;

    functional_used = write_enable | read_enable;
    bist_used       = bist_write_enable | bist_read_enable;

    // Access
    if (functional_used || bist_used) begin
      access_checked++;
      if ((write_enable && read_enable) || (bist_write_enable && bist_read_enable)) begin
        access_failures++;
        report("access", access_failures,
               $sformatf("write and read enables both high (functional %b%b, BIST %b%b)",
                         write_enable, read_enable, bist_write_enable, bist_read_enable));
      end
    end

    // Enable
    if (functional_used || bist_used || macro_enable || bist_macro_enable) begin
      enable_checked++;
      if ((functional_used && !macro_enable) || (bist_used && !bist_macro_enable)) begin
        enable_failures++;
        report("enable", enable_failures,
               $sformatf("write or read enable without the macro enable (functional MEN %b WEN %b REN %b, BIST MEN %b WEN %b REN %b)",
                         macro_enable, write_enable, read_enable, bist_macro_enable, bist_write_enable,
                         bist_read_enable));
      end
    end

    read_before   = read_now;
    exempt_before = exempt_now;
    read_now      = (macro_enable && read_enable) || (bist_macro_enable && bist_read_enable);
    exempt_now    = !rst_n || test_enable;
  end

  // Gate
  always @(negedge clk) begin
    logic opened;

    if (edge_time >= 0.0) begin
      opened = (open_time == edge_time);
      if (!(exempt_now || exempt_before) && (opened || read_before)) begin
        gate_checked++;
        if (opened != read_before) begin
          gate_failures++;
          report("gate", gate_failures, opened ? "read register gate open without a read at the edge before"
                                               : "read at the edge before, read register gate closed");
        end
      end
    end
  end

  final begin
    $display("RULE 3 access %m checked %0d failed %0d", access_checked, access_failures);
    $display("RULE 3 enable %m checked %0d failed %0d", enable_checked, enable_failures);
    $display("RULE 3 gate %m checked %0d failed %0d", gate_checked, gate_failures);
  end

endmodule
