// ------------------------------------------------------------------
// rx_ijtag.sv
// IJTAG network of five memory BIST segments
// ------------------------------------------------------------------

module rx_ijtag (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tdi,
  input  logic       capture,
  input  logic       shift,
  input  logic       update,
  input  logic       tap_reset,
  output logic       scan_out,

  // BIST controllers, clk domain
  output logic       start_sb,
  output logic       start_nm,
  output logic       start_di,
  output logic       start_rs,
  output logic       start_sv,
  output logic       inject_sb,
  output logic       inject_nm,
  output logic       inject_di,
  output logic       inject_rs,
  output logic       inject_sv,
  output logic       inject_coupling_sb,
  output logic       inject_coupling_nm,
  output logic       inject_coupling_di,
  output logic       inject_coupling_rs,
  output logic       inject_coupling_sv,
  input  logic       done_sb,
  input  logic       done_nm,
  input  logic       done_di,
  input  logic       done_rs,
  input  logic       done_sv,
  input  logic [5:0] fail_sb,
  input  logic [2:0] fail_nm,
  input  logic [2:0] fail_di,
  input  logic [1:0] fail_rs,
  input  logic       fail_sv
);

  localparam int STATUS = 20;

  logic [STATUS-1:0] status;
  logic [STATUS-1:0] status_tck;
  logic              chain_nm;
  logic              chain_di;
  logic              chain_rs;
  logic              chain_sv;

  // ------------------------------------------------------------------
  // Status synchronizers
  // ------------------------------------------------------------------

  assign status = {fail_sv, fail_rs, fail_di, fail_nm, fail_sb,
                   done_sv, done_rs, done_di, done_nm, done_sb};

  for (genvar bit_index = 0; bit_index < STATUS; bit_index++) begin : g_status_sync
    rx_sync u_sync (
      .clk   (tck),
      .rst_n (trst_n),
      .d     (status[bit_index]),
      .q     (status_tck[bit_index])
    );
  end

  // ------------------------------------------------------------------
  // Segment chain, tdi side first
  // ------------------------------------------------------------------

  rx_ijtag_sib #(.FAILS(6)) u_sib_sb (
    .tck             (tck),
    .trst_n          (trst_n),
    .tap_reset       (tap_reset),
    .capture         (capture),
    .shift           (shift),
    .update          (update),
    .scan_in         (tdi),
    .scan_out        (chain_nm),
    .start           (start_sb),
    .inject          (inject_sb),
    .inject_coupling (inject_coupling_sb),
    .done            (status_tck[0]),
    .fail            (status_tck[10:5])
  );

  rx_ijtag_sib #(.FAILS(3)) u_sib_nm (
    .tck             (tck),
    .trst_n          (trst_n),
    .tap_reset       (tap_reset),
    .capture         (capture),
    .shift           (shift),
    .update          (update),
    .scan_in         (chain_nm),
    .scan_out        (chain_di),
    .start           (start_nm),
    .inject          (inject_nm),
    .inject_coupling (inject_coupling_nm),
    .done            (status_tck[1]),
    .fail            (status_tck[13:11])
  );

  rx_ijtag_sib #(.FAILS(3)) u_sib_di (
    .tck             (tck),
    .trst_n          (trst_n),
    .tap_reset       (tap_reset),
    .capture         (capture),
    .shift           (shift),
    .update          (update),
    .scan_in         (chain_di),
    .scan_out        (chain_rs),
    .start           (start_di),
    .inject          (inject_di),
    .inject_coupling (inject_coupling_di),
    .done            (status_tck[2]),
    .fail            (status_tck[16:14])
  );

  rx_ijtag_sib #(.FAILS(2)) u_sib_rs (
    .tck             (tck),
    .trst_n          (trst_n),
    .tap_reset       (tap_reset),
    .capture         (capture),
    .shift           (shift),
    .update          (update),
    .scan_in         (chain_rs),
    .scan_out        (chain_sv),
    .start           (start_rs),
    .inject          (inject_rs),
    .inject_coupling (inject_coupling_rs),
    .done            (status_tck[3]),
    .fail            (status_tck[18:17])
  );

  rx_ijtag_sib #(.FAILS(1)) u_sib_sv (
    .tck             (tck),
    .trst_n          (trst_n),
    .tap_reset       (tap_reset),
    .capture         (capture),
    .shift           (shift),
    .update          (update),
    .scan_in         (chain_sv),
    .scan_out        (scan_out),
    .start           (start_sv),
    .inject          (inject_sv),
    .inject_coupling (inject_coupling_sv),
    .done            (status_tck[4]),
    .fail            (status_tck[19])
  );

endmodule
