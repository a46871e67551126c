// ------------------------------------------------------------------
// santee_rx.sv
// Three-phase power-line OFDM receiver, top level
// ------------------------------------------------------------------

module santee_rx #(
  parameter int ACS_UNITS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // AFE, one interface a phase
  input  logic [11:0] afe0_data,
  input  logic        afe0_valid,
  input  logic        afe0_zc,
  input  logic [11:0] afe1_data,
  input  logic        afe1_valid,
  input  logic        afe1_zc,
  input  logic [11:0] afe2_data,
  input  logic        afe2_valid,
  input  logic        afe2_zc,

  // Configuration stream
  input  logic [7:0]  s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  // Output stream
  output logic [7:0]  m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic [1:0]  m_axis_tid,
  output logic        m_axis_tuser,
  input  logic        m_axis_tready,

  // TAP
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        trst_n,
  output logic        tdo,
  output logic        tdo_en,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import rx_pkg::*;

  // ------------------------------------------------------------------
  // Reset
  // ------------------------------------------------------------------

  logic core_rst_n;

  rx_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // The layout flow stitches the chains and drives these
  assign scan_out = 8'd0;

  // ------------------------------------------------------------------
  // Signals between units
  // ------------------------------------------------------------------

  // Configuration
  logic [2:0]       cfg_phase_enable;
  logic [5:0]       cfg_positions;
  logic [11:0]      cfg_clip_level;
  logic [11:0]      cfg_noise_init;
  logic [4:0]       cfg_erase_threshold;
  logic             cfg_noise_init_write;

  // Front ends
  logic [2:0][11:0] afe_data;
  logic [2:0]       afe_valid;
  logic [2:0]       afe_zc;
  logic [2:0][1:0]  buf_free;
  logic             parked;
  logic [2:0]       buf_claim;
  logic [2:0]       buf_claim_index;
  logic [2:0]       symbol_valid;
  logic [2:0]       symbol_buffer;
  logic [2:0][4:0]  symbol_slot;
  logic [2:0][5:0]  symbol_position;
  logic [2:0]       symbol_resync;
  logic [2:0]       symbol_erased;
  logic [2:0]       fe_overrun;
  logic [2:0]       lock_lost;
  logic [2:0]       locked;
  logic [2:0]       crossing;
  logic [2:0]       fe_req;
  logic [2:0]       fe_write;
  logic [2:0][7:0]  fe_addr;
  logic [2:0][31:0] fe_wdata;
  logic [2:0]       fe_clk;

  // Symbol buffers
  logic [5:0][1:0]  sb_owner;
  logic [5:0]       sb_req;
  logic [5:0]       sb_we;
  logic [5:0][7:0]  sb_addr;
  logic [5:0][31:0] sb_wdata;
  logic [5:0][31:0] sb_rdata;

  // FFT
  logic             fft_clk;
  logic             fft_job_valid;
  logic [1:0]       fft_job_phase;
  logic             fft_job_buffer;
  logic             fft_job_urgent;
  logic             fft_job_ready;
  logic             fft_done_valid;
  logic [1:0]       fft_done_phase;
  logic             fft_done_buffer;
  logic             fft_busy;
  logic             fft_req;
  logic             fft_we;
  logic [7:0]       fft_addr;
  logic [31:0]      fft_wdata;
  logic [1:0]       fft_phase;
  logic             fft_buffer;
  logic [31:0]      fft_rdata;

  // Demapper
  logic             dm_clk;
  logic             dm_job_valid;
  logic [1:0]       dm_job_kind;
  logic [1:0]       dm_job_phase;
  logic             dm_job_buffer;
  logic [4:0]       dm_job_slot;
  logic             dm_job_erased;
  logic [1:0]       dm_job_modulation;
  logic [5:0]       dm_job_symbol_index;
  logic             dm_job_ready;
  logic             dm_result_valid;
  logic [1:0]       dm_result_phase;
  logic             dm_result_sync_found;
  logic             dm_result_header_ok;
  logic [1:0]       dm_result_modulation;
  logic             dm_result_blocks;
  logic             dm_busy;
  logic             init_valid;
  logic             init_done;
  logic             dm_req;
  logic [7:0]       dm_addr;
  logic [1:0]       dm_phase;
  logic             dm_buffer;
  logic [31:0]      dm_rdata;
  logic [2:0]       nm_req;
  logic [2:0]       nm_access;
  logic             dm_enable;
  logic             dm_clock_ran;
  logic             nm_we;
  logic [8:0]       nm_addr;
  logic [63:0]      nm_wdata;
  logic [2:0][63:0] nm_rdata;
  logic             soft_valid;
  logic [1:0]       soft_phase;
  logic [11:0]      soft_position;
  logic [3:0]       soft_value;

  // Deinterleaver
  logic [2:0]       block_start;
  logic [2:0]       block_done;
  logic [2:0]       di_release;
  logic [2:0]       di_free;
  logic [2:0]       di_overrun;
  logic             rd_req;
  logic [1:0]       rd_phase;
  logic [11:0]      rd_index;
  logic [3:0]       rd_value;
  logic [2:0]       di_req;
  logic [2:0]       di_we;
  logic [2:0][8:0]  di_addr;
  logic [31:0]      di_wdata;
  logic [2:0][31:0] di_rdata;

  // Viterbi decoder
  logic             vit_clk;
  logic             vit_job_valid;
  logic [1:0]       vit_job_phase;
  logic             vit_job_second;
  logic             vit_job_ready;
  logic             vit_busy;
  logic             sv_req;
  logic             sv_we;
  logic [5:0]       sv_addr;
  logic [63:0]      sv_wdata;
  logic [63:0]      sv_rdata;
  logic             cw_free;
  logic             cw_wr_valid;
  logic [7:0]       cw_wr_addr;
  logic [7:0]       cw_wr_data;
  logic             cw_wr_erased;
  logic             cw_done;
  logic [1:0]       cw_phase;
  logic             cw_second;

  // RS decoder
  logic             rs_clk;
  logic             rs_busy;
  logic [1:0]       rs_req;
  logic [1:0]       rs_we;
  logic [1:0][7:0]  rs_addr;
  logic [1:0][15:0] rs_wdata;
  logic [1:0][15:0] rs_rdata;
  logic             rs_out_valid;
  logic             rs_out_ready;
  logic [7:0]       rs_out_data;
  logic             rs_out_last;
  logic [1:0]       rs_out_phase;
  logic             rs_out_second;
  logic             rs_out_uncorrectable;
  logic [2:0]       uncorrectable;

  // Register read responses
  logic             resp_valid;
  logic             resp_ready;
  logic             resp_held;
  logic [7:0]       resp_data;
  logic             resp_last;

  // Frame control events
  logic [2:0]       frame_start;
  logic [2:0]       header_error;
  logic [2:0]       overrun;
  logic [2:0]       in_frame;
  logic [2:0]       status_locked;
  logic             bist_parked;

  // ------------------------------------------------------------------
  // Front ends
  // ------------------------------------------------------------------

  assign afe_data  = {afe2_data, afe1_data, afe0_data};
  assign afe_valid = {afe2_valid, afe1_valid, afe0_valid};
  assign afe_zc    = {afe2_zc, afe1_zc, afe0_zc};

  for (genvar p = 0; p < 3; p++) begin : g_phase
    rx_clock_gate u_gate (
      .clk         (clk),
      .enable      (cfg_phase_enable[p]),
      .test_enable (scan_en),
      .gclk        (fe_clk[p])
    );

    rx_front_end #(
      .PHASE (p)
    ) u_front_end (
      .clk             (fe_clk[p]),
      .rst_n           (core_rst_n),
      .test_enable     (scan_en),
      .afe_data        (afe_data[p]),
      .afe_valid       (afe_valid[p]),
      .afe_zc          (afe_zc[p]),
      .cfg_positions   (cfg_positions),
      .cfg_clip_level  (cfg_clip_level),
      .buf_free        (buf_free[p]),
      .parked          (parked),
      .buf_claim       (buf_claim[p]),
      .buf_claim_index (buf_claim_index[p]),
      .symbol_valid    (symbol_valid[p]),
      .symbol_buffer   (symbol_buffer[p]),
      .symbol_slot     (symbol_slot[p]),
      .symbol_position (symbol_position[p]),
      .symbol_resync   (symbol_resync[p]),
      .symbol_erased   (symbol_erased[p]),
      .overrun         (fe_overrun[p]),
      .lock_lost       (lock_lost[p]),
      .locked          (locked[p]),
      .crossing        (crossing[p]),
      .sb_req          (fe_req[p]),
      .sb_addr         (fe_addr[p]),
      .sb_wdata        (fe_wdata[p])
    );
  end

  // A stopped front end holds its last request, so its writes follow the enable
  assign fe_write = fe_req & cfg_phase_enable;

  // ------------------------------------------------------------------
  // Frame control
  // ------------------------------------------------------------------

  logic [4:0] bist_park_req;
  logic       bist_park_ack;

  rx_frame_ctrl u_frame_ctrl (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_enable          (scan_en),
    .cfg_phase_enable     (cfg_phase_enable),
    .cfg_positions        (cfg_positions),
    .cfg_noise_init_write (cfg_noise_init_write),
    .buf_claim            (buf_claim),
    .buf_claim_index      (buf_claim_index),
    .symbol_valid         (symbol_valid),
    .symbol_buffer        (symbol_buffer),
    .symbol_slot          (symbol_slot),
    .symbol_position      (symbol_position),
    .symbol_resync        (symbol_resync),
    .symbol_erased        (symbol_erased),
    .fe_overrun           (fe_overrun),
    .lock_lost            (lock_lost),
    .locked               (locked),
    .buf_free             (buf_free),
    .parked               (parked),
    .sb_owner             (sb_owner),
    .fft_job_valid        (fft_job_valid),
    .fft_job_phase        (fft_job_phase),
    .fft_job_buffer       (fft_job_buffer),
    .fft_job_urgent       (fft_job_urgent),
    .fft_job_ready        (fft_job_ready),
    .fft_done_valid       (fft_done_valid),
    .fft_done_phase       (fft_done_phase),
    .fft_done_buffer      (fft_done_buffer),
    .fft_busy             (fft_busy),
    .dm_job_valid         (dm_job_valid),
    .dm_job_kind          (dm_job_kind),
    .dm_job_phase         (dm_job_phase),
    .dm_job_buffer        (dm_job_buffer),
    .dm_job_slot          (dm_job_slot),
    .dm_job_erased        (dm_job_erased),
    .dm_job_modulation    (dm_job_modulation),
    .dm_job_symbol_index  (dm_job_symbol_index),
    .dm_job_ready         (dm_job_ready),
    .dm_result_valid      (dm_result_valid),
    .dm_result_sync_found (dm_result_sync_found),
    .dm_result_header_ok  (dm_result_header_ok),
    .dm_result_modulation (dm_result_modulation),
    .dm_result_blocks     (dm_result_blocks),
    .dm_busy              (dm_busy),
    .init_valid           (init_valid),
    .init_done            (init_done),
    .di_free              (di_free),
    .di_overrun           (di_overrun),
    .block_start          (block_start),
    .block_done           (block_done),
    .vit_job_valid        (vit_job_valid),
    .vit_job_phase        (vit_job_phase),
    .vit_job_second       (vit_job_second),
    .vit_job_ready        (vit_job_ready),
    .vit_busy             (vit_busy),
    .rs_busy              (rs_busy),
    .bist_park_req        (bist_park_req),
    .bist_park_ack        (bist_park_ack),
    .frame_start          (frame_start),
    .header_error         (header_error),
    .overrun              (overrun),
    .in_frame             (in_frame),
    .status_locked        (status_locked),
    .bist_parked          (bist_parked)
  );

  // ------------------------------------------------------------------
  // Symbol buffers
  // ------------------------------------------------------------------

  rx_symbol_port u_symbol_port (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .owner      (sb_owner),
    .fe_req     (fe_write),
    .fe_addr    (fe_addr),
    .fe_wdata   (fe_wdata),
    .fft_req    (fft_req),
    .fft_we     (fft_we),
    .fft_addr   (fft_addr),
    .fft_wdata  (fft_wdata),
    .fft_phase  (fft_phase),
    .fft_buffer (fft_buffer),
    .fft_rdata  (fft_rdata),
    .dm_req     (dm_req),
    .dm_addr    (dm_addr),
    .dm_phase   (dm_phase),
    .dm_buffer  (dm_buffer),
    .dm_rdata   (dm_rdata),
    .sb_req     (sb_req),
    .sb_we      (sb_we),
    .sb_addr    (sb_addr),
    .sb_wdata   (sb_wdata),
    .sb_rdata   (sb_rdata)
  );

  // ------------------------------------------------------------------
  // FFT
  // ------------------------------------------------------------------

  rx_clock_gate u_fft_gate (
    .clk         (clk),
    .enable      (fft_busy | fft_job_valid),
    .test_enable (scan_en),
    .gclk        (fft_clk)
  );

  rx_fft u_fft (
    .clk         (fft_clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .job_valid   (fft_job_valid),
    .job_phase   (fft_job_phase),
    .job_buffer  (fft_job_buffer),
    .job_urgent  (fft_job_urgent),
    .job_ready   (fft_job_ready),
    .done_valid  (fft_done_valid),
    .done_phase  (fft_done_phase),
    .done_buffer (fft_done_buffer),
    .busy        (fft_busy),
    .fft_req     (fft_req),
    .fft_we      (fft_we),
    .fft_addr    (fft_addr),
    .fft_wdata   (fft_wdata),
    .fft_phase   (fft_phase),
    .fft_buffer  (fft_buffer),
    .fft_rdata   (fft_rdata)
  );

  // ------------------------------------------------------------------
  // Demapper
  // ------------------------------------------------------------------

  // The gate stays open for the edge after init_done, so the strobe falls
  // there. Held over a stopped clock, frame control would read it as the
  // end of the next fill.
  assign dm_enable = dm_busy | dm_job_valid | init_valid | init_done;

  rx_clock_gate u_demapper_gate (
    .clk         (clk),
    .enable      (dm_enable),
    .test_enable (scan_en),
    .gclk        (dm_clk)
  );

  // The demapper's noise-map request register holds its last value while
  // the demapper's gate is closed. It reaches the maps only in the cycle
  // after an edge that the demapper received, so a held request is not
  // repeated on idle cycles. scan_en opens the mask in shift as it opens
  // the gate, and capture sees it as in function.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dm_clock_ran <= 1'b0;
    end else begin
      dm_clock_ran <= dm_enable;
    end
  end

  assign nm_access = nm_req & {3{dm_clock_ran | scan_en}};

  rx_demapper u_demapper (
    .clk               (dm_clk),
    .rst_n             (core_rst_n),
    .job_valid         (dm_job_valid),
    .job_kind          (dm_job_kind),
    .job_phase         (dm_job_phase),
    .job_buffer        (dm_job_buffer),
    .job_slot          (dm_job_slot),
    .job_erased        (dm_job_erased),
    .job_modulation    (dm_job_modulation),
    .job_symbol_index  (dm_job_symbol_index),
    .job_ready         (dm_job_ready),
    .result_valid      (dm_result_valid),
    .result_phase      (dm_result_phase),
    .result_sync_found (dm_result_sync_found),
    .result_header_ok  (dm_result_header_ok),
    .result_modulation (dm_result_modulation),
    .result_blocks     (dm_result_blocks),
    .busy              (dm_busy),
    .init_valid        (init_valid),
    .cfg_noise_init    (cfg_noise_init),
    .init_done         (init_done),
    .dm_req            (dm_req),
    .dm_addr           (dm_addr),
    .dm_phase          (dm_phase),
    .dm_buffer         (dm_buffer),
    .dm_rdata          (dm_rdata),
    .nm_req            (nm_req),
    .nm_we             (nm_we),
    .nm_addr           (nm_addr),
    .nm_wdata          (nm_wdata),
    .nm_rdata_p0       (nm_rdata[0]),
    .nm_rdata_p1       (nm_rdata[1]),
    .nm_rdata_p2       (nm_rdata[2]),
    .soft_valid        (soft_valid),
    .soft_phase        (soft_phase),
    .soft_position     (soft_position),
    .soft_value        (soft_value)
  );

  // ------------------------------------------------------------------
  // Deinterleaver
  // ------------------------------------------------------------------

  rx_deinterleaver u_deinterleaver (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .soft_valid    (soft_valid),
    .soft_phase    (soft_phase),
    .soft_position (soft_position),
    .soft_value    (soft_value),
    .block_start   (block_start),
    .block_done    (block_done),
    .di_release    (di_release),
    .di_free       (di_free),
    .overrun       (di_overrun),
    .rd_req        (rd_req),
    .rd_phase      (rd_phase),
    .rd_index      (rd_index),
    .rd_value      (rd_value),
    .di_req        (di_req),
    .di_we         (di_we),
    .di_addr       (di_addr),
    .di_wdata      (di_wdata),
    .di_rdata      (di_rdata)
  );

  // ------------------------------------------------------------------
  // Viterbi decoder
  // ------------------------------------------------------------------

  rx_clock_gate u_viterbi_gate (
    .clk         (clk),
    .enable      (vit_busy | vit_job_valid),
    .test_enable (scan_en),
    .gclk        (vit_clk)
  );

  rx_viterbi #(
    .ACS_UNITS (ACS_UNITS)
  ) u_viterbi (
    .clk                 (vit_clk),
    .rst_n               (core_rst_n),
    .job_valid           (vit_job_valid),
    .job_phase           (vit_job_phase),
    .job_second          (vit_job_second),
    .job_ready           (vit_job_ready),
    .busy                (vit_busy),
    .cfg_erase_threshold (cfg_erase_threshold),
    .rd_req              (rd_req),
    .rd_phase            (rd_phase),
    .rd_index            (rd_index),
    .rd_value            (rd_value),
    .di_release          (di_release),
    .sv_req              (sv_req),
    .sv_we               (sv_we),
    .sv_addr             (sv_addr),
    .sv_wdata            (sv_wdata),
    .sv_rdata            (sv_rdata),
    .cw_free             (cw_free),
    .cw_wr_valid         (cw_wr_valid),
    .cw_wr_addr          (cw_wr_addr),
    .cw_wr_data          (cw_wr_data),
    .cw_wr_erased        (cw_wr_erased),
    .cw_done             (cw_done),
    .cw_phase            (cw_phase),
    .cw_second           (cw_second)
  );

  // ------------------------------------------------------------------
  // RS decoder
  // ------------------------------------------------------------------

  // The Viterbi decoder writes codewords through the RS decoder's port
  rx_clock_gate u_rs_gate (
    .clk         (clk),
    .enable      (rs_busy | vit_busy),
    .test_enable (scan_en),
    .gclk        (rs_clk)
  );

  rx_rs_decoder u_rs_decoder (
    .clk               (rs_clk),
    .rst_n             (core_rst_n),
    .cw_free           (cw_free),
    .cw_wr_valid       (cw_wr_valid),
    .cw_wr_addr        (cw_wr_addr),
    .cw_wr_data        (cw_wr_data),
    .cw_wr_erased      (cw_wr_erased),
    .cw_done           (cw_done),
    .cw_phase          (cw_phase),
    .cw_second         (cw_second),
    .out_valid         (rs_out_valid),
    .out_ready         (rs_out_ready),
    .out_data          (rs_out_data),
    .out_last          (rs_out_last),
    .out_phase         (rs_out_phase),
    .out_second        (rs_out_second),
    .out_uncorrectable (rs_out_uncorrectable),
    .uncorrectable     (uncorrectable),
    .busy              (rs_busy),
    .rs_req            (rs_req),
    .rs_we             (rs_we),
    .rs_addr           (rs_addr),
    .rs_wdata          (rs_wdata),
    .rs_rdata          (rs_rdata)
  );

  // ------------------------------------------------------------------
  // Streams and registers
  // ------------------------------------------------------------------

  rx_config u_config (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_enable          (scan_en),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tready        (s_axis_tready),
    .resp_valid           (resp_valid),
    .resp_ready           (resp_ready),
    .resp_held            (resp_held),
    .resp_data            (resp_data),
    .resp_last            (resp_last),
    .cfg_phase_enable     (cfg_phase_enable),
    .cfg_positions        (cfg_positions),
    .cfg_clip_level       (cfg_clip_level),
    .cfg_noise_init       (cfg_noise_init),
    .cfg_erase_threshold  (cfg_erase_threshold),
    .cfg_noise_init_write (cfg_noise_init_write),
    .overrun              (overrun),
    .frame_start          (frame_start),
    .header_error         (header_error),
    .uncorrectable        (uncorrectable),
    .locked               (status_locked),
    .in_frame             (in_frame),
    .parked               (bist_parked)
  );

  rx_out_stream u_out_stream (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .rs_valid         (rs_out_valid),
    .rs_ready         (rs_out_ready),
    .rs_data          (rs_out_data),
    .rs_last          (rs_out_last),
    .rs_phase         (rs_out_phase),
    .rs_second        (rs_out_second),
    .rs_uncorrectable (rs_out_uncorrectable),
    .resp_valid       (resp_valid),
    .resp_ready       (resp_ready),
    .resp_held        (resp_held),
    .resp_data        (resp_data),
    .resp_last        (resp_last),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tid       (m_axis_tid),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tready    (m_axis_tready)
  );

  // ------------------------------------------------------------------
  // Test access
  // ------------------------------------------------------------------

  logic ijtag_tdo;
  logic ijtag_capture;
  logic ijtag_shift;
  logic ijtag_update;
  logic tap_reset;

  logic start_sb;
  logic start_nm;
  logic start_di;
  logic start_rs;
  logic start_sv;
  logic inject_sb;
  logic inject_nm;
  logic inject_di;
  logic inject_rs;
  logic inject_sv;
  logic inject_coupling_sb;
  logic inject_coupling_nm;
  logic inject_coupling_di;
  logic inject_coupling_rs;
  logic inject_coupling_sv;
  logic done_sb;
  logic done_nm;
  logic done_di;
  logic done_rs;
  logic done_sv;
  logic [5:0] fail_sb;
  logic [2:0] fail_nm;
  logic [2:0] fail_di;
  logic [1:0] fail_rs;
  logic [0:0] fail_sv;

  rx_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .ijtag_tdo     (ijtag_tdo),
    .ijtag_capture (ijtag_capture),
    .ijtag_shift   (ijtag_shift),
    .ijtag_update  (ijtag_update),
    .tap_reset     (tap_reset)
  );

  rx_ijtag u_ijtag (
    .tck                (tck),
    .trst_n             (trst_n),
    .tdi                (tdi),
    .capture            (ijtag_capture),
    .shift              (ijtag_shift),
    .update             (ijtag_update),
    .tap_reset          (tap_reset),
    .scan_out           (ijtag_tdo),
    .start_sb           (start_sb),
    .start_nm           (start_nm),
    .start_di           (start_di),
    .start_rs           (start_rs),
    .start_sv           (start_sv),
    .inject_sb          (inject_sb),
    .inject_nm          (inject_nm),
    .inject_di          (inject_di),
    .inject_rs          (inject_rs),
    .inject_sv          (inject_sv),
    .inject_coupling_sb (inject_coupling_sb),
    .inject_coupling_nm (inject_coupling_nm),
    .inject_coupling_di (inject_coupling_di),
    .inject_coupling_rs (inject_coupling_rs),
    .inject_coupling_sv (inject_coupling_sv),
    .done_sb            (done_sb),
    .done_nm            (done_nm),
    .done_di            (done_di),
    .done_rs            (done_rs),
    .done_sv            (done_sv),
    .fail_sb            (fail_sb),
    .fail_nm            (fail_nm),
    .fail_di            (fail_di),
    .fail_rs            (fail_rs),
    .fail_sv            (fail_sv[0])
  );

  // ------------------------------------------------------------------
  // Memory BIST controllers
  // ------------------------------------------------------------------

  logic [4:0]        bist_running;

  logic [5:0]        sb_bist_sel;
  logic [5:0]        sb_bist_ready;
  logic              sb_bist_req;
  logic              sb_bist_we;
  logic [7:0]        sb_bist_addr;
  logic [31:0]       sb_bist_wdata;

  logic [2:0]        nm_bist_sel;
  logic [2:0]        nm_bist_ready;
  logic              nm_bist_req;
  logic              nm_bist_we;
  logic [8:0]        nm_bist_addr;
  logic [63:0]       nm_bist_wdata;

  logic [2:0]        di_bist_sel;
  logic [2:0]        di_bist_ready;
  logic              di_bist_req;
  logic              di_bist_we;
  logic [8:0]        di_bist_addr;
  logic [31:0]       di_bist_wdata;

  logic [1:0]        rs_bist_sel;
  logic [1:0]        rs_bist_ready;
  logic              rs_bist_req;
  logic              rs_bist_we;
  logic [7:0]        rs_bist_addr;
  logic [15:0]       rs_bist_wdata;

  logic [0:0]        sv_bist_sel;
  logic [0:0]        sv_bist_ready;
  logic              sv_bist_req;
  logic              sv_bist_we;
  logic [5:0]        sv_bist_addr;
  logic [63:0]       sv_bist_wdata;
  logic [0:0][63:0]  sv_rdata_array;

  assign sv_rdata_array[0] = sv_rdata;

  rx_mbist #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (32),
    .INSTANCES  (6)
  ) u_mbist_sb (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .start           (start_sb),
    .inject          (inject_sb),
    .inject_coupling (inject_coupling_sb),
    .done            (done_sb),
    .fail            (fail_sb),
    .bist_park_req   (bist_park_req[0]),
    .bist_park_ack   (bist_park_ack),
    .bist_running    (bist_running[0]),
    .bist_sel        (sb_bist_sel),
    .bist_ready      (sb_bist_ready),
    .bist_req        (sb_bist_req),
    .bist_we         (sb_bist_we),
    .bist_addr       (sb_bist_addr),
    .bist_wdata      (sb_bist_wdata),
    .rdata           (sb_rdata)
  );

  rx_mbist #(
    .ADDR_WIDTH (9),
    .DATA_WIDTH (64),
    .INSTANCES  (3)
  ) u_mbist_nm (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .start           (start_nm),
    .inject          (inject_nm),
    .inject_coupling (inject_coupling_nm),
    .done            (done_nm),
    .fail            (fail_nm),
    .bist_park_req   (bist_park_req[1]),
    .bist_park_ack   (bist_park_ack),
    .bist_running    (bist_running[1]),
    .bist_sel        (nm_bist_sel),
    .bist_ready      (nm_bist_ready),
    .bist_req        (nm_bist_req),
    .bist_we         (nm_bist_we),
    .bist_addr       (nm_bist_addr),
    .bist_wdata      (nm_bist_wdata),
    .rdata           (nm_rdata)
  );

  rx_mbist #(
    .ADDR_WIDTH (9),
    .DATA_WIDTH (32),
    .INSTANCES  (3)
  ) u_mbist_di (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .start           (start_di),
    .inject          (inject_di),
    .inject_coupling (inject_coupling_di),
    .done            (done_di),
    .fail            (fail_di),
    .bist_park_req   (bist_park_req[2]),
    .bist_park_ack   (bist_park_ack),
    .bist_running    (bist_running[2]),
    .bist_sel        (di_bist_sel),
    .bist_ready      (di_bist_ready),
    .bist_req        (di_bist_req),
    .bist_we         (di_bist_we),
    .bist_addr       (di_bist_addr),
    .bist_wdata      (di_bist_wdata),
    .rdata           (di_rdata)
  );

  rx_mbist #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (16),
    .INSTANCES  (2)
  ) u_mbist_rs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .start           (start_rs),
    .inject          (inject_rs),
    .inject_coupling (inject_coupling_rs),
    .done            (done_rs),
    .fail            (fail_rs),
    .bist_park_req   (bist_park_req[3]),
    .bist_park_ack   (bist_park_ack),
    .bist_running    (bist_running[3]),
    .bist_sel        (rs_bist_sel),
    .bist_ready      (rs_bist_ready),
    .bist_req        (rs_bist_req),
    .bist_we         (rs_bist_we),
    .bist_addr       (rs_bist_addr),
    .bist_wdata      (rs_bist_wdata),
    .rdata           (rs_rdata)
  );

  rx_mbist #(
    .ADDR_WIDTH (6),
    .DATA_WIDTH (64),
    .INSTANCES  (1)
  ) u_mbist_sv (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .start           (start_sv),
    .inject          (inject_sv),
    .inject_coupling (inject_coupling_sv),
    .done            (done_sv),
    .fail            (fail_sv),
    .bist_park_req   (bist_park_req[4]),
    .bist_park_ack   (bist_park_ack),
    .bist_running    (bist_running[4]),
    .bist_sel        (sv_bist_sel),
    .bist_ready      (sv_bist_ready),
    .bist_req        (sv_bist_req),
    .bist_we         (sv_bist_we),
    .bist_addr       (sv_bist_addr),
    .bist_wdata      (sv_bist_wdata),
    .rdata           (sv_rdata_array)
  );

  // ------------------------------------------------------------------
  // Memories
  // ------------------------------------------------------------------

  // Symbol buffers, index 2 * phase + buffer
  rx_sram_256x32 u_sb_p0_a (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .req         (sb_req[0]),
    .we          (sb_we[0]),
    .addr        (sb_addr[0]),
    .wdata       (sb_wdata[0]),
    .rdata       (sb_rdata[0]),
    .bist_sel    (sb_bist_sel[0]),
    .bist_ready  (sb_bist_ready[0]),
    .bist_req    (sb_bist_req),
    .bist_we     (sb_bist_we),
    .bist_addr   (sb_bist_addr),
    .bist_wdata  (sb_bist_wdata)
  );

  rx_sram_256x32 u_sb_p0_b (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .req         (sb_req[1]),
    .we          (sb_we[1]),
    .addr        (sb_addr[1]),
    .wdata       (sb_wdata[1]),
    .rdata       (sb_rdata[1]),
    .bist_sel    (sb_bist_sel[1]),
    .bist_ready  (sb_bist_ready[1]),
    .bist_req    (sb_bist_req),
    .bist_we     (sb_bist_we),
    .bist_addr   (sb_bist_addr),
    .bist_wdata  (sb_bist_wdata)
  );

  rx_sram_256x32 u_sb_p1_a (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .req         (sb_req[2]),
    .we          (sb_we[2]),
    .addr        (sb_addr[2]),
    .wdata       (sb_wdata[2]),
    .rdata       (sb_rdata[2]),
    .bist_sel    (sb_bist_sel[2]),
    .bist_ready  (sb_bist_ready[2]),
    .bist_req    (sb_bist_req),
    .bist_we     (sb_bist_we),
    .bist_addr   (sb_bist_addr),
    .bist_wdata  (sb_bist_wdata)
  );

  rx_sram_256x32 u_sb_p1_b (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .req         (sb_req[3]),
    .we          (sb_we[3]),
    .addr        (sb_addr[3]),
    .wdata       (sb_wdata[3]),
    .rdata       (sb_rdata[3]),
    .bist_sel    (sb_bist_sel[3]),
    .bist_ready  (sb_bist_ready[3]),
    .bist_req    (sb_bist_req),
    .bist_we     (sb_bist_we),
    .bist_addr   (sb_bist_addr),
    .bist_wdata  (sb_bist_wdata)
  );

  rx_sram_256x32 u_sb_p2_a (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .req         (sb_req[4]),
    .we          (sb_we[4]),
    .addr        (sb_addr[4]),
    .wdata       (sb_wdata[4]),
    .rdata       (sb_rdata[4]),
    .bist_sel    (sb_bist_sel[4]),
    .bist_ready  (sb_bist_ready[4]),
    .bist_req    (sb_bist_req),
    .bist_we     (sb_bist_we),
    .bist_addr   (sb_bist_addr),
    .bist_wdata  (sb_bist_wdata)
  );

  rx_sram_256x32 u_sb_p2_b (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .req         (sb_req[5]),
    .we          (sb_we[5]),
    .addr        (sb_addr[5]),
    .wdata       (sb_wdata[5]),
    .rdata       (sb_rdata[5]),
    .bist_sel    (sb_bist_sel[5]),
    .bist_ready  (sb_bist_ready[5]),
    .bist_req    (sb_bist_req),
    .bist_we     (sb_bist_we),
    .bist_addr   (sb_bist_addr),
    .bist_wdata  (sb_bist_wdata)
  );

  // Noise maps
  rx_sram_512x64 u_nm_p0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .req         (nm_access[0]),
    .we          (nm_we),
    .addr        (nm_addr),
    .wdata       (nm_wdata),
    .rdata       (nm_rdata[0]),
    .bist_sel    (nm_bist_sel[0]),
    .bist_ready  (nm_bist_ready[0]),
    .bist_req    (nm_bist_req),
    .bist_we     (nm_bist_we),
    .bist_addr   (nm_bist_addr),
    .bist_wdata  (nm_bist_wdata)
  );

  rx_sram_512x64 u_nm_p1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .req         (nm_access[1]),
    .we          (nm_we),
    .addr        (nm_addr),
    .wdata       (nm_wdata),
    .rdata       (nm_rdata[1]),
    .bist_sel    (nm_bist_sel[1]),
    .bist_ready  (nm_bist_ready[1]),
    .bist_req    (nm_bist_req),
    .bist_we     (nm_bist_we),
    .bist_addr   (nm_bist_addr),
    .bist_wdata  (nm_bist_wdata)
  );

  rx_sram_512x64 u_nm_p2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .req         (nm_access[2]),
    .we          (nm_we),
    .addr        (nm_addr),
    .wdata       (nm_wdata),
    .rdata       (nm_rdata[2]),
    .bist_sel    (nm_bist_sel[2]),
    .bist_ready  (nm_bist_ready[2]),
    .bist_req    (nm_bist_req),
    .bist_we     (nm_bist_we),
    .bist_addr   (nm_bist_addr),
    .bist_wdata  (nm_bist_wdata)
  );

  // Deinterleavers
  rx_sram_512x32 u_di_p0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .req         (di_req[0]),
    .we          (di_we[0]),
    .addr        (di_addr[0]),
    .wdata       (di_wdata),
    .rdata       (di_rdata[0]),
    .bist_sel    (di_bist_sel[0]),
    .bist_ready  (di_bist_ready[0]),
    .bist_req    (di_bist_req),
    .bist_we     (di_bist_we),
    .bist_addr   (di_bist_addr),
    .bist_wdata  (di_bist_wdata)
  );

  rx_sram_512x32 u_di_p1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .req         (di_req[1]),
    .we          (di_we[1]),
    .addr        (di_addr[1]),
    .wdata       (di_wdata),
    .rdata       (di_rdata[1]),
    .bist_sel    (di_bist_sel[1]),
    .bist_ready  (di_bist_ready[1]),
    .bist_req    (di_bist_req),
    .bist_we     (di_bist_we),
    .bist_addr   (di_bist_addr),
    .bist_wdata  (di_bist_wdata)
  );

  rx_sram_512x32 u_di_p2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .req         (di_req[2]),
    .we          (di_we[2]),
    .addr        (di_addr[2]),
    .wdata       (di_wdata),
    .rdata       (di_rdata[2]),
    .bist_sel    (di_bist_sel[2]),
    .bist_ready  (di_bist_ready[2]),
    .bist_req    (di_bist_req),
    .bist_we     (di_bist_we),
    .bist_addr   (di_bist_addr),
    .bist_wdata  (di_bist_wdata)
  );

  // RS codeword buffers
  rx_sram_256x16 u_rs_0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .req         (rs_req[0]),
    .we          (rs_we[0]),
    .addr        (rs_addr[0]),
    .wdata       (rs_wdata[0]),
    .rdata       (rs_rdata[0]),
    .bist_sel    (rs_bist_sel[0]),
    .bist_ready  (rs_bist_ready[0]),
    .bist_req    (rs_bist_req),
    .bist_we     (rs_bist_we),
    .bist_addr   (rs_bist_addr),
    .bist_wdata  (rs_bist_wdata)
  );

  rx_sram_256x16 u_rs_1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .req         (rs_req[1]),
    .we          (rs_we[1]),
    .addr        (rs_addr[1]),
    .wdata       (rs_wdata[1]),
    .rdata       (rs_rdata[1]),
    .bist_sel    (rs_bist_sel[1]),
    .bist_ready  (rs_bist_ready[1]),
    .bist_req    (rs_bist_req),
    .bist_we     (rs_bist_we),
    .bist_addr   (rs_bist_addr),
    .bist_wdata  (rs_bist_wdata)
  );

  // Survivor decisions
  rx_sram_64x64 u_sv (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .req         (sv_req),
    .we          (sv_we),
    .addr        (sv_addr),
    .wdata       (sv_wdata),
    .rdata       (sv_rdata),
    .bist_sel    (sv_bist_sel[0]),
    .bist_ready  (sv_bist_ready[0]),
    .bist_req    (sv_bist_req),
    .bist_we     (sv_bist_we),
    .bist_addr   (sv_bist_addr),
    .bist_wdata  (sv_bist_wdata)
  );

endmodule
