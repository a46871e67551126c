// ------------------------------------------------------------------
// rx_ijtag_sib.sv
// Segment insertion bit with its BIST data register
// ------------------------------------------------------------------

module rx_ijtag_sib #(
  parameter int FAILS = 1
) (
  input  logic             tck,
  input  logic             trst_n,
  input  logic             tap_reset,
  input  logic             capture,
  input  logic             shift,
  input  logic             update,
  input  logic             scan_in,
  output logic             scan_out,

  // BIST controller, status already synchronized to tck
  output logic             start,
  output logic             inject,
  output logic             inject_coupling,
  input  logic             done,
  input  logic [FAILS-1:0] fail
);

  localparam int LENGTH = FAILS + 4;

  logic              sib_shift;
  logic              sib_open;
  logic              segment_capture;
  logic              segment_shift;
  logic              segment_update;
  logic [LENGTH-1:0] data_shift;

  // ------------------------------------------------------------------
  // Segment insertion bit
  // ------------------------------------------------------------------

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      sib_shift <= 1'b0;
    end else if (capture) begin
      sib_shift <= sib_open;
    end else if (shift) begin
      sib_shift <= scan_in;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      sib_open <= 1'b0;
    end else if (tap_reset) begin
      sib_open <= 1'b0;
    end else if (update) begin
      sib_open <= sib_shift;
    end
  end

  // ------------------------------------------------------------------
  // Data register
  // ------------------------------------------------------------------

  // The register is inserted on the tdo side of the SIB bit, as shown in
  // "P1687 2008 Update: The Whole Story" (The Gateway Select-Instrument-Bit).
  // It uses the SIB's update stage as it was during the scan, so a SIB
  // opened by this update leaves the register untouched.
  assign segment_capture = capture & sib_open;
  assign segment_shift   = shift & sib_open;
  assign segment_update  = update & sib_open;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (segment_capture) begin
      data_shift <= {fail, done, inject_coupling, inject, start};
    end else if (segment_shift) begin
      data_shift <= {sib_shift, data_shift[LENGTH-1:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start           <= 1'b0;
      inject          <= 1'b0;
      inject_coupling <= 1'b0;
    end else if (tap_reset) begin
      start           <= 1'b0;
      inject          <= 1'b0;
      inject_coupling <= 1'b0;
    end else if (segment_update) begin
      start           <= data_shift[0];
      inject          <= data_shift[1];
      inject_coupling <= data_shift[2];
    end
  end

  assign scan_out = sib_open ? data_shift[0] : sib_shift;

endmodule
